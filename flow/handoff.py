# ============================================================================
# handoff.py
# Hand-off folder of the final block, with its list
# ============================================================================

import os
import re
import shutil
import subprocess
import sys

if len(sys.argv) != 4:
    sys.exit("usage: handoff.py DESIGN VIEW_DIR OUT_DIR")
design, view_dir, out_dir = sys.argv[1:]

VIEWS = [
    ("{d}.gds", "layout of the whole block with the kit's standard cells (GDSII), the macros as empty cells"),
    ("{d}.v", "sign-off netlist, written from the final database (Verilog)"),
    ("{d}_power.v", "the same netlist with VDD and VSS connected, for LVS and power-aware simulation"),
    ("{d}.lef", "abstract: outline, signal pins as placed on M4 and M5, VDD and VSS pins on M9, "
                "M1 to M8 obstructed over the whole outline"),
    ("{d}_ss.lib", "timing model at SS (0.63 V, 100 C), func mode, no port drivers"),
    ("{d}_tt.lib", "timing model at TT (0.70 V, 25 C), func mode, no port drivers"),
    ("{d}_ff.lib", "timing model at FF (0.77 V, 0 C), func mode, no port drivers"),
    ("{d}.spef", "parasitics of every routed net, OpenRCX with the kit's rules (one RC corner)"),
    ("{d}_func.sdc", "constraints of the func mode as signed off, port budgets on the block's own clock tree"),
    ("{d}_shift.sdc", "constraints of the shift mode (scan shift at 100 MHz on both clocks)"),
]

# ----------------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------------

try:
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                            check=True, capture_output=True, text=True).stdout.strip()
except (OSError, subprocess.CalledProcessError) as error:
    sys.exit(f"handoff: cannot name the commit: {error}")

lef = os.path.join(view_dir, f"{design}.lef")
try:
    with open(lef) as stream:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stream.read(), re.M)
except OSError as error:
    sys.exit(f"handoff: {error}")
if not size:
    sys.exit(f"handoff: no SIZE in {lef}")

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

if os.path.isdir(out_dir):
    shutil.rmtree(out_dir)
os.makedirs(out_dir)

rows = []
for pattern, content in VIEWS:
    name = pattern.format(d=design)
    source = os.path.join(view_dir, name)
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        sys.exit(f"handoff: missing or empty view {source}")
    shutil.copy2(source, os.path.join(out_dir, name))
    rows.append((name, os.path.getsize(source), content))

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

width = max(len(name) for name, _, _ in rows)
lines = [
    f"{design} hand-off views",
    "",
    f"Written by make handoff at commit {commit} from the final database",
    f"{os.path.normpath(os.path.join(view_dir, os.pardir, '13_final.odb'))}. Outline {size.group(1)} x {size.group(2)} um.",
    "Timing rests on the macros' typical-only views, so every corner's",
    "figures through a macro are estimates.",
    "",
    f"{'File':<{width}}  {'Bytes':>11}  Content",
]
for name, length, content in rows:
    lines.append(f"{name:<{width}}  {length:>11,}  {content}")
with open(os.path.join(out_dir, "README.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")

print(f"handoff: {len(rows)} views and README.txt in {out_dir}")
