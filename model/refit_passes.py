#!/usr/bin/env python3
# Refit passes on the floor packet

import argparse
import sys

import make_cases
import potomac_model as model


def main():
    parser = argparse.ArgumentParser(description="Run the floor packet with FREQ_OFFSET set off its true offset.")
    parser.add_argument("--error-hz", type=float, default=1000.0, help="true offset minus FREQ_OFFSET")
    parser.add_argument("--threshold", type=int, default=1 << 11, help="CONV_THRESH")
    parser.add_argument("--passes", type=int, default=4, help="PASS_CONFIG")
    args = parser.parse_args()

    # build the floor packet and program it off its offset
    case = make_cases.case_floor()
    true_offset = case.configs[0].freq_offset
    true_hz = make_cases.offset_to_hz(true_offset, 12)
    config = make_cases.dataclasses.replace(
        case.configs[0], freq_offset=make_cases.hz_to_offset(true_hz - args.error_hz, 12),
        max_passes=args.passes, conv_thresh=args.threshold)
    print(f"floor packet, true offset {true_offset:#010x} ({true_hz:.3f} Hz),"
          f" FREQ_OFFSET {config.freq_offset:#010x}, CONV_THRESH {args.threshold}, PASS_CONFIG {args.passes}",
          flush=True)

    # run the passes and show each one's offset error
    result = model.Analyzer().run(case.stream.beats(), [config])[0]
    for number, record in enumerate(result.passes, 1):
        error = model.to_signed32(record.offset - true_offset)
        print(f"  pass {number}: offset error {error:7d} ({error * 320e6 / 2 ** 32:9.2f} Hz),"
              f" delta {record.delta:7d}", flush=True)
    converged = bool(result.flags & model.FLAG_CONVERGED)
    print(f"passes {len(result.passes)}, converged {int(converged)}, EVM {result.evm_db:.2f} dB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
