# Routes the nets listed in HELD_ROUTE_NETS on a routed layout read from its
# DEF, with every other net held. The router also moves neighbouring wires
# and clock trunks on a routed database, whatever their wire type or
# dont_touch, so each held net is turned into special wiring with exactly its
# shapes, which the router keeps and routes around. The routed nets are then
# spliced into the layout by scripts/def_splice.py.
source $::env(FLOW_DIR)/setup.tcl
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

set listed [open $::env(HELD_ROUTE_NETS)]
set routed {}
foreach name [split [string trim [read $listed]] \n] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $listed
if {[dict size $routed] == 0} {
  error "route_held: no net to route in $::env(HELD_ROUTE_NETS)"
}

# Held nets become special wiring
set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $routed $name]} {
    dict set routed $name 2
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
dict for {name state} $routed {
  if {$state != 2} {
    error "route_held: no net $name in $::env(HELD_DEF)"
  }
}
puts "route_held: [dict size $routed] nets to route, $held nets held as $shapes special shapes"

# A stage may keep its nets low (HELD_TOP_LAYER), away from the long wires above.
lassign $signal_layers bottom top
if {[info exists ::env(HELD_TOP_LAYER)]} {
  set top $::env(HELD_TOP_LAYER)
}
set_routing_layers -signal $bottom-$top -clock [join $clock_layers -]
global_route
detailed_route -output_drc $layout_dir/[file rootname [file tail $::env(HELD_OUTPUT)]]_drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top

# every listed net routed, and no violation
proc violations {report} {
  set markers [open $report]
  set count [regexp -all -line {^violation type:} [read $markers]]
  close $markers
  return $count
}
set report $layout_dir/[file rootname [file tail $::env(HELD_OUTPUT)]]_drc.rpt
set violations [violations $report]

# The router ends early where its count falls slowly; a second call starts
# from the wires that it left.
if {$violations > 0} {
  puts "route_held: $violations violations after the first call, routing again"
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top
  set violations [violations $report]
}
set unrouted {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "route_held: [llength $unrouted] listed nets unrouted, $violations routing violations"
if {$violations > 0 || [llength $unrouted]} {
  error "route_held: $violations routing violations, unrouted: [lrange $unrouted 0 9]"
}
write_def $::env(HELD_OUTPUT)
