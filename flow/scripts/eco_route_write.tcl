# Teulon-URPF ECO route, step 1: the edited layout as DEF
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $unrouted nets without wires"
write_def $::env(ECO_FULL_DEF)
