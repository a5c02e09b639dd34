# Teulon-URPF power grid

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)

read_db $build/floorplan/teulon_urpf.odb

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Pitches
#   bumps      50 um for each rail, VDD at (25 + 50i, 25 + 50j) um from the die
#              origin and VSS offset by 25 um in x and y
#   M9         three 1.6 um straps 5.2 um apart under each bump column
#   M8         1.6 um straps, one VDD and one VSS every 16.67 um, so that each
#              rail has a strap under its own bump rows
#   M5         0.12 um straps, one pair every 5.4 um, over the SRAM supply pins,
#              and a second set between them over the channels' rows
#   M1, M2     rails on every row boundary
# M6 and M7 carry only the via stacks from M5 to M8, so the crossbar wires
# keep their tracks. M8 and M9 straps stay within the kit's 2 um width limit.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {50.0 / 6 - 1.6}] \
  -pitch [expr {50.0 / 3}] -offset [expr {25 - 50.0 / 3 - $core_bottom}]
foreach shift {-5.2 0 5.2} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50 \
    -offset [expr {25 + $shift - $core_left}]
}

# channel straps
# The core M5 strap nearest a macro edge lies in the halo and reaches only the
# SRAM pins, which leaves each channel about one strap a rail for decoders of
# about 5 W/mm2. We add straps midway between the core straps over each
# channel's rows. They run the full height, so they also take about 14 M5
# tracks in each channel's column of the band.
set halo 1.08
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
    lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set edges [lsort -real -index 0 $edges]
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  set left [expr {[lindex $west 1] + $halo}]
  set right [expr {[lindex $east 0] - $halo}]
  foreach net {VSS VDD} start {1.65 4.35} {
    for {set x [expr {$core_left + $start}]} {$x < $right - 0.06} {set x [expr {$x + 5.4}]} {
      if {$x < $left + 0.06} continue
      add_pdn_stripe -grid core -layer M5 -width 0.12 -nets $net -pitch 5.4 -number_of_straps 1 \
        -offset [expr {$x - $core_left}]
    }
  }
}

# The via pitches keep the V6 and V8 arrays within the deck's cut spacing.
# A stack from M5 to M8 leaves a pad on M6 as tall as its cut array, and a
# full array under a 1.6 um M8 strap breaks the 0.64 um M6 width limit. Eight
# rows of cuts give 0.59 um pads. The stacks carry well under 0.1 mA each, so
# the fewer cuts add no visible drop.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# feed points, three along each M9 strap under a bump
set block [ord::get_db_block]
set die [$block getDieArea]
set sources [open $build/pdn/power_sources.toml w]
puts $sources "# Bump feed points of the power grid, written by flow/scripts/pdn.tcl."
puts $sources "# Copied to signoff/power_sources.toml, which sign-off holds equal to it."
puts $sources "\[power\]"
foreach net {VDD VSS} first {25 50} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      for {set y $first} {$y < double([$die yMax]) / $dbu - 10} {set y [expr {$y + 50}]} {
        foreach step {-7 0 7} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "$net feed points: [llength $points]"
}
close $sources

write_db $build/pdn/teulon_urpf.odb
