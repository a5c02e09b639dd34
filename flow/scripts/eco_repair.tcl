# Teulon-URPF functional ECO: timing repair of the new logic at global route
#
# Every cell and net of the start layout is dont_touch, so the repair can
# only size the new cells and buffer the nets that they drive. New buffers
# are named after the revision and count against its cell limit. Only new
# cells move in the detailed placement that follows; every other instance
# is locked. Setup is repaired at the slow corner and hold at the fast
# corner, each in a session with that corner alone loaded, because with
# both loaded the clock latencies mix (slow data against a fast strobe).

set build $::env(FLOW_BUILD)
set revision $::env(ECO_REVISION)
set corner $::env(ECO_CORNER)
set input $::env(ECO_IN)
set output $::env(ECO_OUT)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/eco_place.tcl

proc report_corner_slack {stage} {
  set scene [sta::find_scene $::corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
  }
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage {*}$figures]
}

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_corners $corner
foreach lib $::env([expr {$corner eq "slow" ? "SLOW_LIBS" : "FAST_LIBS"}]) {
  read_liberty -corner $corner $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The estimate comes from placement. The global router's estimate failed
# the repair here (EST-0104, inconsistent parasitics) once the session had
# edited the database. The constraints are read after it, since the port
# budgets count from the mean clock arrival that the SDC takes when it is
# read.
global_route -start_incremental
estimate_parasitics -placement
set ::scan_free 1
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc

proc new_cell {name} {
  global revision
  return [expr {[string match "${revision}_*" $name] && ![string match "${revision}_FILL_*" $name]}]
}

# Far inputs
# A new cell whose input is taken from a net of the start layout through
# buffers and inverters that lie far from it (the plan picks any net with
# the right function, such as an inverted reset inside another unit) gets
# that input again from the chain's root: directly for an even count of
# inversions, else through a new inverter beside the new cell.
set reach [expr {30 * $dbu}]
set far_inputs 0
set detached {}
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$corner eq "slow"} {
  foreach inst [$block getInsts] {
    if {![new_cell [$inst getName]] || [[$inst getMaster] isSequential]
        || ![regexp {^(AND|OR|NAND|NOR|AO|OA|AOI|OAI|INV|BUF|XOR|XNOR|MAJ)} [[$inst getMaster] getName]]} continue
    lassign [cell_centre $inst] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set root $net
      set inversions 0
      set far 0
      while {1} {
        set driver ""
        foreach candidate [$root getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[new_cell [$cell getName]] || ![regexp {^(INV|BUF)x} $master -> kind]} break
        lassign [cell_centre $cell] cx cy
        if {abs($cx - $x) + abs($cy - $y) > $reach} {
          set far 1
        }
        if {$kind eq "INV"} {
          incr inversions
        }
        set root [[$cell findITerm A] getNet]
      }
      if {!$far || $root eq $net} continue
      $iterm disconnect
      dict set detached [$net getName] 1
      if {$inversions % 2} {
        incr far_inputs
        # The inverter goes beside the root's driver, so that the long wire
        # is on the inverter's own output, which the repair can size, and
        # not on the root net, whose driver belongs to the start layout (run
        # 56: 0.355 ns of slew at such an inverter's input placed beside
        # the new cell).
        set ix $x
        set iy $y
        if {$driver ne ""} {
          lassign [cell_centre [$driver getInst]] ix iy
        }
        eco_buffer $root {} INVx2_ASAP7_75t_SL "${revision}_root_$far_inputs" "${revision}_root_net_$far_inputs" \
          [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}]
        $iterm connect [$block findNet "${revision}_root_net_$far_inputs"]
      } else {
        $iterm connect $root
      }
      puts "eco repair: [$inst getName]/[[$iterm getMTerm] getName] takes [$net getName] again from [$root getName], $inversions inversions"
    }
  }
}
puts "eco repair: $far_inputs inverters for far inputs"

