#!/usr/bin/env python3
# ------------------------------------------------------------------
# summary.py
# Table of the project's own check results
# ------------------------------------------------------------------

import pathlib
import re
import sys

CHECKS = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/checks")
BENCH_LOGS = pathlib.Path("build/bench/logs")

ROWS = [
    ("Scan shift, kce_pipe", "chains <= 250, balanced", "scan_shift_kce_pipe"),
    ("Scan shift, kce_home", "chains <= 250, balanced", "scan_shift_kce_home"),
    ("Scan shift, whole die", "chains <= 250, balanced", "scan_shift_kce_top"),
    ("Control outputs after reset", "never unknown", "x_after_reset"),
    ("Start utilization", "52%", "utilization"),
    ("Channels between partitions", "<= 12 um", "channels"),
    ("SLVT share", "<= 28% per level", "slvt"),
    ("Idle standard-cell power", "<= 15% of load", "idle_power"),
    ("Static IR drop, levels summed", "<= 2% per rail", "ir_drop"),
]


def figure(text):
    """The verdict line without its list of databases"""
    return text.split("; read ")[0]


def bench_figure(name):
    for log in sorted(BENCH_LOGS.glob("*.log")):
        match = re.search(rf"^FIGURE {name} (\S+)$", log.read_text(errors="replace"), re.M)
        if match:
            return match.group(1), log.stem
    return None, None


def main():
    table = []
    for target, limit, key in ROWS:
        path = CHECKS / "results" / f"{key}.txt"
        if path.exists():
            verdict, _, text = path.read_text().strip().partition(" ")
            table.append((target, limit, verdict, figure(text)))
        else:
            table.append((target, limit, "NOT RUN", f"no result in {path}"))

    # Latencies are judged by the sign-off goals, so they are only listed here.
    for target, name in (("Hit latency", "hit_latency_cycles"), ("Invalidate latency", "invalidate_latency_cycles")):
        value, run = bench_figure(name)
        shown = f"{value} cycles, bench run {run}" if value else "no bench log"
        table.append((target, "<= 9 cycles", "SIGN-OFF", shown))

    headers = ("Target", "Limit", "Result", "Figure")
    widths = [max(len(row[i]) for row in table + [headers]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() for row in table]
    lines.append(rule)

    out = CHECKS / "summary.txt"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"written to {out}")


if __name__ == "__main__":
    main()
