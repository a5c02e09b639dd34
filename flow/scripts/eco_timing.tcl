# Teulon-URPF functional ECO: timing on extracted parasitics at the slow and fast corners

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)
source [file dirname [info script]]/slack.tcl

# This session never writes the database, because extraction before
# write_db drops the router's patches.
read_db $build/eco/teulon_urpf.odb
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints are read after the parasitics, because the port budgets
# count from the mean clock arrival that the SDC takes when it is read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build/eco/eco.spef"}]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::scan_free 1
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corner_slack "functional eco"

# paths through the new cells
set new_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match "$::env(ECO_REVISION)_*" $name] || [string match "$::env(ECO_REVISION)_FILL_*" $name]} continue
  set cell [sta::find_instance $name]
  if {$cell ne "NULL" && $cell ne ""} {
    lappend new_pins {*}[get_pins -of_objects $cell]
  }
}
puts "functional eco: [llength $new_pins] pins on the new cells"
if {[llength $new_pins]} {
  report_checks -path_delay max -scenes slow -through $new_pins -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes fast -through $new_pins -format full_clock_expanded -digits 1

  # failing endpoints of paths through the new cells
  set margin [expr {[info exists ::env(ECO_OWN_MARGIN)] ? $::env(ECO_OWN_MARGIN) : 0}]
  set ends [find_timing_paths -path_delay max -scenes slow -through $new_pins \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  puts "functional eco: [llength $ends] endpoints miss setup at the slow corner on paths through the new cells"
  foreach end $ends {
    puts [format "functional eco: miss %.1f ps at %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
  }

  # A revision whose pending setup row excuses only the misses it inherits
  # sets ECO_OWN_SETUP to met, so that a miss of its own logic stops the
  # stage instead of standing under that row.
  if {[info exists ::env(ECO_OWN_SETUP)] && $::env(ECO_OWN_SETUP) eq "met" && [llength $ends]} {
    puts "functional eco FAIL: [llength $ends] endpoints on paths through the new cells miss setup at the slow corner (margin $margin ps)"
    exit 1
  }
}
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
