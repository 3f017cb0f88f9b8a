# ============================================================================
# vrf_counters.sby
# Saturating interval counter proof and cover runs
# ============================================================================

[tasks]
prove
wrapping
reach

# The gate latch and the gated register need multiclock. clk stays a free
# input, so every clock waveform the solver can draw is checked.
[options]
prove:    mode prove
wrapping: mode prove
reach:    mode cover
depth 4
multiclock on
timeout 300

[engines]
smtbmc yices

# The release 1.0 counters have no capture port, so the wrapping task
# elaborates the harness without it.
[script]
prove:    read_slang --top vrf_counters_formal vrf_counters_formal.sv vrf_counters.sv vrf_clock_gate.sv asap7_icg.sv asap7_buffer.sv
reach:    read_slang --top vrf_counters_formal vrf_counters_formal.sv vrf_counters.sv vrf_clock_gate.sv asap7_icg.sv asap7_buffer.sv
wrapping: read_slang --top vrf_counters_formal -D CAPTURE_PORT_ABSENT vrf_counters_formal.sv vrf_counters.sv vrf_clock_gate.sv asap7_icg.sv asap7_buffer.sv
prep -top vrf_counters_formal

# Sources are named by formal.mk, relative to the project root
[files]
vrf_counters_formal.sv  eco/formal/vrf_counters_formal.sv
vrf_counters.sv         ${COUNTERS_RTL}
vrf_clock_gate.sv       ${CLOCK_GATE_RTL}
asap7_icg.sv            ${ICG_MODEL}
asap7_buffer.sv         eco/formal/asap7_buffer.sv
