#!/usr/bin/env python3
import math
import sys

import numpy as np

import tofino_model as model


def random_payload(rng):
    return rng.integers(0, 2, model.PAYLOAD_BITS)


def noisy_result(rng, ebn0_db, phase=0):
    info, sample_i, sample_q = model.transmit(random_payload(rng), 0xFFFF, 160, phase, ebn0_db, rng)
    return info, model.decode_burst(sample_i, sample_q, 4, 2, 0xFFFF)


# direct transcriptions of the phase estimate, the demodulator and one layer, one value at a time

def direct_phase(wide_i, wide_q):
    sum_u = 0
    sum_v = 0
    for k in range(256):
        strongest = None
        for t in range(4):
            power = wide_i[k][t] ** 2 + wide_q[k][t] ** 2
            if strongest is None or power > strongest[0]:
                strongest = (power, wide_i[k][t], wide_q[k][t])
        power, xi, xq = strongest
        if power == 0:
            continue
        j = 0
        while 4 ** (j + 1) <= power:
            j += 1
        n = j - 5
        yi = xi >> n if n >= 0 else xi * 2 ** -n
        yq = xq >> n if n >= 0 else xq * 2 ** -n
        a = (yi * yi - yq * yq) >> 6
        b = (2 * yi * yq) >> 6
        sum_u += a * a - b * b
        sum_v += 2 * a * b
    best = None
    for q in list(range(0, 16)) + list(range(-16, 0)):
        score = (sum_u >> 8) * round(1024 * math.cos(q * math.pi / 16)) + \
                (sum_v >> 8) * round(1024 * math.sin(q * math.pi / 16))
        if best is None or score > best[0]:
            best = (score, q)
    return best[1]


def direct_rotate(out_i, out_q, q):
    c = round(64 * math.cos(q * math.pi / 64))
    s = round(64 * math.sin(q * math.pi / 64))
    rotated_i = [[max(-127, min(127, (i * c + j * s) >> 6)) for i, j in zip(row_i, row_q)]
                 for row_i, row_q in zip(out_i, out_q)]
    rotated_q = [[max(-127, min(127, (j * c - i * s) >> 6)) for i, j in zip(row_i, row_q)]
                 for row_i, row_q in zip(out_i, out_q)]
    return rotated_i, rotated_q


def direct_demodulate(out_i, out_q, apriori):
    bit0 = (0, 0, 1, 1)
    bit1 = (0, 1, 1, 0)

    def gain(k, p, t):
        metric = (out_i[k][t], out_q[k][t], -out_i[k][t], -out_q[k][t])[p]
        return metric + (apriori[2 * k] if bit0[t] == 0 else 0) + (apriori[2 * k + 1] if bit1[t] == 0 else 0)

    alpha = [[0] * 4]
    for k in range(256):
        following = [None] * 4
        for p in range(4):
            for t in range(4):
                q = (p + 2 * t + 1) % 4
                value = alpha[k][p] + gain(k, p, t)
                following[q] = value if following[q] is None else max(following[q], value)
        alpha.append(following)

    beta = [None] * 256 + [[0] * 4]
    for k in range(255, -1, -1):
        beta[k] = [max(gain(k, p, t) + beta[k + 1][(p + 2 * t + 1) % 4] for t in range(4)) for p in range(4)]

    llr = []
    for k in range(256):
        branch = {(p, t): alpha[k][p] + gain(k, p, t) + beta[k + 1][(p + 2 * t + 1) % 4]
                  for p in range(4) for t in range(4)}
        for bits in (bit0, bit1):
            zero = max(value for (p, t), value in branch.items() if bits[t] == 0)
            one = max(value for (p, t), value in branch.items() if bits[t] == 1)
            llr.append(zero - one)
    return [max(-34, min(34, llr[i] - apriori[i])) for i in range(512)]


