import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import pfc_model as model
import transmitter


# SIGNAL-FIELD CHECKS


def crc8_by_division(bits):
    # An all-ones preset is the same as inverting the first eight message bits, and the CRC is the
    # complemented remainder of M(x) x^8 divided by G(x).
    message = [bit ^ 1 for bit in bits[:8]] + list(bits[8:])
    generator = [1, 0, 0, 0, 0, 0, 1, 1, 1]
    work = message + [0] * 8
    for n in range(len(message)):
        if work[n]:
            for m in range(9):
                work[n + m] ^= generator[m]
    return [bit ^ 1 for bit in work[-8:]]


HT_SIG_EXAMPLE = [1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 0, 0, 0, 0,
                  1, 1, 1, 0, 0, 0, 0, 0, 0, 0]
HT_SIG_EXAMPLE_CRC = [1, 1, 0, 0, 0, 1, 1, 1]


def test_crc8_known_answer():
    # MCS 7, 20 MHz, HT length 1500, smoothing, not sounding, reserved bit set
    bits = transmitter.ht_sig(mcs=7, length=1500)
    assert bits[0:34] == HT_SIG_EXAMPLE
    assert model.crc8_bits(HT_SIG_EXAMPLE) == HT_SIG_EXAMPLE_CRC
    assert crc8_by_division(HT_SIG_EXAMPLE) == HT_SIG_EXAMPLE_CRC
    assert bits[34:42] == HT_SIG_EXAMPLE_CRC
    assert bits[42:48] == [0] * 6
    assert model.sig48_crc_ok(bits)


def test_crc8_matches_division():
    rng = np.random.default_rng(1)
    for length in (34, 42, 8, 60):
        for _ in range(50):
            bits = [int(b) for b in rng.integers(0, 2, length)]
            assert model.crc8_bits(bits) == crc8_by_division(bits)


def test_crc4_fields():
    for bits in (transmitter.he_sig_a_su(7, 21, 3, 40), transmitter.he_sig_a_mu(2, 33, 3, 60),
                 transmitter.he_sig_a_tb(17, 2, 5), transmitter.usig(4, 42, 77, 0), transmitter.usig(4, 42, 19, 1)):
        assert len(bits) == 52
        assert model.sig52_crc_ok(bits)
        assert bits[42:46] == crc8_by_division(bits[0:42])[0:4]
        broken = list(bits)
        broken[17] ^= 1
        assert not model.sig52_crc_ok(broken)


def test_lsig_fields():
    bits = transmitter.lsig_bits(6, 1000)
    assert bits[0:4] == model.RATE_6MBPS
    assert model.lsig_length(bits) == 1000
    assert model.lsig_parity_ok(bits)
    assert not model.lsig_parity_ok(transmitter.lsig_bits(6, 1000, parity_error=True))
    assert transmitter.lsig_bits(54, 5)[0:4] == [0, 0, 1, 1]


# CODE AND INTERLEAVERS


def test_interleavers_are_permutations():
    assert sorted(model.TONES48) == list(range(2, 50))
    assert sorted(model.TONES52) == list(range(52))
    assert [model.interleave48(k) for k in (0, 1, 15, 16, 47)] == [0, 3, 45, 1, 47]
    assert [model.interleave52(k) for k in (0, 1, 12, 13, 51)] == [0, 4, 48, 1, 51]
    # coded bits 0, 13, 38 and 51 of a 52-tone symbol land on the edge tones
    assert [model.TONES52[k] for k in (0, 13, 38, 51)] == [0, 1, 50, 51]


def test_encoder_known_answer():
    # an impulse gives the generator taps 133 and 171 (octal), read from the newest input bit
    coded = model.bcc_encode([1, 0, 0, 0, 0, 0, 0])
    output_a = coded[0::2]
    output_b = coded[1::2]
    assert output_a == [1, 0, 1, 1, 0, 1, 1]
    assert output_b == [1, 1, 1, 1, 0, 0, 1]


