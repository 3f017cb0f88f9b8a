# ============================================================================
# settings.tcl
# Amethyst-VRF flow settings by stage
# ============================================================================

set design amethyst_vrf

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC maps for delay with LVT cells only, so SLVT is left to repair.
# Its target is the cycle less clock-to-Q, setup and uncertainty.
set synth(abc_delay_ps)   700
set synth(other_flavours) *_ASAP7_75t_SL
set synth(driver)         BUFx2_ASAP7_75t_L
set synth(load_ff)        3.9

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan(utilization)   0.50
set floorplan(aspect)        1.5
set floorplan(main_column)   10.0
set floorplan(bank_channel)  18.0
set floorplan(macro_gap)     0.48
set floorplan(row_halo)      {2.0 1.0}
set floorplan(margin_rows)   24

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn(ring_width)    1.6
set pdn(ring_spacing)  0.8
set pdn(ring_offset)   2.0
set pdn(m9_width)      1.6
set pdn(m9_spacing)    2.4
set pdn(side_width)    0.8
set pdn(side_pitch)    2.4
set pdn(side_shift)    -0.4
set pdn(m9_pitch)      21.6
set pdn(tap_distance)  25
set pdn(stack_columns) 2
set pdn(macro_columns) 5
set pdn(macro_cut_pitch) 0.112

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place(density)        0.60
set place(slew_margin)    20
set place(cap_margin)     20
set place(max_util)       0.80
# Fanout limit for electrical repair (neither Liberty nor the SDC sets one):
# a buffer with 106 loads on M2 and M3 reached 405 ps of transition after
# routing (run of commit 1364097), where placement estimates saw less.
set place(max_fanout)     24
# Scan enable tree before placement (flow/place.tcl): loads per buffer
set place(scan_enable_loads)  20
set place(scan_enable_buffer) BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Setup margins
# ----------------------------------------------------------------------------

# Values in ns, scaled to ps for repair. Each is the largest loss measured
# after that repair in the runs of commits 1364097, a627133 and 034a432,
# plus 10 ps, rounded up to 10 ps. The clock tree's counts only the run of
# 034a432, since global routing by slack and resistance took the same
# clock-tree database from -188.4 to -31.6 ps; its 13.4 ps is tripled, as
# one run is a thin basis. A 120 ps target kept setup repair after the tree
# at work for over 40 minutes.
set place(setup_margin)   0.130
set cts(setup_margin)     0.040
# Global route repairs no setup, so the detailed-route cost and the ECO
# budget are read by the stage margin check only. The budget is the setup
# that the ECO's Vt swap won on the routed block of 034a432 (104.3 ps), less
# what its reroute and sign-off took back (22.7 ps), rounded down.
set groute(setup_margin)  0.090
set eco(setup_budget)     0.080
# Lead of a clock gate's clock over the registers, taken at placement
# (flow/common.tcl, set_gate_latency): the 90th percentile, rounded down,
# of the gates' lead in the clock tree of f03aa4e's closing run.
set place(gate_latency)   0.150

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set cts(root_buffer)      BUFx12_ASAP7_75t_L
set cts(buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(cluster_size)     20
set cts(cluster_diameter) 40
set cts(macro_buffer)     BUFx12_ASAP7_75t_L
set cts(hold_margin)      10
set cts(hold_buffer_percent) 40
# Branch balancing: buffer, its delay and the window in ps at SS
set cts(balance_buffer)   BUFx4f_ASAP7_75t_L
set cts(balance_step)     25
set cts(balance_window)   25
set cts(balance_passes)   5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route(clock_layers)   M4-M7
set route(adjustments)    {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route(end_iteration)  64
# Global routing puts the worst 10% of nets by slack first and assigns
# layers by resistance: on the clock tree of commit f386ae6 that took the
# global-route estimate from -188.4 to -31.6 ps at SS (TNS -39.1 to -3.7 ns).
set route(critical_nets)  10
set route(fillers)        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------

set eco(setup_margin)  80
# Hold is repaired 10 ps past zero. On the routed block of f03aa4e a 15 ps
# target found 3,681 endpoints under it and took 3,998 hold buffers, against
# 286 endpoints and 297 buffers for 10 ps.
set eco(hold_margin)   10
set eco(slew_margin)   20
set eco(cap_margin)    20
# Rounds of new routes for the nets of a cell whose pin the router found no
# access point for (DRT-1231), before every signal net is routed again.
set eco(access_rounds) 3
# Rounds of hold repair on the final extraction while hold misses at FF
# (flow/eco.tcl): in the closing run of commit 9c71d77 one scan path lost 16
# ps of hold between the repair's extraction and the final one.
set eco(hold_rounds)   2
# A hold round also starts while the worst hold at either corner on the
# final extraction is under this guard, in ps. The ECO loads both corners
# and takes as the ports' reference the register nearest the mean arrival
# at both; sign-off loads one corner and takes the one nearest that corner's
# mean, so input paths can read a few ps worse there.
set eco(hold_guard)    3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan(chains)    8
set scan(lockup)    DLLx1_ASAP7_75t_L
