# Teulon-URPF clock trees, SRAM clock branch and post-tree repair

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/slack.tcl
source [file dirname [info script]]/scan.tcl

read_db $build/place/teulon_urpf.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

set ::scan_free 1
read_sdc flow/constraints/func.sdc

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5 and above at about 19, so clock wires are estimated as M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM clock pins
# The builder would put the 20 SRAMs on a macro tree of their own, clocked
# far ahead of the flops. Their pins come off the clock here and are hung on
# the register tree once it is built.
set sram_pins [sram_clock_pins]
foreach iterm $sram_pins {
  $iterm disconnect
}

# clk and pclk trees
# Dummy loads are off because, with two corners loaded, the builder finds no
# master for its dummy inverter and stops (CTS-0118).
# Leaf clusters of at most 12 sinks within 30 um cut the flops' spread at SS
# from 93 to 78 ps on the same placement, against the default clusters.
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
write_db $build/cts/teulon_urpf_tree.odb

# gated tree buffers beside their loads
# The builder leaves the buffers of a gated tree on its H-tree points, up to
# 80 um from their flops (u_upd_port/word_clk). They move to the centre of
# their loads, from the leaves up, except the first one after the gate.
set nets [lmap inst [[ord::get_db_block] getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? [[$inst findITerm GCLK] getNet] : [continue]}}]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set limit [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set centred 0
foreach net [lreverse $nets] {
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set parent [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  if {[string match ICG* [[$parent getMaster] getName]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [lrange [$iterm getAvgXY] 1 2] : [continue]}}]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / double([llength $loads]))}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
    $driver setLocation $x $y
    incr centred
  }
}
puts "gated tree buffers centred: $centred"
estimate_parasitics -placement

