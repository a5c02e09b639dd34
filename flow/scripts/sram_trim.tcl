# Teulon-URPF SRAM clock trim and setup trim on the routed base, after the
# ECO route
#
# The route ECO sizes an SRAM's clock branch on the parasitics of the wires
# before the route fix, and the ECO route then routes the branch's tap net
# again: on run 50's layout the new tap wire of bank 14 was 15 ps faster than
# the old one, which put the pin 4.5 ps outside its window at SS. This stage
# reads the routed layout's own parasitics and moves each branch buffer whose
# SRAM pin lies outside its window, or within 3 ps of an edge, to the other
# Vt of the same size where that puts the pin deeper inside. The two Vt share
# one layout, so no wire changes and the figure found here is the layout's.
#
# The swaps are judged on a netlist written from the routed database with
# its extracted parasitics, as the final layout's timing sessions are (runs
# 52 and 53 read the database back from DEF, where read_spef found only part
# of the nets; the netlist form was kept after the ECO route moved into the
# whole database in commit 6d55b15).
# The same session then holds setup on the routed layout by Vt alone (see
# "Setup on the routed layout" below).
# TRIM_MODE=extract: extract the parasitics and write them with the netlist
# (no database written, since a session that extracts drops the router's
# patches).
# TRIM_MODE=find: judge on that netlist and write the swaps to TRIM_LIST.
# TRIM_MODE=apply: make the swaps on the routed database and write TRIM_OUT.
# Environment: TRIM_IN (routed database), TRIM_WORK (folder), TRIM_LIST,
# TRIM_OUT.

set_thread_count $::env(NUM_CORES)
set work $::env(TRIM_WORK)
set db [ord::get_db]

if {$::env(TRIM_MODE) eq "extract"} {
  read_db $::env(TRIM_IN)
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $work/trim.spef
  set physical {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $work/trim.v
  exit
}

if {$::env(TRIM_MODE) eq "apply"} {
  read_db $::env(TRIM_IN)
  set block [ord::get_db_block]
  set stream [open $::env(TRIM_LIST)]
  set swapped 0
  while {[gets $stream line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "sram trim: no $name or no $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "sram trim: $master_name does not fit in place of [$old getName]"
    }
    puts "trim: $name from [$old getName] to $master_name"
    $inst swapMaster $master
    incr swapped
  }
  close $stream
  puts "trim: $swapped cells moved to another Vt"
  write_db $::env(TRIM_OUT)
  exit
}

define_corners slow fast typical
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
# The typical corner serves only the port-register trim below.
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_verilog $work/trim.v
link_design teulon_urpf
set ::scan_free 1
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef -corner slow $work/trim.spef
read_spef -corner fast $work/trim.spef
read_spef -corner typical $work/trim.spef
report_parasitic_annotation

source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/sram_windows.tcl
set sram_corner_names {slow ss fast ff}
set flop_mean {}
dict for {corner figures} [arrival_summary [flop_clock_pins]] {
  dict set flop_mean $corner [lindex $figures 0]
}
proc sram_margin {iterm} {
  sta::worst_slack_cmd max
  set arrivals [clock_arrivals [sta_pin $iterm]]
  set group [sram_group [[$iterm getInst] getName]]
  set margin 1e9
  set text {}
  dict for {corner kit} $::sram_corner_names {
    if {![dict exists $arrivals $corner]} {
      return [list -1e9 unclocked]
    }
    set offset [expr {[dict get $::flop_mean $corner] - [dict get $arrivals $corner]}]
    lassign [dict get $::sram_windows $kit $group] low high
    set margin [expr {min($margin, $offset - $low, $high - $offset)}]
    lappend text [format "%s %.1f" $kit $offset]
  }
  return [list $margin [join $text ", "]]
}

set trims {}
foreach iterm [sram_clock_pins] {
  lassign [sram_margin $iterm] margin text
  set name [[$iterm getInst] getName]
  if {$margin >= 3.0} continue
  set buffer NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match sram_clock_buffer_* [$buffer getName]]} {
    error "sram trim: the clock pin of $name has no branch buffer of its own"
  }
  set original [[$buffer getMaster] getName]
  set best [list $margin $original $text]
  foreach vt {L SL} {
    regsub {_ASAP7_75t_\w+$} $original "_ASAP7_75t_$vt" candidate
    if {$candidate eq $original || [$db findMaster $candidate] eq "NULL"} continue
    replace_cell [sta::find_instance [$buffer getName]] $candidate
    lassign [sram_margin $iterm] score candidate_text
    if {$score > [lindex $best 0]} {
      set best [list $score $candidate $candidate_text]
    }
  }
  replace_cell [sta::find_instance [$buffer getName]] $original
  puts [format "sram trim: SRAM %s at %s (margin %.1f ps), branch %s %s to %s: %s (margin %.1f ps)" \
    $name $text $margin [$buffer getName] $original [lindex $best 1] [lindex $best 2] [lindex $best 0]]
  if {[lindex $best 1] ne $original} {
    lappend trims [list [$buffer getName] [lindex $best 1]]
  }
}
puts "sram trim: [llength $trims] branch buffers to move to another Vt"
foreach entry $trims {
  lassign $entry name master_name
  replace_cell [sta_inst $name] $master_name
}

