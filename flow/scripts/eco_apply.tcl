# Teulon-URPF functional ECO: netlist edits, placement and global route on the routed database

set build $::env(FLOW_BUILD)
set revision $::env(ECO_REVISION)
set_thread_count $::env(NUM_CORES)

read_db $build/start/teulon_urpf.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A layout made by an earlier ECO (eco1, the start of eco2) was written with
# the dont_touch marks that its repair session put on every kept net (65,340
# nets in run 68's layout; none in the base's), and a kept net takes no new
# pin (ODB-0373). They are released here; this revision's repair session sets
# its own and releases them before it writes.
set released 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "eco: $released dont_touch marks of the start layout released"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The global router is started before the first edit, so that it sees every
# net whose pins change and reroutes only those.
global_route -start_incremental

proc logic_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {![regexp {^(SDF|DFF|ICG|fakeram|FILLER|TAPCELL|DECAP)} $name]}]
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc resolve {reference} {
  set block [ord::get_db_block]
  if {![regexp {^(new|pin|port):(.*)$} $reference -> kind name]} {
    error "eco: bad reference $reference"
  }
  if {$kind eq "new"} {
    set net [$block findNet $name]
  } elseif {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "eco: no pin $name in the start database"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "eco: $reference has no net"
  }
  return $net
}

proc touch {net} {
  dict set ::changed_nets [$net getName] 1
}

# plan
# New flops are made as the scan flop of the same drive and Vt, which is what
# scan.tcl swaps in before placement.
set changed_nets {}
set new_cells {}
set clocks {}
set old_nets {}
set plan [open $build/eco/plan.txt]
proc apply_line {line} {
  upvar #0 block block db db changed_nets changed_nets new_cells new_cells clocks clocks old_nets old_nets
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        set master_name SDFHx${drive}_ASAP7_75t_$vt
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      dict set new_cells $name [odb::dbInst_create $block $master $name]
    }
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
      }
      touch [odb::dbNet_create $block $name]
    }
    connect {
      lassign $fields - name pin reference
      set net [resolve $reference]
      [[$block findInst $name] findITerm $pin] connect $net
      touch $net
    }
    clock {
      dict set clocks [lindex $fields 1] [lindex $fields 2]
    }
    sink {
      lassign $fields - name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      set net [resolve $reference]
      $iterm disconnect
      $iterm connect $net
      touch $net
      if {$old ne "NULL"} {
        touch $old
        lappend old_nets $old
      }
    }
    sinkport {
      # An output port is driven through the buffer that buffer_ports put
      # before it, and the buffer takes the new net.
      lassign $fields - name reference
      set port_net [[$block findBTerm $name] getNet]
      set driver [net_driver $port_net]
      set net [resolve $reference]
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
      } else {
        set old $port_net
        [$block findBTerm $name] disconnect
        [$block findBTerm $name] connect $net
      }
      touch $net
      touch $old
      lappend old_nets $old
    }
  }
}
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  if {[catch {apply_line $line} message]} {
    error "eco: plan line '$line': $message"
  }
}
close $plan
puts "eco: [dict size $new_cells] cells added from the plan"

