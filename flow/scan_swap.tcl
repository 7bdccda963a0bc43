# Every DFFHQN flop becomes the SDFH flop of equal drive and Vt
source $::env(FLOW_DIR)/setup.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net $scan_enable_port"
}

# The two masters differ in pins, so each flop is rebuilt under its own name
# and its nets are moved over.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$old_master getName] -> drive vt]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    lappend left [$inst getName]
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr remaining
    puts "scan swap: left as it is: [$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan swap: $swapped flops swapped, $remaining other flops"
if {$remaining || [llength $left]} {
  error "scan swap: $remaining flops have no scan twin"
}

save_stage 2_scan_swap 1
