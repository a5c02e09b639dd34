# Teulon-URPF timing view and parasitics of one corner

set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)

source flow/scripts/final_netlist.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_final_netlist $build

# The model's constraints are the functional ones without set_driving_cell,
# because write_timing_model would count the clock port's driver into every
# arc and show the top a block that is faster than it is. They are read
# before the parasitics and nothing is timed ahead of the model. Read after
# the parasitics and timed, they made its clock-to-output arcs 6 ps (FF) to
# 12 ps (SS) later than the block's own timing. The port budgets then count
# from a register picked on unextracted arrivals (an early walker register),
# so the session reports no slack. Its port hold read -15.7 ps at FF on
# run 26's database, where the block without a driver reads -4.3 ps.
set ::clock_tree_built 1
read_sdc $build/views/teulon_urpf_model.sdc

# parasitics of the final layout (views_spef.tcl)
read_spef $build/views/teulon_urpf_$corner.spef
report_parasitic_annotation

# The top adds its own source latency, so the model carries none.
set_clock_latency -source 0 [all_clocks]
set view $build/views/teulon_urpf_$corner.lib
write_timing_model -library_name teulon_urpf_$corner -cell_name teulon_urpf $view

# The port budgets count from this arrival, which the model doesn't carry.
puts [format "mean clock arrival: clk %.1f ps, pclk %.1f ps" \
  [mean_clock_arrival clk] [mean_clock_arrival pclk]]

# port checks with on-chip variation
# write_timing_model sets the derates aside while it measures, and the top
# can't derate a check arc, so the input hold arcs came out about 5% of the
# block's clock latency optimistic. Each input's setup and hold are measured
# again here, derated, from the port at time 0, and the worst edge stands
# for both edges. A margin taken as start minus slack doesn't depend on the
# register that the budgets count from. The uncertainty is left to the top,
# as in the model's own arcs. Ports without a hold check (resets, test
# controls, apb_penable) keep the model's arcs. A path is read before the
# next search, which frees it.
set_clock_uncertainty 0 [all_clocks]
set checks {}
foreach port [all_inputs -no_clocks] {
  set found {}
  foreach kind {hold setup} delay {min max} {
    set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
    if {$path eq ""} break
    set clock [get_property $path endpoint_clock]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set slack [get_property $path slack]
    if {$kind eq "hold"} {
      set margin [expr {$start - $slack}]
    } else {
      set margin [expr {[get_property $clock period] - $start - $slack}]
    }
    lappend found [get_full_name $port],$kind,[get_name $clock] $margin
  }
  if {[llength $found] == 4} {
    set checks [dict merge $checks $found]
  }
}

# derated checks into the view
set stream [open $view]
set lines [split [read $stream] \n]
close $stream
set pin ""
set related ""
set kind ""
set changed 0
set written {}
foreach line $lines {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  regexp {related_pin : "(\w+)"} $line -> related
  if {[regexp {timing_type : (\w+)} $line -> type]} {
    set kind [string map {_rising ""} $type]
  }
  if {[regexp {^(\s*values\(")[-\d.]+("\);)$} $line -> head tail]
      && [dict exists $checks $pin,$kind,$related]} {
    set line [format {%s%.5f%s} $head [dict get $checks $pin,$kind,$related] $tail]
    incr changed
  }
  lappend written $line
}
set stream [open $view w]
puts -nonewline $stream [join $written \n]
close $stream
puts "port check arcs derated: $changed"
