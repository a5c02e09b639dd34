# Teulon-URPF supply connection rules
# Every cell's VDD and VSS pins go to the block's supplies. A database read
# from DEF (the ECO route's spliced layout) carries no rules, so a stage that
# adds or puts back cells in it must define them before global_connect;
# without them the new cells stay off the grid (ODB-0378).
proc teulon_supply_rules {} {
  set block [ord::get_db_block]
  if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  }
}
