"""Print the pass products, steps and lane amplitudes of one detection of a vector file."""

import sys

from . import float21, gen_cases, packets
from .detection import Registers, run_detection


def read_beats(path):
    lines = path.read_text().split()
    beats = []
    for line in lines[1:]:
        value = int(line, 16)
        beats.append((value >> 128, value & ((1 << 128) - 1)))
    return beats


def main(argv):
    name, index = argv[0], int(argv[1])
    registers = Registers()
    seen = 0
    for event in packets.parse_stream(read_beats(gen_cases.CASES / (name + ".in.hex"))):
        if event[0] == "write":
            registers.write(event[1], event[2])
            continue
        if seen == index:
            trace = []
            result = run_detection(registers, event[1], trace)
            for entry in trace:
                if entry[0] in ("ITER", "EVAL", "RESID"):
                    phase, order, kind, j, k, re, im = entry
                    print("%-5s K%d %-2s %d %d  re %06X  im %06X  (%.6g, %.6g)" % (
                        phase, order, kind, j, k, re, im, float21.to_float(re), float21.to_float(im)))
                elif entry[0] == "STEP":
                    _, order, iteration, steps, fixed, angles = entry
                    print("STEP  K%d it %d  du %s  fixed %s  u %s" % (
                        order, iteration, " ".join("%06X" % step for step in steps), fixed, angles))
                else:
                    print("RES   K%d target %d  lane amplitude %s" % entry[1:])
            for beat in result.beats():
                print("beat %016X" % beat)
            return
        seen += 1
    raise SystemExit("no detection %d in %s" % (index, name))


if __name__ == "__main__":
    main(sys.argv[1:])
