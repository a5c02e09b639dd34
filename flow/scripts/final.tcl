# Teulon-URPF final database, DEF, netlist, abstract and constraints

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)

read_db $build/eco/teulon_urpf.odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc

# every cell on the supplies
source flow/scripts/supplies.tcl
teulon_supply_rules
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final/teulon_urpf.odb
write_def $build/final/teulon_urpf.def

# netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final/teulon_urpf.v

# hand-off abstract and constraints
write_abstract_lef -bloat_occupied_layers $build/views/teulon_urpf.lef
write_sdc -no_timestamp $build/views/teulon_urpf.sdc
