# SRAM clock window from the routed cycle A and cycle B paths, one corner a session
# Usage: SRAM_WINDOW_CORNER=ss openroad -exit scripts/sram_window.tcl

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/base"}]
set corner $::env(SRAM_WINDOW_CORNER)
set ::env(PLATFORM_DIR) $platform
source flow/scripts/clock_tree.tcl
source flow/scripts/final_netlist.tcl

define_corners $corner
set kit_corner [string toupper $corner]
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_*.lib*]] {
    read_liberty -corner $corner $lib
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
read_final_netlist $build

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set spef $build/views/teulon_urpf_$corner.spef
if {![file exists $spef]} {
  puts "SRAM WINDOW FAIL: no parasitics at $spef"
  exit 1
}
read_spef -corner $corner $spef
sta::worst_slack_cmd max

# Moving an SRAM's clock earlier by d takes d from the setup slack of
# cycle A (paths into the SRAM) and from the hold slack of cycle B (paths
# out of it), and gives d to the other two. Each SRAM's clock may therefore
# move within [offset - min(sB, hA), offset + min(sA, hB)], and the window
# that holds for every SRAM of a group is the intersection of these
# ranges. The bound doesn't depend on where the SRAM's clock sits now, since
# both the slack and the offset move with it. Node banks (trie cycles A and
# B) and result SRAMs have paths of their own, so each group gets its own
# window.
set mean [lindex [dict get [arrival_summary [flop_clock_pins clk] clk] $corner] 0]
set windows [dict create node {-1e9 1e9} result {-1e9 1e9}]
set rows 0
foreach iterm [sram_clock_pins] {
  set inst [$iterm getInst]
  set name [$inst getName]
  set arrivals [clock_arrivals [sta_pin $iterm]]
  if {![dict exists $arrivals $corner]} {
    puts "SRAM WINDOW FAIL: $name is not clocked"
    exit 1
  }
  set offset [expr {$mean - [dict get $arrivals $corner]}]
  set slack [dict create setup_in 1e9 hold_in 1e9 setup_out 1e9 hold_out 1e9]
  # slack properties are in the constraints' unit, ps
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set direction [get_property $pin direction]
    if {[regexp {/clk$} [get_full_name $pin]]} continue
    set side [expr {$direction eq "input" ? "in" : "out"}]
    foreach check {setup hold} property {slack_max slack_min} {
      set value [get_property $pin $property]
      if {$value eq "" || $value eq "INF" || abs($value) > 1e20} continue
      if {$value < [dict get $slack ${check}_$side]} {
        dict set slack ${check}_$side $value
      }
    }
  }
  foreach key [dict keys $slack] {
    if {[dict get $slack $key] >= 1e9} {
      puts "SRAM WINDOW FAIL: $name has no timed $key path"
      exit 1
    }
  }
  set earliest [expr {$offset + min([dict get $slack setup_in], [dict get $slack hold_out])}]
  set latest [expr {$offset - min([dict get $slack setup_out], [dict get $slack hold_in])}]
  puts [format "%-40s offset %6.1f  setup in %6.1f out %6.1f  hold in %6.1f out %6.1f  range %6.1f to %6.1f" \
    $name $offset [dict get $slack setup_in] [dict get $slack setup_out] \
    [dict get $slack hold_in] [dict get $slack hold_out] $latest $earliest]
  set group [expr {[string match u_result_fetch* $name] ? "result" : "node"}]
  lassign [dict get $windows $group] low high
  dict set windows $group [list [expr {max($low, $latest)}] [expr {min($high, $earliest)}]]
  incr rows
}
if {$rows != 20} {
  puts "SRAM WINDOW FAIL: $rows SRAM clock pins, not 20"
  exit 1
}
dict for {group window} $windows {
  puts [format "SRAM WINDOW %s %s: flops' mean %.1f ps, SRAM clock %.1f to %.1f ps ahead of it" \
    $corner $group $mean {*}$window]
}
