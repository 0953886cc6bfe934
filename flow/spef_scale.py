#!/usr/bin/env python3
"""Copy a SPEF file with its capacitance unit scaled for a timing corner.

Usage: spef_scale.py IN.spef OUT.spef FACTOR

Sign-off times the slow corner at 1.12 times the extracted capacitance and the
fast corner at 0.88 times, written as the *C_UNIT of its corner SPEF files. The
flow's extraction is nominal; the timing ECO reads it scaled the same way, so
that an unchanged net weighs what it weighs at sign-off. The file must have
exactly one '*C_UNIT 1 PF' line, or the script stops.
"""
import re
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_scale.py IN.spef OUT.spef FACTOR")
    src, dst, factor = argv[1], argv[2], float(argv[3])
    done = 0
    with open(src) as fin, open(dst, "w") as fout:
        for line in fin:
            if line.startswith("*C_UNIT"):
                if not re.fullmatch(r"\*C_UNIT 1 PF\s*", line):
                    sys.exit(f"spef_scale: unexpected unit line in {src}: {line.strip()}")
                line = f"*C_UNIT {factor:g} PF\n"
                done += 1
            elif line.startswith("*D_NET") and done == 0:
                sys.exit(f"spef_scale: {src} has no *C_UNIT line before its nets")
            fout.write(line)
    if done != 1:
        sys.exit(f"spef_scale: {done} *C_UNIT lines in {src}, not one")
    print(f"[spef_scale] {dst}: capacitance times {factor:g}")


if __name__ == "__main__":
    main(sys.argv)
