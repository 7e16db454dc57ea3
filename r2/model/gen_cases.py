#!/usr/bin/env python3
import numpy as np

import tofino_model as model

NOISY_AMPLITUDE = 160
WORKLOAD_EBN0 = 2.75
TRAFFIC_EBN0 = 3.5
ALIGNED_PHASES = (0, 90, 180, 270)
CLEAN_PHASES = ALIGNED_PHASES + (22.5, 45, 67.5, 10)
SEARCH_TRIES = 400
SEARCH_EBN0 = (2.5, 2.75, 3.0, 3.25, 3.5)
GOOD_EBN0 = 5.0
FAILING_EBN0 = 1.5
WRONG_CRC_INIT = 0x1D0F
PARITY_BURSTS = 13


def random_channel(rng):
    return int(rng.integers(0, 1024))


def aligned_phase(rng):
    return int(rng.choice(ALIGNED_PHASES))


def uniform_phase(rng):
    return float(rng.uniform(0, 360))


def noisy_burst(rng, sequence, ebn0_db, crc_init=model.RESET_CRC_INIT, amplitude=NOISY_AMPLITUDE,
                draw_phase=aligned_phase):
    payload = rng.integers(0, 2, model.PAYLOAD_BITS)
    _, sample_i, sample_q = model.transmit(payload, crc_init, amplitude, draw_phase(rng), ebn0_db, rng)
    return model.burst_words(random_channel(rng), sequence, sample_i, sample_q)


def clean_burst(rng, sequence, phase):
    payload = rng.integers(0, 2, model.PAYLOAD_BITS)
    _, sample_i, sample_q = model.transmit(payload, model.RESET_CRC_INIT, model.FULL_SCALE, phase)
    return model.burst_words(random_channel(rng), sequence, sample_i, sample_q)


def decoded(words, registers):
    samples = [value & 0xFFFFF for value in words[1:]]
    sample_i = [model.signed10(value >> 10) for value in samples]
    sample_q = [model.signed10(value & 0x3FF) for value in samples]
    return model.decode_burst(sample_i, sample_q, registers.corr_shift, registers.ms_scale, registers.crc_init)


def sensitive_burst(rng, sequence, registers, alternatives, amplitude=NOISY_AMPLITUDE):
    # pick a burst that decodes with its own settings and not the same way with any stale setting
    for attempt in range(SEARCH_TRIES):
        ebn0_db = SEARCH_EBN0[attempt % len(SEARCH_EBN0)]
        words = noisy_burst(rng, sequence, ebn0_db, registers.crc_init, amplitude)
        result = decoded(words, registers)
        if not result.crc_ok:
            continue
        if all(not np.array_equal(decoded(words, other).bits, result.bits) for other in alternatives):
            return words
    raise RuntimeError("no burst found for sequence %d" % sequence)


def flagged_burst(rng, sequence, ebn0_db, crc_init, parity_ok, crc_ok):
    # pick a burst whose record at the reset register values carries these two flags
    for _ in range(SEARCH_TRIES):
        words = noisy_burst(rng, sequence, ebn0_db, crc_init, draw_phase=uniform_phase)
        result = decoded(words, model.Registers())
        if (result.parity_ok, result.crc_ok) == (parity_ok, crc_ok):
            return words
    raise RuntimeError("no burst found for sequence %d" % sequence)


def truncated_burst(rng, sequence, samples):
    return noisy_burst(rng, sequence, TRAFFIC_EBN0)[:1 + samples]


def malformed_header(packet_type, rng):
    return model.header_word(packet_type, random_channel(rng), int(rng.integers(0, 256)))


def junk_words(rng, count):
    return [model.word(0, int(rng.integers(-512, 512)), int(rng.integers(-512, 512))) for _ in range(count)]


# cases

def workload_case(rng):
    words = []
    for sequence in range(12):
        words += noisy_burst(rng, sequence, WORKLOAD_EBN0, draw_phase=uniform_phase)
    return words


def phases_case(rng):
    words = []
    for sequence, phase in enumerate(CLEAN_PHASES):
        words += clean_burst(rng, sequence, phase)
    return words


def traffic_case(rng):
    words = []
    for sequence in range(20):
        words += noisy_burst(rng, sequence, TRAFFIC_EBN0, draw_phase=uniform_phase)
    return words


