# Teulon-URPF global routing and the repairs on its parasitics

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/slack.tcl

read_db $build/cts/teulon_urpf.odb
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

# layers
# M8 and M9 carry only the power mesh. M2 and M3 hold the pin access and
# most of the short wires, and detailed routing of run 23 spent its hours
# repairing them, so the global router leaves them more room.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25

# global route
pin_access
global_route -congestion_report_file $build/grt/congestion.rpt \
  -congestion_iterations 30 -allow_congestion -verbose

# Overflow, in all and in the macro channels. The channels are the gaps
# between the two SRAMs of each facing pair, found from the macro rows.
proc route_overflow {report} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set channels {}
  dict for {y macros} $rows {
    set macros [lsort -integer -index 0 $macros]
    for {set i 1} {$i < [llength $macros]} {incr i} {
      lassign [lindex $macros [expr {$i - 1}]] left_x1 left_x2 y1 y2
      lassign [lindex $macros $i] right_x1
      if {$right_x1 > $left_x2} {
        lappend channels [list $left_x2 $y1 $right_x1 $y2]
      }
    }
  }

  set dbu [$block getDbUnitsPerMicron]
  set total 0
  set in_channels 0
  if {![file exists $report]} {
    puts "global route overflow: 0 in all, no congestion report"
    return 0
  }
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {overflow:\s*(\d+)} $line -> overflow]} {
      set last $overflow
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      if {![info exists last]} continue
      set total [expr {$total + $last}]
      set x [expr {($x1 + $x2) / 2 * $dbu}]
      set y [expr {($y1 + $y2) / 2 * $dbu}]
      foreach channel $channels {
        lassign $channel cx1 cy1 cx2 cy2
        if {$x >= $cx1 && $x <= $cx2 && $y >= $cy1 && $y <= $cy2} {
          set in_channels [expr {$in_channels + $last}]
          break
        }
      }
      unset last
    }
  }
  close $stream
  puts "global route overflow: $total in all, $in_channels in the [llength $channels] macro channels"
  return $total
}

set overflow [route_overflow $build/grt/congestion.rpt]
estimate_parasitics -global_routing
report_corner_slack "global route"
write_db $build/grt/teulon_urpf_global.odb
if {$overflow > 0} {
  utl::error FLW 921 "global route overflows by $overflow, so detailed routing is not started"
}

# repair on global-route parasitics
# Setup repair is bounded to a few passes, because the clock offsets are meant
# to have paid for cycles A and B already, and a miss that sizing can't close
# needs a clock or placement change instead.
# Extracted slew on the long M5 runs out of the macro channels came out up to
# 1.49 times the global-route estimate (run 25, 14 nets over 0.32 ns), mostly
# from capacitance (0.23 fF/um extracted, 0.17 estimated). So slew is
# repaired with 35% to spare and load with 25%.
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 25
if {[catch {repair_timing -setup -setup_margin 5 -repair_tns 30 -max_passes 5 -skip_last_gasp} message]} {
  puts "setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack "global route repair"

# Hold repair and the rerouting of the cells it touched take back part of the
# setup repair (runs 16 and 18: about 30 ps), so setup is repaired once more on
# the new routes, again bounded. Setup repair leaves hold alone by default.
# Slew is repaired once more first, on the routes of the hold cells.
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 25
if {[catch {repair_timing -setup -setup_margin 5 -repair_tns 30 -max_passes 5 -skip_last_gasp} message]} {
  puts "second setup repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repair2.rpt

estimate_parasitics -global_routing
report_corner_slack "global route second repair"
write_db $build/grt/teulon_urpf.odb
report_check_types -max_slew -max_capacitance -max_fanout -violators
