# Libraries, corners, wire values and stage procedures shared by every stage

set flow_dir $::env(FLOW_DIR)
set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sdc_file $::env(LAYOUT_SDC)
source $flow_dir/settings.tcl

# The router's own commands, behind procedures with the project's names
foreach hook $::env(LAYOUT_HOOKS) {
  source $hook
}

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# Setup is judged at SS and hold at FF. The macro has a typical view only,
# so the same view serves both corners. A stage that sets power_corner also
# gets the typical corner for its power and drop analysis.
set corner_tags {slow SS fast FF}
if {[info exists power_corner]} {
  lappend corner_tags $power_corner TT
}
define_corners {*}[dict keys $corner_tags]
set lib_dir $platform_dir/lib/NLDM
set lib_files {
  AO_%s_%s_nldm_211120.lib.gz
  INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib
  SIMPLE_%s_%s_nldm_211120.lib.gz
}
foreach {corner tag} $corner_tags {
  foreach vt {RVT LVT SLVT} {
    foreach pattern $lib_files {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $pattern $vt $tag]
    }
  }
  read_liberty -corner $corner $lib_dir/$macro_master.lib
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5

  # The technology LEF gives the cuts no resistance, and extraction and the
  # drop analysis read it there. They get the platform's via values, which
  # are in kilohms.
  set rc_file [open $::platform_dir/setRC.tcl]
  set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]]
  close $rc_file
  if {[llength $cuts] == 0} {
    error "setup: no via resistance in $::platform_dir/setRC.tcl"
  }
  foreach {- via kilohms} $cuts {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
}

# The flow's extraction reads the gated macro clocks about 15 ps earlier at
# FF than sign-off's does, and hold into the macros passed here and missed
# there by up to 9 ps. On extracted wires the macro clock pins get that much
# more hold uncertainty, except in an ECO, which reads sign-off's own
# parasitics.
proc guard_macro_hold {} {
  if {[info exists ::env(ECO_PARASITICS)]} {
    return
  }
  set pins {}
  foreach inst [macro_instances] {
    lappend pins [get_pins [string map {\\ {}} [$inst getName]]/clk]
  }
  set_clock_uncertainty -hold [expr {$::hold_uncertainty_ps + $::macro_hold_guard_ps}] $pins
}

# Behind the tree, each port budget counts from the register whose clock
# arrives nearest the mean, and that register is chosen when the constraints
# are read. Read before any parasitics, they counted 15 ps early against
# sign-off's extracted layout, so every stage reads them again once its
# wires are estimated or extracted.
proc read_budgets {} {
  read_constraints
  set_propagated_clock [all_clocks]
}

# Behind the clock tree the constraints are read with ::clock_tree_built
# set, so that the port budgets count from the mean register arrival.
proc open_stage {name {tree_built 0}} {
  read_db $::layout_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
  set_dont_use $::dont_use_cells
  unset_dont_use *_SL
}

proc save_stage {name {def 0}} {
  write_db $::layout_dir/$name.odb
  if {$def} {
    write_def $::layout_dir/$name.def
  }
}

# The regions are the spaces that the macro columns leave: three channels
# between their columns and the band below them.
proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend found $inst
    }
  }
  return $found
}

proc region_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  set bottom [$core yMax]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
    set bottom [expr {min($bottom, [$box yMin])}]
  }
  set edges [lsort -unique -integer -index 0 $edges]

  # Columns that touch form one block, so the gaps between blocks are the
  # channels, west to east.
  set blocks {}
  foreach edge $edges {
    lassign $edge left right
    if {[llength $blocks] && $left <= [lindex $blocks end 1]} {
      lset blocks end 1 [expr {max($right, [lindex $blocks end 1])}]
    } else {
      lappend blocks [list $left $right]
    }
  }
  set regions {}
  set names {x centre z}
  for {set i 0} {$i < [llength $blocks] - 1} {incr i} {
    set name [lindex $names $i]
    dict set regions $name [list [lindex $blocks $i 1] $bottom [lindex $blocks [expr {$i + 1}] 0] [$core yMax]]
  }
  dict set regions band [list [$core xMin] [$core yMin] [$core xMax] $bottom]
  return $regions
}

proc report_region_density {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [region_boxes]
  set area [dict map {name box} $regions {expr 0.0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name region} $regions {
      lassign $region left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        dict set area $name [expr {[dict get $area $name] + [$master getWidth] * [$master getHeight]}]
        break
      }
    }
  }
  dict for {name region} $regions {
    lassign $region left bottom right top
    set size [expr {double($right - $left) * ($top - $bottom)}]
    puts [format "region %-6s %7.2f x %7.2f um  cells %9.1f um2  density %5.1f%%" $name \
      [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}] \
      [expr {[dict get $area $name] / double($dbu * $dbu)}] [expr {100.0 * [dict get $area $name] / $size}]]
  }
}

