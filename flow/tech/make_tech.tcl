# ============================================================================
# make_tech.tcl
# Technology set-up generated from the installed ASAP7 kit
# ============================================================================
# Usage: tclsh make_tech.tcl KIT_DIR OUT_DIR DONT_USE_LIST

lassign $argv kit out dont_use_file
if {$kit eq "" || $out eq "" || $dont_use_file eq ""} {
    puts stderr "usage: make_tech.tcl KIT_DIR OUT_DIR DONT_USE_LIST"
    exit 2
}

set flavours {L SL}
set corners  {SS TT FF}
set macros   {fakeram7_64x256 fakeregfile_64x64}

file mkdir $out $out/lib

proc slurp {path} {
    if {[string match *.gz $path]} {
        set channel [open $path rb]
        zlib push gunzip $channel
    } else {
        set channel [open $path r]
    }
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Don't-use list
# ----------------------------------------------------------------------------

set patterns {}
set reasons  {}
foreach line [split [slurp $dont_use_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(.+)$} $line -> pattern reason]} {
        puts stderr "make_tech: unreadable don't-use line: $line"
        exit 1
    }
    lappend patterns $pattern
    lappend reasons $reason
}
if {![llength $patterns]} {
    puts stderr "make_tech: empty don't-use list $dont_use_file"
    exit 1
}