def direct_iteration(posterior, states, ms_scale):
    scale = {0: lambda x: x, 1: lambda x: 7 * x >> 3, 2: lambda x: 3 * x >> 2, 3: lambda x: x >> 1}[ms_scale]
    for row in model.LAYER_ORDER:
        columns = [c for c in range(32) if model.BASE_SHIFT[row][c] >= 0]
        for lane in range(16):
            variables = [16 * c + (lane + model.BASE_SHIFT[row][c]) % 16 for c in columns]
            state = states.get((row, lane))
            q = []
            for k, v in enumerate(variables):
                if state is None:
                    old = 0
                else:
                    min1, min2, index, signs = state
                    negative = (sum(signs) % 2) ^ signs[k]
                    old = (-1 if negative else 1) * (min2 if k == index else min1)
                q.append(posterior[v] - old)
            signs = [int(value < 0) for value in q]
            index = min(range(len(q)), key=lambda k: (abs(q[k]), k))
            min1 = min(31, scale(abs(q[index])))
            min2 = min(31, scale(min(abs(q[k]) for k in range(len(q)) if k != index)))
            for k, v in enumerate(variables):
                negative = (sum(signs) % 2) ^ signs[k]
                posterior[v] = q[k] + (-1 if negative else 1) * (min2 if k == index else min1)
            states[(row, lane)] = (min1, min2, index, signs)


def framer_syndrome(decisions):
    # rows in order, blocks in ascending column, bit k of a block's sum lined up with check 16 row + k
    checks = []
    for row in range(model.BASE_ROWS):
        total = [0] * model.Z
        for column in range(model.BASE_COLUMNS):
            shift = model.BASE_SHIFT[row][column]
            if shift >= 0:
                block = decisions[model.Z * column:model.Z * (column + 1)]
                total = [total[k] ^ int(block[(k + shift) % model.Z]) for k in range(model.Z)]
        checks += total
    return checks


def burst_record(payload, crc_init, amplitude, phase, ebn0_db=None, rng=None):
    info, sample_i, sample_q = model.transmit(payload, crc_init, amplitude, phase, ebn0_db, rng)
    records, results = model.run_chip(model.burst_words(0x155, 7, sample_i, sample_q))
    return info, records[0], results[0][1]


# tests

def test_base_matrix():
    shifts = np.array(model.BASE_SHIFT)
    assert shifts.shape == (16, 32)
    assert (shifts >= 0).sum() == 81
    assert set((shifts >= 0).sum(axis=1)) == {5, 6}
    assert ((shifts[:, :16] >= 0).sum(axis=0) == 3).all()
    matrix = model.parity_check_matrix().astype(np.int64)
    overlap = matrix @ matrix.T
    np.fill_diagonal(overlap, 0)
    assert overlap.max() <= 1, "the code has a cycle of length 4"


def test_encoder():
    rng = np.random.default_rng(11)
    matrix = model.parity_check_matrix().astype(np.int64)
    for _ in range(20):
        info = rng.integers(0, 2, model.INFO_BITS)
        codeword = model.ldpc_encode(info)
        assert (codeword[:model.INFO_BITS] == info).all()
        assert not ((matrix @ codeword.astype(np.int64)) % 2).any()
        assert codeword[model.INFO_BITS:].any()


def test_parity_of_clean_codeword():
    rng = np.random.default_rng(21)
    for phase in (0, 45):
        info, record, result = burst_record(random_payload(rng), 0xFFFF, model.FULL_SCALE, phase)
        assert model.parity_satisfied(model.ldpc_encode(info))
        assert result.parity_ok and result.crc_ok, "phase %d" % phase
        assert record[0] >> 2 & 1 and record[0] >> 7, "phase %d" % phase


