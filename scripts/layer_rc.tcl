# ============================================================================
# layer_rc.tcl
# Layer RC before routing against OpenRCX extraction
# ============================================================================
# Usage: RC_DB=11_route.odb RC_OUT=build/own/layer_rc TECH_DIR=build/tech \
#        openroad -no_init -exit scripts/layer_rc.tcl
# RC_TABLE replaces the pre-route table of the technology set-up, and
# RC_FIT=flow/tech/layer_rc_fit.tcl writes the fitted table there.
# Ends with LAYER RC PASS, LAYER RC FIT WRITTEN or LAYER RC FAIL.

proc fail {message} {
    puts "layer_rc: FAIL $message"
    puts "LAYER RC FAIL"
    exit 1
}

proc run {body} {
    if {[catch {uplevel 1 $body} message]} { fail "cannot run: $message" }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

run {
    foreach name {RC_DB RC_OUT TECH_DIR} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    source $::env(TECH_DIR)/setup.tcl
    set database $::env(RC_DB)
    set out      $::env(RC_OUT)
    set table    [expr {[info exists ::env(RC_TABLE)] ? $::env(RC_TABLE) : $tech(layer_rc)}]
    set rules    $tech(kit)/rcx_patterns.rules
    foreach path [list $database $table $rules] {
        if {![file readable $path]} { error "cannot read $path" }
    }
    file mkdir $out
    if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
}

# ----------------------------------------------------------------------------
# Pre-route table
# ----------------------------------------------------------------------------

# The table is sourced in a safe interpreter that knows only the two RC
# commands, so a line of any other kind stops the check.
array set preroute {}
proc record_rc {command args} {
    set key ""
    set values {}
    while {[llength $args]} {
        set args [lassign $args option]
        switch -- $option {
            -signal - -clock { set key [string range $option 1 end] }
            -layer - -via { set args [lassign $args value]; set key [expr {$key eq "" ? $value : "$key,$value"}] }
            -resistance - -capacitance {
                set args [lassign $args value]
                if {![string is double -strict $value]} { error "$command: $value is no number" }
                lappend values [string range $option 1 end] $value
            }
            default { error "$command: unknown option $option" }
        }
    }
    if {$key eq "" || ![llength $values]} { error "$command: no layer or value" }
    foreach {kind value} $values { set ::preroute($key,$kind) $value }
}

run {
    set reader [interp create -safe]
    interp alias $reader set_layer_rc {} record_rc set_layer_rc
    interp alias $reader set_wire_rc {} record_rc set_wire_rc
    $reader invokehidden source $table
    interp delete $reader
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

run {
    read_lef $tech(lef)
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no design in $database" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $out/extracted.spef
}
set tech_db [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Routed length and vias of every net
# ----------------------------------------------------------------------------

set layers {}
set cuts {}
foreach layer [$tech_db getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M[0-9]+$} [$layer getName]]} { lappend layers [$layer getName] }
}
for {set level 1} {$level < [llength $layers]} {incr level} { lappend cuts V$level }

set channel [open $out/nets.csv w]
puts $channel [join [concat net type [lmap name $layers {string cat L_ $name}] \
    [lmap name $cuts {string cat N_ $name}] R_ohm C_fF] ,]
set decoder [odb::dbWireDecoder]
set path_codes  [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_codes   [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
set nets 0
run {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        array unset length
        array unset vias
        $decoder begin $wire
        set layer ""
        set previous {}
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            if {$opcode in $path_codes} {
                set layer [[$decoder getLayer] getName]
                set previous {}
            } elseif {$opcode in $point_codes} {
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                } else {
                    lassign [$decoder getPoint_ext] x y
                }
                if {[llength $previous]} {
                    lassign $previous x0 y0
                    set step [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
                    set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $step : $step}]
                }
                set previous [list $x $y]
            } elseif {$opcode in $via_codes} {
                set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set bottom [[$via getBottomLayer] getName]
                incr vias(V[[$via getBottomLayer] getRoutingLevel])
                set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
            }
        }
        set row [list [string map {, ;} [$net getName]] [$net getSigType]]
        foreach name $layers { lappend row [expr {[info exists length($name)] ? $length($name) : 0.0}] }
        foreach name $cuts { lappend row [expr {[info exists vias($name)] ? $vias($name) : 0}] }
        lappend row [$net getTotalResistance]
        lappend row [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
        puts $channel [join $row ,]
        incr nets
    }
}
close $channel
if {$nets == 0} { fail "no routed nets in $database" }

set channel [open $out/preroute.csv w]
puts $channel "key,kind,value"
foreach name [lsort [array names preroute]] {
    lassign [split $name ,] key kind
    puts $channel "$key,$kind,$preroute($name)"
}
close $channel
puts "layer_rc: $nets routed nets of $database extracted with $rules"

# ----------------------------------------------------------------------------
# Fit and verdict
# ----------------------------------------------------------------------------

set command [list python3 [file join [file dirname [info script]] layer_rc.py] $out $database $table]
if {[info exists ::env(RC_FIT)]} { lappend command --fit $::env(RC_FIT) }
set status [catch {exec -ignorestderr {*}$command 2>@1} output]
regsub {\nchild process exited abnormally$} $output {} output
puts $output
if {$status} {
    puts "LAYER RC FAIL"
    exit 1
}
puts [expr {[info exists ::env(RC_FIT)] ? "LAYER RC FIT WRITTEN" : "LAYER RC PASS"}]
