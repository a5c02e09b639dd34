# Teulon-URPF functional ECO: detailed route of the changed nets

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)

read_db $build/eco/repaired.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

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

# A net's wire is fingerprinted by its length and the count of its shapes,
# so that the nets the router touched can be counted afterwards.
proc wire_prints {block} {
  set prints {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set prints [$net getName] none
    } else {
      dict set prints [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $prints
}

set changed {}
set stream [open $build/eco/changed_nets.txt]
while {[gets $stream name] >= 0} {
  dict set changed $name 1
}
close $stream

# The router routes the nets that have no wire and keeps the wires of every
# other net, so a net outside the changed set that has none would be routed
# too. Such nets are listed before the run.
set unrouted [unrouted_nets $block]
set extra {}
foreach name $unrouted {
  if {![dict exists $changed $name]} {
    lappend extra $name
  }
}
puts "eco route: [llength $unrouted] nets without wires, [llength $extra] of them outside the changed set"
set before [wire_prints $block]

# Every net keeps its guides from global routing. Without them, the router
# took the wires of the routed nets as unguided and rerouted the whole
# layout (run 33's first attempt: 1.26 million violations at 30% of its
# first pass, 36 GB). With them, it reads every guide and then skips the
# nets that are routed.

# Fill out for the router
# The 1.26 million fillers carry no signal pin but the router holds every
# one of them, so they are taken out for the run and put back in the same
# places under the same names.
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "eco route: [llength $fill] fillers out"

# A pin without an access point (DRT-1231) on an untouched net stops the
# router. That net loses its wires too, and the router runs again.
for {set attempt 0} {$attempt < 3} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/eco/route_drc.rpt -verbose 1} message]} break
  puts "eco route: detailed route stopped: $message"
  if {![regexp {DRT-1231} $message] || ![regexp {net (\S+)} $message -> name]} {
    error $message
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $name 1
}

foreach entry $fill {
  lassign $entry name master x y orient state
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $state
}
global_connect
puts "eco route: [llength $fill] fillers back"

# only the changed nets may have new wires
set after [wire_prints $block]
set rerouted 0
set outside {}
dict for {name print} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $print} {
    incr rerouted
    if {![dict exists $changed $name]} {
      lappend outside $name
    }
  }
}
puts "eco route: $rerouted nets with new wires, [dict size $changed] in the changed set, [llength $outside] outside it"
foreach name [lrange $outside 0 19] {
  puts "eco route: rerouted outside the changed set: $name"
}
set left [unrouted_nets $block]
puts "eco route: [llength $left] nets without wires after routing"
if {[llength $left]} {
  error "eco route: [llength $left] nets left without wires, for example [lrange $left 0 4]"
}

write_db $build/eco/teulon_urpf.odb
check_antennas -report_file $build/eco/antennas.log