# Port registers on the routed layout
# Every register on a west or north port path sits within 30 ps of the mean
# clock arrival of the registers at every corner (specification, Clock
# trees). The tree stage places them so, but the route ECO's Vt swaps and
# the routed wires move them by a few ps: run 80's final layout had
# u_upd_port/fence_mask[7] 31.7 ps and u_req_intake/input_valid 31.5 ps
# after the mean at SS (30.0 ps at TT), on leaves whose siblings sit 20 ps
# earlier. While the port register farthest from the mean lies beyond the
# aim (28.5 ps) at any corner, each clock buffer above it, from its leaf up
# to four levels, is tried at the other Vt of the same size, the faster one
# for a late register and the slower one for an early register. The two Vt
# share one layout, so no wire changes. A swap counts where it lowers the
# sum of the port registers' distances beyond the aim without moving the
# farthest one out; of those, the one that leaves the farthest port register
# nearest the mean is taken, where every SRAM clock pin stays 1 ps inside
# its window (or as far inside as before, if less), the worst hold slack at
# FF stays at or above the smaller of its reading before and the hold
# margin, and the worst setup slack at SS drops by at most 5 ps (the setup
# trim below follows). The SRAM trim above was judged against the mean
# before these swaps, which move it by a fraction of a ps. Up to six swaps.
set port_aim 28.5
proc worst_slack_ps {corner kind} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
}
proc negative_slack_ps {corner kind} {
  return [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $kind]}]
}
set port_pins [port_register_clock_pins]
proc port_worst {} {
  set means {}
  dict for {corner figures} [arrival_summary [flop_clock_pins]] {
    dict set means $corner [lindex $figures 0]
  }
  set ::flop_mean $means
  set worst [list -1.0 "" "" 0.0 0.0]
  set excess 0.0
  foreach pin $::port_pins {
    dict for {corner time} [clock_arrivals $pin] {
      set offset [expr {$time - [dict get $means $corner]}]
      set excess [expr {$excess + max(0.0, abs($offset) - $::port_aim)}]
      if {abs($offset) > [lindex $worst 0]} {
        set worst [list [expr {abs($offset)}] $pin $corner $offset]
      }
    }
  }
  lappend worst $excess
  return $worst
}
proc sram_margin_least {} {
  set least 1e9
  foreach iterm [sram_clock_pins] {
    set least [expr {min($least, [lindex [sram_margin $iterm] 0])}]
  }
  return $least
}
# clock buffers and inverters above a register's clock pin, leaf first
proc clock_buffers_above {pin levels} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm CLK]
  set found {}
  for {set level 0} {$level < $levels} {incr level} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} break
    lappend found $cell
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
  }
  return $found
}
set port_swaps {}
set hold_start [worst_slack_ps fast min]
set hold_least [expr {min($hold_start, 5.0)}]
port_worst
set sram_least [expr {min([sram_margin_least], 1.0)}]
for {set round 1} {$round <= 6} {incr round} {
  lassign [port_worst] distance pin corner offset excess
  puts [format "port trim: farthest port register %s, %+.1f ps from the mean at %s (%.1f ps beyond the aim in all)" \
    [get_full_name $pin] $offset $corner $excess]
  if {$distance <= $port_aim} break
  set setup_before [worst_slack_ps slow max]
  set best {}
  foreach cell [clock_buffers_above $pin 4] {
    set master [[$cell getMaster] getName]
    if {$offset > 0} {
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      set candidate "${base}_ASAP7_75t_SL"
    } else {
      if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} continue
      set candidate "${base}_ASAP7_75t_L"
    }
    if {[$db findMaster $candidate] eq "NULL"} continue
    set sta_cell [sta::find_instance [$cell getName]]
    replace_cell $sta_cell $candidate
    lassign [port_worst] score - - - score_excess
    set setup [worst_slack_ps slow max]
    set hold [worst_slack_ps fast min]
    set sram [sram_margin_least]
    replace_cell $sta_cell $master
    port_worst
    puts [format "port trim:   %s %s to %s: farthest %.1f ps (%.1f beyond the aim), setup %.1f ps at SS, hold %.1f ps at FF, SRAM margin %.1f ps" \
      [$cell getName] $master $candidate $score $score_excess $setup $hold $sram]
    if {$score <= $distance && $score_excess < $excess - 0.05 && $setup >= $setup_before - 5.0 && $hold >= $hold_least \
        && $sram >= $sram_least && ($best eq {} || $score < [lindex $best 2] \
        || ($score == [lindex $best 2] && $score_excess < [lindex $best 3]))} {
      set best [list [$cell getName] $candidate $score $score_excess]
    }
  }
  if {$best eq {}} {
    puts "port trim: no clock buffer above it brings it nearer"
    break
  }
  lassign $best name candidate score score_excess
  replace_cell [sta::find_instance $name] $candidate
  lappend port_swaps [list $name $candidate]
  puts [format "port trim: %s to %s, farthest port register %.1f ps from the mean (%.1f ps beyond the aim in all)" \
    $name $candidate $score $score_excess]
}
puts [format "port trim: %d clock buffers moved to another Vt" [llength $port_swaps]]

