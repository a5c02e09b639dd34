# Worst setup path of each trie-step cycle and of the port groups, at SS

set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set_thread_count $::env(NUM_CORES)

read_db $build/$stage/teulon_urpf.odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
# Before the tree: ideal clocks and placement parasitics. On the routed
# database (STAGE=final): propagated clocks and parasitics extracted from the
# final database here. The constraints are read after the parasitics, since
# the port budgets count from the mean clock arrival that the SDC takes when
# it is read. (A SPEF of an earlier stage misses the nets that later repairs
# changed.)
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  file mkdir $build/own
  write_spef $build/own/step_paths.spef
  read_spef $build/own/step_paths.spef
  set ::clock_tree_built 1
  read_sdc flow/constraints/func.sdc
  read_spef $build/own/step_paths.spef
} else {
  read_sdc flow/constraints/func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc worst {label from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%-28s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-28s slack %7.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set walker_request [get_cells -hierarchical {*walker/req_reg* *walker/req\[* *walker/req_valid*}]
set walker_answer [get_cells -hierarchical {*walker/answer_* *walker/answer_*}]
set sram [get_cells -hierarchical *u_sram/u_ram]
set sram_inputs [get_pins -of_objects $sram -filter "direction == input"]
set bank_lookup [get_cells -hierarchical {*u_node_bank/lookup_*}]
set bank_decode [get_cells -hierarchical {*u_node_bank/decode_* *u_node_bank/rsp*}]

worst "A: request to SRAM" $walker_request $sram_inputs
worst "A: request to bank register" $walker_request $bank_lookup
worst "B: SRAM to decode register" $sram $bank_decode
worst "C: decode to walker" $bank_decode $walker_answer
worst "D: walker answer to request" $walker_answer $walker_request
worst "west inputs" [get_ports {req_*}] [all_registers -data_pins]
worst "west outputs" [all_registers -clock_pins] [get_ports {req_ready res_*}]
worst "north update inputs" [get_ports {upd_*}] [all_registers -data_pins]
worst "north update output" [all_registers -clock_pins] [get_ports upd_ready]
worst "north APB inputs" [get_ports {apb_*}] [all_registers -data_pins]
worst "north APB outputs" [all_registers -clock_pins] [get_ports {apb_prdata* apb_pready apb_pslverr}]

# cycles A and B at each SRAM, against which its clock offset is judged
foreach inst [get_cells -hierarchical *u_sram/u_ram] {
  set label [regsub {/u_sram/u_ram$} [get_full_name $inst] {}]
  worst "A: $label" [all_registers -clock_pins] [get_pins -of_objects $inst -filter "direction == input"]
  worst "B: $label" $inst [all_registers -data_pins]
}