def config_case(rng):
    reset = model.Registers()
    words = noisy_burst(rng, 0, TRAFFIC_EBN0)

    # correlator shift, with data bits above the register width
    shift2 = model.Registers(corr_shift=2)
    words += model.config_words([(model.REGISTER_CORR_SHIFT, 0xFFFA)])
    words += sensitive_burst(rng, 1, shift2, [reset], amplitude=120)

    # normalization, with a write to an unlisted address
    scale0 = model.Registers(corr_shift=2, ms_scale=0)
    words += model.config_words([(model.REGISTER_MS_SCALE, 0), (7, 0x1234)])
    words += sensitive_burst(rng, 2, scale0, [shift2], amplitude=120)

    # crc preset, then a burst sent with the old preset
    words += model.config_words([(model.REGISTER_CRC_INIT, 0x1D0F)])
    words += noisy_burst(rng, 3, 4.0, crc_init=0x1D0F)
    words += noisy_burst(rng, 4, 4.0)

    # two packets in a row, the second one wins
    words += model.config_words([(model.REGISTER_CORR_SHIFT, 6)])
    later = model.Registers(corr_shift=3, ms_scale=3, crc_init=0x0000)
    words += model.config_words([(model.REGISTER_CORR_SHIFT, 3), (model.REGISTER_MS_SCALE, 3),
                                 (model.REGISTER_CRC_INIT, 0x0000)])
    stale = model.Registers(corr_shift=6, ms_scale=3, crc_init=0x0000)
    words += sensitive_burst(rng, 5, later, [stale], amplitude=60)

    # back to the reset values
    words += model.config_words([(model.REGISTER_CORR_SHIFT, 4), (model.REGISTER_MS_SCALE, 2),
                                 (model.REGISTER_CRC_INIT, 0xFFFF)])
    words += sensitive_burst(rng, 6, reset, [model.Registers(corr_shift=3, ms_scale=3)])

    # odd normalization values, each against its value with bit 0 clear
    scale1 = model.Registers(ms_scale=1)
    words += model.config_words([(model.REGISTER_MS_SCALE, 1)])
    words += sensitive_burst(rng, 7, scale1, [model.Registers(ms_scale=0), reset])
    words += model.config_words([(model.REGISTER_MS_SCALE, 3)])
    words += sensitive_burst(rng, 8, model.Registers(ms_scale=3), [model.Registers(ms_scale=2), scale1])
    return words


def parity_case(rng):
    words = []
    for sequence in range(PARITY_BURSTS):
        kind = sequence % 3
        if kind == 0:
            words += flagged_burst(rng, sequence, GOOD_EBN0, model.RESET_CRC_INIT, True, True)
        elif kind == 1:
            words += flagged_burst(rng, sequence, FAILING_EBN0, model.RESET_CRC_INIT, False, False)
        else:
            words += flagged_burst(rng, sequence, GOOD_EBN0, WRONG_CRC_INIT, True, False)
    return words


def malformed_case(rng):
    words = junk_words(rng, 5)
    words += noisy_burst(rng, 0, TRAFFIC_EBN0)

    # truncated burst
    words += truncated_burst(rng, 1, 500)
    words += noisy_burst(rng, 2, TRAFFIC_EBN0)

    # malformed headers, the first followed by words to discard, then an empty configuration packet
    words += [malformed_header(2, rng)] + junk_words(rng, 10)
    words += [malformed_header(3, rng)]
    words += model.config_words([])
    words += noisy_burst(rng, 3, TRAFFIC_EBN0)

    # truncated configuration packet whose first write stays in effect
    scale1 = model.Registers(ms_scale=1)
    words += model.config_words([(model.REGISTER_MS_SCALE, 1)], declared=2)
    words += sensitive_burst(rng, 4, scale1, [model.Registers()])

    # bursts cut after no samples and after 1,023, and a configuration packet cut by a malformed header
    words += truncated_burst(rng, 5, 0)
    words += truncated_burst(rng, 6, 1023)
    words += model.config_words([(model.REGISTER_MS_SCALE, 2)], declared=3)
    words += [malformed_header(3, rng)]
    words += sensitive_burst(rng, 7, model.Registers(), [scale1])

    # a burst that took the count and was then truncated gives it back plus one
    words += [malformed_header(2, rng)]
    words += truncated_burst(rng, 8, 300)
    words += [malformed_header(3, rng)]
    words += noisy_burst(rng, 9, TRAFFIC_EBN0)

    # drop count saturates at seven
    for sequence in range(10, 14):
        words += [malformed_header(2, rng)]
        words += truncated_burst(rng, sequence, int(rng.integers(1, 1024)))
    words += [malformed_header(3, rng)]
    words += noisy_burst(rng, 14, TRAFFIC_EBN0)

    words += noisy_burst(rng, 15, TRAFFIC_EBN0)
    return words


CASE_LIST = (
    ("workload", workload_case, 101),
    ("phases", phases_case, 102),
    ("config", config_case, 103),
    ("malformed", malformed_case, 104),
    ("traffic", traffic_case, 105),
    ("parity", parity_case, 106),
)


def check_limits(name, results):
    for burst, result in results:
        peaks = result.peaks
        if (peaks["q"] > model.Q_LIMIT or peaks["posterior"] > model.POSTERIOR_LIMIT
                or peaks["apriori"] > 3 * model.MESSAGE_LIMIT or peaks["half_spread"] >= 2048
                or peaks["phase_level"] > 64 or peaks["phase_square"] > 66 or peaks["phase_sum"] >= 1 << 23):
            raise AssertionError("%s sequence %d exceeds a word limit: %s" % (name, burst.sequence, peaks))


def main():
    model.CASES.mkdir(parents=True, exist_ok=True)
    for name, generate, seed in CASE_LIST:
        words = generate(np.random.default_rng(seed))
        records, results = model.run_chip(words)
        check_limits(name, results)
        model.write_stimulus(model.CASES / ("%s.stim.hex" % name), words)
        model.write_records(model.CASES / ("%s.rec.hex" % name), records)
        passed = sum(record[0] >> 7 for record in records)
        satisfied = sum(record[0] >> 2 & 1 for record in records)
        drops = [record[0] >> 4 & 7 for record in records]
        phases = [result.phase for _, result in results]
        print("%-10s %6d words %3d records %3d crc_ok %3d parity_ok  drops %s  q %s"
              % (name, len(words), len(records), passed, satisfied, drops, phases))


if __name__ == "__main__":
    main()
