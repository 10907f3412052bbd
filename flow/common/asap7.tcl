# ASAP7 views for Yosys and OpenROAD, read in place from the platform

set asap7_dir $::env(FLOW_HOME)/platforms/asap7
set asap7_vts {LVT RVT SLVT}

# physical views
set asap7_tech_lef $asap7_dir/lef/asap7_tech_1x_201209.lef
set asap7_cell_lefs [list \
  $asap7_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $asap7_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $asap7_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set asap7_sram_lef $asap7_dir/lef/fakeram_256x64.lef

# timing views
# The combinational libraries ship gzipped and are read from the level's
# LIB_DIR, where make unzips them. The sequential ones are read in place.
proc asap7_liberty {corner} {
  global asap7_dir asap7_vts
  set files {}
  foreach vt $asap7_vts {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      lappend files $::env(LIB_DIR)/asap7sc7p5t_[format $group $vt $corner].lib
    }
    lappend files $asap7_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The kit's combinational libraries hold timing groups on output pins,
# which OpenSTA ignores with one warning each.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# The SRAM view is typical only and in ns and pF. Read it after the cells,
# because the first Liberty read sets the SDC units (ps and fF).
set asap7_sram_liberty $asap7_dir/lib/NLDM/fakeram_256x64.lib

# cells kept out of synthesis and repair
# The fractional-drive cells (xp) stay out, as in the platform, to ease
# routing. DFFHQx4 has no scan twin, and scan flops and clock gates come
# only from the scan swap and the RTL wrappers.
set asap7_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# row fill, in every Vt, since each row takes the implant of its cells
set asap7_fill_cells {}
foreach suffix {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend asap7_fill_cells ${cell}_ASAP7_75t_$suffix
  }
}
