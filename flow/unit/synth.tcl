# Synthesis of bm25_unit at the slow corner, with bm25_part as a black box
yosys -import
source flow/common/asap7.tcl

set build $::env(UNIT_BUILD)
set libs [asap7_liberty SS]

# partition view, macro and kit cells as black boxes
# The partition's own RTL files are parsed too, so the SRAM must be known.
read_liberty -lib $::env(UNIT_PART_LIB)
read_liberty -lib $asap7_sram_liberty
foreach lib $libs {
  read_liberty -lib $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --top bm25_unit {*}$::env(UNIT_RTL)
hierarchy -check -top bm25_unit

# generic synthesis
# Hierarchy is kept, so the two sub-beat copies and the column registers
# stay apart and the floorplan finds every cell by its RTL instance.
synth -top bm25_unit -noabc
yosys rename -wire
opt_clean -purge

# flops
set dont_use_args {}
foreach pattern $asap7_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $asap7_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt -purge

# logic, mapped for delay
# The target is tighter than the period, because the router's issue cone
# and the stream tally must fit in what is left after the port budget and
# the wires along the spine (run record "Top-level setup misses traced to RTL and synthesis").
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -D $::env(UNIT_ABC_DELAY) -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

# netlist clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# reports and netlist
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat -top bm25_unit {*}$liberty_args -liberty $::env(UNIT_PART_LIB)
tee -q -o $build/synth_stat.json stat -json -top bm25_unit {*}$liberty_args -liberty $::env(UNIT_PART_LIB)
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
