# Spare cell islands, placed after the first global placement and before the
# placement proper, the clock tree and routing. Each spare takes legal sites
# near its island's centre and is held there as FIRM, so that the incremental
# placement of 6_place spreads the logic around it, no repair moves it, and
# the tree builder, which stops on dont_touch cells, is not hindered. The
# inputs of the gates and flops are tied, and the tie nets are held against
# repair and routed with every other net. The plan (SPARE_PLAN) comes from
# scripts/spare_islands.py on 5_scan_stitch.def.
source $::env(FLOW_DIR)/setup.tcl
open_stage 5_scan_stitch
source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One free site is left at each side of a spare, so that the router reaches
# its pins from both sides.
set spare_padding_sites 1

# Free sites: the rows less every fixed cell (macros, taps, the held clock
# gates and control flops), the macros' halos and the placement blockages.
# The placed logic does not count, since the next placement spreads it.
set rows {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]
    set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]
    set y1 [expr {$y1 + [$halo yMax]}]
  }
  lappend blocked [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set free {}
dict for {y row_list} $rows {
  set intervals {}
  foreach row $row_list {
    lassign $row left right
    lappend intervals [list $left $right]
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y0 >= $y + $row_height || $y1 <= $y} {
      continue
    }
    set kept {}
    foreach interval $intervals {
      lassign $interval a b
      if {$b <= $x0 || $a >= $x1} {
        lappend kept $interval
        continue
      }
      if {$a < $x0} {
        lappend kept [list $a $x0]
      }
      if {$b > $x1} {
        lappend kept [list $x1 $b]
      }
    }
    set intervals $kept
  }
  dict set free $y $intervals
}
set row_orient {}
dict for {y row_list} $rows {
  dict set row_orient $y [lindex $row_list 0 2]
}
set row_x {}
foreach row [$block getRows] {
  set left [[$row getBBox] xMin]
  if {$row_x eq {} || $left < $row_x} {
    set row_x $left
  }
}

proc take_sites {y left right} {
  set kept {}
  foreach interval [dict get $::free $y] {
    lassign $interval a b
    if {$b <= $left || $a >= $right} {
      lappend kept $interval
      continue
    }
    if {$a < $left} {
      lappend kept [list $a $left]
    }
    if {$b > $right} {
      lappend kept [list $right $b]
    }
  }
  dict set ::free $y $kept
}

# The free place nearest to a centre, by Manhattan distance, with the
# padding free on both sides
proc take_place {master centre_x centre_y} {
  set width [$master getWidth]
  set pad [expr {$::spare_padding_sites * $::site_width}]
  set best {}
  dict for {y intervals} $::free {
    set dy [expr {abs($y + $::row_height / 2 - $centre_y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      continue
    }
    foreach interval $intervals {
      lassign $interval left right
      set low [expr {$left + $pad}]
      set high [expr {$right - $pad - $width}]
      if {$high < $low} {
        continue
      }
      set x [expr {$centre_x - $width / 2}]
      set x [expr {$::row_x + (($x - $::row_x) / $::site_width) * $::site_width}]
      set x [expr {min(max($x, $low), $high)}]
      set x [expr {$::row_x + (($x - $::row_x + $::site_width - 1) / $::site_width) * $::site_width}]
      if {$x > $high} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $centre_x) + $dy}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
  }
  if {![llength $best]} {
    error "spare_place: no free place for [$master getName] near $centre_x $centre_y"
  }
  lassign $best cost x y
  take_sites $y [expr {$x - $pad}] [expr {$x + $width + $pad}]
  return [list $x $y [dict get $::row_orient $y] $cost]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc master_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set distances {}
proc place_spare {inst_name master_name centre_x centre_y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_place: no cell $master_name"
  }
  if {[$::block findInst $inst_name] ne "NULL"} {
    error "spare_place: $inst_name exists already"
  }
  lassign [take_place $master $centre_x $centre_y] x y orient cost
  set inst [odb::dbInst_create $::block $master $inst_name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::distances $cost
  return $inst
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre_of $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Islands: the gates and flops nearest the centre, then a low tie amid each
# group of at most spare_tie_loads inputs, and one high tie
set spare_cells {}
set tie_nets {}
foreach island $spare_islands {
  lassign $island name centre_x centre_y cells
  set centre_x [expr {round($centre_x * $dbu)}]
  set centre_y [expr {round($centre_y * $dbu)}]
  set inputs 0
  set members {}
  foreach cell $cells {
    set inst [place_spare {*}$cell $centre_x $centre_y]
    incr inputs [master_inputs [$inst getMaster]]
    lappend members $inst
  }
  lappend spare_cells {*}$members [place_spare spare_${name}_tiehi_0 $spare_tie_high $centre_x $centre_y]

  # The island's cells, from west to east, are cut into groups of even input
  # counts, at most spare_tie_loads each; each group takes one low tie.
  set count [expr {int(ceil(double($inputs) / $spare_tie_loads))}]
  set share [expr {int(ceil(double($inputs) / $count))}]
  set ordered [lsort -command {apply {{a b} {expr {[lindex [centre_of $a] 0] - [lindex [centre_of $b] 0]}}}} $members]
  set groups {}
  set group {}
  set loads 0
  foreach inst $ordered {
    set pins [llength [input_pins $inst]]
    if {[llength $group] && $loads + $pins > $share} {
      lappend groups $group
      set group {}
      set loads 0
    }
    lappend group $inst
    incr loads $pins
  }
  lappend groups $group
  set count [llength $groups]
  set centres [lmap group $groups {mean_place $group}]
  set made 0
  for {set index 0} {$index < $count} {incr index} {
    set group [lindex $groups $index]
    if {[llength $group] == 0} {
      continue
    }
    set loads 0
    foreach inst $group {
      incr loads [llength [input_pins $inst]]
    }
    if {$loads > $spare_tie_loads} {
      error "spare_place: a tie of island $name would drive $loads inputs, more than $spare_tie_loads"
    }
    lassign [lindex $centres $index] x y
    set tie [place_spare spare_${name}_tielo_$made $spare_tie_low $x $y]
    lappend spare_cells $tie
    set net [odb::dbNet_create $block spare_tie_${name}_$made]
    [$tie findITerm L] connect $net
    foreach inst $group {
      foreach iterm [input_pins $inst] {
        $iterm connect $net
      }
    }
    $net setDoNotTouch 1
    lappend tie_nets $net
    incr made
  }
}
global_connect

set flops 0
foreach inst $spare_cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts [format "spare_place: %d spare cells (%d flops) on %d tie nets in %d islands, farthest %.1f um from its island centre" \
  [llength $spare_cells] $flops [llength $tie_nets] [llength $spare_islands] \
  [expr {[tcl::mathfunc::max {*}$distances] / double($dbu)}]]

# Utilization with the spares' sites counted: every standard cell but taps
# against the core less the macros
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
puts [format "spare_place: spares take %.1f um2; cells %.1f um2 of %.1f um2 free, %.2f%% with the spares" \
  [expr {$spare_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] \
  [expr {100 * $cell_area / $free_area}]]

set record [open $layout_dir/spare_nets.txt w]
foreach net $tie_nets {
  puts $record [$net getName]
}
close $record
save_stage 5_spare 1
