import numpy as np

from pfc_model import (DATA48_POSITIONS, DATA52_POSITIONS, EDGE_BY_POSITION, EDGE_POSITIONS, LLTF_BY_POSITION,
                       PILOT_POSITIONS, POSITIONS, SUBCARRIERS, SUBCHANNELS, ANTENNAS, TONES52, bcc_encode,
                       crc8_bits, interleave48)

# SIGNAL FIELDS


def bits_of(value, width):
    return [(value >> n) & 1 for n in range(width)]


RATE_BITS = {6: [1, 1, 0, 1], 9: [1, 1, 1, 1], 12: [0, 1, 0, 1], 18: [0, 1, 1, 1],
             24: [1, 0, 0, 1], 36: [1, 0, 1, 1], 48: [0, 0, 0, 1], 54: [0, 0, 1, 1]}


def lsig_bits(rate, length, parity_error=False):
    bits = RATE_BITS[rate] + [0] + bits_of(length, 12)
    parity = sum(bits) % 2
    if parity_error:
        parity ^= 1
    return bits + [parity] + [0] * 6


def with_crc8(message):
    assert len(message) == 34
    return message + crc8_bits(message) + [0] * 6


def with_crc4(message):
    assert len(message) == 42
    return message + crc8_bits(message)[0:4] + [0] * 6


def ht_sig(mcs, length, bandwidth40=0, aggregation=0, short_gi=0):
    first = bits_of(mcs, 7) + [bandwidth40] + bits_of(length, 16)
    second = [1, 1, 1, aggregation] + bits_of(0, 2) + [0, short_gi] + bits_of(0, 2)
    return with_crc8(first + second)


def vht_sig_a(bandwidth, mcs, partial_aid=0x123, group_id=63, nsts=0):
    first = bits_of(bandwidth, 2) + [1, 0] + bits_of(group_id, 6) + bits_of(nsts, 3) + bits_of(partial_aid, 9)
    first += [0, 1]
    second = [0, 0, 0, 0] + bits_of(mcs, 4) + [0, 1]
    return with_crc8(first + second)


def he_sig_a_su(mcs, bss_color, bandwidth, txop, extended_range=False):
    first = [1, 0, 0] + bits_of(mcs, 4) + [0] + bits_of(bss_color, 6) + [1] + bits_of(0, 4)
    first += bits_of(0 if extended_range else bandwidth, 2) + bits_of(1, 2) + bits_of(0, 3)
    second = bits_of(txop, 7) + [0, 0, 0, 0] + bits_of(0, 2) + [0, 1, 0]
    return with_crc4(first + second)


def he_sig_a_mu(sigb_mcs, bss_color, bandwidth, txop, sigb_symbols=3):
    first = [0] + bits_of(sigb_mcs, 3) + [0] + bits_of(bss_color, 6) + bits_of(0, 4) + bits_of(bandwidth, 3)
    first += bits_of(sigb_symbols, 4) + [0] + bits_of(1, 2) + [0]
    second = bits_of(txop, 7) + [1] + bits_of(1, 3) + [0, 0] + bits_of(0, 2) + [0]
    return with_crc4(first + second)


def he_sig_a_tb(bss_color, bandwidth, txop, spatial_reuse=0xF):
    first = [0] + bits_of(bss_color, 6) + bits_of(spatial_reuse, 4) * 4 + [1] + bits_of(bandwidth, 2)
    second = bits_of(txop, 7) + bits_of(0x1FF, 9)
    return with_crc4(first + second)


def usig(bandwidth, bss_color, txop, uplink, ppdu_type=0, punctured_info=0, eht_sig_mcs=0, eht_sig_symbols=1):
    first = bits_of(0, 3) + bits_of(bandwidth, 3) + [uplink] + bits_of(bss_color, 6) + bits_of(txop, 7)
    first += bits_of(0x1F, 5) + [1]
    if uplink and ppdu_type == 0:
        second = bits_of(0, 2) + [1] + bits_of(0xF, 4) + bits_of(0xF, 4) + bits_of(0x1F, 5)
    else:
        second = bits_of(ppdu_type, 2) + [1] + bits_of(punctured_info, 5) + [1] + bits_of(eht_sig_mcs, 2)
        second += bits_of(eht_sig_symbols, 5)
    return with_crc4(first + second)


# MAPPING

PILOT_VALUES = np.array([1, 1, 1, -1])
HE_FORMATS = ("he_su", "he_er_su", "he_mu", "he_tb", "eht_mu", "eht_tb")


