# Teulon-URPF ECO route: incremental detailed route of the edited layout
#
# The edit stage (the base's route fix, or a revision's ECO) destroys the
# wires of every net whose pins changed or moved, and its incremental global
# route gives those nets their guides. The detailed router then runs on the
# whole database: it keeps the wires of routed nets and routes the changed
# nets among them, with every rule of the full route held against every
# neighbour, and it may move a neighbour's wire where a violation needs it.
#
# An earlier way (eco_route.sh, up to commit 47205cd) routed the changed nets
# in a scratch copy read from DEF, in which the other routed nets were special
# nets with fixed wires, and spliced the new routes back. Sign-off then found
# corner-spacing faults between a rerouted net and a held neighbour, which the
# router had not reported there (runs 35, 47, 48, 53 and 56).
#
# The clock nets keep their wires. Their non-default rules (the tree
# builder's CTS_NDR_*) are taken off the unchanged nets for this session and
# put back after it: with them on, the router's first pass counted about
# 1,500 spacing violations between those nets' pin shapes and the M1 and M2
# rails, which it did not remove (run 57). A changed clock net keeps its rule
# and is routed under it.
#
# Fill is taken out while the router works and put back after it, each
# filler under its own name and in its own place, since no cell moves here.
#
# The router holds about 33 GB at 8 threads on this layout: run it alone.
# Environment: ECO_IN, ECO_OUT (databases), ECO_WORK (folder for reports),
# ECO_CHANGED (the changed nets, one database name a line), NUM_CORES.
file mkdir $::env(ECO_WORK)
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source flow/scripts/supplies.tcl
teulon_supply_rules

proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}
puts "eco route: [llength [unrouted_nets $block]] nets without wires before routing"

set changed_names {}
set stream [open $::env(ECO_CHANGED)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    dict set changed_names $line 1
  }
}
close $stream
set cleared {}
set kept 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  if {[dict exists $changed_names [$net getName]]} {
    incr kept
    continue
  }
  lappend cleared [list $net $rule]
  $net setNonDefaultRule NULL
}
puts "eco route: non-default rules taken off [llength $cleared] unchanged nets, kept on $kept changed nets"

set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers
puts "eco route: [llength $fill] fill cells taken out"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1

foreach entry $cleared {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

set db [ord::get_db]
foreach entry $fill {
  lassign $entry name master_name x y orient state
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $state
}
puts "eco route: [llength $fill] fill cells put back"
check_placement
global_connect

set left [unrouted_nets $block]
puts "eco route: [llength $left] nets without wires after routing"
if {[llength $left]} {
  error "eco route: [llength $left] nets left without wires, for example [lrange $left 0 4]"
}
set report [open $::env(ECO_WORK)/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco route: $violations violations left by the router"
if {$violations} {
  error "eco route: the router left $violations violations (see $::env(ECO_WORK)/route_drc.rpt)"
}
write_db $::env(ECO_OUT)
check_antennas -report_file $::env(ECO_WORK)/antennas.log