# Shared start nets
# A net of the start layout that misses setup at the slow corner, and that
# the revision loads with new cells whose own paths through those pins have
# room, gets one new buffer beside its driver in front of those loads: the
# start layout's failing path then sees one input pin more instead of the
# new loads and their wire (run 76: six new loads on core_rst, four of the
# plan's and two far-input inverters, cost the start layout's worst path
# 21 ps at SS). A revision sets ECO_ISOLATE to 1; eco1 is made without it.
proc slack_ps {pin_name side} {
  set value [get_property [sta::find_pin $pin_name] slack_$side]
  if {$value eq ""} {
    return ""
  }
  if {abs($value) < 1e-6 && $value != 0} {
    set value [expr {$value * 1e12}]
  }
  return $value
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set isolated 0
if {$corner eq "slow" && [info exists ::env(ECO_ISOLATE)] && $::env(ECO_ISOLATE) eq "1"} {
  # room that a moved load must have, for the buffer and its wire
  set isolate_room 30.0
  estimate_parasitics -placement
  set shared {}
  foreach inst [$block getInsts] {
    if {![new_cell [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict lappend shared [$net getName] $iterm
    }
  }
  foreach name [lsort [dict keys $shared]] {
    set net [$block findNet $name]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    # nets driven by a port or by a new cell are left as they are
    if {$driver eq "" || [new_cell [[$driver getInst] getName]]} continue
    set driver_slack [slack_ps [iterm_name $driver] max]
    if {$driver_slack eq "" || $driver_slack >= 0} continue
    set loads {}
    set held {}
    foreach iterm [dict get $shared $name] {
      set slack [slack_ps [iterm_name $iterm] max]
      if {$slack ne "" && $slack >= $isolate_room} {
        lappend loads $iterm
      } else {
        lappend held [iterm_name $iterm]
      }
    }
    if {![llength $loads]} {
      puts [format "eco repair: %s, slack %.1f ps: its %d new loads have no room and stay" $name $driver_slack [llength $held]]
      continue
    }
    incr isolated
    lassign [cell_centre [$driver getInst]] dx dy
    eco_buffer $net $loads BUFx2_ASAP7_75t_SL "${revision}_share_$isolated" "${revision}_share_net_$isolated" \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]
    dict set detached $name 1
    puts [format "eco repair: %s, slack %.1f ps: %d new loads moved behind %s_share_%d, %d stay %s" \
      $name $driver_slack [llength $loads] $revision $isolated [llength $held] [join $held " "]]
  }
}
puts "eco repair: $isolated buffers for shared start nets"

# Masters of the start layout's cells, to prove afterwards that the repair
# changed none of them.
set start_masters {}
set free_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[new_cell $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        dict set free_nets [$net getName] 1
      }
    }
    continue
  }
  if {[string match FILLER* $master] || [string match TAP* $master]} continue
  dict set start_masters $name $master
}
set kept_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $free_nets [$net getName]]} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net ne "NULL" && $sta_net ne ""} {
    set_dont_touch $sta_net
    incr kept_nets
  }
}
# Instances are kept in the setup session only, where the repair sizes
# cells; a kept load pin stops buffering, so the loads of the nets that the
# ECO buffers are released while their buffers go in.
proc keep_start_cells {keep} {
  foreach name [dict keys $::start_masters] {
    if {$keep} {
      set_dont_touch [sta::find_instance $name]
    } else {
      unset_dont_touch [sta::find_instance $name]
    }
  }
}
puts "eco repair: [dict size $start_masters] cells and $kept_nets nets of the start layout kept, [dict size $free_nets] nets driven by new cells are free"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Fan-out trees
# A new net on the revision's critical list with more loads than the limit
# gets one buffer for each group of loads, grouped by position along the
# longer side of their box, placed at the group's centre. Sizing repairs
# the rest; the cell limit leaves no room to buffer every new net.
set fanout_limit 7
set tree_nets {*write_grant*}
if {[info exists ::env(ECO_TREE_NETS)]} {
  set tree_nets $::env(ECO_TREE_NETS)
}
set trees 0
proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$corner eq "slow"} {
  foreach name [dict keys $free_nets] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list {*}[pin_xy $iterm] [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] <= $fanout_limit} continue
    set listed 0
    foreach pattern $tree_nets {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} continue
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {![llength $group]} continue
      set iterms {}
      set sx 0
      set sy 0
      foreach load $group {
        lassign $load x y inst mterm
        lappend iterms [$inst findITerm $mterm]
        incr sx $x
        incr sy $y
      }
      set cx [expr {double($sx) / [llength $group] / $dbu}]
      set cy [expr {double($sy) / [llength $group] / $dbu}]
      incr trees
      eco_buffer $net $iterms BUFx4_ASAP7_75t_SL "${revision}_tree_$trees" "${revision}_tree_net_$trees" $cx $cy
    }
    puts "eco repair: $name, [llength $loads] loads in $groups groups"
  }
}
puts "eco repair: $trees tree buffers"

