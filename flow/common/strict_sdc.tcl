# Make the SDC getters fail on a pattern that matches nothing
# OpenSTA only warns there, and a constraint on nothing would then pass
# unseen. The numbers are its "not found" messages of get_ports, get_pins,
# get_cells, get_nets, get_clocks, get_lib_cells, get_lib_pins and get_libs.
set strict_sdc_messages {349 351 353 354 355 356 357 359 361 363 366}
proc sta::sta_warn {id msg} {
  if {$id in $::strict_sdc_messages} {
    utl::error STA $id $msg
  }
  utl::warn STA $id $msg
}
