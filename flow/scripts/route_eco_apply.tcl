# Teulon-URPF Vt swaps of the route ECO, made on the routed database

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/slack.tcl

read_db $build/route/teulon_urpf.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# swaps
# The masters are swapped in the database before any timing library is
# read, so no tool but the database sees the change and no wire is dropped.
set unrouted [unrouted_nets $block]
set swaps [open $build/eco/vt_swaps.txt]
set swapped 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "route eco: no $name or no $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "route eco: $master_name does not fit in place of [$old getName]"
  }
  $inst swapMaster $master
  incr swapped
}
close $swaps
if {[unrouted_nets $block] != $unrouted} {
  error "route eco: the swaps left [expr {[unrouted_nets $block] - $unrouted}] nets without wires"
}
puts "route eco: $swapped cells moved to another Vt, $unrouted nets without wires before and after"

# figures on the unchanged routing
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::scan_free 1
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef -corner slow $build/eco/route.spef
read_spef -corner fast $build/eco/route.spef
report_corner_slack "route eco"
report_design_area

write_db $build/eco/swapped.odb
