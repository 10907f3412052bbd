# Synthesis of bm25_part at the slow corner
yosys -import
source flow/common/asap7.tcl

set build $::env(PART_BUILD)
set libs [asap7_liberty SS]

# macros and kit cells as black boxes
foreach lib [concat $libs $asap7_sram_liberty] {
  read_liberty -lib $lib
}

read_slang -D SYNTHESIS --top bm25_part {*}$::env(PART_RTL)
hierarchy -check -top bm25_part
yosys proc
flatten

# Registers that drive a wire marked keep (the reset copies of each region)
# carry the attribute themselves, or opt_merge folds them into one flop.
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff %i

# generic synthesis
# The kit's adder map (FAx1, HAxp5) is left out, so ABC maps the adders and
# multipliers itself, which gives faster arithmetic at 1 GHz on ASAP7.
synth -top bm25_part -flatten -noabc

# Cells take the names of the wires they drive, so that every flop keeps its
# RTL register name for the scan stitch and the timing reports.
yosys rename -wire
opt_clean -purge

# flops from the LVT library
set dont_use_args {}
foreach pattern $asap7_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $asap7_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt -purge

# logic, mapped for delay at the 1 ns period
# ABC sizes each output for about four BUFx2 inputs (3.9 fF).
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -D 1000 -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

# netlist clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# reports and netlist
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat {*}$liberty_args -liberty $asap7_sram_liberty
tee -q -o $build/synth_stat.json stat -json {*}$liberty_args -liberty $asap7_sram_liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
