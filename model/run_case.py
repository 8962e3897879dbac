# ===========================================================================
# run_case.py  Runs the model on a case directory and checks its PCM
# ===========================================================================

import argparse
import sys
from pathlib import Path

from model.casefiles import read_case
from model.trace import TraceWriter
from model.voc import Vocoder


def main(argv=None):
    parser = argparse.ArgumentParser(description="Runs the reference model on a case.")
    parser.add_argument("case", type=Path, help="case directory, such as tests/cases/small")
    parser.add_argument("--trace", type=Path, help="trace file to write")
    parser.add_argument("--level", type=int, default=1, choices=(1, 2),
                        help="2 adds accumulators and GRU gates to the trace")
    args = parser.parse_args(argv)

    tiles, registers, utterances, expected = read_case(args.case)
    model = Vocoder(tiles, registers)
    observer = None
    stream = None
    if args.trace:
        args.trace.parent.mkdir(parents=True, exist_ok=True)
        stream = open(args.trace, "w")
        observer = TraceWriter(stream, args.level)
    pcm = model.run(utterances, observer)
    if stream:
        stream.close()

    # compare with pcm.hex
    mismatches = 0
    for index, (got, want) in enumerate(zip(pcm, expected)):
        for t, (g, w) in enumerate(zip(got, want)):
            if g != w:
                if mismatches < 10:
                    print(f"utterance {index} sample {t}: model {int(g):04x}, file {int(w):04x}")
                mismatches += 1
    total = sum(len(p) for p in pcm)
    print(f"{args.case}: {total} samples, {mismatches} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
