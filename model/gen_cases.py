# ===========================================================================
# gen_cases.py  Generates the test cases under tests/cases
# ===========================================================================

import argparse
import sys
from pathlib import Path

from model.arith import req_fields
from model.casefiles import HEADER, write_case
from model.generate import Random, calibrate, random_frames, random_model
from model.stats import Statistics
from model.trace import TraceWriter
from model.voc import Registers, Vocoder, steps
from model.weights import LAYER_NAMES

ROOT = Path(__file__).resolve().parent.parent

# case table
CASES = {
    "workload": dict(seed=0x1001, sampler=0x5EED0001, words=[1536] * 8, frames=[1]),
    "small": dict(seed=0x1002, sampler=0x5EED0002,
                  words=[96, 104, 100, 98, 102, 97, 103, 99], frames=[1, 2]),
    "basic": dict(seed=0x1005, sampler=0x5EED0005,
                  words=[97, 95, 99, 96, 94, 98, 96, 95], frames=[1, 7, 1, 2]),
    "uneven": dict(seed=0x1003, sampler=0x5EED0003,
                   words=[88, 300, 130, 250, 104, 200, 160, 280], frames=[2, 1]),
    "tiny": dict(seed=0x1004, sampler=0x5EED0004, words=[88] * 8, frames=[1]),
}


def build_case(name, spec):
    random = Random(spec["seed"])
    tiles = random_model(random, spec["words"])
    utterances = [random_frames(random, count) for count in spec["frames"]]
    req = calibrate(tiles, utterances, spec["sampler"])
    return tiles, Registers(spec["sampler"], req), utterances


def summary_lines(name, spec, registers, utterances, model, statistics, pcm):
    lines = [
        HEADER,
        f"case                 {name}",
        f"generator seed       0x{spec['seed']:x}",
        f"SEED                 0x{registers.seed:08x}",
    ]
    for layer, value in enumerate(registers.req):
        scale, shift = req_fields(value)
        label = f"REQ_{LAYER_NAMES[layer].upper()}"
        lines.append(f"{label:20} 0x{value:08x}  scale {scale} shift {shift}")
    lines.append(f"{'words per tile':20} {' '.join(str(w) for w in model.matrices.words_used)}")
    lines.append(f"{'frames':20} {' '.join(str(len(u)) for u in utterances)}")
    lines.append(f"{'steps':20} {sum(steps(len(u)) for u in utterances)}")
    lines.append(f"{'samples':20} {sum(len(p) for p in pcm)}")
    distinct = len({int(x) for samples in pcm for x in samples})
    lines.append(f"{'distinct samples':20} {distinct}")
    lines += [line for line in statistics.lines() if not line.startswith("steps")]
    return lines


def generate(name, output, trace_level):
    spec = CASES[name]
    tiles, registers, utterances = build_case(name, spec)
    model = Vocoder(tiles, registers)
    statistics = Statistics(registers.seed)
    trace = None
    observers = [statistics]
    if trace_level:
        trace_path = ROOT / "build" / "model" / f"{name}.trace"
        trace_path.parent.mkdir(parents=True, exist_ok=True)
        trace = open(trace_path, "w")
        observers.append(TraceWriter(trace, trace_level))
    pcm = model.run(utterances, lambda record: [o(record) for o in observers])
    if trace:
        trace.close()
    directory = output / name
    write_case(directory, tiles, registers, utterances, pcm, model.matrices.words_used)
    lines = summary_lines(name, spec, registers, utterances, model, statistics, pcm)
    (directory / "summary.txt").write_text("\n".join(lines) + "\n")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Writes the test cases of the reference model.")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--trace", type=int, default=0, choices=(0, 1, 2),
                        help="write build/model/NAME.trace at this level")
    args = parser.parse_args(argv)
    for name in args.names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        for line in generate(name, args.output, args.trace)[1:]:
            print(line)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