proc report_stage {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts "== $label"
  puts [format "setup at SS: worst %.1f ps, total %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
  puts [format "hold at FF: worst %.1f ps, total %.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
  report_design_area
  report_region_density
}

# Hold repair pads with the hold cells of the settings alone. The other
# buffers are barred while it runs and freed again after it, each as it was.
proc with_hold_cells {script {bar_buffers 1}} {
  set barred {}
  foreach cell [get_lib_cells [expr {$bar_buffers ? {*/BUF* */HB*} : {*/HB*}}]] {
    if {![get_property $cell dont_use]} {
      lappend barred $cell
    }
  }
  set hold_cells {}
  foreach name $::hold_cells {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
      error "with_hold_cells: $name is in no library"
    }
    lappend hold_cells {*}$cells
  }
  if {[llength $barred]} {
    set_dont_use $barred
  }
  unset_dont_use $hold_cells
  uplevel 1 $script
  set_dont_use $hold_cells
  if {[llength $barred]} {
    unset_dont_use $barred
  }
}

proc repair_hold {margin_ps} {
  with_hold_cells [list repair_timing -hold -hold_margin $margin_ps]
  move_shared_pads $margin_ps
}

# Hold repair pads a register's input after the last gate, so that the long
# paths through that gate pay for the short one. Where the register's setup
# slack is short, the pads move to the gate inputs whose paths need them, and
# the gate input of the longest path is left without. Pads that no input
# needs any more, as the wires came closer, are taken out.
proc pin_of {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc least_arrival {iterm} {
  set pin [pin_of $iterm]
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc move_shared_pads {hold_margin_ps} {
  set block [ord::get_db_block]
  set moved 0
  set pads 0
  set last_pads {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend last_pads [$inst getName]
    }
  }
  foreach name $last_pads {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [$inst findITerm Y]
    set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
    if {[llength $loads] != 1} {
      continue
    }
    set end [lindex $loads 0]
    if {[$end getMTerm] eq "NULL" || [[$end getMTerm] getName] ne "D"} {
      continue
    }
    set setup [get_property [pin_of $end] slack_max]
    if {$setup >= $::shared_pad_setup_ps} {
      continue
    }

    # the chain of pads back to the gate
    set chain [list $inst]
    while {1} {
      set net [[[lindex $chain 0] findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]
          || [llength [$net getITerms]] != 2} {
        break
      }
      set chain [linsert $chain 0 [$driver getInst]]
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set gate [$driver getInst]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] < 2} {
      continue
    }

    # Each input keeps its hold margin without the pads, or gets them. The
    # gate may drive other loads, whose paths through a padded input must
    # still meet setup with the route stage's margin.
    set delay [expr {[least_arrival $output] - [least_arrival [[lindex $chain 0] findITerm A]]}]
    set longest [lindex [lsort -real -index 1 [lmap iterm $inputs {
      list $iterm [get_property [pin_of $iterm] slack_max]}]] 0 0]
    set padded {}
    set fits 1
    foreach iterm $inputs {
      set pin [pin_of $iterm]
      if {[get_property $pin slack_min] - $delay < $hold_margin_ps} {
        lappend padded $iterm
        if {[get_property $pin slack_max] - $delay < $::route_setup_margin_ps} {
          set fits 0
        }
      }
    }
    if {$longest in $padded || !$fits} {
      continue
    }

    set masters [lmap pad $chain {[$pad getMaster] getName}]
    $end disconnect
    foreach pad $chain {
      set pad_output [[$pad findITerm Y] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_output
    }
    $end connect $net
    puts [format "hold pads: %s (%.1f ps) before %s, setup %.1f ps, moved to %s" \
      [join $masters] $delay [get_full_name [pin_of $end]] $setup \
      [expr {[llength $padded] ? [join [lmap iterm $padded {get_full_name [pin_of $iterm]}]] : "no input"}]]
    foreach iterm $padded {
      foreach master [lreverse $masters] {
        insert_buffer -buffer_cell $master -load_pins [pin_of $iterm] -buffer_name hold_branch -net_name hold_branch
        incr pads
      }
    }
    incr moved
  }
  puts "hold pads of $moved registers with short setup slack moved to the gate inputs that need them ($pads pads) or taken out"
}

# SLVT share of the logic cells, against the limit
proc report_slvt_share {stage} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $cells}]
  puts [format "%s: %d of %d cells SLVT (%.1f%%, limit %.0f%%)" $stage $slvt $cells \
    [expr {100 * $share}] [expr {100 * $::slvt_cell_limit}]]
  return $share
}

# Ports whose net reaches anything but buffers and tie cells. Sign-off wants
# a buffer between every switching port and the logic.
proc bare_ports {} {
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|HB|TIE)} [$master getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  return $bare
}
