# Teulon-URPF hand-off constraints of one mode, written flat from the final
# database so that the top needs none of the flow's sourced files

set build $::env(FLOW_BUILD)
set mode $::env(VIEW_MODE)
set_thread_count $::env(NUM_CORES)

read_db $build/final/teulon_urpf.odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
write_sdc -no_timestamp $build/views/teulon_urpf_$mode.sdc
puts "views_sdc: wrote $build/views/teulon_urpf_$mode.sdc"
