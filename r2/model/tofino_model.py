#!/usr/bin/env python3
import argparse
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "tofino_pkg.sv"
CASES = REPOSITORY / "tests" / "cases"

SYMBOLS = 256
SAMPLES_PER_SYMBOL = 4
BURST_SAMPLES = SYMBOLS * SAMPLES_PER_SYMBOL
CODE_BITS = 512
INFO_BITS = 256
PAYLOAD_BITS = 240
SAMPLE_MIN = -512
SAMPLE_MAX = 511
FULL_SCALE = 511
OBSERVATION_LIMIT = 127
LLR_LIMIT = 34
MESSAGE_LIMIT = 31
POSTERIOR_LIMIT = 127
Q_LIMIT = 96
DROP_LIMIT = 7
CHUNK_ITERATIONS = (4, 3, 3)
CRC_POLYNOMIAL = 0x1021

REGISTER_CORR_SHIFT = 0
REGISTER_MS_SCALE = 1
REGISTER_CRC_INIT = 2
RESET_CORR_SHIFT = 4
RESET_MS_SCALE = 2
RESET_CRC_INIT = 0xFFFF

TYPE_BURST = 0
TYPE_CONFIG = 1


# code from the rtl package

def read_package(path=PACKAGE):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())

    def integer(name):
        return int(re.search(r"\b%s\s*=\s*(\d+)\s*;" % name, text).group(1))

    def array(name):
        body = re.search(r"\b%s\b[^=]*=\s*'\{(.*?)\}\s*;" % name, text, re.S).group(1)
        return [int(value) for value in re.findall(r"-?\d+", body)]

    z = integer("Z")
    rows = integer("BASE_ROWS")
    columns = integer("BASE_COLUMNS")
    shifts = array("BASE_SHIFT")
    order = array("LAYER_ORDER")
    if len(shifts) != rows * columns or sorted(order) != list(range(rows)):
        raise ValueError("%s: BASE_SHIFT or LAYER_ORDER has the wrong size" % path)
    base = [shifts[row * columns:(row + 1) * columns] for row in range(rows)]
    return z, base, order


Z, BASE_SHIFT, LAYER_ORDER = read_package()
BASE_ROWS = len(BASE_SHIFT)
BASE_COLUMNS = len(BASE_SHIFT[0])
LANES = np.arange(Z)


def layer_variables(row):
    columns = [column for column in range(BASE_COLUMNS) if BASE_SHIFT[row][column] >= 0]
    return np.array([Z * column + (LANES + BASE_SHIFT[row][column]) % Z for column in columns])


LAYER_VARIABLES = [layer_variables(row) for row in range(BASE_ROWS)]


def parity_check_matrix():
    matrix = np.zeros((BASE_ROWS * Z, BASE_COLUMNS * Z), dtype=np.uint8)
    for row in range(BASE_ROWS):
        for check, variables in enumerate(LAYER_VARIABLES[row].T):
            matrix[Z * row + check, variables] = 1
    return matrix


# crc

def crc16(bits, init):
    crc = init
    for bit in bits:
        feedback = (crc >> 15) ^ int(bit)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def append_crc(payload, init):
    crc = crc16(payload, init)
    return np.concatenate([np.asarray(payload, dtype=np.uint8),
                           np.array([(crc >> (15 - j)) & 1 for j in range(16)], dtype=np.uint8)])


# ldpc encoder

def bits_to_int(bits):
    return int("".join(str(int(bit)) for bit in reversed(bits)), 2)


