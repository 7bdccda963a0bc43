# Scan chains stitched by location after the first global placement
source $::env(FLOW_DIR)/setup.tcl
open_stage 4_place_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan stitch: only $flop_count scan flops"
}

# Chains
#
# The flops are cut into 16 horizontal bands of equal count, chain 0 in the
# south. Each chain starts at the east edge, runs west through the upper half
# of its band and comes back east through the lower half, so that both ends
# lie near the scan pins, which are frozen level with the base revision's
# chain ends. Control and core flops share chains: in shift mode
# every clock gate is open, both clocks are the same clock and no lockup is
# needed.
proc avoided_end {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::scan_end_avoid {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [lmap flop [concat $upper $lower] {lindex $flop 0}]

  # A chain neither starts nor ends on a reset boundary register.
  set size [llength $order]
  foreach end [list 0 [expr {$size - 1}]] step {1 -1} {
    set inner $end
    while {[avoided_end [lindex $order $inner]]} {
      incr inner $step
    }
    set swap [lindex $order $end]
    lset order $end [lindex $order $inner]
    lset order $inner $swap
  }
  lappend chains $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A tie, or a buffer or inverter of one, goes once it drives nothing.
proc remove_constant {inst} {
  set master [[$inst getMaster] getName]
  set source NULL
  if {![string match TIE* $master]} {
    if {![regexp {^(BUF|INV)} $master]} {
      error "scan stitch: a scan output is driven by [$inst getName] ($master)"
    }
    set source [[$inst findITerm A] getNet]
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "scan stitch: a scan output is driven by [$inst getName], which holds no constant"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
  if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
    remove_constant [[$source getFirstOutput] getInst]
  }
}

# stitching
set chain_file [open $layout_dir/scan_chains_placed.txt w]
puts $chain_file "# chain position instance; each flop shifts its inverted output (QN) into the next SI"
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain 0
foreach order $chains {
  set previous [port_net "$scan_in_port\[$chain\]"]
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan stitch: [$flop getName] is stitched already"
    }
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $qn connect $previous
    }
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }

  # The constant that held the scan output low, a tie or a buffer of one,
  # gives way to a buffer from the chain end.
  set out_net [port_net "$scan_out_port\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      remove_constant [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set end_box [[lindex $order end] getBBox]
  $buffer setLocation [$end_box xMin] [$end_box yMin]
  $buffer setPlacementStatus PLACED

  puts "scan stitch: chain $chain, [llength $order] flops"
  incr chain
}
close $chain_file

global_connect
save_stage 5_scan_stitch 1
