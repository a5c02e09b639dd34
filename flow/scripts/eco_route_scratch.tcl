# Teulon-URPF ECO route, step 2: route the changed nets in a scratch copy
# whose other routed nets are special nets with fixed wires.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(ECO_HELD_DEF)
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -droute_end_iter 20 -verbose 1
write_def $::env(ECO_ROUTED_DEF)
