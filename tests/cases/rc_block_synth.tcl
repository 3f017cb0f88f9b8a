# ============================================================================
# rc_block_synth.tcl
# One RTL unit synthesized alone for the own checks
# ============================================================================

yosys -import
source $::env(TECH_DIR)/setup.tcl

set unit $::env(UNIT)
set out  $::env(OUT)

read_liberty -overwrite -setattr liberty_cell -lib $tech(lib,SS)
read_slang -D SYNTHESIS --top $unit --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $unit

synth -flatten -top $unit -noabc
chformal -remove
opt -purge

set dont_use {}
foreach cell $tech(dont_use) { lappend dont_use -dont_use $cell }
lappend dont_use -dont_use *_ASAP7_75t_SL

dfflibmap -liberty $tech(lib,SS) {*}$dont_use
abc -liberty $tech(lib,SS) {*}$dont_use -D 700
opt_clean -purge
hilomap -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out
