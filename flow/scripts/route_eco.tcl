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
  write_db $build/eco/teulon_urpf.odb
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
  write_db $build/eco/teulon_urpf.odb
  exit
}

# cell state before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# Setup and hold are repaired on the extracted figures. Every net of a cell
# that was added, resized or moved loses its wires and is routed again, and
# the rest of the routing stays.
remove_fillers
global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5 -skip_last_gasp} message]} {
  puts "setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1} message]} {
  puts "hold repair stopped: $message"
}
# Only cells that the repair added or resized may move: the rest are locked
# while the new cells are legalized, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt

detailed_route -output_drc $build/eco/route_drc.rpt -verbose 1
check_antennas -report_file $build/eco/antennas.log

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# figures on the new routing
extract_both $build/eco/teulon_urpf.spef
report_corner_slack "route eco"
report_design_area

write_db $build/eco/teulon_urpf.odb