# dead logic
# Gates left without a load are removed back to the first net that still
# has one, together with their nets.
set removed {}
set removed_places {}
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0 || [$net isSpecial]} continue
  set driver [net_driver $net]
  if {$driver eq ""} {
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![logic_cell $inst] || [dict exists $new_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      $iterm disconnect
      touch $input
      lappend queue [$input getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  set box [$inst getBBox]
  regexp {_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  set orient [expr {[$inst getOrient] in {R0 MY} ? "R0" : "MX"}]
  lappend removed_places [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orient $vt]
  dict unset changed_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed without a load"

# targets
# Each new cell starts at the mean of the placed pins it connects to. Cells
# that reach only other new cells take their neighbours' targets over a few
# rounds.
set targets {}
for {set round 0} {$round < 8} {incr round} {
  dict for {name inst} $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $new_cells [$other_inst getName]]} {
          if {[dict exists $targets [$other_inst getName]]} {
            lassign [dict get $targets [$other_inst getName]] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
          }
          continue
        }
        lassign [$other getAvgXY] found other_x other_y
        if {$found} {
          set x [expr {$x + $other_x}]
          set y [expr {$y + $other_y}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      dict set targets $name [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
    }
  }
}

# clock leaves
# A new flop joins the leaf net of its clock's ungated tree that has a sink
# nearest to its target, and is then placed beside that sink. No buffer is
# added to the tree.
proc tree_leaves {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set queue [list $root]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

set leaf_cache {}
set flop_leaves {}
dict for {name port} $clocks {
  if {![dict exists $leaf_cache $port]} {
    dict set leaf_cache $port [tree_leaves $port]
  }
  lassign [dict get $targets $name] x y
  set best ""
  foreach leaf [dict get $leaf_cache $port] {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $sink]
      }
    }
  }
  lassign $best distance net sink
  set inst [dict get $new_cells $name]
  [$inst findITerm CLK] connect $net
  touch $net
  dict set flop_leaves $name [list $net [$sink getInst]]
  set neighbour [[$sink getInst] getBBox]
  dict set targets $name [list [$neighbour xMin] [$neighbour yMin]]
  puts [format "eco: %s on %s leaf %s, %.1f um from its logic" $name $port [$net getName] [expr {$distance / double($dbu)}]]
}

# scan chains
# A new flop goes into the chain right after the nearest flop of its own
# leaf: it takes that flop's successor's scan input, and the successor then
# shifts from the new flop. Scan enable comes from the neighbour's net.
set order {}
set stream [open $::env(ECO_START_CHAINS)]
while {[gets $stream line] >= 0} {
  regexp {^(\d+) (.*)$} $line -> index name
  lappend order [list $index $name]
}
close $stream
set position {}
for {set i 0} {$i < [llength $order]} {incr i} {
  dict set position [lindex $order $i 1] $i
}
dict for {name leaf} $flop_leaves {
  lassign $leaf net
  set inst [dict get $new_cells $name]
  lassign [dict get $targets $name] x y
  set best ""
  foreach iterm [$net getITerms] {
    set candidate [$iterm getInst]
    set candidate_name [$candidate getName]
    if {![dict exists $position $candidate_name]} continue
    set i [dict get $position $candidate_name]
    if {$i + 1 >= [llength $order] || [lindex $order [expr {$i + 1}] 0] != [lindex $order $i 0]} continue
    set box [$candidate getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate $i]
    }
  }
  if {$best eq ""} {
    error "eco: no chain position on leaf [$net getName] for $name"
  }
  lassign $best distance previous i
  set successor [$block findInst [lindex $order [expr {$i + 1}] 1]]
  set successor_input [$successor findITerm SI]
  set shift_net [$successor_input getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm QN] connect $output_net
  }
  $successor_input disconnect
  [$inst findITerm SI] connect $shift_net
  $successor_input connect $output_net
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  foreach changed [list $shift_net $output_net [[$previous findITerm SE] getNet]] {
    touch $changed
  }
  set order [linsert $order [expr {$i + 1}] [list [lindex $order $i 0] $name]]
  set position {}
  for {set j 0} {$j < [llength $order]} {incr j} {
    dict set position [lindex $order $j 1] $j
  }
  puts "eco: $name in scan chain [lindex $order $i 0] after [$previous getName]"
}
file mkdir $build/cts
set stream [open $build/cts/scan_chains.txt w]
foreach entry $order {
  puts $stream [join $entry " "]
}
close $stream

# room for the new cells
# Fill is taken out around each target, every other instance is locked so
# that detailed placement moves only the new cells, and the fill that ends
# up clear of them is put back under its own name.
set window_x [expr {6 * $dbu}]
set window_y [expr {round(0.27 * $dbu) * 2}]
set windows {}
dict for {name inst} $new_cells {
  lassign [dict get $targets $name] x y
  lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# windows by row, so that each filler is tested against its own row's only
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_windows {}
foreach window $windows {
  lassign $window x0 y0 x1 y1
  for {set key [expr {$y0 / $row_height - 1}]} {$key <= $y1 / $row_height} {incr key} {
    dict lappend row_windows $key $window
  }
}
set locked {}
set fill {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set inside 0
    set key [expr {[$box yMin] / $row_height}]
    if {[dict exists $row_windows $key]} {
      foreach window [dict get $row_windows $key] {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
      continue
    }
  }
  lappend locked [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
puts "eco: [llength $fill] fill cells taken out around the new cells, [llength $locked] cells locked"

detailed_placement
foreach entry $locked {
  lassign $entry inst state
  $inst setPlacementStatus $state
}

# Fill that ends up clear of the new cells is put back under its own name.
# Where a new cell covers part of a removed filler, the sites left over
# take half-site fillers of the same Vt, and so do the places of the gates
# that were removed.
set boxes {}
dict for {name inst} $new_cells {
  lappend boxes [$inst getBBox]
}
proc covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
set restored 0
set spans {}
foreach entry $fill {
  lassign $entry name master_name x y orient state
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  if {[covered $boxes $x $y $x1 $y1]} {
    regexp {_75t_(\w+)$} $master_name -> vt
    lappend spans [list $x $y $x1 $y1 $orient $vt]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $state
  incr restored
}
foreach entry $removed_places {
  lappend spans $entry
}
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set added 0
foreach span $spans {
  lassign $span x0 y0 x1 y1 orient vt
  set master [$db findMaster FILLERxp5_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "eco: no half-site filler for Vt $vt"
  }
  for {set x $x0} {$x < $x1} {incr x $site} {
    if {[covered $boxes $x $y0 [expr {$x + $site}] $y1]} continue
    set inst [odb::dbInst_create $block $master "${revision}_FILL_[incr added]"]
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [expr {[llength $fill] - $restored}] fill cells removed, $restored put back, $added added in the gaps"
check_placement -verbose
source flow/scripts/supplies.tcl
teulon_supply_rules
global_connect

# global route of the changed nets
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset changed_nets $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set stream [open $build/eco/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $stream $name
}
close $stream
set stream [open $build/eco/removed_cells.txt w]
foreach entry $removed {
  puts $stream [join $entry " "]
}
close $stream
puts "eco: [dict size $changed_nets] nets to route again"

write_db $build/eco/placed.odb
