# ============================================================================
# pins.tcl
# Pin placement by edge and data flow
# ============================================================================
# Sourced by floorplan.tcl after the macros.

# Pins snap to tracks, which is expected and reported once per pin.
suppress_message PPL 70

set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Pins spread evenly over [low, high] along one edge, in the order given.
proc spread {names edge low high} {
    global tech die_urx die_ury
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        place_edge_pin $name $edge $along
        incr index
    }
}

proc place_edge_pin {name edge along} {
    global tech die_urx die_ury
    switch $edge {
        west  { set location [list 0 $along];        set size {0.240 0.024} }
        east  { set location [list $die_urx $along]; set size {0.240 0.024} }
        north { set location [list $along $die_ury]; set size {0.024 0.240} }
    }
    place_pin -pin_name $name -layer $tech(pin_layer,$edge) -location $location \
        -pin_size $size -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# West: wb0 in the north half, wb1 in the south half, read requests between
# ----------------------------------------------------------------------------

# Listed south to north; data bits rise northwards like the macros' wd_in.
proc write_port {port} {
    return [concat [bus wb${port}_data 256] [bus wb${port}_mask 8] [bus wb${port}_addr 8] \
        wb${port}_done wb${port}_ready wb${port}_valid]
}

set reads {}
for {set port 3} {$port >= 0} {incr port -1} {
    lappend reads {*}[bus rd${port}_addr 8] rd${port}_valid
}

spread [concat [write_port 1] $reads [write_port 0]] west $core_lly $core_ury

# ----------------------------------------------------------------------------
# East: operands interleaved by bit, bit rising south to north
# ----------------------------------------------------------------------------

# The crossbar is then a column of 256 local bit slices; the four ports'
# flags follow the data at the north end.
set operands {}
for {set bit 0} {$bit < 256} {incr bit} {
    for {set port 0} {$port < 4} {incr port} { lappend operands "op${port}_data\[$bit\]" }
}
for {set port 0} {$port < 4} {incr port} {
    lappend operands op${port}_valid op${port}_uniform op${port}_conflict
}

spread $operands east $core_lly $core_ury

# ----------------------------------------------------------------------------
# North: clock at the centre, ring beside chain 0, one scan pair per strip
# ----------------------------------------------------------------------------

# Chains are stitched in eight vertical strips, so each chain's pins sit
# above its own strip.
set core_width [expr {$core_urx - $core_llx}]
set strip [expr {$core_width / $scan(chains)}]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set centre [expr {$core_llx + ($chain + 0.5) * $strip}]
    place_edge_pin "scan_in\[$chain\]"  north [expr {$centre - 0.5}]
    place_edge_pin "scan_out\[$chain\]" north [expr {$centre + 0.5}]
}

# The clk_ring registers lead chain 0, so the ring enters next to its pins.
set ring_pins {clk_ring rst_ring_n ring_in ring_shift ring_capture ring_update ring_out}
set ring_start [expr {$core_llx + 0.5 * $strip + 2.0}]
spread $ring_pins north $ring_start [expr {$ring_start + 3.5}]

set centre [expr {($core_llx + $core_urx) / 2}]
spread {scan_en rst_n clk test_mode} north [expr {$centre - 1.0}] [expr {$centre + 1.0}]