# Setup on the routed layout
# The ECO route moves wires of the changed nets and their neighbours, so the
# routed layout's setup can differ by a few ps from the route ECO's reading
# before it (run 60: -0.9 ps at SS on two endpoints). While the worst setup
# path at the slow corner is under the margin, a data cell of that path of
# the LVT family moves to the SLVT cell of the same size, the same footprint,
# so no wire changes. Of the path's cells the one that lowers the sum of the
# negative setup slacks most is taken, where the worst setup slack does not
# drop and the worst hold slack at the fast corner stays at or above the
# smaller of its reading before and the hold margin. The worst setup path is
# then read again, up to 20 times.
set setup_margin 3.0
set hold_margin 5.0
# The path's cells as the database names them.
proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    set name [[sta::sta_to_db_inst $inst] getName]
    dict set ::sta_insts $name $inst
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}
set sta_insts {}
proc sta_inst {name} {
  if {[dict exists $::sta_insts $name]} {
    return [dict get $::sta_insts $name]
  }
  return [sta::find_instance $name]
}
set setup_swaps {}
set hold_before [worst_slack_ps fast min]
set hold_floor [expr {min($hold_before, $hold_margin)}]
for {set round 1} {$round <= 20} {incr round} {
  set setup [worst_slack_ps slow max]
  set total [negative_slack_ps slow max]
  if {$setup >= $setup_margin} break
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set best {}
  foreach name [data_cells $path_end] {
    set inst [sta_inst $name]
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue

    # A clock buffer on the launch path moves every register below it, port
    # registers too, so the trim leaves the clock tree alone.
    set on_clock 0
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} {
        set on_clock 1
      }
    }
    if {$on_clock} continue
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $master]} continue
    set candidate "${base}_ASAP7_75t_SL"
    if {[$db findMaster $candidate] eq "NULL"} continue
    replace_cell $inst $candidate
    set gain [expr {[negative_slack_ps slow max] - $total}]
    set worst [worst_slack_ps slow max]
    set hold [worst_slack_ps fast min]
    replace_cell $inst $master
    if {$gain > 0.05 && $worst >= $setup && $hold >= $hold_floor && ($best eq {} || $gain > [lindex $best 2])} {
      set best [list $name $candidate $gain $worst $hold]
    }
  }
  if {$best eq {}} {
    puts [format "setup trim: worst setup %.1f ps at SS, and no LVT data cell of its path helps" $setup]
    break
  }
  lassign $best name candidate gain worst hold
  replace_cell [sta_inst $name] $candidate
  lappend setup_swaps [list $name $candidate]
  puts [format "setup trim: %s to %s, worst setup %.1f to %.1f ps at SS (negative sum %.1f better), worst hold %.1f ps at FF" \
    $name $candidate $setup $worst $gain $hold]
}
puts [format "setup trim: %d cells moved to SLVT; worst setup %.1f ps at SS, worst hold %.1f ps at FF (%.1f before)" \
  [llength $setup_swaps] [worst_slack_ps slow max] [worst_slack_ps fast min] $hold_before]
if {[worst_slack_ps slow max] < 0} {
  error "setup trim: setup still misses at SS"
}

# The netlist read here escapes the hierarchy's '/' in a flat name, which the
# routed database keeps plain.
set stream [open $::env(TRIM_LIST) w]
foreach entry [concat $trims $port_swaps $setup_swaps] {
  lassign $entry name master_name
  puts $stream [list [string map {"\\/" "/"} $name] $master_name]
}
close $stream