def decode(coded_soft):
    viterbi = model.Viterbi()
    for step in range(len(coded_soft) // 2):
        viterbi.step(coded_soft[2 * step], coded_soft[2 * step + 1])
    return viterbi.traceback()


def test_viterbi_round_trip():
    rng = np.random.default_rng(2)
    for length in (24, 48, 52):
        for _ in range(20):
            bits = [int(b) for b in rng.integers(0, 2, length - 6)] + [0] * 6
            coded = np.array(model.bcc_encode(bits))
            assert decode(list(3 * (2 * coded - 1))) == bits
            noisy = np.clip(np.rint(2.0 * (2 * coded - 1) + rng.normal(0, 0.8, len(coded))), -3, 3)
            assert decode([int(x) for x in noisy]) == bits


def test_viterbi_corrects_errors_and_erasures():
    rng = np.random.default_rng(3)
    bits = [int(b) for b in rng.integers(0, 2, 46)] + [0] * 6
    soft = list(3 * (2 * np.array(model.bcc_encode(bits)) - 1))
    for position in (5, 40, 77):
        soft[position] = -soft[position]
    for position in (20, 21, 60, 61):
        soft[position] = 0
    assert decode(soft) == bits


def unbounded_decisions(inputs):
    metrics = np.full(64, 32)
    metrics[0] = 0
    decisions = []
    for soft_a, soft_b in inputs:
        metric0 = (model.branch_metric(model.EXPECTED[0, :, 0], soft_a)
                   + model.branch_metric(model.EXPECTED[0, :, 1], soft_b))
        metric1 = (model.branch_metric(model.EXPECTED[1, :, 0], soft_a)
                   + model.branch_metric(model.EXPECTED[1, :, 1], soft_b))
        candidate0 = metrics[model.PREVIOUS0] + metric0
        candidate1 = metrics[model.PREVIOUS1] + metric1
        decisions.append((candidate1 < candidate0).astype(int))
        metrics = np.minimum(candidate0, candidate1)
        assert metrics.max() - metrics.min() <= 92
    return decisions


def test_modulo_metrics_match_unbounded_compare():
    rng = np.random.default_rng(4)
    for _ in range(30):
        inputs = [(int(a), int(b)) for a, b in rng.integers(-3, 4, size=(52, 2))]
        viterbi = model.Viterbi()
        for soft_a, soft_b in inputs:
            viterbi.step(soft_a, soft_b)
        reference = unbounded_decisions(inputs)
        for step in range(52):
            assert (viterbi.decisions[step] == reference[step]).all()


def test_viterbi_tie_break_and_start():
    viterbi = model.Viterbi()
    viterbi.step(0, 0)
    # every candidate adds 6, so state 0 keeps predecessor 0 and state 32 takes predecessor 0 over 1 (0 + 6 < 38)
    assert viterbi.metrics[0] == 6 and viterbi.metrics[32] == 6
    assert viterbi.metrics[1] == 38 and viterbi.decisions[0][1] == 0
    for _ in range(23):
        viterbi.step(0, 0)
    assert viterbi.traceback() == [0] * 24


def test_branch_inputs():
    assert [model.branch_input(x) for x in (-112, -7, -6, -2, -1, 0, 1, 2, 5, 6, 112)] == \
        [-3, -3, -3, -1, 0, 0, 0, 1, 2, 3, 3]


# SOFT-BIT STORE


def test_bank_table():
    assert model.bank_table_faults() == []
    assert model.BANK.count("1") == 26 and model.BANK[2:50].count("1") == 24
    swapped = "1" + model.BANK[1:2] + "0" + model.BANK[3:]
    assert model.bank_table_faults(swapped) != []


def test_soft_store_addresses():
    used = {0: set(), 1: set()}
    for symbol in (2, 3, 4):
        for tone in range(52):
            bank, address = model.real_address(symbol, tone)
            assert (bank, address) == model.real_address(symbol + 3, tone) or symbol + 3 > 6
            assert address not in used[bank]
            used[bank].add(address)
    for symbol in (3, 4):
        for tone in range(2, 50):
            bank, address = model.imag_address(symbol, tone)
            assert bank == 1 - model.real_address(symbol, tone)[0]
            assert address not in used[bank]
            used[bank].add(address)
    assert used[0] == set(range(126)) and used[1] == set(range(126))


def test_lane_reads_both_banks_each_step():
    for tones in (model.TONES48, model.TONES52):
        for step in range(len(tones) // 2):
            banks = {model.real_address(4, tones[2 * step])[0], model.real_address(4, tones[2 * step + 1])[0]}
            assert banks == {0, 1}


# PARTITION ARITHMETIC


def smooth_by_formula(a):
    h = []
    for i in range(52):
        if i == 0:
            total = 11 * a[0] + 4 * a[1] + a[2]
        elif i == 1:
            total = 4 * a[0] + 7 * a[1] + 4 * a[2] + a[3]
        elif i == 50:
            total = a[48] + 4 * a[49] + 7 * a[50] + 4 * a[51]
        elif i == 51:
            total = a[49] + 4 * a[50] + 11 * a[51]
        else:
            total = a[i - 2] + 4 * a[i - 1] + 6 * a[i] + 4 * a[i + 1] + a[i + 2]
        h.append(total >> 2)
    return h


def run_partition(symbols):
    partition = model.AntennaPartition()
    results = []
    for symbol, values in enumerate(symbols):
        indices = (symbol << 10) | np.arange(model.SUBCARRIERS)
        results.append(partition.process(indices, values[:, 0], values[:, 1]))
    return partition, results


def test_smoothing_and_noise_against_formulas():
    rng = np.random.default_rng(5)
    first = rng.integers(-2048, 2048, size=(model.SUBCARRIERS, 2))
    second = rng.integers(-2048, 2048, size=(model.SUBCARRIERS, 2))
    partition, results = run_partition([first, second])
    signs = np.tile(model.LLTF_BY_POSITION, model.SUBCHANNELS)
    for subchannel in (0, 9, 15):
        legacy = subchannel * model.POSITIONS + model.LEGACY_POSITIONS
        for part in (0, 1):
            a = [int(x) for x in first[legacy, part] * signs[legacy] + second[legacy, part] * signs[legacy]]
            assert list(partition.store[legacy, part]) == smooth_by_formula(a)
        edges = [subchannel * model.POSITIONS + p for p in model.EDGE_POSITIONS]
        assert not partition.store[edges].any()
        difference = (second[legacy] - first[legacy]) * signs[legacy][:, None]
        power = int((difference ** 2).sum()) >> 8
        assert (results[1][1][subchannel][1], results[1][1][subchannel][2]) == (subchannel, power)
    assert [entry[1] for entry in results[1][1]] == list(range(16))
    assert not results[0][0].any() and not results[1][0].any()


def test_full_scale_corners():
    signs = np.tile(model.LLTF_BY_POSITION, model.SUBCHANNELS)
    values = np.zeros((model.SUBCARRIERS, 2), dtype=np.int64)
    values[:, 0] = np.where(signs < 0, -2048, 2047)
    values[:, 1] = values[:, 0]
    partition, results = run_partition([values, values])
    assert [entry[2] for entry in results[1][1]] == [0] * 16

    # -2048 times L = -1 gives +2048, so the averages reach 4096
    legacy = 5 * model.POSITIONS + model.LEGACY_POSITIONS
    averages = [int(x) for x in 2 * values[legacy, 0] * signs[legacy]]
    assert max(averages) == 4096 and min(averages) == 4094
    assert list(partition.store[legacy, 0]) == smooth_by_formula(averages)
    assert partition.store[:, 0].max() <= 16384

    interior = legacy[20]
    estimate = int(partition.store[interior, 0])
    products, _ = partition.process([(3 << 10) | interior], [-2048], [-2048])
    assert products[0].tolist() == [(-4096 * estimate) >> 8, 0, (2 * estimate * estimate) >> 10]
    assert -(1 << 19) <= products[0, 0] and products[0, 2] < (1 << 20)


def test_edge_estimates_from_lsig():
    rng = np.random.default_rng(6)
    lltf = rng.integers(-500, 500, size=(model.SUBCARRIERS, 2))
    lsig = rng.integers(-500, 500, size=(model.SUBCARRIERS, 2))
    lsig[0] = (-2048, 2047)
    lsig[55] = (-2048, 2047)
    partition, results = run_partition([lltf, lltf, lsig])
    assert partition.store[0].tolist() == [16384, -16376]
    assert partition.store[55].tolist() == [-16384, 16376]
    # the symbol-2 products of the edge tones still use the estimate of symbol 1, which is zero
    assert not results[2][0][[0, 1, 54, 55]].any()
    later = partition.process([(3 << 10) | 0], [100], [0])[0][0]
    assert later.tolist() == [(100 * 16384) >> 8, (0 - 100 * -16376) >> 8, (16384 ** 2 + 16376 ** 2) >> 10]


# TOP ARITHMETIC


def test_soft_value_shift_and_clamp():
    sums = np.zeros(model.SUBCARRIERS, dtype=np.int64)
    sums[0:6] = [-1, 7, 8, -9, 1000, -1000]
    noise = np.zeros(model.SUBCHANNELS, dtype=np.int64)
    noise[0] = 0
    assert model.soft_values(sums, noise, 0)[0:6].tolist() == [-1, 7, 7, -7, 7, -7]
    noise[0] = 5
    # msb(5) = 2, so the shift is 4 with the default offset
    assert model.soft_values(sums, noise, 2)[0:6].tolist() == [-1, 0, 0, -1, 7, -7]
    assert model.soft_values(sums, noise, -16)[0:6].tolist() == [-1, 7, 7, -7, 7, -7]
    noise[0] = (1 << 26) + 1
    assert model.soft_values(sums, noise, 15)[0:6].tolist() == [-1, 0, 0, -1, 0, -1]


def test_config_registers():
    config = model.Config()
    config.apply_beat(model.config_beat(model.REGISTER_SOFT_OFFSET, 0x1F))
    config.apply_beat(model.config_beat(model.REGISTER_USIG_SECOND, 0x7))
    config.apply_beat(model.config_beat(0x0042, 0x1234))
    config.apply_beat((0xFFFF << 48) | model.config_beat(model.REGISTER_CONFIG_TAG, 0x12345678))
    assert config.soft_offset == -1
    assert (config.usig_second_enable, config.usig_second_subblock) == (1, 3)
    assert config.config_tag == 0x5678
    assert config.antenna_enable == 0xFF and config.channel_mask == 0xFFFF


def test_result_packet_layout():
    ppdu = model.Ppdu(7, model.Config())
    ppdu.lsig = transmitter.lsig_bits(6, 1000)
    ppdu.lsig_ok = 1
    ppdu.rep = 1
    ppdu.qbpsk[5] = 1
    ppdu.punctured = 0x0420
    second = transmitter.usig(4, 1, 2, 0)
    beats = ppdu.result(model.EHT_MU, 5, 1, sig=transmitter.usig(4, 1, 1, 0), second=second)
    assert beats[0] == (7 | 1 << 4 | 1 << 5 | 1 << 6 | 1 << 9 | 1 << 11 | 1 << 12 | 5 << 13 | 0x0420 << 16
                        | 7 << 40)
    assert beats[1] == model.pack_bits(ppdu.lsig) and beats[1] < 1 << 24
    assert beats[3] == model.pack_bits(second) and beats[3] < 1 << 52


# END TO END


def decode_ppdu(ppdu, seed, config_writes=()):
    rng = np.random.default_rng(seed)
    channel = transmitter.Channel(rng, rng.uniform(15, 25, size=model.ANTENNAS))
    frame = ppdu.symbols(rng)[:ppdu.closing + 1]
    in_phase, quadrature = transmitter.receive(frame, channel, rng)
    cycles, valid, indices, i_values, q_values = [], [], [], [], []
    for n in range(ppdu.closing + 1):
        for k in range(model.SUBCARRIERS):
            cycles.append(1000 + 2720 * n + k)
            valid.append([1] * model.ANTENNAS)
            indices.append([(n << 10) | k] * model.ANTENNAS)
            i_values.append(in_phase[n, :, k])
            q_values.append(quadrature[n, :, k])
    events = [(0, "config", [model.config_beat(a, d) for a, d in config_writes])] if config_writes else []
    top = model.TopModel(cycles, valid, indices, i_values, q_values, events)
    packets = top.run()
    assert len(packets) == 1
    return packets[0]["beats"]


def test_top_decodes_formats():
    cases = [(transmitter.Ppdu("he_su", occupied=0x0001), model.HE_SU, 0x0001),
             (transmitter.Ppdu("ht_mf", occupied=0x0003), model.HT_MF, 0xFFFF),
             (transmitter.Ppdu("eht_mu"), model.EHT_MU, 0xFFFF)]
    for seed, (ppdu, form, mask) in enumerate(cases):
        beats = decode_ppdu(ppdu, seed, [(model.REGISTER_CHANNEL_MASK, mask)])
        assert beats[0] & 15 == form
        assert beats[1] == model.pack_bits(ppdu.lsig)
        assert beats[2] == model.pack_bits(ppdu.sig)
        punctured = (beats[0] >> 16) & 0xFFFF
        assert punctured == mask & ~ppdu.occupied & 0xFFFF


# PPDU OPENING AND SYMBOL ORDER


class Stream:
    """Symbol bursts on every antenna, each subcarrier k of a burst in cycle start + k."""

    def __init__(self):
        self.lines = []
        self.events = []

    def symbol(self, start, symbol, received, subcarriers=range(model.SUBCARRIERS), shift=None):
        in_phase, quadrature = received
        for k in subcarriers:
            indices = [(symbol << 10) | k] * model.ANTENNAS
            if shift:
                for antenna, offset in shift.items():
                    indices[antenna] = (symbol << 10) | ((k + offset) % model.SUBCARRIERS)
            self.lines.append((start + k, indices, in_phase[symbol, :, k], quadrature[symbol, :, k]))

    def ppdu(self, start, received, cuts=None, shifts=None):
        for symbol in range(len(received[0])):
            subcarriers = (cuts or {}).get(symbol, range(model.SUBCARRIERS))
            self.symbol(start + 2720 * symbol, symbol, received, subcarriers, (shifts or {}).get(symbol))

    def run(self):
        lines = sorted(self.lines, key=lambda line: line[0])
        top = model.TopModel([line[0] for line in lines], [[1] * model.ANTENNAS for _ in lines],
                             [line[1] for line in lines], [line[2] for line in lines], [line[3] for line in lines],
                             self.events)
        packets = [packet["beats"][0] for packet in top.run()]
        return top, [(beat & 15, (beat >> 32) & 0xFF, (beat >> 40) & 0xFF) for beat in packets]


def received_non_ht(seed):
    rng = np.random.default_rng(seed)
    ppdu = transmitter.Ppdu("non_ht", rate=54)
    channel = transmitter.Channel(rng, rng.uniform(15, 25, size=model.ANTENNAS))
    return transmitter.receive(ppdu.symbols(rng)[:ppdu.closing + 1], channel, rng)


CUT = range(447)
WHOLE = range(model.SUBCARRIERS)
NEXT_PPDU = 20000


def test_whole_ppdus_close_in_turn():
    stream = Stream()
    stream.ppdu(1000, received_non_ht(10))
    stream.ppdu(1000 + NEXT_PPDU, received_non_ht(11))
    _, results = stream.run()
    assert results == [(model.NON_HT, 0, 1), (model.NON_HT, 0, 2)]


def test_cut_lltf_leaves_ppdu_open():
    # symbol 0 or 1 never closes, so the later symbols are ignored until the next PPDU aborts it
    for symbol in (0, 1):
        stream = Stream()
        stream.ppdu(1000, received_non_ht(12), cuts={symbol: CUT})
        stream.ppdu(1000 + NEXT_PPDU, received_non_ht(13))
        top, results = stream.run()
        assert results == [(model.NON_HT, 1, 2)], (symbol, results)
        assert any(text == "PPDU 1 aborted" for _, text in top.log)


def test_symbol_closing_not_whole_is_ignored():
    later = range(448, model.SUBCARRIERS)
    missing = [k for k in WHOLE if k != 447]
    for symbol, subcarriers in ((0, missing), (1, later), (1, missing)):
        stream = Stream()
        stream.ppdu(1000, received_non_ht(14), cuts={symbol: subcarriers})
        stream.ppdu(1000 + NEXT_PPDU, received_non_ht(15))
        _, results = stream.run()
        assert results == [(model.NON_HT, 1, 2)], (symbol, results)


def test_burst_restarts_at_subcarrier_zero():
    received = received_non_ht(16)
    stream = Stream()
    stream.symbol(1000, 0, received, CUT)
    stream.ppdu(1000 + len(CUT), received)
    top, results = stream.run()
    assert results == [(model.NON_HT, 1, 2)]
    assert top.opens == [1000, 1000 + len(CUT)]


def test_symbol0_from_later_subcarrier_opens_and_aborts_nothing():
    stream = Stream()
    stream.ppdu(1000, received_non_ht(17), cuts={0: range(708, model.SUBCARRIERS)})
    stream.ppdu(1000 + NEXT_PPDU, received_non_ht(18))
    top, results = stream.run()
    assert results == [(model.NON_HT, 0, 1)]
    assert top.opens == [1000 + NEXT_PPDU]

    # between symbols 1 and 2 of an open PPDU, whose result still comes
    received = received_non_ht(19)
    stream = Stream()
    stream.ppdu(1000, received)
    stream.symbol(1000 + 2720 + 1800, 0, received, range(708, model.SUBCARRIERS))
    top, results = stream.run()
    assert [result[1:] for result in results] == [(0, 1)]
    assert top.opens == [1000]


def test_symbol0_again_after_its_close():
    # the same symbol 0 again after its close is a burst of its own, which neither opens nor aborts
    received = received_non_ht(20)
    stream = Stream()
    stream.symbol(1000, 0, received)
    stream.symbol(1000 + model.SUBCARRIERS, 0, received, range(5, model.SUBCARRIERS))
    stream.symbol(1000 + 2720, 1, received)
    stream.symbol(1000 + 2 * 2720, 2, received)
    top, results = stream.run()
    assert results == [(model.NON_HT, 0, 1)]
    assert top.opens == [1000]


def test_misaligned_close_ends_ppdu_whatever_wholeness():
    stream = Stream()
    stream.ppdu(1000, received_non_ht(21), cuts={1: range(448, model.SUBCARRIERS)}, shifts={1: {5: 1}})
    _, results = stream.run()
    assert results == [(model.INVALID, 0, 1)]


def test_core_reset_inside_lltf():
    # The first subcarrier taken after the reset is the one in cycle reset + hold + 6. None of these
    # opens a PPDU, so the next one is sequence 1 with nothing lost.
    for reset, first in ((655, 708), (-100, 300), (200, 892)):
        stream = Stream()
        stream.ppdu(1000, received_non_ht(22))
        stream.events.append((1000 + reset, "core_reset", [first - reset - model.FIRST_ACCEPT_AFTER_RELEASE]))
        stream.ppdu(1000 + NEXT_PPDU, received_non_ht(23))
        top, results = stream.run()
        assert results == [(model.NON_HT, 0, 1)], (reset, results)
        opened = [1000 + NEXT_PPDU] if reset < 0 else [1000, 1000 + NEXT_PPDU]
        assert top.opens == opened, (reset, top.opens)
        assert top.checks[0] == ("core_reset", 1000 + reset, 1000 + first - 1)


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")


def expect_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def test_committed_top_case_matches_model():
    for name in ("misaligned", "lltf_cut", "lltf_reset"):
        folder = os.path.join(CASES, "top", name)
        top = model.TopModel(*model.read_top_case(folder))
        results = [line for line in expect_lines(os.path.join(folder, "expect.txt")) if line.startswith("R ")]
        assert model.format_top_expect(top.run()) == results, name
        assert top.ambiguities() == [], name


# The new ANTENNA_ENABLE packets of enable_window and enable_swap meet the opening of their PPDU, which the
# model refuses. Those results must be misaligned closes of symbol 0 under the new tag, and every other result
# the model's.
def check_enable_window(folder, count):
    case = model.read_top_case(folder)
    top = model.TopModel(*case)
    packets = top.run()
    meets = {}
    for check in top.checks:
        if check[0] == "config":
            for opened in top.opens:
                if check[1] < opened <= check[2] + model.SETTLE:
                    meets[opened] = check[1]
    assert len(meets) == count and len(top.ambiguities()) == count, top.ambiguities()
    assert all(opened - queued == gen_cases.WINDOW_OFFSET for opened, queued in meets.items()), meets

    tags = {}
    for cycle, name, arguments in case[-1]:
        if name == "config":
            for beat in arguments:
                if beat >> 32 == model.REGISTER_CONFIG_TAG:
                    tags[cycle] = beat & 0xFFFF
    results = [line for line in expect_lines(os.path.join(folder, "expect.txt")) if line.startswith("R ")]
    assert len(results) == len(packets)
    window = 0
    for line, packet in zip(results, packets):
        beats = packet["beats"]
        opened = top.opens[((beats[0] >> 40) & 0xFF) - 1]
        if opened not in meets:
            assert line == model.format_top_expect([packet])[0]
            continue
        config = model.Config()
        config.write(model.REGISTER_CONFIG_TAG, tags[meets[opened]])
        expected = model.Ppdu((beats[0] >> 40) & 0xFF, config).result(model.INVALID, 0, misaligned=1)
        expected[0] |= beats[0] & (0xFF << 32)
        assert line == "R %d %s" % (opened + model.LAST_SUBCARRIER, " ".join("%016x" % beat for beat in expected))
        window += 1
    assert window == count


def test_committed_enable_window_case():
    check_enable_window(os.path.join(CASES, "top", "enable_window"), 2)


def test_committed_enable_swap_case():
    check_enable_window(os.path.join(CASES, "top", "enable_swap"), 3)


def test_committed_antenna_case_matches_model():
    folder = os.path.join(CASES, "antenna", "gaps")
    partition = model.AntennaPartition()
    indices, in_phase, quadrature = [], [], []
    with open(os.path.join(folder, "stim.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "W" and fields[2] == "1":
                word = int(fields[4], 16)
                indices.append(int(fields[3], 16))
                in_phase.append(model.signed(word & 0xFFF, 12))
                quadrature.append(model.signed(word >> 12, 12))
    products, noise = partition.process(indices, in_phase, quadrature)
    expected = expect_lines(os.path.join(folder, "expect.txt"))
    lines = [line for line in expected if line.startswith("P")]
    assert len(lines) == len(indices)
    for line, index, product in zip(lines, indices, products):
        fields = line.split()
        assert int(fields[1], 16) == index
        assert [model.signed(int(fields[2], 16), 20), model.signed(int(fields[3], 16), 20),
                int(fields[4], 16)] == product.tolist()
    assert [line for line in expected if line.startswith("N")] == ["N %x %06x" % (s, p) for _, s, p in noise]


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except Exception as error:
                failed += 1
                print("FAILED %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
