# Teulon-URPF timing repair on the routed database, with extracted parasitics

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/slack.tcl

read_db $build/route/teulon_urpf.odb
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

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# extracted parasitics
# The kit has one set of extraction rules, so both corners read the same
# SPEF.
proc extract_both {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
file mkdir $build/eco
define_process_corner -ext_model_index 0 X
extract_both $build/eco/route.spef
report_corner_slack "detailed route"

# A routed database that meets timing passes through unchanged, and so does
# one whose repair is switched off (ECO_REPAIR=0), for a sign-off run of the
# routing as it stands.
set met 1
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  puts "route eco: repair switched off (ECO_REPAIR=0), the routed database passes through"
  close [open $build/eco/vt_swaps.txt w]
  exit
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} {
      set met 0
    }
  }
}
if {$met} {
  puts "route eco: timing met on the routed database, nothing to repair"
  close [open $build/eco/vt_swaps.txt w]
  exit
}

# cell state before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] {*}[$inst getLocation]]
}

# repair by Vt swap
# Setup is repaired by moving cells to a faster Vt only. The cells of the
# three Vt share one layout, so every pin and wire stays where it is and the
# routing needs no change. A rerouting ECO (incremental global route and
# detailed_route) rerouted every net here, which takes as long as the first
# routing. The resizer reports each swap to the global router, which must be
# started for that (without it the swap stops with a segmentation fault), and
# the router then drops the wires of every net on a swapped cell. So this
# session only finds the swaps and writes them out, and
# route_eco_apply.tcl makes them on the routed database.
global_route -start_incremental
if {[catch {repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -max_passes 5 -skip_last_gasp} message]} {
  puts "setup repair stopped: $message"
}
report_corner_slack "route eco search"

# only the Vt may have changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "route eco: the repair added $name"
  }
  set master [$inst getMaster]
  set state [list [$master getName] [$master getWidth] [$master getHeight] {*}[$inst getLocation]]
  set old [dict get $before $name]
  if {$state eq $old} continue
  if {[lrange $state 1 end] ne [lrange $old 1 end]} {
    error "route eco: $name changed size or place ([lindex $old 0] to [lindex $state 0])"
  }
  incr swapped
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "route eco: the repair removed cells"
}
set swaps [open $build/eco/vt_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $before $name] 0] ne $master} {
    puts $swaps [list $name $master]
  }
}
close $swaps
puts "route eco: $swapped cells to move to another Vt"
