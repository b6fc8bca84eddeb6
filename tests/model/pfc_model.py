import numpy as np

# STREAM NUMBERING

SUBCHANNELS = 16
POSITIONS = 56
SUBCARRIERS = SUBCHANNELS * POSITIONS
ANTENNAS = 8
LAST_SUBCARRIER = SUBCARRIERS - 1


def position_tone(position):
    return position - 28 if position < 28 else position - 27


def tone_position(tone):
    return tone + 28 if tone < 0 else tone + 27


LLTF_NEGATIVE = [1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1]
LLTF_POSITIVE = [1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1]
LLTF = {}
for _offset, _value in enumerate(LLTF_NEGATIVE):
    LLTF[_offset - 26] = _value
for _offset, _value in enumerate(LLTF_POSITIVE):
    LLTF[_offset + 1] = _value

EDGE_VALUES = {-28: -1, -27: -1, 27: -1, 28: 1}
PILOT_TONES = (-21, -7, 7, 21)

LLTF_BY_POSITION = np.array([LLTF.get(position_tone(j), 0) for j in range(POSITIONS)], dtype=np.int64)
EDGE_BY_POSITION = np.array([EDGE_VALUES.get(position_tone(j), 0) for j in range(POSITIONS)], dtype=np.int64)
LEGACY_POSITIONS = np.arange(2, 54)
EDGE_POSITIONS = (0, 1, 54, 55)

DATA52_TONES = [t for t in range(-28, 29) if t != 0 and t not in PILOT_TONES]
DATA48_TONES = [t for t in range(-26, 27) if t != 0 and t not in PILOT_TONES]
DATA52_POSITIONS = np.array([tone_position(t) for t in DATA52_TONES])
DATA48_POSITIONS = np.array([tone_position(t) for t in DATA48_TONES])
PILOT_POSITIONS = np.array([tone_position(t) for t in PILOT_TONES])
assert len(DATA52_TONES) == 52 and len(DATA48_TONES) == 48
assert list(DATA52_POSITIONS[2:50]) == list(DATA48_POSITIONS)

# INTERLEAVERS


def interleave48(bit):
    return 3 * (bit % 16) + bit // 16


def interleave52(bit):
    return 4 * (bit % 13) + bit // 13


# data tone d (52-tone numbering) that carries each coded bit of a symbol
TONES48 = [interleave48(k) + 2 for k in range(48)]
TONES52 = [interleave52(k) for k in range(52)]

# SOFT-BIT STORE MAP

BANK = "0000111000011110001110001111000111000110001110001111"


