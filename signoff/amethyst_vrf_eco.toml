# ============================================================================
# amethyst_vrf_eco.toml
# Sign-off configuration of the release 1.1 counter ECO
# ============================================================================

include  = "signoff/amethyst_vrf.limits.toml"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/eco/amethyst_vrf/1_synth.v"
odb   = "build/eco/amethyst_vrf/13_final.odb"
gds   = "build/eco/amethyst_vrf/13_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/amethyst_vrf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amethyst_vrf.sdc"]

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the implementation
# ----------------------------------------------------------------------------

# The core reset comes from the same block as the west inputs.
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name     = "rst_ring_n"
modes    = ["func"]
input_ns = [0.0, 5.0]

# In func the chain ends still drive scan_out, timed against clk.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_ring"]
reason = "lockup latch between the clk_ring flops that lead chain 0 and the clk flops behind them"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.update_request_q*", "u_ring.capture_request_q*", "u_ring.update_ack_q*", "u_ring.capture_ack_q*", "u_ring.reload_request_q*"]
reason = "update and capture request and acknowledge levels and the core's reload request, each through a two-flop vrf_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow_q*", "u_ring.snapshot_q*"]
reason = "shadow and snapshot are held while their request is high and loaded only where the synchronized request or acknowledge rises"

# ----------------------------------------------------------------------------
# Frozen block
# ----------------------------------------------------------------------------

# The ECO starts from the frozen block's final database. It adds gates after
# the frozen increment and removes only start cells left driving nothing,
# which are listed below; none may move.
[frozen]
start  = "build/amethyst_vrf/13_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the counters' next values, the snapshot's inputs and the counter clock gate enables are patched to the saturating, restarting ones by gates after the frozen increment, and any start cell that then drives nothing is removed"
# begin generated except list
# Written by eco/frozen_except.py from the ECO's removal report (0 cells).
# The ECO removes no start cell, so nothing is excepted.
# end generated except list

# ----------------------------------------------------------------------------
# ECO bounds
# ----------------------------------------------------------------------------

# The estimate of the specification's ECO section, made before the first
# ECO run
[[goal]]
figure = "cells_removed"
max    = 1000

[[goal]]
figure = "cells_added"
max    = 1600

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000
