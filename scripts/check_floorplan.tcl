# ============================================================================
# check_floorplan.tcl
# Placed design and flow settings against floorplan and scan targets
# ============================================================================
# Usage: CHECK_INPUT=placed.odb|placed.def TECH_DIR=build/tech \
#        openroad -no_init -exit scripts/check_floorplan.tcl
# Prints one line per item and ends with CHECK PASS or CHECK FAIL. Any item
# that cannot be measured fails.

set failures 0
proc pass {item message} { puts [format "PASS  %-12s %s" $item $message] }
proc fail {item message} {
    global failures
    puts [format "FAIL  %-12s %s" $item $message]
    incr failures
}
proc finish {} {
    global failures
    if {$failures} {
        puts "CHECK FAIL ($failures)"
        exit 1
    }
    puts "CHECK PASS"
    exit 0
}

# A crash or a Tcl error anywhere is a failure, never a pass.
proc run {body} {
    if {[catch {uplevel 1 $body} message]} {
        fail script "cannot run: $message"
        finish
    }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target(utilization)   0.50
set target(aspect)        1.5
set target(chains)        8
set target(balance)       0.10
set target(signal_top)    M7
set target(supply_layers) {M8 M9}
set target(main_orient)   MY
set target(side_orient)   R0
set target(max_placed)    0.75
set target(bank_channel)  18.0
set target(macro_gap)     0.48

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

run {
    if {![info exists ::env(CHECK_INPUT)]} { error "CHECK_INPUT is not set" }
    set input $::env(CHECK_INPUT)
    if {![file readable $input]} { error "cannot read $input" }
    source flow/settings.tcl
    source $::env(TECH_DIR)/setup.tcl
    if {[file extension $input] eq ".def"} {
        read_lef $tech(lef)
        read_def $input
    } else {
        read_db $input
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no design in $input" }
    set dbu [$block getDbUnitsPerMicron]
}

proc um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

run {
    if {$floorplan(utilization) == $target(utilization) && $floorplan(aspect) == $target(aspect)} {
        pass settings "floorplan utilization $floorplan(utilization), aspect $floorplan(aspect)"
    } else {
        fail settings "floorplan utilization $floorplan(utilization) and aspect $floorplan(aspect), targets $target(utilization) and $target(aspect)"
    }
    if {$scan(chains) == $target(chains)} {
        pass settings "scan chains $scan(chains)"
    } else {
        fail settings "scan chains $scan(chains), target $target(chains)"
    }
    if {[lindex $tech(signal_layers) end] eq $target(signal_top) && $tech(supply_layers) eq $target(supply_layers)} {
        pass settings "signals $tech(signal_layers), supply $tech(supply_layers)"
    } else {
        fail settings "signals $tech(signal_layers) and supply $tech(supply_layers), targets up to $target(signal_top) and $target(supply_layers)"
    }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

run {
    set core [$block getCoreArea]
    set core_width  [um [$core dx]]
    set core_height [um [$core dy]]
    set aspect [expr {$core_height / $core_width}]
    if {abs($aspect - $target(aspect)) <= 0.27 / $core_width * 2 + 0.01} {
        pass outline [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
    } else {
        fail outline [format "core %.2f x %.2f um, aspect %.3f, target %.1f" $core_width $core_height $aspect $target(aspect)]
    }

    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {$cells == 0} { error "no standard cells placed" }
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    set line [format "%d cells and taps, %.1f um2 of them, %.1f um2 of macros, %.1f%% of the core" \
        $cells $cell_area $macro_area [expr {100 * $utilization}]]
    if {$utilization >= $target(utilization) - 0.005 && $utilization <= $target(max_placed)} {
        pass utilization $line
    } else {
        fail utilization "$line, allowed [expr {100 * $target(utilization)}] to [expr {100 * $target(max_placed)}]%"
    }
}

# ----------------------------------------------------------------------------
# Macros: orientation, column, centring
# ----------------------------------------------------------------------------

run {
    array unset main
    array unset side
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name ni {fakeram7_64x256 fakeregfile_64x64}} continue
        if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
            fail macros "[$inst getName] belongs to no bank"
            continue
        }
        if {$name eq "fakeram7_64x256"} { set main($bank) $inst } else { set side($bank) $inst }
    }
    if {[array size main] != 4 || [array size side] != 4} {
        error "expected 4 main and 4 side macros, found [array size main] and [array size side]"
    }

    for {set bank 0} {$bank < 4} {incr bank} {
        foreach kind {main side} {
            set inst [set ${kind}($bank)]
            set orient [$inst getOrient]
            set status [$inst getPlacementStatus]
            if {$orient ne $target(${kind}_orient) || $status ni {FIRM LOCKED COVER}} {
                fail macros "bank $bank $kind macro is $orient $status, target $target(${kind}_orient) and fixed"
            }
        }
    }

    set box0 [$main(0) getBBox]
    set column_ok 1
    for {set bank 1} {$bank < 4} {incr bank} {
        set above [$main([expr {$bank - 1}]) getBBox]
        set box [$main($bank) getBBox]
        set gap [expr {double([$above yMin] - [$box yMax]) / $dbu}]
        if {[$box xMin] != [$box0 xMin] || abs($gap - $target(macro_gap)) > 0.001} { set column_ok 0 }
    }
    if {$column_ok} {
        pass macros "main macros in one column $target(macro_gap) um apart, bank 0 north"
    } else {
        fail macros "main macros not in one column $target(macro_gap) um apart with bank 0 north"
    }

    for {set bank 0} {$bank < 4} {incr bank} {
        set mbox [$main($bank) getBBox]
        set sbox [$side($bank) getBBox]
        set offset [um [expr {([$sbox yMin] + [$sbox yMax]) - ([$mbox yMin] + [$mbox yMax])}]]
        if {abs($offset) > 0.2 || [$sbox xMin] <= [$mbox xMax]} {
            fail macros "bank $bank side macro is not east of and centred on its main macro"
        }
    }
    lassign $floorplan(row_halo) halo_x halo_y
    set channel [expr {[um [[$side(0) getBBox] xMin]] - [um [[$main(0) getBBox] xMax]] - 2 * $halo_x}]
    if {$channel >= $target(bank_channel) - 0.06} {
        pass macros [format "bank channel %.2f um between the halos" $channel]
    } else {
        fail macros [format "bank channel %.2f um between the halos, target %.1f" $channel $target(bank_channel)]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs: no row and no cell in a macro's halo
# ----------------------------------------------------------------------------

run {
    lassign $floorplan(row_halo) halo_x halo_y
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
            [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    }
    proc overlaps {box area} {
        lassign $area x0 y0 x1 y1
        return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
    }
    set bad_rows 0
    foreach row [$block getRows] {
        foreach area $keepouts { if {[overlaps [$row getBBox] $area]} { incr bad_rows } }
    }
    set bad_cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        foreach area $keepouts { if {[overlaps [$inst getBBox] $area]} { incr bad_cells } }
    }
    if {$bad_rows == 0 && $bad_cells == 0} {
        pass keepouts "no row or cell within $halo_x x $halo_y um of a macro"
    } else {
        fail keepouts "$bad_rows rows and $bad_cells cells inside macro halos"
    }
}

# ----------------------------------------------------------------------------
# Pins: edge, layer and order
# ----------------------------------------------------------------------------

run {
    set die [$block getDieArea]
    proc edge_of {box die} {
        if {[$box xMin] == [$die xMin]} { return west }
        if {[$box xMax] == [$die xMax]} { return east }
        if {[$box yMax] == [$die yMax]} { return north }
        if {[$box yMin] == [$die yMin]} { return south }
        return inside
    }
    proc expected_edge {name} {
        if {[regexp {^(wb[01]_|rd[0-3]_)} $name]} { return west }
        if {[regexp {^op[0-3]_} $name]} { return east }
        return north
    }
    set layer_of {west M4 east M4 north M5}
    set misplaced 0
    set unplaced 0
    set ports 0
    array unset y_of
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        incr ports
        set pins [$bterm getBPins]
        if {![llength $pins]} { incr unplaced; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set edge [edge_of $box $die]
        set want [expected_edge $name]
        set layer [[$box getTechLayer] getName]
        if {$edge ne $want || $layer ne [dict get $layer_of $want]} {
            incr misplaced
            if {$misplaced <= 5} { fail pins "$name on $edge $layer, target $want [dict get $layer_of $want]" }
        }
        set y_of($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$ports == 0} { error "the design has no ports" }
    if {$unplaced} { fail pins "$unplaced ports have no pin" }
    if {$misplaced == 0 && $unplaced == 0} {
        pass pins "west wb and rd on M4, east op on M4, clock, ring and scan north on M5"
    } elseif {$misplaced > 5} {
        fail pins "$misplaced ports in all on a wrong edge or layer"
    }

    # West: wb0 wholly north of the read requests, wb1 wholly south.
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set wb0_low [tcl::mathfunc::min {*}[lmap n [array names y_of wb0_*] {set y_of($n)}]]
    set wb1_high [tcl::mathfunc::max {*}[lmap n [array names y_of wb1_*] {set y_of($n)}]]
    set rd [lmap n [array names y_of rd*] {set y_of($n)}]
    if {$wb0_low >= $middle - 0.1 * [$die dy] && $wb1_high <= $middle + 0.1 * [$die dy] \
            && [tcl::mathfunc::min {*}$rd] > $wb1_high && [tcl::mathfunc::max {*}$rd] < $wb0_low} {
        pass pins "wb0 north half, wb1 south half, read requests between"
    } else {
        fail pins "west edge order: wb0 north half, read requests, wb1 south half"
    }

    # East: op0..op3 of bit j side by side, j rising northwards.
    set previous -1
    set ordered 1
    for {set bit 0} {$bit < 256} {incr bit} {
        for {set port 0} {$port < 4} {incr port} {
            set name "op${port}_data\[$bit\]"
            if {![info exists y_of($name)]} { error "no pin for $name" }
            if {$y_of($name) <= $previous} { set ordered 0 }
            set previous $y_of($name)
        }
    }
    if {$ordered} {
        pass pins "operand pins interleaved by bit, bit 0 south"
    } else {
        fail pins "operand pins are not interleaved by bit rising northwards"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

run {
    set top_order [[[$block getTech] findLayer $target(signal_top)] getRoutingLevel]
    set high 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach box [$wire getShapes] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top_order} { incr high; break }
        }
    }
    set supply_pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
            }
        }
    }
    set supply_pins [lsort -unique $supply_pins]
    if {$high == 0} {
        pass layers "no signal wire above $target(signal_top)"
    } else {
        fail layers "$high signal nets above $target(signal_top)"
    }
    if {$supply_pins eq [lindex $target(supply_layers) end]} {
        pass layers "supply pins on $supply_pins"
    } else {
        fail layers "supply pins on {$supply_pins}, target [lindex $target(supply_layers) end]"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

run {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    set plain 0
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
    }
    if {$plain} { fail chains "$plain flops without scan" }

    set stitched 0
    for {set chain 0} {$chain < $target(chains)} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} { error "no port scan_in\[$chain\]" }
        set net [$port getNet]
        if {$net ne "NULL" && [llength [$net getITerms]]} { incr stitched }
    }

    if {$stitched == 0} {
        pass chains "$scan_flops scan flops, chains not stitched yet"
    } else {
        proc scan_loads {net} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set cell [[[$iterm getInst] getMaster] getName]
                if {($pin eq "SI" && [string match SDFH* $cell]) || ($pin eq "D" && [string match DLL* $cell])} {
                    lappend loads $iterm
                } elseif {[regexp {^(BUF|HB)} $cell]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend loads {*}[scan_loads [$output getNet]]
                        }
                    }
                }
            }
            return $loads
        }

        proc reaches_port {net name} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $name} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} { return 1 }
                }
            }
            return 0
        }

        set lengths {}
        set visited [dict create]
        for {set chain 0} {$chain < $target(chains)} {incr chain} {
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set length 0
            set reaches 0
            while {1} {
                set loads [scan_loads $net]
                if {![llength $loads] && [reaches_port $net "scan_out\[$chain\]"]} { set reaches 1 }
                if {$reaches} break
                # Buffers that repair put into the chain are followed, on
                # every branch, since a flop's output net also feeds logic.
                if {[llength $loads] > 1} { error "chain $chain forks at [$net getName]" }
                set next [lindex $loads 0]
                if {$next eq ""} break
                set inst [$next getInst]
                if {[dict exists $visited [$inst getName]]} { error "chain $chain loops at [$inst getName]" }
                dict set visited [$inst getName] $chain
                if {[string match SDFH* [[$inst getMaster] getName]]} { incr length }
                set out ""
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
                }
                if {$out eq "" || $out eq "NULL"} { error "chain $chain breaks at [$inst getName]" }
                set net $out
            }
            if {!$reaches} { fail chains "chain $chain does not end on scan_out\[$chain\]" }
            lappend lengths $length
        }
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        set total [tcl::mathop::+ {*}$lengths]
        set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
        set line [format "%d chains of %s flops, spread %.1f%%" [llength $lengths] $lengths [expr {100 * $spread}]]
        if {$total != $scan_flops} {
            fail chains "$line; [expr {$scan_flops - $total}] of $scan_flops scan flops are on no chain"
        } elseif {$spread > $target(balance)} {
            fail chains "$line, allowed [expr {100 * $target(balance)}]%"
        } else {
            pass chains $line
        }
    }
}

finish
