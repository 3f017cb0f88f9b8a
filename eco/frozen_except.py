#!/usr/bin/env python3
# ============================================================================
# frozen_except.py
# Removed cells into the ECO configuration's except list
# ============================================================================

import re
import sys

BEGIN = "# begin generated except list"
END = "# end generated except list"

# Groups by the name the cell has in the frozen block
GROUPS = [
    ("synthesized", r"_\d+_", "synthesized gates of the old cones"),
    ("placement", r"place\d+", "placement repair buffers in the old cones"),
    ("fanout", r"fanout\d+", "fanout buffers in the old cones"),
    ("hold", r"hold\d+", "hold buffers in the old cones"),
]


def fail(message):
    print(f"frozen_except: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: frozen_except.py ECO_EDIT_REPORT CONFIG")
    report, config = sys.argv[1:]

    removed = []
    total = None
    for line in open(report):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "removed":
            total = int(fields[1])
        elif len(fields) == 3 and fields[0] == "removed":
            removed.append(fields[1])
    if total is None or total != len(removed):
        fail(f"{report} does not list its removed cells")

    grouped = {key: [] for key, _, _ in GROUPS}
    for name in removed:
        for key, pattern, _ in GROUPS:
            if re.fullmatch(pattern, name):
                grouped[key].append(name)
                break
        else:
            fail(f"removed cell {name} fits no group")

    lines = [BEGIN, f"# Written by eco/frozen_except.py from the ECO's removal report ({len(removed)} cells)."]
    if not removed:
        lines.append("# The ECO removes no start cell, so nothing is excepted.")
    else:
        lines.append("except = [")
    for key, _, reason in GROUPS:
        names = sorted(grouped[key], key=lambda name: (len(name), name))
        if not names:
            continue
        lines.append(f"    # {reason} ({len(names)})")
        for start in range(0, len(names), 6):
            lines.append("    " + " ".join(f'"{name}",' for name in names[start:start + 6]))
    if removed:
        lines.append("]")
    lines.append(END)

    text = open(config).read()
    if BEGIN not in text or END not in text:
        fail(f"{config} has no generated except section")
    head = text[:text.index(BEGIN)]
    tail = text[text.index(END) + len(END):]
    open(config, "w").write(head + "\n".join(lines) + tail)
    print(f"frozen_except: {len(removed)} cells in "
          + ", ".join(f"{key} {len(grouped[key])}" for key, _, _ in GROUPS))


if __name__ == "__main__":
    main()