estimate_parasitics -placement

report_corner_slack "eco before repair ($corner)"
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -format full_clock_expanded -fields {fanout cap slew} -digits 1
if {$corner eq "slow"} {
  keep_start_cells 1
  # repair_design is not run here: with the start cells kept it stops at the
  # first net whose loads it can't buffer (RSZ-3006 on a kept load pin,
  # run 68), and with them free it may size cells of the start layout.
  repair_timing -setup -setup_margin 15 -max_iterations 300 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -verbose
  keep_start_cells 0
} else {
  # Hold: an endpoint under the margin whose data net the ECO drives gets
  # buffers in front of its pin, one at a time. Misses on nets of the start
  # layout are listed; the ECO leaves them to the start layout's own repair.
  set margin 8.0
  set step 7.0
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 500 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set misses {}
  foreach path $paths {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  # Each buffer is taken to add one step of delay; the count is set before
  # any edit, since timing is not updated on the edited nets in this session.
  set hold_buffers 0
  foreach miss $misses {
    lassign $miss pin_name slack
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    set net [$iterm getNet]
    if {![dict exists $free_nets [$net getName]]} {
      puts [format "eco repair: hold %.1f ps at %s, on a net of the start layout" $slack $pin_name]
      continue
    }
    set count [expr {min(4, int(ceil(($margin - $slack) / $step)))}]
    set box [[$iterm getInst] getBBox]
    for {set k 0} {$k < $count} {incr k} {
      incr hold_buffers
      eco_buffer [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_L "${revision}_hold_$hold_buffers" "${revision}_hold_net_$hold_buffers" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    puts [format "eco repair: hold %.1f ps at %s, %d buffers" $slack $pin_name $count]
  }
  puts "eco repair: $hold_buffers hold buffers"
}
if {$corner eq "slow"} {
  report_corner_slack "eco after repair ($corner)"
}

# no cell of the start layout may change
set resized 0
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    puts "eco repair: start cell $name changed"
    incr resized
  }
}
if {$resized} {
  error "eco repair: the repair changed $resized cells of the start layout"
}

# New cells are legalized with the rest locked. Fill is taken out in a
# window around each new cell, and what ends up clear of the new cells is
# put back under its own name; the sites left over take half-site fillers
# of the same Vt, as in the apply stage.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  }
}
puts "eco repair: [llength $added] cells added by the repair"
set serial 0
foreach inst $added {
  set name [$inst getName]
  if {![string match "${revision}_*" $name]} {
    # renamed so that the cell count and the frozen list see it as new
    $inst rename "${revision}_${corner}_[incr serial]"
  }
}
eco_legalize new_cell "${revision}_FILL_${corner}_" "eco repair"
check_placement -verbose
source flow/scripts/supplies.tcl
teulon_supply_rules
global_connect

# changed nets: every net of a new cell
set changed {}
set stream [open $build/eco/changed_nets.txt]
while {[gets $stream name] >= 0} {
  dict set changed $name 1
}
close $stream
foreach name [dict keys $detached] {
  set net [$block findNet $name]
  if {![dict exists $changed $name]} {
    dict set changed $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach inst [$block getInsts] {
  if {![new_cell [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $changed [$net getName]]} {
      dict set changed [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
set stream [open $build/eco/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
# The kept nets' marks belong to this session; the layout is written without
# them, so that a later revision's edits can connect to those nets.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $output
estimate_parasitics -placement
report_corner_slack "eco after placement ($corner)"
