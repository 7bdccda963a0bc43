# Power grid: rails, M5 and M6 straps, short M7 straps and the M8/M9 mesh
source $::env(FLOW_DIR)/setup.tcl
open_stage 2_scan_swap

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps
#
# The sizes hold the static drop near 2.5% per rail at SS with every macro
# at 2.0 mW and vectorless activity (about 310 mW in all). With the stock
# M5 and M6 straps, M7 every 10.8 um and M9 every 21.6 um it was 14%.
#
# M6 repeats every 5.4 um with VSS 0.672 um above VDD. M8 runs at three times
# that pitch, VDD over a VDD strap of M6 and VSS over the VSS strap one pitch
# higher, so that each M8 strap lies over an M6 strap of its own net.
set m6_offset 1.0
set m6_width 0.576
set m6_spacing 0.096
set m6_pitch 5.4
set m8_width 1.6
set m8_pitch [expr {3 * $m6_pitch}]
set m6_centre [expr {$m6_offset + $m6_width / 2}]
set m8_offset [expr {$m6_centre - $m8_width / 2}]
set m8_spacing [expr {$m6_pitch + $m6_width + $m6_spacing - $m8_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 4.9 -pitch 16.2 -offset 4.0

# The default via arrays of V6 to V8 stand closer than the deck allows.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The M5 straps cross the macros and pick up their M4 stripes.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -orient {R0 MY} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Short M7 straps
#
# pdngen draws M7 over the full height. Each strap is cut back to the pieces
# under the M8 straps of its own net, and the M6 vias outside them go, so
# that M7 stays free for signals between the channels and the lane.
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set kept 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside 0
        foreach span $spans {
          if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
            set inside 1
          }
        }
        if {!$inside} {
          odb::dbSBox_destroy $box
        }
      } elseif {[$box getTechLayer] eq $m7} {
        set left [$box xMin]
        set right [$box xMax]
        set bottom [$box yMin]
        set top [$box yMax]
        odb::dbSBox_destroy $box
        foreach span $spans {
          lassign $span low high
          if {$low >= $bottom && $high <= $top} {
            odb::dbSBox_create $swire $m7 $left $low $right $high STRIPE
            incr kept
          }
        }
      }
    }
  }
}
puts "grid: $kept short M7 straps"

# checks
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "grid: $unconnected supply pins are unconnected"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning -error_file $layout_dir/grid_$net_name.rpt
}

save_stage 3_grid