def test_parity_of_one_flipped_bit():
    rng = np.random.default_rng(22)
    codeword = model.ldpc_encode(model.append_crc(random_payload(rng), 0xFFFF))
    for position in range(model.CODE_BITS):
        flipped = codeword.copy()
        flipped[position] ^= 1
        assert not model.parity_satisfied(flipped), "bit %d" % position

    # the flag reads the signs of all 512 posteriors, parity bits included
    _, sample_i, sample_q = model.transmit(random_payload(rng), 0xFFFF, model.FULL_SCALE, 0)
    result = model.decode_burst(sample_i, sample_q, 4, 2, 0xFFFF)
    for position in (0, model.INFO_BITS - 1, model.INFO_BITS, model.CODE_BITS - 1):
        posterior = result.chunks[-1].copy()
        posterior[position] = -posterior[position]
        assert not model.parity_satisfied(model.code_decisions(posterior)), "bit %d" % position


def test_framer_syndrome_form():
    rng = np.random.default_rng(23)
    assert sum(shift >= 0 for row in model.BASE_SHIFT for shift in row) == 81
    words = [rng.integers(0, 2, model.CODE_BITS) for _ in range(40)]
    for _ in range(10):
        codeword = model.ldpc_encode(model.append_crc(random_payload(rng), 0xFFFF))
        words.append(codeword)
        flipped = codeword.copy()
        flipped[rng.integers(0, model.CODE_BITS, 2)] ^= 1
        words.append(flipped)
    for word in words:
        assert framer_syndrome(word) == model.syndrome(word)
        assert (not any(framer_syndrome(word))) == model.parity_satisfied(word)


def test_parity_with_wrong_crc():
    rng = np.random.default_rng(24)
    for phase in (0, 67.5):
        info, record, result = burst_record(random_payload(rng), 0x1D0F, 160, phase, 8.0, rng)
        assert (result.bits == info).all(), "phase %d" % phase
        assert result.parity_ok and not result.crc_ok, "phase %d" % phase
        assert record[0] >> 2 & 1 and not record[0] >> 7, "phase %d" % phase


def test_crc_known_vector():
    bits = [byte >> (7 - j) & 1 for byte in b"123456789" for j in range(8)]
    assert model.crc16(bits, 0xFFFF) == 0x29B1
    assert model.crc16(bits, 0x0000) == 0x31C3
    info = model.append_crc(np.random.default_rng(3).integers(0, 2, 240), 0x1D0F)
    assert model.crc16(info, 0x1D0F) == 0
    assert model.crc16(info, 0xFFFF) != 0


def test_clean_phases():
    rng = np.random.default_rng(12)
    for phase in (0, 90, 180, 270):
        info, sample_i, sample_q = model.transmit(random_payload(rng), 0xFFFF, model.FULL_SCALE, phase)
        result = model.decode_burst(sample_i, sample_q, 4, 2, 0xFFFF)
        assert result.crc_ok, "phase %d" % phase
        assert (result.bits == info).all(), "phase %d" % phase
        assert (np.abs(result.llr[0]) == 34).all(), "phase %d" % phase


def test_word_limits_noisy():
    rng = np.random.default_rng(13)
    failures = 0
    for _ in range(12):
        info, result = noisy_result(rng, 2.5, phase=int(rng.choice([0, 90, 180, 270])))
        failures += not result.crc_ok
        for chunk in result.chunks:
            assert np.abs(chunk).max() <= 127
        assert result.peaks["posterior"] <= 127
        assert result.peaks["q"] <= 96
        assert result.peaks["apriori"] <= 93
        assert result.peaks["half_spread"] < 2048
    assert failures > 0, "the run should include bursts that fail to decode"