def bank_table_faults(bank=BANK):
    faults = []
    if len(bank) != 52:
        faults.append("length %d" % len(bank))
        return faults
    for name, tones in (("48-tone", TONES48), ("52-tone", TONES52)):
        for step in range(len(tones) // 2):
            if bank[tones[2 * step]] == bank[tones[2 * step + 1]]:
                faults.append("%s step %d in one bank" % (name, step))
    if bank.count("0") != 26:
        faults.append("%d tones in bank 0" % bank.count("0"))
    if bank[2:50].count("0") != 24:
        faults.append("%d legacy tones in bank 0" % bank[2:50].count("0"))
    return faults


assert not bank_table_faults()

BANK_OF_TONE = [int(c) for c in BANK]
RANK = [sum(1 for e in range(d) if BANK[e] == BANK[d]) for d in range(52)]
IMAG_RANK = [sum(1 for e in range(2, d) if BANK[e] == BANK[d]) if 2 <= d < 50 else None for d in range(52)]


def real_address(symbol, tone):
    return BANK_OF_TONE[tone], 26 * (symbol % 3) + RANK[tone]


def imag_address(symbol, tone):
    return 1 - BANK_OF_TONE[tone], 78 + 24 * (symbol - 3) + IMAG_RANK[tone]


class SoftStore:
    def __init__(self):
        self.words = np.zeros((2, 128, SUBCHANNELS), dtype=np.int64)

    def write(self, bank, address, subchannel, nibble):
        self.words[bank, address, subchannel] = nibble

    def read(self, bank, address):
        return self.words[bank, address]


# CONVOLUTIONAL CODE


def encoder_outputs(state, bit):
    d1, d2, d3, d4, d5, d6 = [(state >> (5 - n)) & 1 for n in range(6)]
    output_a = bit ^ d2 ^ d3 ^ d5 ^ d6
    output_b = bit ^ d1 ^ d2 ^ d3 ^ d6
    return output_a, output_b


def bcc_encode(bits):
    state = 0
    coded = []
    for bit in bits:
        output_a, output_b = encoder_outputs(state, bit)
        coded += [output_a, output_b]
        state = (bit << 5) | (state >> 1)
    return coded


def _trellis():
    previous0 = np.array([(s & 31) << 1 for s in range(64)])
    previous1 = previous0 | 1
    inputs = np.array([s >> 5 for s in range(64)])
    expected = np.zeros((2, 64, 2), dtype=np.int64)
    for s in range(64):
        for branch, previous in enumerate((previous0[s], previous1[s])):
            expected[branch, s] = encoder_outputs(int(previous), int(inputs[s]))
    return previous0, previous1, expected


PREVIOUS0, PREVIOUS1, EXPECTED = _trellis()


def branch_metric(coded, soft):
    return np.where(coded == 1, 3 - soft, 3 + soft)


class Viterbi:
    def __init__(self):
        self.metrics = np.full(64, 32, dtype=np.int64)
        self.metrics[0] = 0
        self.decisions = []

    def step(self, soft_a, soft_b):
        metric0 = branch_metric(EXPECTED[0, :, 0], soft_a) + branch_metric(EXPECTED[0, :, 1], soft_b)
        metric1 = branch_metric(EXPECTED[1, :, 0], soft_a) + branch_metric(EXPECTED[1, :, 1], soft_b)
        candidate0 = (self.metrics[PREVIOUS0] + metric0) & 255
        candidate1 = (self.metrics[PREVIOUS1] + metric1) & 255
        decision = ((candidate1 - candidate0) & 255) >= 128
        self.metrics = np.where(decision, candidate1, candidate0)
        self.decisions.append(decision.astype(np.int64))

    def traceback(self):
        state = 0
        bits = [0] * len(self.decisions)
        for step in range(len(self.decisions) - 1, -1, -1):
            bits[step] = state >> 5
            state = ((state & 31) << 1) | int(self.decisions[step][state])
        return bits


def branch_input(total):
    magnitude = min(3, abs(total) >> 1)
    return magnitude if total >= 0 else -magnitude


# CHECKS


def crc8_register(bits):
    register = 0xFF
    for bit in bits:
        feedback = ((register >> 7) & 1) ^ bit
        register = (register << 1) & 0xFF
        if feedback:
            register ^= 0x07
    return register


def crc8_bits(bits):
    crc = ~crc8_register(bits) & 0xFF
    return [(crc >> (7 - n)) & 1 for n in range(8)]


def lsig_parity_ok(bits):
    return sum(bits[0:18]) % 2 == 0


RATE_6MBPS = [1, 1, 0, 1]


def lsig_length(bits):
    return sum(bits[5 + n] << n for n in range(12))


def sig48_crc_ok(bits):
    return crc8_bits(bits[0:34]) == list(bits[34:42])


def sig52_crc_ok(bits):
    return crc8_bits(bits[0:42])[0:4] == list(bits[42:46])


def pack_bits(bits):
    return sum(int(bit) << n for n, bit in enumerate(bits))


def msb(value):
    return value.bit_length() - 1 if value > 0 else 0


# FORMAT CODES

NON_HT = 0
HT_MF = 1
VHT = 2
HE_SU = 3
HE_ER_SU = 4
HE_MU = 5
HE_TB = 6
EHT_MU = 7
EHT_TB = 8
INVALID = 15
FORMAT_NAMES = {NON_HT: "NON_HT", HT_MF: "HT_MF", VHT: "VHT", HE_SU: "HE_SU", HE_ER_SU: "HE_ER_SU",
                HE_MU: "HE_MU", HE_TB: "HE_TB", EHT_MU: "EHT_MU", EHT_TB: "EHT_TB", INVALID: "INVALID"}

# CONFIGURATION REGISTERS

REGISTER_ANTENNA_ENABLE = 0x0000
REGISTER_CHANNEL_MASK = 0x0001
REGISTER_USIG_SECOND = 0x0002
REGISTER_SOFT_OFFSET = 0x0003
REGISTER_PUNCTURE_SHIFT = 0x0004
REGISTER_CONFIG_TAG = 0x0005


class Config:
    def __init__(self):
        self.antenna_enable = 0xFF
        self.channel_mask = 0xFFFF
        self.usig_second_enable = 0
        self.usig_second_subblock = 1
        self.soft_offset = -5
        self.puncture_shift = 3
        self.config_tag = 0

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        return other

    def __eq__(self, other):
        return self.__dict__ == other.__dict__

    def write(self, address, data):
        if address == REGISTER_ANTENNA_ENABLE:
            self.antenna_enable = data & 0xFF
        elif address == REGISTER_CHANNEL_MASK:
            self.channel_mask = data & 0xFFFF
        elif address == REGISTER_USIG_SECOND:
            self.usig_second_enable = data & 1
            self.usig_second_subblock = (data >> 1) & 3
        elif address == REGISTER_SOFT_OFFSET:
            offset = data & 31
            self.soft_offset = offset - 32 if offset >= 16 else offset
        elif address == REGISTER_PUNCTURE_SHIFT:
            self.puncture_shift = data & 15
        elif address == REGISTER_CONFIG_TAG:
            self.config_tag = data & 0xFFFF

    def apply_beat(self, beat):
        self.write((beat >> 32) & 0xFFFF, beat & 0xFFFFFFFF)


def config_beat(address, data):
    return (address << 32) | (data & 0xFFFFFFFF)


# ANTENNA PARTITION


def filter_matrix():
    matrix = np.zeros((52, 52), dtype=np.int64)
    weights = (1, 4, 6, 4, 1)
    for i in range(52):
        for offset, weight in zip(range(-2, 3), weights):
            tap = i + offset
            if 0 <= tap < 52:
                matrix[i, tap] += weight
            else:
                matrix[i, i] += weight
    return matrix


FILTER = filter_matrix()


class AntennaPartition:
    def __init__(self):
        self.store = np.zeros((SUBCARRIERS, 2), dtype=np.int64)
        self.clear_pending()

    def clear_pending(self):
        self.pending_symbol = None
        self.first_values = np.zeros((SUBCARRIERS, 2), dtype=np.int64)
        self.second_values = np.zeros((SUBCARRIERS, 2), dtype=np.int64)
        self.seen = np.zeros(SUBCARRIERS, dtype=bool)
        self.resolved = np.zeros(SUBCHANNELS, dtype=bool)
        self.edge_values = {}

    def process(self, indices, in_phase, quadrature):
        """Returns per-subcarrier (re, im, gain) arrays and a list of (position in input, subchannel, power)."""
        indices = np.asarray(indices, dtype=np.int64)
        values = np.stack([np.asarray(in_phase, dtype=np.int64), np.asarray(quadrature, dtype=np.int64)], axis=1)
        count = len(indices)
        products = np.zeros((count, 3), dtype=np.int64)
        noise = []
        symbols = indices >> 10
        start = 0
        while start < count:
            end = start
            while end < count and symbols[end] == symbols[start]:
                end += 1
            self._run(int(symbols[start]), indices[start:end] & 1023, values[start:end], products[start:end],
                      noise, start)
            start = end
        return products, noise

    def _run(self, symbol, subcarriers, values, products, noise, offset):
        if symbol != self.pending_symbol:
            self.pending_symbol = symbol
            self.seen[:] = False
            self.resolved[:] = False
            self.edge_values = {}
        positions = subcarriers % POSITIONS
        signs = LLTF_BY_POSITION[positions]
        signed_values = values * signs[:, None]
        legacy = signs != 0

        if symbol == 0:
            self.store[subcarriers] = np.where(legacy[:, None], signed_values, 0)
            return

        if symbol == 1:
            self.store[subcarriers[~legacy]] = 0
            self.first_values[subcarriers] = self.store[subcarriers]
            self.second_values[subcarriers] = signed_values
            self.seen[subcarriers] = True
            for n, subcarrier in enumerate(subcarriers):
                position = subcarrier % POSITIONS
                subchannel = subcarrier // POSITIONS
                if position != 53 or self.resolved[subchannel]:
                    continue
                legacy_range = subchannel * POSITIONS + LEGACY_POSITIONS
                if not self.seen[legacy_range].all():
                    continue
                self.resolved[subchannel] = True
                first = self.first_values[legacy_range]
                second = self.second_values[legacy_range]
                averages = first + second
                assert np.abs(averages).max() <= 8192, "average outside 14 bits"
                self.store[legacy_range] = (FILTER @ averages) >> 2
                difference = second - first
                total = int((difference * difference).sum())
                noise.append((offset + n, subchannel, total >> 8))
            return

        estimates = self.store[subcarriers]
        real = values[:, 0] * estimates[:, 0] + values[:, 1] * estimates[:, 1]
        imaginary = values[:, 1] * estimates[:, 0] - values[:, 0] * estimates[:, 1]
        gain = estimates[:, 0] * estimates[:, 0] + estimates[:, 1] * estimates[:, 1]
        products[:, 0] = real >> 8
        products[:, 1] = imaginary >> 8
        products[:, 2] = gain >> 10

        if symbol == 2:
            edge = EDGE_BY_POSITION[positions] != 0
            for subcarrier, value, position in zip(subcarriers[edge], values[edge], positions[edge]):
                self.edge_values[int(subcarrier)] = value * EDGE_BY_POSITION[position] * 8
            for subchannel in range(SUBCHANNELS):
                for pair in ((0, 1), (54, 55)):
                    words = [subchannel * POSITIONS + p for p in pair]
                    if all(w in self.edge_values for w in words):
                        for w in words:
                            self.store[w] = self.edge_values.pop(w)


# TOP: SOFT VALUES AND MEASURES


def soft_values(sums, noise, soft_offset):
    shifts = np.array([min(31, max(0, msb(int(n)) + soft_offset)) for n in noise], dtype=np.int64)
    shift = np.repeat(shifts, POSITIONS)
    return np.clip(sums >> shift, -7, 7)


def lsig_pattern(lsig_bits):
    coded = bcc_encode(lsig_bits)
    pattern = [0] * 48
    for k, bit in enumerate(coded):
        pattern[interleave48(k)] = bit
    return pattern


def mask_subchannels(mask):
    return [s for s in range(SUBCHANNELS) if (mask >> s) & 1]


def legacy_data_indices(subchannels):
    return np.array([s * POSITIONS + p for s in subchannels for p in DATA48_POSITIONS], dtype=np.int64)


class SymbolSums:
    def __init__(self, real, imaginary, gain):
        self.real = real
        self.imaginary = imaginary
        self.gain = gain


def puncture_mask(gain, noise, channel_mask, puncture_shift):
    mask = 0
    for s in mask_subchannels(channel_mask):
        energy = int(gain[s * POSITIONS + LEGACY_POSITIONS].sum())
        if energy < (int(noise[s]) << puncture_shift):
            mask |= 1 << s
    return mask


def energies(sums, mask):
    indices = legacy_data_indices(mask_subchannels(mask))
    if len(indices) == 0:
        return 0, 0
    return int(np.abs(sums.real[indices]).sum()), int(np.abs(sums.imaginary[indices]).sum())


def repetition_correlation(sums, mask, pattern):
    subchannels = mask_subchannels(mask)
    signs = np.array([1 if bit else -1 for bit in pattern], dtype=np.int64)
    total = 0
    for s in subchannels:
        total += int((signs * sums.real[s * POSITIONS + DATA48_POSITIONS]).sum())
    return total


# TOP: DECODER


class Lane:
    def __init__(self, store):
        self.store = store
        self.viterbi = None

    def segment(self, symbol, imaginary, tones, mask, first):
        if first:
            self.viterbi = Viterbi()
        subchannels = np.array(mask_subchannels(mask), dtype=np.int64)
        for step in range(len(tones) // 2):
            inputs = []
            for tone in (tones[2 * step], tones[2 * step + 1]):
                if imaginary:
                    bank, address = imag_address(symbol, tone)
                else:
                    bank, address = real_address(symbol, tone)
                word = self.store.read(bank, address)
                total = int(word[subchannels].sum()) if len(subchannels) else 0
                inputs.append(branch_input(total))
            self.viterbi.step(inputs[0], inputs[1])

    def result(self):
        return self.viterbi.traceback()


class Ppdu:
    def __init__(self, sequence, config):
        self.sequence = sequence
        self.config = config.copy()
        self.noise = np.zeros(SUBCHANNELS, dtype=np.int64)
        self.punctured = 0
        self.lsig = None
        self.lsig_ok = 0
        self.pattern = None
        self.rep = 0
        self.qbpsk = {3: 0, 4: 0, 5: 0}
        self.path = None
        self.length = 0
        self.lanes = None
        self.second_lane = False
        self.expected = 0              # symbol whose whole, aligned close the PPDU waits for

    def lane_mask(self, lane):
        usable = self.config.channel_mask & ~self.punctured & 0xFFFF
        if self.path == "rep" and self.length % 3 == 0:
            subblock = 0 if lane == 0 else self.config.usig_second_subblock
            return usable & (0xF << (4 * subblock))
        return usable

    def result(self, form, closing, sig_crc_ok=0, misaligned=0, sig=None, second=None):
        beat0 = form & 15
        beat0 |= self.lsig_ok << 4
        beat0 |= sig_crc_ok << 5
        beat0 |= self.rep << 6
        beat0 |= self.qbpsk[3] << 7
        beat0 |= self.qbpsk[4] << 8
        beat0 |= self.qbpsk[5] << 9
        beat0 |= misaligned << 10
        if second is not None:
            beat0 |= 1 << 11
            beat0 |= int(sig52_crc_ok(second)) << 12
        beat0 |= (closing & 7) << 13
        beat0 |= (self.punctured & 0xFFFF) << 16
        beat0 |= (self.sequence & 0xFF) << 40
        beat0 |= (self.config.config_tag & 0xFFFF) << 48
        beat1 = pack_bits(self.lsig) if self.lsig is not None else 0
        beat2 = pack_bits(sig) if sig is not None else 0
        beat3 = pack_bits(second) if second is not None else 0
        return [beat0, beat1, beat2, beat3]


def close_symbol(ppdu, symbol, sums, store):
    """Handles the whole, aligned close of the symbol that an open PPDU waits for; returns result beats or None."""
    config = ppdu.config
    if symbol == 1:
        return None
    if symbol == 2:
        ppdu.punctured = puncture_mask(sums.gain, ppdu.noise, config.channel_mask, config.puncture_shift)
        lane = Lane(store)
        lane.segment(2, False, TONES48, ppdu.lane_mask(0), True)
        bits = lane.result()
        ppdu.lsig = bits
        ppdu.lsig_ok = int(lsig_parity_ok(bits))
        ppdu.length = lsig_length(bits)
        ppdu.pattern = lsig_pattern(bits)
        if not ppdu.lsig_ok:
            return ppdu.result(INVALID, 2)
        if bits[0:4] != RATE_6MBPS:
            return ppdu.result(NON_HT, 2)
        return None

    mask = config.channel_mask & ~ppdu.punctured & 0xFFFF
    real_energy, imaginary_energy = energies(sums, mask)
    if symbol in ppdu.qbpsk:
        ppdu.qbpsk[symbol] = int(imaginary_energy > real_energy)

    if symbol == 3:
        correlation = repetition_correlation(sums, mask, ppdu.pattern)
        ppdu.rep = int(4 * correlation > 3 * real_energy)
        ppdu.lanes = [Lane(store), Lane(store)]
        if ppdu.qbpsk[3]:
            ppdu.path = "ht"
            ppdu.lanes[1].segment(3, True, TONES48, ppdu.lane_mask(1), True)
        elif not ppdu.rep:
            ppdu.path = "vht"
            ppdu.lanes[0].segment(3, False, TONES48, ppdu.lane_mask(0), True)
        else:
            ppdu.path = "rep"
        return None

    if ppdu.path is None:
        return None

    if symbol == 4:
        if ppdu.path == "ht":
            ppdu.lanes[1].segment(4, True, TONES48, ppdu.lane_mask(1), False)
            bits = ppdu.lanes[1].result()
            ok = int(sig48_crc_ok(bits))
            return ppdu.result(HT_MF if ok else NON_HT, 4, ok, sig=bits)
        if ppdu.path == "vht":
            if not ppdu.qbpsk[4]:
                return ppdu.result(NON_HT, 4)
            ppdu.lanes[0].segment(4, True, TONES48, ppdu.lane_mask(0), False)
            bits = ppdu.lanes[0].result()
            ok = int(sig48_crc_ok(bits))
            return ppdu.result(VHT if ok else NON_HT, 4, ok, sig=bits)
        ppdu.lanes[0].segment(4, False, TONES52, ppdu.lane_mask(0), True)
        ppdu.second_lane = bool(config.usig_second_enable and ppdu.length % 3 == 0)
        if ppdu.second_lane:
            ppdu.lanes[1].segment(4, False, TONES52, ppdu.lane_mask(1), True)
        return None

    if ppdu.path not in ("rep", "er"):
        return None

    if symbol == 5:
        if ppdu.qbpsk[5] and ppdu.length % 3 == 1:
            ppdu.path = "er"
            return None
        return finish_signal(ppdu, 5)

    if symbol == 6 and ppdu.path == "er":
        return finish_signal(ppdu, 6)
    return None


def finish_signal(ppdu, symbol):
    ppdu.lanes[0].segment(symbol, False, TONES52, ppdu.lane_mask(0), False)
    bits = ppdu.lanes[0].result()
    second = None
    if symbol == 5 and ppdu.second_lane:
        ppdu.lanes[1].segment(symbol, False, TONES52, ppdu.lane_mask(1), False)
        second = ppdu.lanes[1].result()
    ok = int(sig52_crc_ok(bits))
    if not ok:
        form = NON_HT
    elif ppdu.path == "er":
        form = HE_ER_SU
    elif ppdu.length % 3 == 0:
        form = EHT_TB if bits[6] == 1 and bits[26] == 0 and bits[27] == 0 else EHT_MU
    elif ppdu.length % 3 == 1:
        form = HE_SU if bits[0] == 1 else HE_TB
    else:
        form = HE_MU
    return ppdu.result(form, symbol, ok, sig=bits, second=second)


def write_soft_bits(store, symbol, soft_real, soft_imaginary):
    for s in range(SUBCHANNELS):
        for tone, position in enumerate(DATA52_POSITIONS):
            k = s * POSITIONS + position
            bank, address = real_address(symbol, tone)
            store.write(bank, address, s, int(soft_real[k]))
            if symbol in (3, 4) and 2 <= tone < 50:
                bank, address = imag_address(symbol, tone)
                store.write(bank, address, s, int(soft_imaginary[k]))


# TOP: CYCLE LEVEL

CORE_PERIOD_NS = 1.176
MAC_PERIOD_NS = 2.0
FIRST_ACCEPT_AFTER_RELEASE = 6
DECISION_ESTIMATE = 110
CONFIG_TRANSFER_ESTIMATE = 20
IDLE_AFTER_VALID = 8
SETTLE = 300
DRAIN_CYCLES = 40


class ModelError(Exception):
    pass


class TopModel:
    """Transaction model of yass_pfc over a stimulus given per cycle, with the case's events."""

    def __init__(self, cycles, valid, indices, in_phase, quadrature, events):
        self.cycles = np.asarray(cycles, dtype=np.int64)
        self.valid = np.asarray(valid, dtype=bool)
        self.indices = np.asarray(indices, dtype=np.int64)
        self.in_phase = np.asarray(in_phase, dtype=np.int64)
        self.quadrature = np.asarray(quadrature, dtype=np.int64)
        self.events = sorted(events, key=lambda event: event[0])
        self.partitions = [AntennaPartition() for _ in range(ANTENNAS)]
        self.fed_lines = []
        self.fed_masks = []
        self.current_burst = None
        self.store = SoftStore()
        self.config = Config()
        self.staging = Config()
        self.receiving = None           # staging copy of a packet whose last beat is still to come
        self.transfer_from = None
        self.transfer_origin = None
        self.reset_until = -1
        self.mac_reset_until = -1
        self.tready = 1
        self.tready_since = -10 ** 9
        self.ppdu = None
        self.sequence = 0
        self.lost = 0
        self.busy_until = -1
        self.last_valid = -10 ** 9
        self.fifo = []
        self.packets = []
        self.pending_results = []
        self.opens = []
        self.checks = []
        self.log = []

    # EVENTS AND TIMING

    def mac_ready(self, cycle):
        return self.tready == 1 and cycle >= self.mac_reset_until

    def drain(self, cycle):
        if self.mac_ready(cycle) and cycle - max(self.tready_since, self.mac_reset_until) >= DRAIN_CYCLES:
            self.fifo = []

    def idle_from(self):
        return max(self.last_valid + IDLE_AFTER_VALID, self.busy_until + 1, self.reset_until + 1)

    def try_transfer(self, cycle):
        if self.transfer_from is None or self.ppdu is not None:
            return
        moment = max(self.transfer_from, self.idle_from())
        if moment <= cycle:
            if self.config != self.staging:
                self.checks.append(("config", self.transfer_origin, moment))
            self.config = self.staging.copy()
            self.log.append((moment, "config applied, tag %04x" % self.config.config_tag))
            self.transfer_from = None

    def write_result(self, cycle, beats, reference):
        self.drain(cycle)
        if len(self.fifo) >= 4:
            self.lost = min(255, self.lost + 1)
            self.log.append((cycle, "result dropped, FIFO full"))
            return
        beats = list(beats)
        beats[0] |= (self.lost & 0xFF) << 32
        self.lost = 0
        waits = len(self.fifo) > 0 or not self.mac_ready(cycle) or \
            cycle - max(self.tready_since, self.mac_reset_until) < DRAIN_CYCLES
        packet = {"beats": beats, "reference": None if waits else reference, "written": cycle}
        self.fifo.append(packet)
        self.packets.append(packet)
        self.checks.append(("result", cycle))
        self.drain(cycle)

    def advance(self, cycle):
        while True:
            candidates = []
            if self.pending_results:
                candidates.append((self.pending_results[0][0], 0))
            if self.events and self.events[0][0] <= cycle:
                candidates.append((self.events[0][0], 1))
            if not candidates:
                break
            moment, kind = min(candidates)
            if moment > cycle:
                break
            self.try_transfer(moment - 1)
            if kind == 0:
                when, beats, reference = self.pending_results.pop(0)
                self.write_result(when, beats, reference)
            else:
                self.handle_event(self.events.pop(0))
        self.try_transfer(cycle)
        self.drain(cycle)

    def handle_event(self, event):
        cycle, name, arguments = event
        if name == "core_reset":
            hold = arguments[0]
            if self.pending_results:
                raise ModelError("core reset at %d while a result is pending" % cycle)
            if self.ppdu is not None:
                self.log.append((cycle, "PPDU %d dropped by core reset" % self.ppdu.sequence))
            self.ppdu = None
            self.sequence = 0
            self.lost = 0
            self.config = Config()
            self.reset_until = cycle + hold + FIRST_ACCEPT_AFTER_RELEASE - 1
            self.checks.append(("core_reset", cycle, self.reset_until))
            self.flush()
            for partition in self.partitions:
                partition.clear_pending()
            self.current_burst = None
            self.transfer_from = self.reset_until + CONFIG_TRANSFER_ESTIMATE
            self.transfer_origin = cycle
        elif name == "mac_reset":
            hold = int(np.ceil(arguments[0] * MAC_PERIOD_NS / CORE_PERIOD_NS)) + 6
            self.mac_reset_until = cycle + hold
            if self.receiving is not None:
                raise ModelError("MAC reset at %d cuts a packet that a later event completes" % cycle)
            self.staging = Config()
            self.transfer_from = self.mac_reset_until + CONFIG_TRANSFER_ESTIMATE
            self.transfer_origin = cycle
            self.checks.append(("mac_event", cycle))
            self.checks.append(("mac_event", self.mac_reset_until))
        elif name == "tready":
            if arguments[0] and not self.tready:
                self.tready_since = cycle
            self.tready = arguments[0]
            self.checks.append(("mac_event", cycle))
        elif name == "config_part":
            # The packet's first beats. The crossing register keeps the last whole packet until the
            # config event with the rest arrives, even across a core reset.
            if self.receiving is None:
                self.receiving = self.staging.copy()
            for beat in arguments:
                self.receiving.apply_beat(beat)
        elif name == "config":
            if self.receiving is not None:
                self.staging = self.receiving
                self.receiving = None
            for beat in arguments:
                self.staging.apply_beat(beat)
            start = max(cycle, self.mac_reset_until)
            if self.transfer_from is None:
                self.transfer_from = start + CONFIG_TRANSFER_ESTIMATE
                self.transfer_origin = cycle
        elif name == "end":
            pass
        else:
            raise ModelError("unknown event %s" % name)

    # STREAM

    def run(self):
        count = len(self.cycles)
        cycles = self.cycles.tolist()
        valid_masks = (self.valid.astype(np.int64) << np.arange(ANTENNAS)).sum(axis=1).tolist()
        index_rows = self.indices.tolist()
        enable = None
        for line in range(count):
            cycle = cycles[line]
            self.advance(cycle)
            if enable != self.config.antenna_enable:
                enable = self.config.antenna_enable
                enabled = [a for a in range(ANTENNAS) if (enable >> a) & 1]
                reference = enabled[0] if enabled else None
            accepted = valid_masks[line] & enable
            if cycle <= self.reset_until:
                accepted = 0
            if not accepted:
                continue
            self.last_valid = cycle
            self.fed_lines.append(line)
            self.fed_masks.append(accepted)
            row = index_rows[line]
            aligned = accepted == enable and all(row[a] == row[reference] for a in enabled)
            if (accepted >> reference) & 1:
                index = row[reference]
                symbol = index >> 10
                subcarrier = index & 1023

                # A burst starts on the reference's first subcarrier after a close or a core reset, on a new
                # symbol number or on subcarrier 0. It is whole when it takes subcarriers 0 to 895 in order.
                burst = self.current_burst
                if burst is None or burst["symbol"] != symbol or subcarrier == 0:
                    burst = {"symbol": symbol, "lines": [], "aligned": True, "start": cycle,
                             "enabled": enabled, "reference": reference, "first": subcarrier,
                             "whole": True, "next": 0}
                    self.current_burst = burst
                    self.start_burst(burst, cycle)
                burst["whole"] &= subcarrier == burst["next"]
                burst["next"] = subcarrier + 1
                burst["lines"].append(line)
                burst["aligned"] &= aligned
                if subcarrier == LAST_SUBCARRIER:
                    self.current_burst = None
                    self.close_burst(burst, cycle)
            elif self.current_burst is not None:
                self.current_burst["aligned"] = False
        self.flush()
        final = int(self.cycles[-1]) if count else 0
        for event in self.events:
            final = max(final, event[0])
        self.advance(final + 10 ** 6)
        return self.packets

    def flush(self):
        outputs = {}
        lines = np.array(self.fed_lines, dtype=np.int64)
        masks = np.array(self.fed_masks, dtype=np.int64)
        self.fed_lines = []
        self.fed_masks = []
        for antenna in range(ANTENNAS):
            if not len(lines):
                break
            chosen = lines[((masks >> antenna) & 1) == 1]
            if not len(chosen):
                continue
            products, noise = self.partitions[antenna].process(
                self.indices[chosen, antenna], self.in_phase[chosen, antenna], self.quadrature[chosen, antenna])
            outputs[antenna] = (chosen, products, noise)
        return outputs

    @staticmethod
    def opens_ppdu(burst):
        return burst["symbol"] == 0 and burst["first"] == 0

    def start_burst(self, burst, cycle):
        if not self.opens_ppdu(burst):
            return
        if self.ppdu is not None:
            self.lost = min(255, self.lost + 1)
            self.log.append((cycle, "PPDU %d aborted" % self.ppdu.sequence))
        if self.pending_results and self.pending_results[-1][0] > cycle:
            raise ModelError("PPDU opens at %d before the previous result is written" % cycle)
        self.sequence = (self.sequence + 1) & 0xFF
        self.ppdu = Ppdu(self.sequence, self.config)
        self.opens.append(cycle)
        self.log.append((cycle, "PPDU %d opens" % self.sequence))

    def close_burst(self, burst, cycle):
        outputs = self.flush()
        ppdu = self.ppdu
        symbol = burst["symbol"]
        if ppdu is None or symbol == 7:
            return
        if not burst["aligned"]:
            beats = ppdu.result(INVALID, symbol, misaligned=1)
            self.finish(beats, cycle)
            return
        lines = np.array(burst["lines"], dtype=np.int64)
        real = np.zeros(SUBCARRIERS, dtype=np.int64)
        imaginary = np.zeros(SUBCARRIERS, dtype=np.int64)
        gain = np.zeros(SUBCARRIERS, dtype=np.int64)
        noise = np.zeros(SUBCHANNELS, dtype=np.int64)
        reference = burst["reference"]
        for antenna in burst["enabled"]:
            if antenna not in outputs:
                continue
            antenna_lines, products, antenna_noise = outputs[antenna]
            inside = np.isin(antenna_lines, lines)
            subcarriers = self.indices[antenna_lines[inside], reference] & 1023
            np.add.at(real, subcarriers, products[inside, 0])
            np.add.at(imaginary, subcarriers, products[inside, 1])
            np.add.at(gain, subcarriers, products[inside, 2])
            for _, subchannel, power in antenna_noise:
                noise[subchannel] += power
        if symbol == 1:
            ppdu.noise = noise
        if 2 <= symbol <= 6:
            soft_real = soft_values(real, ppdu.noise, ppdu.config.soft_offset)
            soft_imaginary = soft_values(imaginary, ppdu.noise, ppdu.config.soft_offset)
            write_soft_bits(self.store, symbol, soft_real, soft_imaginary)

        # symbols in order, each from a whole burst
        if not burst["whole"] or symbol != ppdu.expected:
            return
        ppdu.expected = symbol + 1
        if symbol == 0:
            return
        beats = close_symbol(ppdu, symbol, SymbolSums(real, imaginary, gain), self.store)
        if beats is not None:
            self.finish(beats, cycle)

    def finish(self, beats, cycle):
        when = cycle + DECISION_ESTIMATE
        self.pending_results.append((when, beats, cycle))
        self.busy_until = when
        self.log.append((cycle, "PPDU %d closes: %s" % (self.ppdu.sequence, FORMAT_NAMES[beats[0] & 15])))
        self.ppdu = None

    # DESIGN MARGINS

    def ambiguities(self):
        """Lists the places where the expected results would depend on a cycle that the specification leaves open."""
        problems = []
        mac_events = [c[1] for c in self.checks if c[0] == "mac_event"]
        for check in self.checks:
            if check[0] == "config":
                origin, applied = check[1], check[2]
                for opened in self.opens:
                    if origin < opened <= applied + SETTLE:
                        problems.append("configuration from cycle %d meets the PPDU opening at %d" % (origin, opened))
            if check[0] == "result":
                for event in mac_events:
                    if abs(event - check[1]) < SETTLE:
                        problems.append("result written near %d is close to the MAC-side event at %d"
                                        % (check[1], event))
            if check[0] == "core_reset":
                start, until = check[1], check[2]
                for opened in self.opens:
                    if start - 20 <= opened < start + 10:
                        problems.append("core reset at %d meets the PPDU opening at %d" % (start, opened))
        return problems


# CASE FILES


def format_top_expect(packets):
    lines = []
    for packet in packets:
        reference = "-" if packet["reference"] is None else "%d" % packet["reference"]
        lines.append("R %s %s" % (reference, " ".join("%016x" % beat for beat in packet["beats"])))
    return lines


def read_top_case(folder):
    cycles, valid, indices, in_phase, quadrature = [], [], [], [], []
    cycle = -1
    with open(folder + "/stim.txt") as handle:
        for text in handle:
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            cycle += int(fields[1]) + 1
            mask = int(fields[2], 16)
            cycles.append(cycle)
            valid.append([(mask >> a) & 1 for a in range(ANTENNAS)])
            indices.append([int(x, 16) for x in fields[3:3 + ANTENNAS]])
            words = [int(x, 16) for x in fields[3 + ANTENNAS:3 + 2 * ANTENNAS]]
            in_phase.append([signed(w & 0xFFF, 12) for w in words])
            quadrature.append([signed(w >> 12, 12) for w in words])
    events = []
    with open(folder + "/events.txt") as handle:
        for text in handle:
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            name = fields[1]
            if name in ("config", "config_part"):
                arguments = [int(x, 16) for x in fields[2:]]
            else:
                arguments = [int(x) for x in fields[2:]]
            events.append((int(fields[0]), name, arguments))
    return (np.array(cycles), np.array(valid, dtype=bool), np.array(indices), np.array(in_phase),
            np.array(quadrature), events)


def signed(value, width):
    return value - (1 << width) if value >= 1 << (width - 1) else value


def describe_packet(beats):
    beat0 = beats[0]
    return ("format %s closing %d parity %d crc %d rep %d qbpsk %d%d%d misaligned %d usig2 %d/%d "
            "punctured %04x lost %d sequence %d tag %04x" % (
                FORMAT_NAMES.get(beat0 & 15, "?"), (beat0 >> 13) & 7, (beat0 >> 4) & 1, (beat0 >> 5) & 1,
                (beat0 >> 6) & 1, (beat0 >> 7) & 1, (beat0 >> 8) & 1, (beat0 >> 9) & 1, (beat0 >> 10) & 1,
                (beat0 >> 11) & 1, (beat0 >> 12) & 1, (beat0 >> 16) & 0xFFFF, (beat0 >> 32) & 0xFF,
                (beat0 >> 40) & 0xFF, beat0 >> 48))


if __name__ == "__main__":
    import sys

    for folder in sys.argv[1:]:
        model = TopModel(*read_top_case(folder))
        for packet in model.run():
            print(folder, packet["reference"], describe_packet(packet["beats"]))
