#!/usr/bin/env python3
import argparse

import numpy as np

import tofino_model as model


def measure(bursts, ebn0_db, phase, amplitude, seed, registers):
    rng = np.random.default_rng([seed, int(round(10 * ebn0_db)), int(phase)])
    bit_errors = 0
    burst_errors = 0
    crc_failures = 0
    for _ in range(bursts):
        payload = rng.integers(0, 2, model.PAYLOAD_BITS)
        info, sample_i, sample_q = model.transmit(payload, registers.crc_init, amplitude, phase, ebn0_db, rng)
        result = model.decode_burst(sample_i, sample_q, registers.corr_shift, registers.ms_scale, registers.crc_init)
        errors = int((result.bits != info).sum())
        bit_errors += errors
        burst_errors += errors > 0
        crc_failures += not result.crc_ok
    return bit_errors, burst_errors, crc_failures


def main():
    parser = argparse.ArgumentParser(description="bit and burst error rates of the reference model")
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--ebn0", type=float, nargs="+", default=[2.0, 2.5, 3.0, 3.5, 4.0, 5.0, 6.0, 7.0, 7.5, 8.0, 9.0])
    parser.add_argument("--phases", type=float, nargs="+", default=[0.0, 45.0])
    parser.add_argument("--amplitude", type=float, default=160.0)
    parser.add_argument("--corr-shift", type=int, default=model.RESET_CORR_SHIFT)
    parser.add_argument("--ms-scale", type=int, default=model.RESET_MS_SCALE)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    registers = model.Registers(arguments.corr_shift, arguments.ms_scale)
    bits = arguments.bursts * model.INFO_BITS
    print("%8s %7s %8s %10s %10s %8s %10s %10s" % ("Eb/N0 dB", "phase", "bursts", "bit errors", "BER",
                                                    "failed", "burst rate", "crc fail"))
    for phase in arguments.phases:
        for ebn0_db in arguments.ebn0:
            bit_errors, burst_errors, crc_failures = measure(arguments.bursts, ebn0_db, phase, arguments.amplitude,
                                                              arguments.seed, registers)
            print("%8.1f %7.1f %8d %10d %10.2e %8d %10.3f %10.3f" % (
                ebn0_db, phase, arguments.bursts, bit_errors, bit_errors / bits, burst_errors,
                burst_errors / arguments.bursts, crc_failures / arguments.bursts))


if __name__ == "__main__":
    main()
