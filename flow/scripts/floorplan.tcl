# Teulon-URPF floorplan: outline, SRAM rows, pins, rows and taps

set build $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)

# libraries and netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $build/synth/teulon_urpf.v
link_design teulon_urpf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The die and core are fixed numbers, so that a change of synthesis settings
# can't move the outline that chip integration receives. They were sized for
# 46% of the core at the frozen RTL's synthesized area, at an aspect of 1.4.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.27
set core_width 231.768
set core_height 324.54

# The margin is a whole number of sites and rows, so the rows and the M1/M2
# rails stay on the die's own grid. It holds the pin shapes and their first
# via clear of the macros that stand flush with the core edge.
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro rows
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set channel [expr {($core_width - 10 * $macro_width) / 5}]
puts [format "macro channel: %.3f um" $channel]
if {$channel < 12.0} {
  utl::error FLW 901 [format "macro channel %.3f um is under 12 um: the rows no longer fit the outline" $channel]
}

set node_banks {}
set result_banks {}
foreach inst $macros {
  if {[$inst getMaster] ne $macro_master} {
    utl::error FLW 902 "[$inst getName] is not a [$macro_master getName]"
  }
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]\.u_node_bank/} $name -> bank]} {
    lappend node_banks [list $bank $inst]
  } elseif {[string match u_result_fetch/* $name]} {
    lappend result_banks [list $name $inst]
  } else {
    utl::error FLW 905 "$name is neither a node bank nor a result bank"
  }
}
if {[llength $node_banks] != 16 || [llength $result_banks] != 4} {
  utl::error FLW 903 "expected 16 node banks and 4 result banks, found [llength $node_banks] and [llength $result_banks]"
}
set node_banks [lsort -integer -index 0 $node_banks]
set result_banks [lsort -dictionary -index 0 $result_banks]

# Pair 0 of each row holds two result banks, next to result fetch at the
# west end of the band. Pairs 1 to 4 hold node banks 0 to 7 in the north row
# and 8 to 15 in the south row, in bank order from west to east.
set north_row [list [lindex $result_banks 0 1] [lindex $result_banks 1 1]]
set south_row [list [lindex $result_banks 2 1] [lindex $result_banks 3 1]]
foreach entry [lrange $node_banks 0 7] {
  lappend north_row [lindex $entry 1]
}
foreach entry [lrange $node_banks 8 15] {
  lappend south_row [lindex $entry 1]
}

# The SRAM's pins are on its west edge in R0, with address, control and clock
# at the top. The left macro of a pair is mirrored so its pins face east, and
# both rows turn the address end toward the band.
# The north row stands one M4 pitch below the core edge, because place_macro
# moves each macro onto the pin tracks and could otherwise push it outside.
set north_y [expr {$core_top - $macro_height - 0.048}]
for {set slot 0} {$slot < 10} {incr slot} {
  set pair [expr {$slot / 2}]
  set x [expr {$core_left + $pair * (2 * $macro_width + $channel)}]
  if {$slot % 2} {
    set x [expr {$x + $macro_width + $channel}]
    set north_orient MX
    set south_orient R0
  } else {
    set north_orient R180
    set south_orient MY
  }
  place_macro -macro_name [[lindex $north_row $slot] getName] -location [list $x $north_y] -orientation $north_orient
  place_macro -macro_name [[lindex $south_row $slot] getName] -location [list $x $core_bottom] -orientation $south_orient
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# keep-outs
# Every macro carries a hard halo of 1.08 um (four rows). The band-end half
# of each channel carries a soft blockage, since the write data, address and
# clock pins there need the channel's tracks. The outer half stays open for
# the bank's decoder beside the read-data pins.
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]
}

set half [expr {round($macro_height / 2 * $dbu)}]
for {set pair 0} {$pair < 5} {incr pair} {
  set left [lindex $north_row [expr {2 * $pair}]]
  set right [lindex $north_row [expr {2 * $pair + 1}]]
  set x1 [[$left getBBox] xMax]
  set x2 [[$right getBBox] xMin]
  set y1 [[$left getBBox] yMin]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 [expr {$y1 + $half}]]
  $blockage setSoft

  set left [lindex $south_row [expr {2 * $pair}]]
  set right [lindex $south_row [expr {2 * $pair + 1}]]
  set x1 [[$left getBBox] xMax]
  set x2 [[$right getBBox] xMin]
  set y2 [[$left getBBox] yMax]
  set blockage [odb::dbBlockage_create $block $x1 [expr {$y2 - $half}] $x2 $y2]
  $blockage setSoft
}

# pins
# West pins share the band's part of the west edge, north pins cross the
# north SRAM row on M5 and M7.
set band_bottom [expr {$core_bottom + $macro_height + 2.0}]
set band_top [expr {$north_y - 2.0}]
set west_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(req_|res_|clk$|rst_n$)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^(upd_|apb_|scan_|pclk$|presetn$)} $name]} {
    lappend north_pins $name
  } else {
    utl::error FLW 904 "port $name has no edge"
  }
}
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $band_bottom $band_top]
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 4 -min_distance_in_tracks

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# A row that the tap command leaves without any tap (one too short for its
# pattern beside a macro) gets one in the middle, which keeps each cell there
# within 30 um of a tap.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set site [expr {round($site_width * $dbu)}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} continue
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
  set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "channel taps: $added"

write_db $build/floorplan/teulon_urpf.odb