def parity_solver():
    matrix = parity_check_matrix()
    checks = matrix.shape[0]
    info_rows = [bits_to_int(row[:INFO_BITS]) for row in matrix]
    full_rows = [bits_to_int(row) for row in matrix]

    # invert the parity part by elimination
    rows = [[bits_to_int(row[INFO_BITS:]), 1 << index] for index, row in enumerate(matrix)]
    for column in range(checks):
        pivot = next((r for r in range(column, checks) if rows[r][0] >> column & 1), None)
        if pivot is None:
            raise ValueError("parity part of the base matrix is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(checks):
            if r != column and rows[r][0] >> column & 1:
                rows[r][0] ^= rows[column][0]
                rows[r][1] ^= rows[column][1]
    inverse = [row[1] for row in rows]
    return info_rows, inverse, full_rows


INFO_ROWS, PARITY_INVERSE, CHECK_ROWS = parity_solver()


def syndrome(codeword):
    word = bits_to_int(codeword)
    return [(row & word).bit_count() & 1 for row in CHECK_ROWS]


def parity_satisfied(decisions):
    return not any(syndrome(decisions))


def ldpc_encode(info):
    info_word = bits_to_int(info)
    info_checks = bits_to_int([(row & info_word).bit_count() & 1 for row in INFO_ROWS])
    parity = [(row & info_checks).bit_count() & 1 for row in PARITY_INVERSE]
    codeword = np.concatenate([np.asarray(info, dtype=np.uint8), np.array(parity, dtype=np.uint8)])
    if any(syndrome(codeword)):
        raise AssertionError("encoder output fails H c = 0")
    return codeword


# modulation

TONE_B0 = np.array([0, 0, 1, 1])
TONE_B1 = np.array([0, 1, 1, 0])
TONE_AMPLITUDE = np.array([-3, -1, 1, 3])
GRAY_TONE = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}


def gray_map(codeword):
    return np.array([GRAY_TONE[(int(codeword[2 * k]), int(codeword[2 * k + 1]))] for k in range(SYMBOLS)])


def cpfsk_modulate(tones, amplitude, start_phase_degrees):
    steps = TONE_AMPLITUDE[tones]
    theta = math.radians(start_phase_degrees) + (math.pi / 2) * np.concatenate([[0], np.cumsum(steps)[:-1]])
    n = np.arange(SAMPLES_PER_SYMBOL)
    phase = theta[:, None] + (math.pi / 2) * steps[:, None] * n[None, :] / 4
    return amplitude * np.exp(1j * phase.reshape(-1))


def add_noise(signal, amplitude, ebn0_db, rng):
    # one information bit a symbol, so Eb equals the symbol energy of four samples
    n0 = SAMPLES_PER_SYMBOL * amplitude ** 2 / 10 ** (ebn0_db / 10)
    sigma = math.sqrt(n0 / 2)
    return signal + sigma * (rng.standard_normal(signal.size) + 1j * rng.standard_normal(signal.size))


