#!/usr/bin/env python3
# Short-symbol case for the port timing figures

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import gen_cases as cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="write the short-symbol case into a folder of cases")
    parser.add_argument("out", help="folder of cases to write short_symbols into")
    args = parser.parse_args()

    # Follow a symbol of each length from 2600 to 2615 subcarriers, so that
    # its last kept bin falls in every bank, with two symbols of one to four
    # subcarriers, each of which holds dmd_ready at the next first
    case = cases.Case("short_symbols", "-",
                      "Symbols of one to four subcarriers after symbols of 2600 to 2615",
                      "Each long symbol ends in another bank, and each short symbol stalls\n"
                      "the demodulator port at the next first subcarrier.", 5)
    h = cases.channel([(0.35, 30.25, 0.5)])
    sequence = []
    case.load_tables()
    case.handshake(1)
    sequence.append("host: both tables, status, mark 1")
    case.dmd_wait(1)
    case.beats(case.symbol(h))
    for length in range(2600, 2616):
        for short in (1, 2, 3, 4):
            case.beats(case.symbol(h, length))
            case.beats(case.symbol(h, short))
            case.beats(case.symbol(h, short))
    case.beats(case.symbol(h, 100))
    sequence.append("dmd: a whole symbol, then for each length of 2600 to 2615 and each short length of 1 to 4 "
                    "a long symbol and two short ones")
    for _ in range(5):
        case.host_idle(20000)
        case.status()
        case.wait_packets()
    sequence.append("host: five status requests 20,000 host_clk cycles apart")
    case.save(args.out, sequence)
    print(f"short_symbols: written to {args.out}, about {case.cycles()} cycles")


if __name__ == "__main__":
    main()
