# Teulon-URPF ECO placement: legalize new cells in a routed, filled layout
#
# Fill is taken out in a window around each new cell, every other instance
# is locked so that detailed placement moves only the new cells, and the
# fill that ends up clear of them is put back under its own name. The sites
# left over take half-site fillers of the same Vt, named with fill_prefix.
# is_new names a procedure that tells a new cell by its instance name.

proc covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

proc eco_legalize {is_new fill_prefix label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set window_x [expr {6 * $dbu}]
  set window_y [expr {round(0.27 * $dbu) * 2}]
  set windows {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$is_new [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes $box
    lappend windows [list [expr {[$box xMin] - $window_x}] [expr {[$box yMin] - $window_y}] [expr {[$box xMax] + $window_x}] [expr {[$box yMax] + $window_y}]]
  }
  # windows by row, so that each filler is tested against its own row's only
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_windows {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    for {set key [expr {$y0 / $row_height - 1}]} {$key <= $y1 / $row_height} {incr key} {
      dict lappend row_windows $key $window
    }
  }
  set locked {}
  set fill {}
  foreach inst [$block getInsts] {
    if {[$is_new [$inst getName]]} continue
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set inside 0
      set key [expr {[$box yMin] / $row_height}]
      if {[dict exists $row_windows $key]} {
        foreach window [dict get $row_windows $key] {
          lassign $window x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set inside 1
            break
          }
        }
      }
      if {$inside} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        continue
      }
    }
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  puts "$label: [llength $fill] fill cells taken out around the new cells, [llength $locked] cells locked"
  detailed_placement
  foreach entry $locked {
    lassign $entry inst state
    $inst setPlacementStatus $state
  }
  set db [ord::get_db]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$is_new [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  set restored 0
  set spans {}
  foreach entry $fill {
    lassign $entry name master_name x y orient state
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    if {[covered $boxes $x $y $x1 $y1]} {
      regexp {_75t_(\w+)$} $master_name -> vt
      lappend spans [list $x $y $x1 $y1 $orient $vt]
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $state
    incr restored
  }
  set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
  set gap_fill 0
  foreach span $spans {
    lassign $span x0 y0 x1 y1 orient vt
    set master [$db findMaster FILLERxp5_ASAP7_75t_$vt]
    for {set x $x0} {$x < $x1} {incr x $site} {
      if {[covered $boxes $x $y0 [expr {$x + $site}] $y1]} continue
      set inst [odb::dbInst_create $block $master "${fill_prefix}[incr gap_fill]"]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus PLACED
    }
  }
  puts "$label: [expr {[llength $fill] - $restored}] fill cells removed, $restored put back, $gap_fill added in the gaps"
}

# A buffer in front of some loads of a net, made in the database directly.
# loads are dbITerms of the net; x and y are in microns. Returns the buffer.
proc eco_buffer {net loads master_name name net_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco buffer: no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