def test_demodulator_matches_direct_recursion():
    rng = np.random.default_rng(14)
    _, sample_i, sample_q = model.transmit(random_payload(rng), 0xFFFF, 160, 90, 2.0, rng)
    out_i, out_q = model.correlate(sample_i, sample_q, 4)
    apriori = rng.integers(-93, 94, model.CODE_BITS)
    expected = direct_demodulate(out_i.tolist(), out_q.tolist(), apriori.tolist())
    assert model.demodulate(out_i, out_q, apriori).tolist() == expected

    # rotated observations at a phase of 30 degrees
    _, sample_i, sample_q = model.transmit(random_payload(rng), 0xFFFF, 160, 30, 3.0, rng)
    wide_i, wide_q = model.correlator_sums(sample_i, sample_q, 4)
    out_i, out_q = model.clamp_observations(wide_i, wide_q)
    q = direct_phase(wide_i.tolist(), wide_q.tolist())
    assert q == model.estimate_phase(wide_i, wide_q)
    assert abs(q - 11) <= 3
    expected = direct_demodulate(*direct_rotate(out_i.tolist(), out_q.tolist(), q), apriori.tolist())
    assert model.demodulate(out_i, out_q, apriori, phase=q).tolist() == expected


def test_phase_zero_when_aligned():
    rng = np.random.default_rng(16)
    for phase in (0, 90, 180, 270):
        # weak, normal and overdriven bursts
        for corr_shift, amplitude in ((4, 20), (4, 64), (4, 100), (4, model.FULL_SCALE), (0, 72), (0, model.FULL_SCALE)):
            _, sample_i, sample_q = model.transmit(random_payload(rng), 0xFFFF, amplitude, phase)
            wide_i, wide_q = model.correlator_sums(sample_i, sample_q, corr_shift)
            assert model.estimate_phase(wide_i, wide_q) == 0, \
                "phase %d amplitude %d CORR_SHIFT %d" % (phase, amplitude, corr_shift)


def test_phase_tracks_clean_bursts():
    rng = np.random.default_rng(17)
    for q in range(-16, 16):
        _, sample_i, sample_q = model.transmit(random_payload(rng), 0xFFFF, model.FULL_SCALE, q * 90 / 32)
        wide_i, wide_q = model.correlator_sums(sample_i, sample_q, 4)
        assert model.estimate_phase(wide_i, wide_q) == q, "q %d" % q
        assert direct_phase(wide_i.tolist(), wide_q.tolist()) == q, "q %d" % q
        if q % 4 == 1:
            result = model.decode_burst(sample_i, sample_q, 4, 2, 0xFFFF)
            assert (np.abs(result.llr[0]) == 34).all(), "q %d" % q


def test_phase_in_noise():
    rng = np.random.default_rng(19)
    squared_error = 0.0
    for _ in range(32):
        phase = rng.uniform(0, 360)
        _, sample_i, sample_q = model.transmit(random_payload(rng), 0xFFFF, 160, phase, 3.0, rng)
        q = model.estimate_phase(*model.correlator_sums(sample_i, sample_q, 4))
        error = (phase - q * 90 / 32 + 45) % 90 - 45
        squared_error += error ** 2
    assert math.sqrt(squared_error / 32) < 15


def test_phase_of_silent_burst():
    zero = np.zeros((model.SYMBOLS, 4), dtype=np.int64)
    assert model.estimate_phase(zero, zero) == 0


def test_clean_bursts_at_45_degrees():
    rng = np.random.default_rng(18)
    for amplitude in (100, 160, model.FULL_SCALE):
        for phase in (45, 135, 225, 315):
            info, sample_i, sample_q = model.transmit(random_payload(rng), 0xFFFF, amplitude, phase)
            result = model.decode_burst(sample_i, sample_q, 4, 2, 0xFFFF)
            assert result.crc_ok, "phase %d amplitude %d" % (phase, amplitude)
            assert (result.bits == info).all(), "phase %d amplitude %d" % (phase, amplitude)
            if amplitude == model.FULL_SCALE:
                assert (np.abs(result.llr[0]) == 34).all(), "phase %d" % phase


def test_rotation_identity_at_zero():
    values = np.arange(-127, 128)
    out_i, out_q = np.meshgrid(values, values)
    rotated_i, rotated_q = model.rotate_observations(out_i, out_q, 0)
    assert (rotated_i == out_i).all() and (rotated_q == out_q).all()
    assert (model.ROTATION_COS[0], model.ROTATION_SIN[0]) == (64, 0)


