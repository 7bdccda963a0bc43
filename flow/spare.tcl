# Spare cell islands on the ECO'd layout (10_eco), placed in free sites with
# every cell of 10_eco kept, their inputs tied and the fill redone around them.
# The tie nets are routed afterwards in a session of their own (route_held.tcl).
source $::env(FLOW_DIR)/setup.tcl
open_stage 10_eco 1
source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_fill {master_name} {
  return [expr {$master_name in $::fill_cells}]
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set cells_before [cell_places]
remove_fillers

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

# Free sites
#
# A spare may only take sites that held fill in 10_eco, and each of its pins
# must keep an M2 track free of the held wiring above it, since the tie nets
# are routed with every other wire held and a later ECO reaches its inputs
# and output the same way.
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [$row getOrient]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  set row_x [$box xMin]
}
set free {}
dict for {name place} $cells_before {
  lassign $place master x y
  if {[is_fill $master]} {
    set width [[$db findMaster $master] getWidth]
    dict lappend free $y [list $x [expr {$x + $width}]]
  }
}
dict for {y intervals} $free {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval left right
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
    } else {
      lappend merged [list $left $right]
    }
  }
  dict set free $y $merged
}

# Held M2 shapes, by row and micron
set bin 1000
set m2_shapes {}
proc add_m2_shape {x0 y0 x1 y1} {
  set first [expr {int(floor(($y0 - 2 * $::row_height) / double($::row_height)))}]
  for {set row [expr {max(0, $first)}]} {$row * $::row_height <= $y1} {incr row} {
    for {set column [expr {$x0 / $::bin}]} {$column <= $x1 / $::bin} {incr column} {
      dict lappend ::m2_shapes $row,$column [list $x0 $y0 $x1 $y1]
    }
  }
}
set m2_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        if {$layer in {M1 M2}} {
          add_m2_shape [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          incr m2_count
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ni {M1 M2}} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    add_m2_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    incr m2_count
  }
}
set m2_tracks {}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M2"} {
    set m2_tracks [lsort -integer -unique [concat $m2_tracks [$grid getGridY]]]
  }
}
if {[llength $m2_tracks] == 0} {
  error "spare: no M2 tracks"
}
puts "spare: [dict size $free] rows with free sites, $m2_count held M2 shapes"

# M1 pin shapes of each master, by pin
proc pin_rects {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set rects {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set pins [$mterm getName] $rects
  }
  return $pins
}

# A pin is reachable where one of its M2 track points has no held M2 shape
# on that track within 80 nm, room for a via and its spacing.
proc track_free {x y} {
  set row [expr {$y / $::row_height}]
  foreach column [lsort -unique [list [expr {($x - 80) / $::bin}] [expr {($x + 80) / $::bin}]]] {
    if {![dict exists $::m2_shapes $row,$column]} {
      continue
    }
    foreach shape [dict get $::m2_shapes $row,$column] {
      lassign $shape x0 y0 x1 y1
      if {$x0 < $x + 80 && $x1 > $x - 80 && $y0 < $y + 20 && $y1 > $y - 20} {
        return 0
      }
    }
  }
  return 1
}

proc reachable {master_pins x y flipped} {
  set height $::row_height
  dict for {pin rects} $master_pins {
    set points 0
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$flipped} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      set centre [expr {$x + ($x0 + $x1) / 2}]
      foreach track $::m2_tracks {
        if {$track >= $y + $y0 && $track <= $y + $y1 && [track_free $centre $track]} {
          incr points
        }
      }
    }
    if {$points < 2} {
      return 0
    }
  }
  return 1
}

# A place is clean where no held M2 shape lies over the cell, between its
# rails, or within 80 nm of its sides.
proc clean {x y width} {
  set row [expr {$y / $::row_height}]
  for {set column [expr {($x - 80) / $::bin}]} {$column <= ($x + $width + 80) / $::bin} {incr column} {
    if {![dict exists $::m2_shapes $row,$column]} {
      continue
    }
    foreach shape [dict get $::m2_shapes $row,$column] {
      lassign $shape x0 y0 x1 y1
      if {$x0 < $x + $width + 80 && $x1 > $x - 80 && $y0 < $y + $::row_height - 20 && $y1 > $y + 20} {
        return 0
      }
    }
  }
  return 1
}

# Cells with M2 inside (the flops) need a clean place.
proc has_m2 {master} {
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
          return 1
        }
      }
    }
  }
  return 0
}

