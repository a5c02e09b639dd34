# Teulon-URPF parasitics of the final layout, one file for each corner
# The kit has one set of extraction rules, so the corners differ only in
# their cells.

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)

read_db $build/final/teulon_urpf.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $build/views/teulon_urpf_$corner.spef
}
