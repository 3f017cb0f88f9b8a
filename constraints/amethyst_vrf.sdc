# ============================================================================
# amethyst_vrf.sdc
# Amethyst-VRF timing constraints for func and shift
# ============================================================================
# Times in ps, loads in fF (ASAP7 Liberty units).

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names the mode. The flow runs with func timing and leaves scan_en
# and test_mode free, so that shift paths are repaired for hold too.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {$sdc_mode ni {flow func shift}} { error "amethyst_vrf.sdc: unknown mode $sdc_mode" }

set core_period [expr {$sdc_mode eq "shift" ? 10000.0 : 937.0}]
set ring_period 10000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Functional mode: scan shift off and test mode off.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: scan enable on; test mode holds both resets and opens the gates.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Outside delays in ps, by mode. Shift gives every port half the 10 ns shift
# cycle. In func the scan ports take the west ports' budget, and the core
# reset arrives like a west input, one block away.
if {$sdc_mode eq "shift"} {
    array set budget {west_in 5000 west_out 5000 east_out 5000 reset 5000 ring 5000 scan 5000}
} else {
    array set budget {west_in 420  west_out 420  east_out 375  reset 420  ring 5000 scan 420}
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival clk_ring]

# West: writeback and read requests, one block from the scheduler
set west_inputs [get_ports {wb*_valid wb*_addr* wb*_mask* wb*_data* rd*_valid rd*_addr*}]
set_input_delay {*}$core -max $budget(west_in) $west_inputs
set_input_delay {*}$core -min 0                $west_inputs

set west_outputs [get_ports {wb*_ready wb*_done}]
set_output_delay {*}$core -max $budget(west_out) $west_outputs
set_output_delay {*}$core -min 0                 $west_outputs

# East: operands to the abutting collectors
set east_outputs [get_ports {op*_valid op*_data* op*_uniform op*_conflict}]
set_output_delay {*}$core -max $budget(east_out) $east_outputs
set_output_delay {*}$core -min 0                 $east_outputs

# North: core reset, registered once next to its pin
set_input_delay {*}$core -max $budget(reset) [get_ports rst_n]
set_input_delay {*}$core -min 0              [get_ports rst_n]

# North: ring, half the ring period outside
set ring_inputs [get_ports {rst_ring_n ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -max $budget(ring) $ring_inputs
set_input_delay {*}$ring -min 0             $ring_inputs

set_output_delay {*}$ring -max $budget(ring) [get_ports ring_out]
set_output_delay {*}$ring -min 0             [get_ports ring_out]

# North: scan chains. Chain 0 starts with the clk_ring flops, so its input is
# timed on clk_ring; every chain ends on clk flops. In func the chain ends
# still drive scan_out, which is timed against clk like any other output.
set ring_scan_in [get_ports {scan_in[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]

set_input_delay {*}$ring -max $budget(ring) $ring_scan_in
set_input_delay {*}$ring -min 0             $ring_scan_in
set_input_delay {*}$core -max $budget(scan) $core_scan_in
set_input_delay {*}$core -min 0             $core_scan_in

set_output_delay {*}$core -max $budget(scan) [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0             [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing starts at a register named
# below and keeps one period of its destination clock as a bound, measured
# without clock latency; its hold check is removed.
set to_core [get_cells {u_ring.update_request_q_reg u_ring.capture_request_q_reg u_ring.shadow_q*_reg}]
set to_ring [get_cells {u_ring.update_ack_q_reg u_ring.capture_ack_q_reg u_ring.reload_request_q_reg u_ring.snapshot_q*_reg}]

# Ring to core: the request levels into their two-flop synchronizers, and
# the shadowed enables, which the core loads only after the rising update
# request has passed its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from $to_core -to [get_clocks clk]
# Ring to core: no hold check on the same paths, since the clocks have no phase relation.
set_false_path -hold -from $to_core -to [get_clocks clk]

# Core to ring: the acknowledge levels and the reload request into their
# synchronizers, and the counter snapshot, which the segment loads only
# after the rising capture acknowledge has passed its synchronizer.
set_max_delay -ignore_clock_latency $ring_period -from $to_ring -to [get_clocks clk_ring]
# Core to ring: no hold check on the same paths, since the clocks have no phase relation.
set_false_path -hold -from $to_ring -to [get_clocks clk_ring]

# Scan chain 0 passes from its clk_ring flops to its clk flops through a
# lockup latch. In shift the two clocks run as one, and that path is timed
# like any other; in functional mode it is a crossing like those above.
set lockup [get_cells -quiet scan_lockup_ring]
if {$sdc_mode ne "shift" && [llength $lockup]} {
    # Scan hand-over from the clk_ring flops, unused in functional mode: bounded like a crossing.
    set_max_delay -ignore_clock_latency $core_period -from $lockup -to [get_clocks clk]
    # Scan hand-over: no hold check between unrelated clocks.
    set_false_path -hold -from $lockup -to [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Write port old-value merge
# ----------------------------------------------------------------------------

# A write port's stage address picks the bank whose capture registers give
# the old value of a partial write. It is loaded with the write and cannot
# load again before the merge, which waits for the old value's request,
# grant and read, at least four edges later. The select paths into the
# merged lanes and the expander's products therefore get two cycles. The
# bench's merge address check fails if the address changes at the edge
# before a merge or product load.
foreach port {0 1} {
    set stage_address [get_cells u_write_path.u_port$port.stage_addr_q*_reg]
    set merged [get_cells [list u_write_path.u_port$port.g_lane*.lane_q*_reg \
        u_write_path.u_port$port.u_expander.base_q*_reg u_write_path.u_port$port.u_expander.product_q*_reg]]
    # Stage address to the old-value merge: held for at least four cycles, checked by the bench.
    set_multicycle_path -setup 2 -from $stage_address -to $merged
    # Same paths: hold stays at the launch edge.
    set_multicycle_path -hold 1 -from $stage_address -to $merged
}