# The nearest clean free place to an island's centre. Without one within
# 16 um, a cell without M2 of its own takes the nearest place whose pins
# each keep two free track points.
set fallbacks 0
proc take_place {master centre_x centre_y} {
  set width [$master getWidth]
  set master_pins [pin_rects $master]
  set tests {8000 clean 16000 clean 16000 reachable 30000 clean 30000 reachable}
  if {[has_m2 $master]} {
    set tests {8000 clean 16000 clean 30000 clean}
  }
  foreach {reach test} $tests {
    set candidates {}
    dict for {y intervals} $::free {
      set dy [expr {abs($y + $::row_height / 2 - $centre_y)}]
      if {$dy > $reach / 2} {
        continue
      }
      foreach interval $intervals {
        lassign $interval left right
        if {$right - $left < $width || $right < $centre_x - $reach || $left > $centre_x + $reach} {
          continue
        }
        set best [expr {$centre_x - $width / 2}]
        set best [expr {$::row_x + (($best - $::row_x) / $::site_width) * $::site_width}]
        set best [expr {min(max($best, $left), $right - $width)}]
        for {set step 0} {$step < 24} {incr step} {
          foreach x [list [expr {$best + $step * $::site_width}] [expr {$best - $step * $::site_width}]] {
            if {$x >= $left && $x + $width <= $right} {
              lappend candidates [list [expr {abs($x + $width / 2 - $centre_x) + $dy}] $x $y]
            }
          }
        }
      }
    }
    foreach candidate [lsort -integer -index 0 -unique $candidates] {
      lassign $candidate cost x y
      set flipped [expr {[dict get $::rows $y] eq "MX"}]
      if {$test eq "clean" ? [clean $x $y $width] : [reachable $master_pins $x $y $flipped]} {
        if {$test ne "clean"} {
          incr ::fallbacks
        }
        take_sites $y $x [expr {$x + $width}]
        return [list $x $y [dict get $::rows $y]]
      }
    }
  }
  error "spare: no free place with reachable pins for [$master getName] near $centre_x $centre_y"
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

# Islands
#
# The ties take the places nearest the centre, and the island's cells the
# places around them.
proc master_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc place_spare {inst_name master_name centre_x centre_y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no cell $master_name"
  }
  lassign [take_place $master $centre_x $centre_y] x y orient
  set inst [odb::dbInst_create $::block $master $inst_name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::distances [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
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

proc nearest_centre {place centres} {
  lassign $place x y
  set best 0
  set best_distance -1
  for {set index 0} {$index < [llength $centres]} {incr index} {
    lassign [lindex $centres $index] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

set spare_cells {}
set distances {}
set tie_nets 0
foreach island $spare_islands {
  lassign $island name centre_x centre_y cells
  set centre_x [expr {round($centre_x * $dbu)}]
  set centre_y [expr {round($centre_y * $dbu)}]
  set inputs 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "spare: no cell [lindex $cell 1]"
    }
    incr inputs [master_inputs $master]
  }
  set members {}
  foreach cell $cells {
    lappend members [place_spare {*}$cell $centre_x $centre_y]
  }
  lappend spare_cells {*}$members [place_spare spare_${name}_tiehi_0 $spare_tie_high $centre_x $centre_y]

  # Tie nets
  #
  # The island's cells are grouped by place, one group for each low tie, and
  # each tie stands amid its group, so that the tie nets stay short and
  # couple little into the wires around them.
  set count [expr {int(ceil(double($inputs) / $spare_tie_loads))}]
  set ordered [lsort -command {apply {{a b} {expr {[lindex [centre_of $a] 0] - [lindex [centre_of $b] 0]}}}} $members]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set part [lrange $ordered [expr {$index * [llength $ordered] / $count}] \
      [expr {($index + 1) * [llength $ordered] / $count - 1}]]
    lappend centres [mean_place $part]
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [lrepeat $count {}]
    foreach inst $members {
      set group [nearest_centre [centre_of $inst] $centres]
      lset groups $group [concat [lindex $groups $group] [list $inst]]
    }
    for {set index 0} {$index < $count} {incr index} {
      if {[llength [lindex $groups $index]]} {
        lset centres $index [mean_place [lindex $groups $index]]
      }
    }
  }
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    if {[llength [lindex $groups $index]] == 0} {
      continue
    }
    lassign [lindex $centres $index] x y
    set tie [place_spare spare_${name}_tielo_[llength $nets] $spare_tie_low $x $y]
    lappend spare_cells $tie
    set net [odb::dbNet_create $block spare_tie_${name}_[llength $nets]]
    [$tie findITerm L] connect $net
    foreach inst [lindex $groups $index] {
      foreach iterm [input_pins $inst] {
        $iterm connect $net
      }
    }
    lappend nets $net
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  incr tie_nets [llength $nets]
}
puts [format "spare: farthest spare %.1f um from its island centre, %d placed by the reachable-pin test" \
  [expr {[tcl::mathfunc::max {*}$distances] / double($dbu)}] $fallbacks]

foreach inst $spare_cells {
  $inst setDoNotTouch 1
}

# Fill around the islands
filler_placement $fill_cells
global_connect
check_placement

# What changed: spares added, fillers removed, and nothing else
set cells_after [cell_places]
set removed_fill {}
set changed_fill 0
set failures {}
dict for {name before} $cells_before {
  set master [lindex $before 0]
  if {![dict exists $cells_after $name]} {
    if {[is_fill $master]} {
      lappend removed_fill $name
    } else {
      lappend failures "removed $name $master"
    }
  } elseif {[dict get $cells_after $name] ne $before} {
    if {[is_fill $master]} {
      incr changed_fill
    } else {
      lappend failures "moved or resized $name: $before to [dict get $cells_after $name]"
    }
  }
}
set added_fill 0
set added_spares 0
set added_other {}
dict for {name after} $cells_after {
  if {[dict exists $cells_before $name]} {
    continue
  }
  if {[is_fill [lindex $after 0]]} {
    incr added_fill
  } elseif {[string match spare_* $name]} {
    incr added_spares
  } else {
    lappend added_other $name
  }
}
foreach name $added_other {
  lappend failures "added $name, which is neither a spare nor fill"
}
set record [open $layout_dir/spare_removed_fill.txt w]
puts $record [join [lsort $removed_fill] \n]
close $record
puts [format "spare: %d spare cells on %d tie nets in %d islands; fill %d removed, %d added, %d changed in place" \
  $added_spares $tie_nets [llength $spare_islands] [llength $removed_fill] $added_fill $changed_fill]
if {[llength $failures]} {
  puts [join [lrange $failures 0 19] \n]
  error "spare: [llength $failures] start cells other than fill were removed, moved or resized"
}

foreach inst $spare_cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    puts "spare: flop [$inst getName]"
  }
}

set record [open $layout_dir/spare_nets.txt w]
foreach net [$block getNets] {
  if {[string match spare_tie_* [$net getName]]} {
    puts $record [$net getName]
  }
}
close $record
save_stage 11_spare_place 1
