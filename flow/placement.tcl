# Placement again around the chains and the spare islands, repair and legal placement
source $::env(FLOW_DIR)/setup.tcl
open_stage 5_spare

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Row select
#
# Macro read data may pass only the row select before the capture flops. Its
# cells are held as synthesis built them, so that repair can size nothing
# there into other logic. Buffers may still go on their nets.
set select_cells {}
set front {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
}
set depth 0
while {[llength $front]} {
  incr depth
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [info exists seen([$inst getName])]} {
        continue
      }
      set seen([$inst getName]) 1
      lappend select_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
foreach inst $select_cells {
  $inst setDoNotTouch 1
}
puts "placement: [llength $select_cells] row select cells held, [expr {$depth - 1}] levels deep"

global_placement -timing_driven -incremental -density $place_density

# Port buffers
#
# The nets between the ports and their buffers are held, so that no later
# repair takes a buffer out. In one run repair removed three of them. The
# buffer is named, because the default was a barred SLVT hold buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $clock_ports} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_stage "global placement"

repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage "detailed placement"

# scan enable tree, through buffers, inverters and hold delay cells
set scan_enable [$block findNet $scan_enable_port]
set tree_cells 0
set widest 0
set enable_pins 0
set front [list $scan_enable]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        incr tree_cells
        lappend next [[$inst getFirstOutput] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enable_pins
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set front $next
}
report_slvt_share placement
puts "placement: scan enable tree of $tree_cells cells reaches $enable_pins SE pins, fanout at most $widest"

save_stage 6_place 1
write_verilog $layout_dir/6_place.v
