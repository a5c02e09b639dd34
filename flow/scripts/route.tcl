# Teulon-URPF detailed routing and antenna check, from the global-route
# database, whose guides the router follows. The routed database is written
# before anything else can stop the run.

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)

read_db $build/grt/teulon_urpf.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# The markers are written after every pass, so that the places of the faults
# that a slow pass leaves can be read while the router goes on.
detailed_route -output_drc $build/route/route_drc.rpt -drc_report_iter_step 1 -verbose 1
write_db $build/route/teulon_urpf_routed.odb
check_antennas -report_file $build/route/antennas.log