def test_decoder_matches_direct_iteration():
    rng = np.random.default_rng(15)
    _, result = noisy_result(rng, 2.0)
    for ms_scale in range(4):
        posterior = result.llr[0].copy()
        reference = posterior.tolist()
        states = [None] * model.BASE_ROWS
        direct_states = {}
        for _ in range(2):
            model.decode_iterations(posterior, states, 1, ms_scale, {})
            direct_iteration(reference, direct_states, ms_scale)
            assert posterior.tolist() == reference, "MS_SCALE %d" % ms_scale


def test_correlator_symbol():
    cosine = [64, 59, 45, 24, 0, -24, -45, -59, -64, -59]
    sine = [0, 24, 45, 59, 64, 59, 45, 24, 0, -24]
    assert model.COS_TABLE.tolist() == cosine[:0:-1] + cosine
    assert model.SIN_TABLE.tolist() == [-value for value in sine[:0:-1]] + sine

    # tone +3 at phase 0, then the next symbol starts at 270 degrees
    tones = np.full(model.SYMBOLS, 3)
    sample_i, sample_q = model.quantize(model.cpfsk_modulate(tones, 100, 0))
    assert sample_i[:8].tolist() == [100, 38, -71, -92, 0, 92, 71, -38]
    assert sample_q[:8].tolist() == [0, 92, 71, -38, -100, -38, 71, 92]
    matched = sum(sample_i[n] * cosine[3 * n] + sample_q[n] * sine[3 * n] for n in range(4))
    assert matched == 25470
    out_i, out_q = model.correlate(sample_i, sample_q, 4)
    assert (out_i[0, 3], out_q[0, 3]) == (24, 0)
    assert (out_i[1, 3], out_q[1, 3]) == (0, -25)
    out_i, out_q = model.correlate(sample_i, sample_q, 0)
    assert (out_i[0, 3], out_q[1, 3]) == (127, -127)


def test_parser_drops_and_registers():
    zero = [0] * model.BURST_SAMPLES
    words = model.config_words([(model.REGISTER_MS_SCALE, 0xFFFD), (9, 1), (model.REGISTER_CRC_INIT, 0x1D0F)])
    words += model.burst_words(5, 1, zero, zero)
    words += [model.header_word(2, 0, 0), model.word(0, 1, 1)]
    words += model.burst_words(6, 2, zero[:10], zero[:10])
    words += model.config_words([(model.REGISTER_CORR_SHIFT, 1)], declared=4)
    words += model.burst_words(7, 3, zero, zero)
    bursts = model.parse_packets(words)
    assert [burst.sequence for burst in bursts] == [1, 3]
    assert (bursts[0].ms_scale, bursts[0].crc_init, bursts[0].corr_shift, bursts[0].drops) == (1, 0x1D0F, 4, 0)
    assert (bursts[1].corr_shift, bursts[1].drops, bursts[1].channel) == (1, 2, 7)

    # a truncated burst hands its stored count back plus one
    words = [model.header_word(3, 0, 0)] + model.burst_words(1, 4, zero[:3], zero[:3])
    words += [model.header_word(2, 0, 0)] * 2 + model.burst_words(2, 5, zero, zero)
    assert model.parse_packets(words)[0].drops == 4
    words = [model.header_word(2, 0, 0)] * 9 + model.burst_words(2, 6, zero, zero)
    assert model.parse_packets(words)[0].drops == 7


def test_record_layout():
    bits = np.zeros(model.INFO_BITS, dtype=np.uint8)
    bits[[0, 9, 255]] = 1
    record = model.record_bytes(True, 5, 0x2A7, 0x33, 258, bits)
    assert len(record) == 36
    assert record[:6] == bytes([0xD2, 0xA7, 0x33, 0x02, 0x01, 0x02])
    assert record[35] == 0x80
    assert model.record_bytes(False, 0, 0x100, 0, 0, bits, parity_ok=True)[0] == 0x05


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass %s" % name)
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (name, error))
    print("%d of %d tests failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