# SRAM branch, early registers and leaf balance
# Each SRAM gets its own buffer beside its clock pin, fed from the ungated
# tree net that puts the pin 40 to 80 ps ahead of the flops' mean at the slow
# corner and ahead of it at the fast one. That early edge gives the read
# cycle time back and covers most of the SRAM's input hold. Cycle A, which
# ends at the SRAM pins, would pay for it, so its launching registers (the
# walker request gates and the last core reset stage) move to early taps in
# the same window. Cycle D, which ends at them, has over 600 ps to spare.
# The last reset stage also drives the ready ports, so it stays within the
# port registers' 25 ps.
# The builder balances the gated subtrees against the free ones only
# coarsely, and port registers must sit within 30 ps of the mean. So every
# clock gate or free leaf buffer with a port register more than 25 ps from
# the mean is moved to another ungated tree net. Taps (and branch buffer
# sizes) are ranked by estimate, and the best eight are each tried and
# measured. A tap that is already the first choice of another move costs
# 20 ps more, and SRAM branches and early registers take no leaf net, because
# three or four of them on one leaf net slowed it by up to 30 ps. The leaf
# moves are undone if, taken together, they move a port register further
# from the mean.
set corners {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_nets [ungated_tree_nets]
set tree_names {}
foreach net $tree_nets {
  dict set tree_names [$net getName] 1
}

# Margin of a move: how far every observed pin stays inside its window
proc move_margins {moves corners} {
  estimate_parasitics -placement
  set mean {}
  dict for {corner figures} [arrival_summary [flop_clock_pins]] {
    dict set mean $corner [lindex $figures 0]
  }
  set margins {}
  dict for {index move} $moves {
    set margin 1e9
    set worst {}
    foreach pin [dict get $move observe] {
      set arrivals [clock_arrivals $pin]
      foreach corner $corners {
        set offset [expr {[dict get $mean $corner] - [dict get $arrivals $corner]}]
        set pin_margin [window_margin [dict get $move kind] $corner $offset]
        if {$pin_margin < $margin} {
          set margin $pin_margin
        }
        dict set worst $corner $offset
      }
    }
    dict set margins $index [list $margin $worst]
  }
  return [list $mean $margins]
}

# Room left inside the window of a move, in ps
proc window_margin {kind corner offset} {
  if {$kind eq "leaf"} {
    return [expr {$::leaf_window - abs($offset)}]
  } elseif {$kind eq "port"} {
    return [expr {min($offset, $::leaf_window - $offset)}]
  } elseif {$corner eq "slow"} {
    return [expr {min($offset - 40, 80 - $offset)}]
  }
  return $offset
}
set leaf_window 25

# Largest distance of a port register from the flops' mean, over the corners
proc port_distance {} {
  set mean [arrival_summary [flop_clock_pins]]
  set distance 0.0
  dict for {corner figures} [arrival_summary [port_register_clock_pins]] {
    lassign $figures average least largest
    set average [lindex [dict get $mean $corner] 0]
    set distance [expr {max($distance, $average - $least, $largest - $average)}]
  }
  return $distance
}

proc flop_skew {} {
  lassign [dict get [arrival_summary [flop_clock_pins]] slow] average least largest
  return [expr {$largest - $least}]
}

proc apply_move {move net master} {
  set input [dict get $move input]
  set inst [$input getInst]
  if {$master ne "NULL" && [$inst getMaster] ne $master} {
    $inst swapMaster $master
  }
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}

# Pin positions of each tree net are read once, since every move ranks every
# net.
proc net_distance {net x y} {
  set name [$net getName]
  if {![dict exists $::net_points $name]} {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points {*}[lrange [$iterm getAvgXY] 1 2]
    }
    dict set ::net_points $name $points
  }
  set distance 1e12
  foreach {sink_x sink_y} [dict get $::net_points $name] {
    set distance [expr {min($distance, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $distance
}
set net_points {}

# SRAM branch buffers, first on the nearest tree net
# A BUFx2 branch gave 158 ps of slew at the SRAM pin, so the branch starts at
# BUFx4.
set sizes {}
foreach name {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
  lappend sizes [[ord::get_db] findMaster $name]
}
set moves {}
set index 0
foreach iterm $sram_pins {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set outward [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set x [expr {$pin_x + $outward * round(2.0 * $dbu)}]

  set buffer [odb::dbInst_create $block [lindex $sizes 1] "sram_clock_buffer_$index"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  set nearest ""
  foreach tree_net $tree_nets {
    set distance [net_distance $tree_net $x $pin_y]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set tap $tree_net
    }
  }
  [$buffer findITerm A] connect $tap
  dict set moves $index [dict create kind sram input [$buffer findITerm A] x $x y $pin_y \
    observe [list [sta_pin $iterm]] sizes $sizes]
  incr index
}
global_connect

# early registers, moved as a whole clock gate or as a single flop
# The reset stage also drives req_ready and upd_ready, so it is a port
# register and goes only as early as the port window allows.
set early_ids {}
foreach iterm [early_clock_inputs] {
  lassign [$iterm getAvgXY] found x y
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "early" : "port"}]
  dict set moves $index [dict create kind $kind input $iterm x $x y $y \
    observe [clock_sinks_below $iterm] sizes NULL original [$iterm getNet]]
  dict set early_ids [$iterm getId] 1
  incr index
}
set early_moves [dict size $early_ids]

# Leaf groups, by the clock gate or leaf buffer whose input is on the
# ungated tree. Only groups that hold port registers are moved, since a
# wider search made the skew worse on an earlier tree.
lassign [move_margins {} $corners] mean
set groups {}
set port_pins {}
foreach pin [port_register_clock_pins] {
  dict set port_pins [get_full_name $pin] 1
}
foreach pin [flop_clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set input ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
    if {[dict exists $tree_names [$net getName]]} break
  }
  if {$input ne "" && [dict exists $tree_names [$net getName]]} {
    dict lappend groups [$input getId] $pin
    dict set group_inputs [$input getId] $input
  }
}
set port_groups 0
dict for {id pins} $groups {
  set margin 1e9
  set ports 0
  foreach pin $pins {
    if {[dict exists $port_pins [get_full_name $pin]]} {
      set ports 1
    }
    set arrivals [clock_arrivals $pin]
    foreach corner $corners {
      set margin [expr {min($margin, $leaf_window - abs([dict get $arrivals $corner] - [dict get $mean $corner]))}]
    }
  }
  if {$margin >= 0 || !$ports || [dict exists $early_ids $id]} continue
  incr port_groups
  set input [dict get $group_inputs $id]
  lassign [$input getAvgXY] found x y

  # A leaf buffer can't take a tap from its own subtree.
  set below {}
  set queue {}
  foreach iterm [[$input getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set below [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  dict set moves $index [dict create kind leaf input $input x $x y $y observe $pins sizes NULL below $below \
    original [$input getNet]]
  incr index
}
puts "clock moves: [llength $sram_pins] SRAM branches, $early_moves early registers, $port_groups of [dict size $groups] leaf groups"
set skew_before [flop_skew]
set port_before [port_distance]

# Delay of each branch size, measured on the nearest tap, and from each leaf
# group's input to its flops. A new tap is then estimated by its own
# arrival.
foreach master $sizes {
  dict for {index move} $moves {
    if {[dict get $move kind] eq "sram"} {
      apply_move $move [[dict get $move input] getNet] $master
    }
  }
  lassign [move_margins $moves $corners] mean margins
  dict for {index move} $moves {
    set input_arrivals [clock_arrivals [sta_pin [dict get $move input]]]
    set key [expr {[dict get $move kind] eq "sram" ? [$master getName] : "NULL"}]
    foreach corner $corners {
      set total 0.0
      foreach pin [dict get $move observe] {
        set total [expr {$total + [dict get [clock_arrivals $pin] $corner]}]
      }
      dict set moves $index delay $key $corner \
        [expr {$total / [llength [dict get $move observe]] - [dict get $input_arrivals $corner]}]
    }
    set input [dict get $move input]
    set margin [lindex [dict get $margins $index] 0]
    if {![dict exists $move original_margin]} {
      dict set moves $index original_margin $margin
    }
    if {![dict exists $move best] || $margin > [lindex [dict get $move best] 0]} {
      dict set moves $index best [list $margin [$input getNet] \
        [expr {[dict get $move kind] eq "sram" ? [[$input getInst] getMaster] : "NULL"}]]
    }
  }
}

# candidates by estimate, with the wire from the tap as an Elmore delay on M5
set taps {}
foreach net $tree_nets {
  lappend taps [list $net [net_driver_arrivals $net $corners]]
}
set tap_use {}
dict for {index move} $moves {
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrivals
    if {[dict exists $move below] && [dict exists [dict get $move below] [$net getName]]} continue
    if {[dict get $move kind] ne "leaf" && [string match *leaf* [$net getName]]} continue
    set length [expr {[net_distance $net [dict get $move x] [dict get $move y]] / double($dbu)}]
    set wire [expr {0.0193 * $length * (0.1716 * $length / 2 + 0.6)}]
    foreach master [dict get $move sizes] {
      set key [expr {$master eq "NULL" ? "NULL" : [$master getName]}]
      set margin 1e9
      foreach corner $corners {
        set offset [expr {[dict get $mean $corner] - [dict get $arrivals $corner] - $wire \
          - [dict get $move delay $key $corner]}]
        set margin [expr {min($margin, [window_margin [dict get $move kind] $corner $offset])}]
      }
      set used [expr {[dict exists $tap_use [$net getName]] ? [dict get $tap_use [$net getName]] : 0}]
      lappend ranked [list [expr {-$margin + 0.05 * $length + 20 * $used}] $net $master]
    }
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 7]
  dict set moves $index candidates $ranked
  dict incr tap_use [[lindex $ranked 0 1] getName]
}

# trials
for {set trial 0} {$trial < 8} {incr trial} {
  dict for {index move} $moves {
    if {$trial < [llength [dict get $move candidates]]} {
      lassign [lindex [dict get $move candidates] $trial] cost net master
      apply_move $move $net $master
    }
  }
  lassign [move_margins $moves $corners] mean margins
  dict for {index figures} $margins {
    set move [dict get $moves $index]
    if {$trial < [llength [dict get $move candidates]] && [lindex $figures 0] > [lindex [dict get $move best] 0]} {
      dict set moves $index best [list [lindex $figures 0] {*}[lrange [lindex [dict get $moves $index candidates] $trial] 1 2]]
    }
  }
}
dict for {index move} $moves {
  apply_move $move [lindex [dict get $move best] 1] [lindex [dict get $move best] 2]
}

# leaf moves kept or undone
estimate_parasitics -placement
set skew_after [flop_skew]
set port_after [port_distance]
puts [format "clk flop skew at SS: %.1f ps before the moves, %.1f after" $skew_before $skew_after]
puts [format "clk port registers from the mean: %.1f ps before the moves, %.1f after" $port_before $port_after]
# Each leaf move that, with the others in place, leaves its group worse off
# than before is undone on its own. Undoing them all together (runs 21 to 25)
# also threw away the moves that helped.
lassign [move_margins $moves $corners] mean margins
set undone 0
dict for {index move} $moves {
  if {[dict get $move kind] ne "leaf"} continue
  if {[lindex [dict get $margins $index] 0] < [dict get $move original_margin]} {
    apply_move $move [dict get $move original] NULL
    incr undone
  }
}
puts "leaf moves undone: $undone"

# port groups trimmed
# A port group still outside its window after the moves is trimmed. An early
# one gets BUFx2 delay stages ahead of its leaf buffer or clock gate, one at a
# time while its mean offset at SS stays above 10 ps. A late one gets its
# leaf buffer in SLVT. After the gated-tree buffers were centred, the 137
# update-port registers below u_word_gate came out 36 to 62 ps early.
proc group_offset {move corner} {
  set mean [lindex [dict get [arrival_summary [flop_clock_pins]] $corner] 0]
  set total 0.0
  foreach pin [dict get $move observe] {
    set total [expr {$total + $mean - [dict get [clock_arrivals $pin] $corner]}]
  }
  return [expr {$total / [llength [dict get $move observe]]}]
}

proc delay_input {input master name} {
  set block [ord::get_db_block]
  set net [$input getNet]
  lassign [$input getAvgXY] found x y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set stage [odb::dbNet_create $block ${name}_clk]
  $stage setSigType CLOCK
  $input disconnect
  $input connect $stage
  [$buffer findITerm Y] connect $stage
  [$buffer findITerm A] connect $net
}

estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set trims 0
dict for {index move} $moves {
  if {[dict get $move kind] ne "leaf"} continue
  set margin [lindex [lindex [move_margins [dict create $index $move] $corners] 1] 1 0]
  if {$margin >= 0} continue
  set offset [group_offset $move slow]
  set input [dict get $move input]
  if {$offset > 0} {
    set stages 0
    while {$offset > 10 && $stages < 6} {
      delay_input $input $delay_master clock_trim_${index}_$stages
      set input [[[ord::get_db_block] findInst clock_trim_${index}_$stages] findITerm A]
      incr stages
      estimate_parasitics -placement
      set offset [group_offset $move slow]
    }
    puts [format "clock trim %d: %d delay stages ahead of %s, mean offset %.1f ps at SS" \
      $index $stages [[[dict get $move input] getInst] getName] $offset]
    incr trims $stages
  } else {
    set inst [$input getInst]
    if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster]} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      estimate_parasitics -placement
      puts [format "clock trim %d: %s in SLVT, mean offset %.1f ps at SS" $index [$inst getName] [group_offset $move slow]]
    }
  }
}
global_connect
puts "clock trim stages: $trims"
lassign [move_margins $moves $corners] mean margins
dict for {index figures} $margins {
  set move [dict get $moves $index]
  set input [dict get $move input]
  puts [format "clock move %2d %-4s %-48s tap %-30s margin %.1f ps, slow %.1f, fast %.1f" $index \
    [dict get $move kind] "[[$input getInst] getName] ([[[$input getInst] getMaster] getName])" \
    [[$input getNet] getName] [lindex $figures 0] [dict get [lindex $figures 1] slow] [dict get [lindex $figures 1] fast]]
}

write_db $build/cts/teulon_urpf_branch.odb

# post-tree constraints
# Port budgets follow the built tree, so the constraints are read again with
# the tree in place and the budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc

detailed_placement

# scan chains along the leaves, early flops off the chain ends
# An early flop at a chain end is a port register of scan_in or scan_out and
# broke the port window by 66 ps (run 25).
set early_flops {}
foreach iterm [early_clock_inputs] {
  foreach pin [clock_sinks_below $iterm] {
    dict set early_flops [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}
restitch_scan_chains $build/place/scan_chains.txt $build/cts/scan_chains.txt 15 $early_flops
estimate_parasitics -placement

# clock figures after the tree
foreach {name pins} [list flops [flop_clock_pins] ports [port_register_clock_pins]] {
  dict for {corner figures} [arrival_summary $pins] {
    lassign $figures average least largest count
    puts [format "clk %s %s: %d pins, mean %.1f ps, min %.1f, max %.1f" \
      $name $corner $count $average $least $largest]
  }
}
report_clock_skew
report_corner_slack "before repair"

# repair
# Setup first, within ten passes, since a repair of a path that the clock
# offsets had not yet paid for ran on for over 8 minutes. Hold repair is
# capped at 8% more cells, so a tree that went wrong can't fill the band with
# delay cells. The cap ends the repair with an error (RSZ-0060), which is
# caught so that the rest is written and reported.
if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 50 -max_passes 10 -skip_last_gasp} message]} {
  puts "setup repair stopped: $message"
}
report_corner_slack "after setup repair"
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 8} message]} {
  puts "hold repair stopped: $message"
}
puts "hold repair: [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies
global_connect
write_db $build/cts/teulon_urpf.odb

# reports
estimate_parasitics -placement
report_design_area
report_corner_slack "after the tree"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1
# The database is written before the reports, and a failed report is
# printed, so that a report can't cost the stage its result.
if {[catch {report_check_types -max_slew -max_capacitance -max_fanout -violators} message]} {
  puts "check types report failed: $message"
}
