# Teulon-URPF clock-pin slew and hold repair on the routed base, after the
# route ECO's Vt swaps
#
# Clock pins: the tree stage moved a few registers from their leaf buffer up
# to a level-4 net to clock them earlier. Those nets run between the leaf
# buffers, and at the far end their slew reached 110 ps at TT against the
# 60 ps limit (sign-off run of run 31: three pins). Every register on a net
# that also drives clock buffers gets a buffer of its own beside it, which
# clocks it about one leaf stage later, as its neighbours are.
#
# Hold:
# Hold is timed at the fast corner alone, on parasitics extracted from the
# routing, and the constraints are read after the parasitics. The port
# budgets count from the mean clock arrival, which the SDC picks when it is
# read: read before the parasitics, it picked a reference register on
# unextracted arrivals, and the route ECO then read +0.4 ps of hold where
# the layout missed by 13 ps at input ports (run 31). Each endpoint under
# the margin gets buffers in front of its pin, one at a time, until it
# meets the margin. The buffers are placed by the ECO placement with every
# other cell locked, and only their nets are routed again.

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/eco_place.tcl

set margin 4.0
set max_buffers 4
set buffer_cell BUFx2_ASAP7_75t_L

read_db $build/eco/swapped.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_corners fast
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The parasitics are those that the route ECO extracted from the same
# wires (its Vt swaps move no wire). A session that extracts parasitics
# drops the router's patches from the database it writes, so nothing is
# extracted here.
read_spef $build/eco/route.spef
set ::scan_free 1
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef $build/eco/route.spef
puts [format "hold fix: mean clock arrival clk %.1f ps, pclk %.1f ps" [mean_clock_arrival clk] [mean_clock_arrival pclk]]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

global_route -start_incremental

set changed {}

# SRAM branch buffer sizes that the route ECO found for the SRAM clock
# window. Sizes differ in width, so each buffer is legalized with the new
# cells, and both of its nets are routed again.
set sram_resized {}
set stream [open $build/eco/sram_sizes.txt]
while {[gets $stream line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[ord::get_db] findMaster $master_name] eq "NULL"} {
    error "route fix: no $name or no $master_name"
  }
  puts "route fix: SRAM branch $name from [[$inst getMaster] getName] to $master_name"
  replace_cell [sta::find_instance $name] $master_name
  dict set sram_resized $name 1
  foreach pin {A Y} {
    dict set changed [[[$inst findITerm $pin] getNet] getName] 1
  }
}
close $stream
puts "route fix: [dict size $sram_resized] SRAM branch buffers sized"
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      lappend registers $iterm
    } elseif {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  if {!$buffers || ![llength $registers]} continue
  foreach iterm $registers {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr clock_buffers
    eco_buffer $net [list $iterm] BUFx4_ASAP7_75t_L hold_fix_clk_$clock_buffers hold_fix_clk_net_$clock_buffers $x $y
    dict set changed [$net getName] 1
    dict set changed hold_fix_clk_net_$clock_buffers 1
    puts "route fix: [$inst getName] on [$net getName], [llength $registers] registers and $buffers buffers there; buffer hold_fix_clk_$clock_buffers"
  }
}
puts "route fix: $clock_buffers clock buffers"

# Slack of a pin in ps. Properties come in the user's time unit (ps here);
# a figure in seconds is taken as such.
proc pin_slack {pin_name} {
  set value [get_property [sta::find_pin $pin_name] slack_min]
  if {$value ne "" && abs($value) < 1e-6 && $value != 0} {
    set value [expr {$value * 1e12}]
  }
  return $value
}

proc hold_cell {name} {
  return [expr {[string match hold_fix_* $name] || [dict exists $::sram_resized $name]}]
}

set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set endpoints {}
foreach path $paths {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "hold fix: [llength $endpoints] endpoints under $margin ps"
if {[llength $endpoints] > 200} {
  error "hold fix: [llength $endpoints] endpoints under the margin, more than an ECO on the routed layout should take"
}
set serial 0
foreach pin_name $endpoints {
  for {set count 0} {$count < $max_buffers} {incr count} {
    set pin [sta::find_pin $pin_name]
    set slack [pin_slack $pin_name]
    if {$slack >= $margin} break
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict set changed [$net getName] 1

    # An SRAM's pins lie on its edge, far from its centre, and the buffer
    # could not be legalized from inside the macro.
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
    } else {
      set box [[$iterm getInst] getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr serial
    eco_buffer $net [list $iterm] $buffer_cell hold_fix_$serial hold_fix_net_$serial $x $y
    dict set changed hold_fix_net_$serial 1
    puts [format "hold fix: %s at %.1f ps, buffer hold_fix_%d" $pin_name $slack $serial]
  }
  set slack [pin_slack $pin_name]
  if {$slack < $margin} {
    puts [format "hold fix: %s still at %.1f ps after %d buffers" $pin_name $slack $max_buffers]
  }
}
puts "hold fix: $serial hold buffers"

eco_legalize hold_cell "hold_fix_FILL_" "hold fix"
check_placement -verbose
global_connect

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set stream [open $build/eco/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
write_db $build/eco/repaired.odb
