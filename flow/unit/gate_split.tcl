# Clock gates split by placement
# Synthesis gives each enable one clock gate, up to 581 registers behind it.
# The tree under such a gate is three buffers deep, so the gate is clocked
# about 200 ps ahead of its registers and the enable path loses that much.
# Each gate with more than UNIT_GATE_GROUP registers is copied, and its
# registers are split into groups of that size by halving their bounding
# box along its longer side. Every copy stands at its group's centre and
# shares the gate's enable and test enable. Every gate is then the x4 cell,
# so that its group needs only a small tree of its own.

proc gate_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

  # halves that are whole multiples of the group size where possible
  set groups [expr {int(ceil([llength $sorted] / double($size)))}]
  set split [expr {($groups / 2) * $size}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$split - 1}]] $size] \
                 [gate_groups [lrange $sorted $split end] $size]]
}

proc centre_of {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    incr x $sx
    incr y $sy
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc split_clock_gates {size} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $size} {
      continue
    }
    set groups [gate_groups $sinks $size]
    $gate setLocation {*}[centre_of [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name [$gate getName]_$index
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net eq "NULL"} {
          error "clock gate [$gate getName] has no net on $pin"
        }
        [$copy findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block [$gated getName]_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      $copy setLocation {*}[centre_of $group]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  set master [[ord::get_db] findMaster $::env(UNIT_GATE_CELL)]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
    }
  }
  puts "clock gates: [llength $gates] found, $copies copies added for groups of at most $size registers"
}
