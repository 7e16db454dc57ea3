#!/usr/bin/env python3
import argparse
import math
from multiprocessing import Pool

import numpy as np

import tofino_model as model

MAX_PROCESSES = 4


def phase_error(phase, degrees):
    error = (degrees - phase * 90 / 32) % 90
    return error - 90 if error > 45 else error


def measure(bursts, ebn0_db, degrees, amplitude, seed, registers):
    rng = np.random.default_rng([seed, int(round(10 * ebn0_db)), int(degrees)])
    bit_errors = 0
    burst_errors = 0
    crc_failures = 0
    squared_phase_error = 0.0
    for _ in range(bursts):
        payload = rng.integers(0, 2, model.PAYLOAD_BITS)
        info, sample_i, sample_q = model.transmit(payload, registers.crc_init, amplitude, degrees, ebn0_db, rng)
        result = model.decode_burst(sample_i, sample_q, registers.corr_shift, registers.ms_scale, registers.crc_init)
        errors = int((result.bits != info).sum())
        bit_errors += errors
        burst_errors += errors > 0
        crc_failures += not result.crc_ok
        squared_phase_error += phase_error(result.phase, degrees) ** 2
    return bit_errors, burst_errors, crc_failures, math.sqrt(squared_phase_error / bursts)


def measure_point(point):
    return measure(*point)


def main():
    parser = argparse.ArgumentParser(description="bit and burst error rates of the reference model")
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--ebn0", type=float, nargs="+", default=[2.0, 2.5, 3.0, 3.5, 4.0, 5.0, 6.0, 7.0, 7.5, 8.0, 9.0])
    parser.add_argument("--phases", type=float, nargs="+", default=[0.0, 22.5, 45.0])
    parser.add_argument("--amplitude", type=float, default=160.0)
    parser.add_argument("--corr-shift", type=int, default=model.RESET_CORR_SHIFT)
    parser.add_argument("--ms-scale", type=int, default=model.RESET_MS_SCALE)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=MAX_PROCESSES)
    arguments = parser.parse_args()

    registers = model.Registers(arguments.corr_shift, arguments.ms_scale)
    points = [(arguments.bursts, ebn0_db, degrees, arguments.amplitude, arguments.seed, registers)
              for degrees in arguments.phases for ebn0_db in arguments.ebn0]
    with Pool(max(1, min(MAX_PROCESSES, arguments.processes))) as pool:
        results = pool.map(measure_point, points)

    bits = arguments.bursts * model.INFO_BITS
    print("%8s %7s %8s %10s %10s %8s %10s %10s %10s" % ("Eb/N0 dB", "phase", "bursts", "bit errors", "BER",
                                                         "failed", "burst rate", "crc fail", "rms error"))
    for (_, ebn0_db, degrees, *_), (bit_errors, burst_errors, crc_failures, rms_error) in zip(points, results):
        print("%8.1f %7.1f %8d %10d %10.2e %8d %10.3f %10.3f %10.2f" % (
            ebn0_db, degrees, arguments.bursts, bit_errors, bit_errors / bits, burst_errors,
            burst_errors / arguments.bursts, crc_failures / arguments.bursts, rms_error))


if __name__ == "__main__":
    main()
