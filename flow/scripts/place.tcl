# Teulon-URPF placement with scan stitching

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/clock_tree.tcl

read_db $build/pdn/teulon_urpf.odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# The flow leaves scan_en and scan_mode free, so that buffer_ports reaches
# them and later hold repair sees the shift paths.
set ::scan_free 1
read_sdc flow/constraints/func.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# scan flops
swap_scan_flops

# planned clock offsets
# The tree clocks the SRAMs, the walker request registers and the last core
# reset stage about 60 ps ahead of the other flops. Placement sees the same
# offsets as ideal latencies, so that cycles A and B are repaired against the
# time the tree will give them and not against a zero-skew clock.
set early_pins [get_pins -hierarchical */u_ram/clk]
foreach iterm [early_clock_inputs] {
  foreach pin [clock_sinks_below $iterm] {
    lappend early_pins $pin
  }
}
set_clock_latency -60 $early_pins
puts "planned early clock pins: [llength $early_pins]"

# global placement
# The band holds about 15% cells. At a target density of 0.45 the crossbars
# and walkers packed into one cluster that took most of detailed routing's
# three hours (run 23), while the east half of the band stayed nearly empty.
# A target of 0.38 spreads that cluster into the free band.
global_placement -timing_driven -routability_driven -density 0.38 -pad_left 1 -pad_right 1

# scan chains
stitch_scan_chains $build/place/scan_chains.txt
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
write_db $build/place/teulon_urpf_global.odb

# CI stops here, with the scan chains stitched, and checks this database.
if {[info exists ::env(PLACE_GLOBAL_ONLY)]} {
  global_connect
  write_db $build/place/teulon_urpf_global.odb
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/place/teulon_urpf_global.v
  exit
}

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Extracted routes came out slower than the placement estimate, and 40 pins
# missed the 0.32 ns slew limit at SS after routing (run 25), so slew and
# load are repaired with 20% to spare.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place/teulon_urpf.odb
write_def $build/place/teulon_urpf.def