proc excluded {cell} {
    foreach pattern $::patterns {
        if {[string match $pattern $cell]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Merged LEF: technology, site, cells of every flavour, macros
# ----------------------------------------------------------------------------

set tech [slurp $kit/lef/asap7_tech_1x_201209.lef]
set tech [string range $tech 0 [expr {[string last "END LIBRARY" $tech] - 1}]]

# Macro LEFs carry properties of their own; declare them with the layer ones.
set macro_properties "  MACRO width INTEGER ;\n  MACRO depth INTEGER ;\n  MACRO banks INTEGER ;\n"
set at [string first "END PROPERTYDEFINITIONS" $tech]
set tech [string replace $tech $at [expr {$at - 1}] $macro_properties]

set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macros { lappend macro_lefs $kit/lef/$macro.lef }

set merged $tech
set site_done 0
set lef_cells {}
foreach path [concat $cell_lefs $macro_lefs] {
    set text [slurp $path]
    if {!$site_done && [regexp {(?w)^SITE asap7sc7p5t$.*?^END asap7sc7p5t$} $text site]} {
        append merged "\n$site\n"
        set site_done 1
    }
    set start [string first "\nMACRO " $text]
    set stop  [string last "END LIBRARY" $text]
    if {$start < 0 || $stop < 0} {
        puts stderr "make_tech: no macros in $path"
        exit 1
    }
    append merged "\n" [string trim [string range $text $start [expr {$stop - 1}]]] "\n"
    foreach {- name} [regexp -all -inline -line {^MACRO (\S+)} $text] { lappend lef_cells $name }
}
append merged "\nEND LIBRARY\n"
if {!$site_done} {
    puts stderr "make_tech: site asap7sc7p5t not found"
    exit 1
}
spill $out/asap7_merged.lef $merged

# ----------------------------------------------------------------------------
# Merged Liberty per corner, don't-use cells marked
# ----------------------------------------------------------------------------

proc groups {text} {
    # Template groups in a Liberty header: name -> full text.
    set found [dict create]
    set pattern {(?n)^\s*(lu_table_template|power_lut_template|output_current_template|normalized_driver_waveform)\s*\(\s*([^)\s]*)\s*\)\s*\{}
    set from 0
    while {[regexp -start $from -indices $pattern $text whole kind name]} {
        set depth 0
        set open [string first "\{" $text [lindex $whole 0]]
        for {set index $open} {$index < [string length $text]} {incr index} {
            set char [string index $text $index]
            if {$char eq "\{"} { incr depth }
            if {$char eq "\}"} { incr depth -1; if {$depth == 0} break }
        }
        set key "[string range $text {*}$kind] [string range $text {*}$name]"
        dict set found $key [string range $text [lindex $whole 0] $index]
        set from [expr {$index + 1}]
    }
    return $found
}

set lib_cells {}
foreach corner $corners {
    set files {}
    foreach flavour $flavours {
        set vt [expr {$flavour eq "L" ? "LVT" : "SLVT"}]
        lappend files \
            [lindex [glob $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz] 0] \
            [lindex [glob $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz] 0] \
            [lindex [glob $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] 0] \
            [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] 0] \
            [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] 0]
    }

    set header ""
    set templates [dict create]
    set bodies ""
    foreach path $files {
        set text [slurp $path]
        if {![regexp -indices {(?n)^\s*cell\s*\(} $text first]} {
            puts stderr "make_tech: no cells in $path"
            exit 1
        }
        set head [string range $text 0 [expr {[lindex $first 0] - 1}]]
        set body [string range $text [lindex $first 0] [expr {[string last "\}" $text] - 1}]]
        if {$header eq ""} {
            set header $head
            regsub {library\s*\(\s*[^)]*\)} $header "library (asap7_merged_$corner)" header
            set templates [groups $head]
        } else {
            dict for {key group} [groups $head] {
                if {![dict exists $templates $key]} {
                    dict set templates $key $group
                    append header "\n  $group\n"
                }
            }
        }
        append bodies $body
    }

    # Mark don't-use cells in place; no timing data is touched.
    set marked ""
    set from 0
    set pieces [regexp -all -inline -indices -line {^\s*cell\s*\(\s*([^)\s]+)\s*\)\s*\{} $bodies]
    foreach {whole name} $pieces {
        set cell [string range $bodies {*}$name]
        append marked [string range $bodies $from [lindex $whole 1]]
        if {[excluded $cell]} { append marked "\n    dont_use : true ;" }
        set from [expr {[lindex $whole 1] + 1}]
        if {$corner eq "SS"} { lappend lib_cells $cell }
    }
    append marked [string range $bodies $from end]

    spill $out/lib/asap7_merged_$corner.lib "$header\n$marked\n\}\n"
}

# ----------------------------------------------------------------------------
# Cell lists and the don't-use report
# ----------------------------------------------------------------------------

set names {}
set lines "# cell   reason\n"
foreach cell [lsort -unique $lib_cells] {
    foreach pattern $patterns reason $reasons {
        if {[string match $pattern $cell]} {
            lappend names $cell
            append lines [format "%-32s %s\n" $cell $reason]
            break
        }
    }
}
spill $out/dont_use.txt $lines

foreach cell $lib_cells {
    if {$cell ni $lef_cells} {
        puts stderr "make_tech: $cell has Liberty but no LEF"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Tracks: the kit's grid, M1 to M9
# ----------------------------------------------------------------------------

set tracks ""
foreach line [split [slurp $kit/openRoad/make_tracks.tcl] \n] {
    if {[regexp {^make_tracks (M[1-9]) } $line]} { append tracks $line \n }
}
if {[regexp -all {make_tracks M} $tracks] < 9} {
    puts stderr "make_tech: tracks incomplete in the kit's make_tracks.tcl"
    exit 1
}
spill $out/tracks.tcl $tracks

# ----------------------------------------------------------------------------
# Layer RC before extraction: fitted M2 to M7, the kit's M1 and vias
# ----------------------------------------------------------------------------

# M2 to M7 and the signal wire come from the table fitted to OpenRCX on a
# routed run of the block. The clock wire takes M5's figures, since the tree
# is routed there.
set fitted [file join [file dirname [info script]] layer_rc_fit.tcl]
if {![file readable $fitted]} {
    puts stderr "make_tech: cannot read $fitted"
    exit 1
}
array set fit {}
foreach line [split [slurp $fitted] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c]
            && [string is double -strict $r] && [string is double -strict $c]} {
        set fit($layer) [list $r $c]
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $line -> r c]
            && [string is double -strict $r] && [string is double -strict $c]} {
        set fit(signal) [list $r $c]
    } else {
        puts stderr "make_tech: unreadable line in $fitted: $line"
        exit 1
    }
}

