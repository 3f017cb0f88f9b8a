#!/usr/bin/env python3
# ============================================================================
# stage_margins.py
# Stage setup margins against the signed-off slow corner
# ============================================================================
# Usage: stage_margins.py REPORT_DIR SIGNOFF_OUT [FIGURE]
# Exits 1 when a margin is not borne out or any input cannot be read.

import json
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Setup WNS that each stage may lose by sign-off, in ns.
MARGINS = {
    "floorplan": 0.220,
    "place":     0.160,
    "cts":       0.100,
    "groute":    0.020,
    "route":     0.010,
}

FIGURE = "setup_slack_func_SS_ns"
LINE = re.compile(r"^setup_wns_ns\s+([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)$")


def fail(message):
    print(f"stage_margins: FAIL {message}")
    sys.exit(1)


def stage_wns(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != 1:
        fail(f"{path} holds {len(lines)} lines, expected one setup_wns_ns line")
    match = LINE.match(lines[0])
    if not match:
        fail(f"unparsed line in {path}: {lines[0][:80]}")
    value = float(match.group(1))
    if not math.isfinite(value):
        fail(f"{path} gives {value}")
    return value


def final_wns(folder, figure):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"cannot read {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        fail(f"{path} has no figures")
    if report.get("early"):
        fail(f"{path} is from an early run, which times no routed layout")
    value = report["figures"].get(figure)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        known = sorted(key for key in report["figures"] if key.startswith("setup_slack"))
        fail(f"{path} has no figure {figure} (setup figures: {', '.join(known) or 'none'})")
    return float(value)


def main(argv):
    if len(argv) not in (3, 4):
        fail("usage: stage_margins.py REPORT_DIR SIGNOFF_OUT [FIGURE]")
    reports = Path(argv[1])
    signoff = Path(argv[2])
    figure = argv[3] if len(argv) == 4 else FIGURE

    final = final_wns(signoff, figure)
    print(f"stage_margins: final setup WNS {1000 * final:.1f} ps, {figure} from {signoff / 'report.json'}")

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    print(f"{'stage':<10} {'WNS (ps)':>9} {'margin (ps)':>12} {'WNS-margin':>11} {'final (ps)':>11}  result")
    misses = []
    for stage, margin in MARGINS.items():
        wns = stage_wns(reports / f"{stage}.wns")
        floor = wns - margin
        borne = final >= floor - 1e-6
        print(f"{stage:<10} {1000 * wns:9.1f} {1000 * margin:12.1f} {1000 * floor:11.1f} "
              f"{1000 * final:11.1f}  {'PASS' if borne else 'FAIL'}")
        if not borne:
            misses.append(stage)

    if misses:
        fail(f"margin not borne out at {', '.join(misses)}")
    print("stage_margins: PASS")


if __name__ == "__main__":
    main(sys.argv)
