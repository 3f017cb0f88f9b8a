# ============================================================================
# synth.tcl
# Yosys synthesis to ASAP7 LVT cells
# ============================================================================

yosys -import
source flow/settings.tcl
source $::env(TECH_DIR)/setup.tcl

set out     $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set files   $::env(RTL_FILES)

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib $tech(lib,SS)
foreach lib $tech(macro_libs) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$files
hierarchy -check -top $design

# Registers stay apart until they are mapped. The RTL copies some on purpose
# (request registers in every bank stripe), and opt_merge would join them.
# Their output wires are kept too, so that each flop is named after its RTL
# register rather than after some other alias of the net.
select -set registers {t:$*dff*} {%co:+[Q]} {w:*} {%i}
setattr -set keep 1 @registers
setattr -set keep 1 {t:$*dff*}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -flatten -top $design -noabc -run :fine
# Adders become Kogge-Stone carry trees rather than the default Brent-Kung,
# which ABC turned into long OR chains on the counters' increments.
synth -top $design -noabc -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
delete t:\$print
opt -purge

yosys rename -wire -suffix _reg t:\$_*DFF*
setattr -unset keep w:*
splitnets

# ----------------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $tech(dont_use) { lappend dont_use -dont_use $cell }
lappend dont_use -dont_use $synth(other_flavours)

dfflibmap -liberty $tech(lib,SS) {*}$dont_use
setattr -unset keep t:*DFF*
opt -purge
setundef -zero

set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth(driver)"
puts $channel "set_load $synth(load_ff)"
close $channel

# Delay-oriented mapping: after choice computation, three rounds of SOP
# balancing and delay mapping, then buffering and sizing against the target.
set script $out/abc_delay.script
set channel [open $script w]
puts $channel [join {
    strash {&get -n} &st &dch {&nf {D}}
    &st &syn2 {&if -g -K 6} &synch2 {&nf {D}}
    &st &syn2 {&if -g -K 6} &synch2 {&nf {D}}
    &put {buffer -c} {upsize {D}} {dnsize {D}}
} \n]
close $channel

abc -script $script -liberty $tech(lib,SS) {*}$dont_use -constr $constraints -D $synth(abc_delay_ps)
splitnets
opt_clean -purge

# Every constant gets its own tie cell, which repair_tie_fanout places later.
hilomap -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------

tee -o $reports/1_synth_check.txt check -assert -mapped
set stat_libs [list -liberty $tech(lib,SS)]
foreach lib $tech(macro_libs) { lappend stat_libs -liberty $lib }
tee -o $reports/1_synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
