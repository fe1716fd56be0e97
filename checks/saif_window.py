#!/usr/bin/env python3
# ------------------------------------------------------------------
# saif_window.py
# Activity of a window from two SAIF dumps
# ------------------------------------------------------------------

import re
import sys

# Both dumps start at time zero and list the same nets in the same order,
# so each figure of the window is the later dump's less the earlier's.
FIGURE = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG|DURATION) (\d+)\)")
INSTANCE = re.compile(r"^ \(INSTANCE (\S+)")


def main():
    early_path, late_path, out_path, top = sys.argv[1:5]
    nets = 0
    depth = 0
    skipping = False
    with open(early_path) as early, open(late_path) as late, open(out_path, "w") as out:
        for number, (before, after) in enumerate(zip(early, late), 1):
            if FIGURE.sub("", before) != FIGURE.sub("", after):
                sys.exit(f"saif_window: line {number} differs between {early_path} and {late_path}")
            values = [int(value) for _, value in FIGURE.findall(before)]
            window = iter(int(value) - values[i] for i, (_, value) in enumerate(FIGURE.findall(after)))
            line = FIGURE.sub(lambda match: f"({match.group(1)} {next(window)})", after)
            if "(TC " in line:
                nets += 1
                if "-" in line:
                    sys.exit(f"saif_window: line {number} runs backwards")
            # Verilator dumps packages beside the top, which OpenSTA's reader
            # does not accept, so every top instance but the bench is left out.
            match = INSTANCE.match(line)
            if depth == 1 and match:
                skipping = match.group(1) != top
            depth += line.count("(") - line.count(")")
            if not skipping:
                out.write(line)
            if depth == 1:
                skipping = False
        if early.readline() or late.readline():
            sys.exit("saif_window: the dumps differ in length")
    print(f"saif_window: {nets} nets")


if __name__ == "__main__":
    main()
