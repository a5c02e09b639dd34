# Teulon-URPF ECO route, step 3: the full layout with the new routes, back
# into a database
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set left {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend left [$net getName]
  }
}
puts "eco route: [llength $left] nets without wires after routing"
if {[llength $left]} {
  error "eco route: [llength $left] nets left without wires, for example [lrange $left 0 4]"
}
write_db $::env(ECO_OUT)
check_antennas -report_file $::env(ECO_WORK)/antennas.log
