# Full scan by odb: flops become scan flops before global placement, and
# the chains are stitched by location after it.

# Every DFFHQNxN becomes the SDFHxN of the same Vt, with SE on scan_en. The
# instance keeps its name, so the cell is rebuilt rather than swapped.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
      utl::error FLW 911 "[$inst getName] ([[$inst getMaster] getName]) has no scan flop"
    }
  }
  global_connect
  puts "scan flops: $swapped"
}

# Flops are ordered along a serpentine of 10 um stripes and cut into equal
# chains, 15 for clk and one for pclk. A chain must not end on the first stage
# of a synchronizer, so such a flop trades places with its predecessor.
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stripe [expr {10 * $dbu}]

  set chains {}
  foreach clock {clk pclk} count {15 1} {
    set keyed {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      set band [expr {[$box yMin] / $stripe}]
      set x [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
      lappend keyed [list $band $x $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set chain [lrange $ordered $first $last]
      if {[string match *stage1* [[lindex $chain end] getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
      }
      lappend chains $chain
    }
  }

  set report [open $chain_file w]
  set index 0
  set links 0
  foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_link_[incr links]"]
      }
      set previous [$output getNet]
      puts $report "$index [$inst getName]"
    }

    # The RTL ties each scan output low through a buffer until the chain
    # exists. The port moves to the chain's end, and the tie and buffers that
    # are left without a load are removed.
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    $port disconnect
    $port connect $previous
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|TIELO)} $master]} break
      set input "NULL"
      if {[string match BUF* $master]} {
        set input [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
    puts "scan chain $index: [llength $chain] flops"
    incr index
  }
  close $report
}

# An early-clocked flop at a chain end becomes a port register of scan_in or
# scan_out, and a synchronizer's first stage must not end a chain. The
# nearest flop allowed there takes the end.
proc chain_ends {chain early} {
  set last [expr {[llength $chain] - 1}]
  for {set head 0} {$head < $last} {incr head} {
    if {![dict exists $early [[lindex $chain $head] getName]]} break
  }
  set chain [linsert [lreplace $chain $head $head] 0 [lindex $chain $head]]
  for {set tail $last} {$tail > 0} {incr tail -1} {
    set name [[lindex $chain $tail] getName]
    if {![dict exists $early $name] && ![string match *stage1* $name]} break
  }
  return [linsert [lreplace $chain $tail $tail] end [lindex $chain $tail]]
}

# Flops of one leaf in chain order, each hop at least min_hop long where the
# leaf allows it. An abutting QN to SI link meets hold by only 13 to 15 ps at
# FF, under the tree stage's margin, and took a delay cell on 1,790 links of
# run 21's tree. Links of 5 um or more almost never need one.
proc spread_leaf_order {insts min_hop} {
  set order [list [lindex $insts 0]]
  set left [lrange $insts 1 end]
  while {[llength $left]} {
    lassign [[lindex $order end] getLocation] x y
    set near {}
    set far {}
    foreach inst $left {
      lassign [$inst getLocation] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$distance >= $min_hop} {
        lappend near [list $distance $inst]
      } else {
        lappend far [list $distance $inst]
      }
    }
    if {[llength $near]} {
      set next [lindex [lsort -integer -index 0 $near] 0 1]
    } else {
      set next [lindex [lsort -integer -decreasing -index 0 $far] 0 1]
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
  }
  return $order
}

# Chains 0 to 14 are stitched again once the clock tree exists. Flops that
# share a leaf net are clocked within a few ps of each other, so each leaf's
# flops are linked in a row and the leaves follow the serpentine by their
# centre. A link between neighbours on different leaves would otherwise see
# their skew as hold and take delay buffers. Chain 15 keeps its order, and the
# scan ports keep their buffers.
proc restitch_scan_chains {old_file chain_file {count 15} {early {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stripe [expr {10 * $dbu}]

  # chain ends
  set old {}
  set stream [open $old_file r]
  while {[gets $stream line] >= 0} {
    regexp {^(\d+) (.*)$} $line -> index name
    dict lappend old $index [$block findInst $name]
  }
  close $stream
  set heads {}
  set tails {}
  for {set index 0} {$index < $count} {incr index} {
    set members [dict get $old $index]
    lappend heads [[[lindex $members 0] findITerm SI] getNet]
    # The walk back from the port stops at the first net that has other
    # loads besides the buffer on the way out. A repair buffer there also
    # drives functional logic, and moving its input would move that logic
    # onto the new chain's end.
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tail ""
    while {$tail eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        utl::error FLW 912 "scan_out\[$index\] has no output buffer"
      }
      set input [$inst findITerm A]
      set net [$input getNet]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set tail $input
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 1 || [llength [$net getBTerms]] > 0} {
        set tail $input
      }
    }
    lappend tails $tail
  }

  # leaves in serpentine order, flops in serpentine order within a leaf
  set leaves {}
  for {set index 0} {$index < $count} {incr index} {
    foreach inst [dict get $old $index] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    set x 0.0
    set y 0.0
    set sorted {}
    foreach inst $insts {
      set box [$inst getBBox]
      set x [expr {$x + [$box xMin]}]
      set y [expr {$y + [$box yMin]}]
      set band [expr {[$box yMin] / $stripe}]
      lappend sorted [list $band [expr {$band % 2 ? -[$box xMin] : [$box xMin]}] $inst]
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    set band [expr {int($y) / (3 * $stripe)}]
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $sorted]] {
      lappend ordered [lindex $entry 2]
    }
    set ordered [spread_leaf_order $ordered [expr {5 * $dbu}]]
    lappend keyed [list $band [expr {$band % 2 ? -int($x) : int($x)}] $ordered]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }

  # old links off
  set loose {}
  foreach inst $ordered {
    set si [$inst findITerm SI]
    dict set loose [[$si getNet] getName] [$si getNet]
    $si disconnect
  }
  foreach tail $tails {
    dict set loose [[$tail getNet] getName] [$tail getNet]
    $tail disconnect
  }

  # new chains, cut into equal parts
  set total [llength $ordered]
  set links 0
  set report [open $chain_file w]
  for {set index 0} {$index < $count} {incr index} {
    set chain [chain_ends [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]] $early]
    set previous [lindex $heads $index]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        while {[$block findNet "scan_link_[incr links]"] ne "NULL"} {}
        $output connect [odb::dbNet_create $block "scan_link_$links"]
      }
      set previous [$output getNet]
      puts $report "$index [$inst getName]"
    }
    [lindex $tails $index] connect $previous
  }
  dict for {index members} $old {
    if {$index < $count} continue
    foreach inst $members {
      puts $report "$index [$inst getName]"
    }
  }
  close $report

  # Links and hold buffers left without a load are removed.
  set removed 0
  foreach name [dict keys $loose] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [lindex [$net getITerms] 0]
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        $driver disconnect
        odb::dbNet_destroy $net
        break
      }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  puts "scan chains restitched: $total flops on [dict size $leaves] leaves, $removed buffers removed"
}
