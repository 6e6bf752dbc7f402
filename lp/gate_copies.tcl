# Clock gate copies
# A gate whose flops fill more than four leaves of the base tree is copied
# once for every further compact cluster of up to that many flops, and each
# gate and copy stands at the centre of its cluster. The copies share the gate's
# enable and scan_en nets, so they add fanout there and not on the clock.
# The tree builder then builds each copy's own leaves and reaches the copy
# earlier by their delay, so that no gate drives flops across its unit.
set gate_cluster_sinks [expr {4 * $leaf_sinks}]

proc sink_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

# Splits sinks into parts of near equal size by cuts across the longer side.
proc split_sinks {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set low [expr {$parts / 2}]
  set cut [expr {int(round([llength $sinks] * double($low) / $parts))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $low}]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $sinks]} {
    continue
  }

  set parts [expr {int(ceil([llength $sinks] / double($gate_cluster_sinks)))}]
  set index 0
  foreach cluster [split_sinks $sinks $parts] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr gate_copies
    }
    $copy setLocation {*}[sink_centre $cluster]
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "clock gates: [llength $gates], copies added: $gate_copies"