def quantize(signal):
    def real(x):
        return np.clip(np.floor(x + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return real(signal.real), real(signal.imag)


def transmit(payload, crc_init, amplitude, start_phase_degrees, ebn0_db=None, rng=None):
    info = append_crc(payload, crc_init)
    codeword = ldpc_encode(info)
    signal = cpfsk_modulate(gray_map(codeword), amplitude, start_phase_degrees)
    if ebn0_db is not None:
        signal = add_noise(signal, amplitude, ebn0_db, rng)
    sample_i, sample_q = quantize(signal)
    return info, sample_i, sample_q


# sample port words

def word(sop, i, q):
    return (sop << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF)


def header_word(packet_type, field_bits, low_byte):
    header = (packet_type << 18) | ((field_bits & 0x3FF) << 8) | (low_byte & 0xFF)
    return word(1, header >> 10, header & 0x3FF)


def burst_words(channel, sequence, sample_i, sample_q):
    return [header_word(TYPE_BURST, channel, sequence)] + [word(0, i, q) for i, q in zip(sample_i, sample_q)]


def config_words(writes, declared=None):
    count = len(writes) if declared is None else declared
    words = [header_word(TYPE_CONFIG, 0, count)]
    for address, data in writes:
        payload = ((address & 0xF) << 16) | (data & 0xFFFF)
        words.append(word(0, payload >> 10, payload & 0x3FF))
    return words


def signed10(value):
    return value - 1024 if value & 0x200 else value


# packet parser

@dataclass
class Registers:
    corr_shift: int = RESET_CORR_SHIFT
    ms_scale: int = RESET_MS_SCALE
    crc_init: int = RESET_CRC_INIT

    def write(self, address, data):
        if address == REGISTER_CORR_SHIFT:
            self.corr_shift = data & 0x7
        elif address == REGISTER_MS_SCALE:
            self.ms_scale = data & 0x3
        elif address == REGISTER_CRC_INIT:
            self.crc_init = data & 0xFFFF


@dataclass
class Burst:
    channel: int
    sequence: int
    drops: int
    corr_shift: int
    ms_scale: int
    crc_init: int
    sample_i: list = field(default_factory=list)
    sample_q: list = field(default_factory=list)


def parse_packets(words):
    registers = Registers()
    drops = 0
    bursts = []
    state = "discard"
    burst = None
    remaining = 0

    for value in words:
        sop = value >> 20 & 1
        data = value & 0xFFFFF

        # a header ends the packet in progress
        if sop:
            if state == "burst":
                drops = min(DROP_LIMIT, drops + burst.drops + 1)
            packet_type = data >> 18
            if packet_type == TYPE_BURST:
                burst = Burst(data >> 8 & 0x3FF, data & 0xFF, drops,
                              registers.corr_shift, registers.ms_scale, registers.crc_init)
                drops = 0
                state = "burst"
            elif packet_type == TYPE_CONFIG:
                remaining = data & 0xFF
                state = "config" if remaining else "idle"
            else:
                drops = min(DROP_LIMIT, drops + 1)
                state = "discard"
            continue

        # packet body
        if state == "burst":
            burst.sample_i.append(signed10(data >> 10))
            burst.sample_q.append(signed10(data & 0x3FF))
            if len(burst.sample_i) == BURST_SAMPLES:
                bursts.append(burst)
                state = "idle"
        elif state == "config":
            registers.write(data >> 16, data & 0xFFFF)
            remaining -= 1
            if remaining == 0:
                state = "idle"

    return bursts


# tone correlator

def coefficient_tables():
    angles = np.arange(-9, 10)
    cosine = np.array([round(64 * math.cos(m * math.pi / 8)) for m in angles])
    sine = np.array([round(64 * math.sin(m * math.pi / 8)) for m in angles])
    return cosine, sine


COS_TABLE, SIN_TABLE = coefficient_tables()
TONE_ANGLE = TONE_AMPLITUDE[:, None] * np.arange(SAMPLES_PER_SYMBOL)[None, :] + 9


def correlator_sums(sample_i, sample_q, corr_shift):
    i = np.asarray(sample_i, dtype=np.int64).reshape(SYMBOLS, 1, SAMPLES_PER_SYMBOL)
    q = np.asarray(sample_q, dtype=np.int64).reshape(SYMBOLS, 1, SAMPLES_PER_SYMBOL)
    cosine = COS_TABLE[TONE_ANGLE][None]
    sine = SIN_TABLE[TONE_ANGLE][None]
    sum_i = (i * cosine + q * sine).sum(axis=2)
    sum_q = (q * cosine - i * sine).sum(axis=2)
    shift = 6 + corr_shift
    return sum_i >> shift, sum_q >> shift


def clamp_observations(wide_i, wide_q):
    return (np.clip(wide_i, -OBSERVATION_LIMIT, OBSERVATION_LIMIT),
            np.clip(wide_q, -OBSERVATION_LIMIT, OBSERVATION_LIMIT))


def correlate(sample_i, sample_q, corr_shift):
    return clamp_observations(*correlator_sums(sample_i, sample_q, corr_shift))


def observation_words(out_i, out_q):
    words = []
    for k in range(SYMBOLS):
        value = 0
        for t in range(4):
            value |= (int(out_i[k, t]) & 0xFF) << (16 * t)
            value |= (int(out_q[k, t]) & 0xFF) << (16 * t + 8)
        words.append(value)
    return words


# carrier phase

PHASE_ORDER = np.concatenate([np.arange(0, 16), np.arange(-16, 0)])
PHASE_COS = np.array([round(1024 * math.cos(q * math.pi / 16)) for q in PHASE_ORDER])
PHASE_SIN = np.array([round(1024 * math.sin(q * math.pi / 16)) for q in PHASE_ORDER])
ROTATION_COS = {int(q): round(64 * math.cos(q * math.pi / 64)) for q in PHASE_ORDER}
ROTATION_SIN = {int(q): round(64 * math.sin(q * math.pi / 64)) for q in PHASE_ORDER}


def normalize_strongest(wide_i, wide_q):
    symbols = np.arange(SYMBOLS)
    tone = (wide_i * wide_i + wide_q * wide_q).argmax(axis=1)
    strong_i = wide_i[symbols, tone]
    strong_q = wide_q[symbols, tone]

    # a symbol with P = 0 stays zero whatever n is
    power = strong_i * strong_i + strong_q * strong_q
    octave = np.array([int(value).bit_length() - 1 for value in power])
    n = octave // 2 - 5
    left = np.maximum(-n, 0)
    right = np.maximum(n, 0)
    return (strong_i << left) >> right, (strong_q << left) >> right


def phase_sums(wide_i, wide_q, peaks=None):
    level_i, level_q = normalize_strongest(wide_i, wide_q)
    square_i = (level_i * level_i - level_q * level_q) >> 6
    square_q = (2 * level_i * level_q) >> 6
    sum_u = int((square_i * square_i - square_q * square_q).sum())
    sum_v = int((2 * square_i * square_q).sum())
    if peaks is not None:
        peaks["phase_level"] = int(max(np.abs(level_i).max(), np.abs(level_q).max()))
        peaks["phase_square"] = int(max(np.abs(square_i).max(), np.abs(square_q).max()))
        peaks["phase_sum"] = max(abs(sum_u), abs(sum_v))
    return sum_u, sum_v


def estimate_phase(wide_i, wide_q, peaks=None):
    sum_u, sum_v = phase_sums(wide_i, wide_q, peaks)
    score = (sum_u >> 8) * PHASE_COS + (sum_v >> 8) * PHASE_SIN
    # argmax keeps the first of equal scores, so the candidate order decides ties
    return int(PHASE_ORDER[score.argmax()])


def rotate_observations(out_i, out_q, phase):
    c = ROTATION_COS[phase]
    s = ROTATION_SIN[phase]
    rotated_i = np.clip((out_i * c + out_q * s) >> 6, -OBSERVATION_LIMIT, OBSERVATION_LIMIT)
    rotated_q = np.clip((out_q * c - out_i * s) >> 6, -OBSERVATION_LIMIT, OBSERVATION_LIMIT)
    return rotated_i, rotated_q


# max-log bcjr demodulator

SUCCESSOR = (np.arange(4)[:, None] + 2 * np.arange(4)[None, :] + 1) % 4
PREDECESSOR_STATE = np.array([[p for p in range(4) for t in range(4) if SUCCESSOR[p, t] == q] for q in range(4)])
PREDECESSOR_TONE = np.array([[t for p in range(4) for t in range(4) if SUCCESSOR[p, t] == q] for q in range(4)])


def branch_gains(out_i, out_q, apriori):
    metric = np.stack([out_i, out_q, -out_i, -out_q], axis=1)
    a0 = apriori[0::2, None, None]
    a1 = apriori[1::2, None, None]
    return metric + (TONE_B0 == 0)[None, None, :] * a0 + (TONE_B1 == 0)[None, None, :] * a1


def demodulate(out_i, out_q, apriori, peaks=None, phase=0):
    apriori = np.asarray(apriori, dtype=np.int64)
    gain = branch_gains(*rotate_observations(out_i, out_q, phase), apriori)

    # forward recursion
    alpha = np.zeros((SYMBOLS + 1, 4), dtype=np.int64)
    for k in range(SYMBOLS):
        alpha[k + 1] = (alpha[k][PREDECESSOR_STATE] + gain[k][PREDECESSOR_STATE, PREDECESSOR_TONE]).max(axis=1)

    # backward recursion
    beta = np.zeros((SYMBOLS + 1, 4), dtype=np.int64)
    for k in range(SYMBOLS - 1, -1, -1):
        beta[k] = (gain[k] + beta[k + 1][SUCCESSOR]).max(axis=1)

    # bit llrs over all 16 branches
    branch = alpha[:SYMBOLS, :, None] + gain + beta[1:][:, SUCCESSOR]
    lambda0 = branch[:, :, TONE_B0 == 0].max(axis=(1, 2)) - branch[:, :, TONE_B0 == 1].max(axis=(1, 2))
    lambda1 = branch[:, :, TONE_B1 == 0].max(axis=(1, 2)) - branch[:, :, TONE_B1 == 1].max(axis=(1, 2))
    llr = np.empty(CODE_BITS, dtype=np.int64)
    llr[0::2] = lambda0
    llr[1::2] = lambda1

    if peaks is not None:
        for metrics in (alpha, beta):
            spread = max(np.abs(metrics[:, 0] - metrics[:, 2]).max(), np.abs(metrics[:, 1] - metrics[:, 3]).max())
            peaks["half_spread"] = max(peaks.get("half_spread", 0), int(spread))
        offset = np.abs(alpha[:, 0] - alpha[:, 1]).max()
        peaks["half_offset"] = max(peaks.get("half_offset", 0), int(offset))
    return np.clip(llr - apriori, -LLR_LIMIT, LLR_LIMIT)


# layered normalized min-sum decoder

@dataclass
class CheckState:
    min1: np.ndarray
    min2: np.ndarray
    index: np.ndarray
    signs: np.ndarray


def normalize(magnitude, ms_scale):
    if ms_scale == 0:
        scaled = magnitude
    elif ms_scale == 1:
        scaled = (7 * magnitude) >> 3
    elif ms_scale == 2:
        scaled = (3 * magnitude) >> 2
    else:
        scaled = magnitude >> 1
    return np.minimum(MESSAGE_LIMIT, scaled)


def old_messages(state, weight):
    if state is None:
        return np.zeros((weight, Z), dtype=np.int64)
    parity = np.bitwise_xor.reduce(state.signs, axis=0)
    position = np.arange(weight)[:, None]
    magnitude = np.where(position == state.index[None, :], state.min2[None, :], state.min1[None, :])
    return np.where(parity[None, :] ^ state.signs, -magnitude, magnitude)


def process_layer(posterior, state, row, ms_scale, peaks):
    variables = LAYER_VARIABLES[row]
    weight = variables.shape[0]
    position = np.arange(weight)[:, None]

    q = posterior[variables] - old_messages(state, weight)
    signs = q < 0
    magnitude = np.abs(q)
    index = magnitude.argmin(axis=0)
    smallest = magnitude[index, LANES]
    second = np.where(position == index[None, :], np.iinfo(np.int64).max, magnitude).min(axis=0)
    min1 = normalize(smallest, ms_scale)
    min2 = normalize(second, ms_scale)

    parity = np.bitwise_xor.reduce(signs, axis=0)
    new_magnitude = np.where(position == index[None, :], min2[None, :], min1[None, :])
    posterior[variables] = q + np.where(parity[None, :] ^ signs, -new_magnitude, new_magnitude)

    peaks["q"] = max(peaks.get("q", 0), int(magnitude.max()))
    peaks["posterior"] = max(peaks.get("posterior", 0), int(np.abs(posterior[variables]).max()))
    return CheckState(min1, min2, index, signs)


def decode_iterations(posterior, states, iterations, ms_scale, peaks):
    for _ in range(iterations):
        for row in LAYER_ORDER:
            states[row] = process_layer(posterior, states[row], row, ms_scale, peaks)


# burst processing

@dataclass
class BurstResult:
    observations: list
    phase: int
    llr: list
    apriori: list
    chunks: list
    bits: np.ndarray
    crc_ok: bool
    parity_ok: bool
    peaks: dict


def decode_burst(sample_i, sample_q, corr_shift, ms_scale, crc_init):
    peaks = {}
    wide_i, wide_q = correlator_sums(sample_i, sample_q, corr_shift)
    out_i, out_q = clamp_observations(wide_i, wide_q)
    phase = estimate_phase(wide_i, wide_q, peaks)
    llr = []
    apriori = []
    chunks = []

    # pass 1 and chunk 1
    llr.append(demodulate(out_i, out_q, np.zeros(CODE_BITS, dtype=np.int64), peaks, phase))
    posterior = llr[0].copy()
    states = [None] * BASE_ROWS
    decode_iterations(posterior, states, CHUNK_ITERATIONS[0], ms_scale, peaks)
    chunks.append(posterior.copy())

    # passes 2 and 3 with their chunks
    for chunk in (1, 2):
        apriori.append(posterior - llr[-1])
        llr.append(demodulate(out_i, out_q, apriori[-1], peaks, phase))
        posterior = apriori[-1] + llr[-1]
        decode_iterations(posterior, states, CHUNK_ITERATIONS[chunk], ms_scale, peaks)
        chunks.append(posterior.copy())

    peaks["apriori"] = max(int(np.abs(a).max()) for a in apriori)
    bits = hard_decisions(posterior)
    return BurstResult(observation_words(out_i, out_q), phase, llr, apriori, chunks, bits,
                       crc16(bits, crc_init) == 0, parity_satisfied(code_decisions(posterior)), peaks)


def hard_decisions(posterior):
    return (posterior[:INFO_BITS] < 0).astype(np.uint8)


def code_decisions(posterior):
    return (posterior < 0).astype(np.uint8)


# output record

def record_bytes(crc_ok, drops, channel, sequence, record_number, bits, error=0, parity_ok=False):
    status = (int(crc_ok) << 7) | (drops << 4) | (error << 3) | (int(parity_ok) << 2) | (channel >> 8)
    payload = [int(sum(int(bits[8 * j + i]) << i for i in range(8))) for j in range(INFO_BITS // 8)]
    return bytes([status, channel & 0xFF, sequence, record_number & 0xFF] + payload)


def run_chip(words):
    records = []
    results = []
    for number, burst in enumerate(parse_packets(words)):
        result = decode_burst(burst.sample_i, burst.sample_q, burst.corr_shift, burst.ms_scale, burst.crc_init)
        records.append(record_bytes(result.crc_ok, burst.drops, burst.channel, burst.sequence, number, result.bits,
                                    parity_ok=result.parity_ok))
        results.append((burst, result))
    return records, results


# case files

def read_stimulus(path):
    lines = Path(path).read_text().split()
    count = int(lines[0], 16)
    return [int(line, 16) for line in lines[1:count + 1]]


def write_stimulus(path, words):
    Path(path).write_text("%x\n" % len(words) + "".join("%06x\n" % value for value in words))


def write_records(path, records):
    Path(path).write_text("%x\n" % len(records) + "".join("%02x\n" % value for record in records for value in record))


# debug trace

def column_words(values):
    words = []
    for column in range(BASE_COLUMNS):
        word_value = 0
        for lane in range(Z):
            word_value |= (int(values[Z * column + lane]) & 0xFF) << (8 * lane)
        words.append("%032x" % word_value)
    return words


def llr_words(values):
    return ["%04x" % (((int(values[2 * k + 1]) & 0xFF) << 8) | (int(values[2 * k]) & 0xFF)) for k in range(SYMBOLS)]


def write_trace(directory, case):
    stimulus = Path(case)
    if not stimulus.exists():
        stimulus = CASES / ("%s.stim.hex" % case)
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    records, results = run_chip(read_stimulus(stimulus))

    for record, (burst, result) in zip(records, results):
        files = {
            "obs": ["%016x" % value for value in result.observations],
            "phase": ["%02x" % (result.phase & 0x1F)],
            "l1": llr_words(result.llr[0]),
            "l2": llr_words(result.llr[1]),
            "l3": llr_words(result.llr[2]),
            "la2": column_words(result.apriori[0]),
            "la3": column_words(result.apriori[1]),
            "chunk1": column_words(result.chunks[0]),
            "chunk2": column_words(result.chunks[1]),
            "chunk3": column_words(result.chunks[2]),
            "bits": ["%02x" % value for value in record[4:]],
            "record": ["%02x" % value for value in record],
        }
        for kind, lines in files.items():
            (directory / ("seq%02x_%s.hex" % (burst.sequence, kind))).write_text("\n".join(lines) + "\n")
    return len(records)


def main():
    parser = argparse.ArgumentParser(description="TOFINO-CPD reference model")
    parser.add_argument("--trace", nargs=2, metavar=("DIR", "CASE"), required=True,
                        help="write unit traces of every burst of CASE (a case name or a .stim.hex file) into DIR")
    arguments = parser.parse_args()
    count = write_trace(*arguments.trace)
    print("%d bursts traced into %s" % (count, arguments.trace[0]))


if __name__ == "__main__":
    sys.exit(main())