def legacy_symbol(coded48, imaginary=False, edges=False):
    values = np.zeros(POSITIONS, dtype=complex)
    for k, bit in enumerate(coded48):
        values[DATA48_POSITIONS[interleave48(k)]] = 2 * bit - 1
    if imaginary:
        values *= 1j
    values[PILOT_POSITIONS] = PILOT_VALUES
    if edges:
        values[list(EDGE_POSITIONS)] = EDGE_BY_POSITION[list(EDGE_POSITIONS)]
    return values


def wide_symbol(coded52, interleaved=True, imaginary=False):
    values = np.zeros(POSITIONS, dtype=complex)
    for k, bit in enumerate(coded52):
        tone = TONES52[k] if interleaved else k
        values[DATA52_POSITIONS[tone]] = 2 * bit - 1
    if imaginary:
        values *= 1j
    values[PILOT_POSITIONS] = PILOT_VALUES
    return values


def random_symbol(rng, points):
    values = np.zeros(POSITIONS, dtype=complex)
    if points == 1:
        values[DATA48_POSITIONS] = rng.choice([-1.0, 1.0], size=48)
    else:
        levels = np.arange(-points + 1, points, 2) / np.sqrt(2 * (points * points - 1) / 3)
        values[DATA48_POSITIONS] = rng.choice(levels, size=48) + 1j * rng.choice(levels, size=48)
    values[PILOT_POSITIONS] = PILOT_VALUES
    return values


