# Teulon-URPF fill on the routed database

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)

read_db $build/route/teulon_urpf_routed.odb

# Plain fillers of both Vt, since each row segment between cells of one Vt
# takes fillers of that Vt. Decap cells that are dropped in after routing can
# break spacing to the wires beside them, so none are used.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

report_design_area
write_db $build/route/teulon_urpf.odb
