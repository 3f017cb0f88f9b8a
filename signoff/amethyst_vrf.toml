# ============================================================================
# amethyst_vrf.toml
# Sign-off configuration of the Amethyst-VRF slice
# ============================================================================

include = "signoff/amethyst_vrf.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/amethyst_vrf/1_synth.v"
odb   = "build/amethyst_vrf/6_final.odb"
gds   = "build/amethyst_vrf/6_final.gds"

# Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/amethyst_vrf.sdc"]
vars = { SIGNOFF_MODE_NAME = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/amethyst_vrf.sdc"]
vars = { SIGNOFF_MODE_NAME = "shift" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