class Ppdu:
    """One preamble: format, occupied subchannels and the fields it carries."""

    def __init__(self, form, occupied=0xFFFF, rate=6, length=None, parity_error=False, sig=None,
                 subblock_sig=None):
        self.form = form
        self.occupied = occupied
        self.rate = rate if form == "non_ht" else 6
        if length is None:
            length = {"he_su": 1000, "he_er_su": 400, "he_tb": 121, "he_mu": 2000, "eht_mu": 1500,
                      "eht_tb": 300}.get(form, 1234)
        self.length = length
        expected_mod = {"he_su": 1, "he_er_su": 1, "he_tb": 1, "he_mu": 2, "eht_mu": 0, "eht_tb": 0}
        if form in expected_mod:
            assert length % 3 == expected_mod[form], "LENGTH %d does not mark %s" % (length, form)
        self.lsig = lsig_bits(self.rate, length, parity_error)
        self.sig = sig if sig is not None else default_sig(form)
        self.subblock_sig = subblock_sig or {}
        self.closing = closing_symbol(self)

    def sig_for_subchannel(self, subchannel):
        return self.subblock_sig.get(subchannel // 4, self.sig)

    def symbols(self, rng):
        """Frequency-domain values of symbols 0..6, shape (7, 896)."""
        frame = np.zeros((7, SUBCARRIERS), dtype=complex)
        edges = self.form in HE_FORMATS
        lsig_symbol = legacy_symbol(bcc_encode(self.lsig), edges=edges)
        for s in range(SUBCHANNELS):
            if not (self.occupied >> s) & 1:
                continue
            part = slice(s * POSITIONS, (s + 1) * POSITIONS)
            frame[0, part] = LLTF_BY_POSITION
            frame[1, part] = LLTF_BY_POSITION
            frame[2, part] = lsig_symbol
            for n, values in enumerate(self.signal_symbols(rng, s, lsig_symbol)):
                frame[3 + n, part] = values
        return frame

    def signal_symbols(self, rng, subchannel, lsig_symbol):
        form = self.form
        if form == "non_ht":
            if self.rate == 6:
                return [random_symbol(rng, 1) for _ in range(4)]
            return [random_symbol(rng, 8) for _ in range(4)]
        coded = bcc_encode(self.sig_for_subchannel(subchannel))
        if form == "ht_mf":
            return [legacy_symbol(coded[0:48], imaginary=True), legacy_symbol(coded[48:96], imaginary=True),
                    random_symbol(rng, 2), random_symbol(rng, 2)]
        if form == "vht":
            return [legacy_symbol(coded[0:48]), legacy_symbol(coded[48:96], imaginary=True),
                    random_symbol(rng, 2), random_symbol(rng, 2)]
        if form == "he_er_su":
            repeated = wide_symbol(coded[0:52], interleaved=False, imaginary=True)
            return [lsig_symbol, wide_symbol(coded[0:52]), repeated, wide_symbol(coded[52:104])]
        return [lsig_symbol, wide_symbol(coded[0:52]), wide_symbol(coded[52:104]), random_symbol(rng, 2)]


def default_sig(form):
    if form == "non_ht":
        return None
    if form == "ht_mf":
        return ht_sig(mcs=7, length=1500)
    if form == "vht":
        return vht_sig_a(bandwidth=2, mcs=9)
    if form == "he_su":
        return he_sig_a_su(mcs=7, bss_color=21, bandwidth=3, txop=40)
    if form == "he_er_su":
        return he_sig_a_su(mcs=1, bss_color=9, bandwidth=0, txop=12, extended_range=True)
    if form == "he_mu":
        return he_sig_a_mu(sigb_mcs=2, bss_color=33, bandwidth=3, txop=60)
    if form == "he_tb":
        return he_sig_a_tb(bss_color=17, bandwidth=2, txop=5)
    if form == "eht_mu":
        return usig(bandwidth=4, bss_color=42, txop=77, uplink=0, ppdu_type=0, punctured_info=0)
    if form == "eht_tb":
        return usig(bandwidth=4, bss_color=42, txop=19, uplink=1, ppdu_type=0)
    raise ValueError(form)


def closing_symbol(ppdu):
    if ppdu.form == "non_ht":
        return 4 if ppdu.rate == 6 else 2
    if ppdu.form in ("ht_mf", "vht"):
        return 4
    if ppdu.form == "he_er_su":
        return 6
    return 5


# CHANNEL


def subcarrier_frequencies():
    subchannel = np.arange(SUBCARRIERS) // POSITIONS
    position = np.arange(SUBCARRIERS) % POSITIONS
    tone = np.where(position < 28, position - 28, position - 27)
    return 64 * subchannel + tone - 512


class Channel:
    """Frequency responses of the eight antennas at the 896 subcarriers, normalised to unit mean power."""

    def __init__(self, rng, snr_db, kinds=None, delay_spread=8.0, taps=24):
        self.snr_db = np.asarray(snr_db, dtype=float) * np.ones(ANTENNAS)
        kinds = kinds or ["multipath"] * ANTENNAS
        frequencies = subcarrier_frequencies()
        self.response = np.zeros((ANTENNAS, SUBCARRIERS), dtype=complex)
        for antenna, kind in enumerate(kinds):
            if kind == "notch":
                delays = np.array([0, 7])
                gains = np.array([1.0, 0.95 * np.exp(1j * rng.uniform(0, 2 * np.pi))])
            else:
                delays = np.arange(taps)
                power = np.exp(-delays / delay_spread)
                gains = np.sqrt(power / 2) * (rng.standard_normal(taps) + 1j * rng.standard_normal(taps))
            response = np.zeros(SUBCARRIERS, dtype=complex)
            for delay, gain in zip(delays, gains):
                response += gain * np.exp(-2j * np.pi * frequencies * delay / 1024)
            response /= np.sqrt(np.mean(np.abs(response) ** 2))
            self.response[antenna] = response
        self.kinds = kinds

    def distort_edges(self, rng, antennas=None):
        """Gives the edge tones a response unrelated to their neighbours (sign flip, other gain, random phase)."""
        antennas = range(ANTENNAS) if antennas is None else antennas
        edges = np.array([s * POSITIONS + p for s in range(SUBCHANNELS) for p in EDGE_POSITIONS])
        for antenna in antennas:
            gain = rng.uniform(0.6, 1.6, size=len(edges)) * np.exp(1j * rng.uniform(0.5, 1.5, size=len(edges))
                                                                    * np.pi)
            self.response[antenna, edges] = -self.response[antenna, edges] * gain


def receive(frame, channel, rng, amplitude=300.0):
    """Quantised FFT outputs (in_phase, quadrature), each shaped (symbols, antennas, 896)."""
    symbols = frame.shape[0]
    sigma = amplitude / np.sqrt(10 ** (channel.snr_db / 10))
    in_phase = np.zeros((symbols, ANTENNAS, SUBCARRIERS), dtype=np.int64)
    quadrature = np.zeros_like(in_phase)
    for n in range(symbols):
        for antenna in range(ANTENNAS):
            noise = sigma[antenna] / np.sqrt(2) * (rng.standard_normal(SUBCARRIERS)
                                                  + 1j * rng.standard_normal(SUBCARRIERS))
            value = amplitude * channel.response[antenna] * frame[n] + noise
            in_phase[n, antenna] = np.clip(np.rint(value.real), -2048, 2047)
            quadrature[n, antenna] = np.clip(np.rint(value.imag), -2048, 2047)
    return in_phase, quadrature
