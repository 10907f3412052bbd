# Abstract views of the placed or routed bm25_part, one corner a session
source flow/common/asap7.tcl
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set database $::env(PART_DB)
set views $::env(VIEW_DIR)

foreach file [asap7_liberty $kit_corner] {
  read_liberty $file
}
read_liberty $asap7_sram_liberty
read_db $database

# Only the clock is constrained here. A driving cell on clk would be counted
# into every arc of the view, and the top adds its own uncertainty and derates.
read_sdc flow/unit/part_view.sdc

# parasitics by stage
# Only a detail-routed database has wires to extract. Before that the
# estimate from placement serves, with the clock propagated once it has a tree.
set stage [file rootname [file tail $database]]
if {![regexp {^(\d+)} $stage -> step]} {
  error "cannot tell the flow stage of $database"
}
source $asap7_dir/setRC.tcl
if {$stage in {5_2_route 6_final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
  write_spef $views/bm25_part_$corner.spef
  read_spef $views/bm25_part_$corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$step >= 4} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name bm25_part_$corner -cell_name bm25_part $views/bm25_part_$corner.lib

# mean clock arrival at the registers behind the signal pins
# The unit's tree aims its own registers at the partition clk pin's arrival
# plus this figure, so that paths across the boundary see little skew. The
# search reaches nearly every register through the scan enable's buffer
# tree, so the figure is close to the mean over all registers.
# Registers count through up to eight buffers: with the partition's hold
# margin at 18 ps, hold buffers stand in chains between most input pins and
# their registers, and a limit of four found 84 registers behind 9 pins.
proc registers_on {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
      lappend found [$inst getName]/CLK
    } elseif {$depth < 8 && ([string match BUF* $master] || [string match HB* $master])} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend found {*}[registers_on [$other getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set port_registers [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  foreach name [registers_on [$bterm getNet] 0] {
    set clock_pin [get_pins $name]
    dict set port_registers $name [get_property $clock_pin arrival_max_rise]
  }
}
if {[dict size $port_registers] < 100} {
  error "only [dict size $port_registers] port registers found"
}
set sum 0.0
foreach arrival [dict values $port_registers] {
  set sum [expr {$sum + $arrival}]
}
set file [open $views/bm25_part_$corner.latency w]
puts $file [format "%.1f" [expr {$sum / [dict size $port_registers]}]]
close $file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bm25_part.lef
}
