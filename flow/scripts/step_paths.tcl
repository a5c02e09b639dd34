# Worst setup path of each trie-step cycle and of the port groups, at SS

set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set_thread_count $::env(NUM_CORES)

source flow/scripts/final_netlist.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
# Before the tree: ideal clocks and placement parasitics. On the routed
# layout (STAGE=final): the final netlist, propagated clocks and the views'
# parasitics. The constraints are read after the parasitics, since the port
# budgets count from the mean clock arrival that the SDC takes when it is
# read.
if {$stage eq "final"} {
  read_final_netlist $build
  read_spef $build/views/teulon_urpf_ss.spef
  set ::clock_tree_built 1
  read_sdc flow/constraints/func.sdc
  read_spef $build/views/teulon_urpf_ss.spef
} else {
  read_db $build/$stage/teulon_urpf.odb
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
