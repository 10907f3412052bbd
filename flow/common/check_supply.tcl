# Fail when a supply pin is off its net or a supply net is in pieces
# Before legal placement, give -floorplanning, which leaves out the cells
# that are not yet on their rows.
proc check_supply {nets args} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are not connected"
  }
  foreach net $nets {
    check_power_grid -net $net {*}$args
  }
}