set layer_rc ""
foreach line [split [slurp $kit/setRC.tcl] \n] {
    if {[regexp {^set_layer_rc -(layer M1|via V[1-8]) } $line]} { append layer_rc $line \n }
}
if {[regexp -all {set_layer_rc} $layer_rc] != 9} {
    puts stderr "make_tech: M1 or a via V1 to V8 missing from the kit's setRC.tcl"
    exit 1
}
foreach key {M2 M3 M4 M5 M6 M7 signal} {
    if {![info exists fit($key)]} {
        puts stderr "make_tech: no $key in $fitted"
        exit 1
    }
}
foreach layer {M2 M3 M4 M5 M6 M7} {
    append layer_rc [format "set_layer_rc -layer %s -resistance %s -capacitance %s\n" $layer {*}$fit($layer)]
}
append layer_rc [format "set_wire_rc -signal -resistance %s -capacitance %s\n" {*}$fit(signal)]
append layer_rc [format "set_wire_rc -clock -resistance %s -capacitance %s\n" {*}$fit(M5)]

# The kit leaves M8 and M9 without resistance, which stops the power-grid
# analysis (PSM-0021); they take the extraction rules' figures.
append layer_rc "set_layer_rc -layer M8 -resistance 8.4E-03\n"
append layer_rc "set_layer_rc -layer M9 -resistance 8.9E-03\n"
spill $out/layer_rc.tcl $layer_rc

# ----------------------------------------------------------------------------
# Set-up for the flow's scripts
# ----------------------------------------------------------------------------

# The macros have one typical view. Each corner gets a renamed copy, so that
# one session can load it for several corners.
set macro_libs {}
foreach macro $macros { lappend macro_libs $kit/lib/NLDM/$macro.lib }
foreach corner $corners {
    set macro_libs_$corner {}
    foreach macro $macros {
        set text [slurp $kit/lib/NLDM/$macro.lib]
        if {![regsub {library\s*\(\s*[^)]*\)} $text "library (${macro}_$corner)" text]} {
            puts stderr "make_tech: no library group in $macro.lib"
            exit 1
        }
        spill $out/lib/${macro}_$corner.lib $text
        lappend macro_libs_$corner $out/lib/${macro}_$corner.lib
    }
}

set setup "# Generated by make_tech.tcl from $kit\n"
append setup [format "set tech(kit)         %s\n" [list $kit]]
append setup [format "set tech(lef)         %s\n" [list $out/asap7_merged.lef]]
foreach corner $corners {
    append setup [format "set tech(lib,%s)      %s\n" $corner [list $out/lib/asap7_merged_$corner.lib]]
}
append setup [format "set tech(macro_libs)  %s\n" [list $macro_libs]]
foreach corner $corners {
    append setup [format "set tech(macro_libs,%s) %s\n" $corner [list [set macro_libs_$corner]]]
}
append setup [format "set tech(macros)      %s\n" [list $macros]]
append setup [format "set tech(dont_use)    %s\n" [list $names]]
append setup [format "set tech(tracks)      %s\n" [list $out/tracks.tcl]]
append setup [format "set tech(layer_rc)    %s\n" [list $out/layer_rc.tcl]]
append setup [format "set tech(pin_layer,west)  %s\n" M4]
append setup [format "set tech(pin_layer,east)  %s\n" M4]
append setup [format "set tech(pin_layer,north) %s\n" M5]
append setup [format "set tech(signal_layers) %s\n" {{M2 M7}}]
append setup [format "set tech(supply_layers) %s\n" {{M8 M9}}]
append setup [format "set tech(site)        %s\n" asap7sc7p5t]
append setup [format "set tech(tap)         %s\n" TAPCELL_ASAP7_75t_L]
append setup [format "set tech(tie_high)    %s\n" {{TIEHIx1_ASAP7_75t_L H}}]
append setup [format "set tech(tie_low)     %s\n" {{TIELOx1_ASAP7_75t_L L}}]
append setup [format "set tech(gds)         %s\n" [list [list $kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds]]]
spill $out/setup.tcl $setup

puts "make_tech: [llength $lef_cells] LEF macros, [llength $lib_cells] Liberty cells per corner, [llength $names] don't-use"
