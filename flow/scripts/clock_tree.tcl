# Clock arrival queries shared by the tree stage and the clock report

# Rising-edge arrival of clk at a pin at each corner, in ps, midway between
# the early and the late path so that the derates cancel.
proc clock_arrivals {pin {clock clk}} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$side eq "min"} {
        if {![dict exists $early $corner] || $time < [dict get $early $corner]} {
          dict set early $corner $time
        }
      } elseif {![dict exists $late $corner] || $time > [dict get $late $corner]} {
        dict set late $corner $time
      }
    }
    $paths finish
  }
  set arrivals {}
  dict for {corner time} $early {
    if {[dict exists $late $corner]} {
      dict set arrivals $corner [expr {($time + [dict get $late $corner]) / 2}]
    }
  }
  return $arrivals
}

# Flip-flop clock pins of a clock. SRAMs and clock gates are no sinks of the
# register tree.
proc flop_clock_pins {{clock clk}} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend pins $pin
  }
  return $pins
}

# Flops that launch or capture a west or north data port directly
proc port_register_clock_pins {} {
  set cells {}
  foreach input [get_ports {req_valid req_data* res_credit upd_valid upd_data*}] {
    foreach cell [get_fanout -from $input -flat -endpoints_only -only_cells] {
      dict set cells [get_full_name $cell] $cell
    }
  }
  foreach output [get_ports {req_ready res_valid res_data* upd_ready}] {
    foreach cell [get_fanin -to $output -flat -startpoints_only -only_cells] {
      dict set cells [get_full_name $cell] $cell
    }
  }
  set pins {}
  dict for {name cell} $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    lappend pins [sta_pin $clock_pin]
  }
  return $pins
}

# STA pin of a database pin
proc sta_pin {iterm} {
  set cell [sta::find_instance [[$iterm getInst] getName]]
  return [$cell find_pin [[$iterm getMTerm] getName]]
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Mean, least and largest arrival at each corner over a list of pins
proc arrival_summary {pins {clock clk}} {
  sta::worst_slack_cmd max
  set summary {}
  foreach pin $pins {
    dict for {corner time} [clock_arrivals $pin $clock] {
      dict lappend summary $corner $time
    }
  }
  set result {}
  dict for {corner times} $summary {
    set total 0.0
    foreach time $times {
      set total [expr {$total + $time}]
    }
    dict set result $corner [list [expr {$total / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $result
}

# Nets of the ungated clk tree, from the port down through buffers and
# inverters. Nets behind a clock gate are left out.
proc ungated_tree_nets {} {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Arrival at the pin that drives a tree net. The clock port itself is at
# zero at every corner.
proc net_driver_arrivals {net corners} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_arrivals [sta_pin $iterm]]
    }
  }
  set arrivals {}
  foreach corner $corners {
    dict set arrivals $corner 0.0
  }
  return $arrivals
}

# Clock inputs that the tree puts ahead of the flops' mean together with the
# SRAMs: each walker's request gate, whose registers launch cycle A, and the
# last stage of the core reset synchronizer, whose fanout reaches the SRAM
# address and enable pins through the update grant.
proc early_clock_inputs {} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *_walker/u_request_gate/* $name] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend inputs [$inst findITerm CLK]
    } elseif {[string match u_core_reset/u_sync/q* $name]} {
      lappend inputs [$inst findITerm CLK]
    }
  }
  return $inputs
}

# Flip-flop clock pins at or below a clock input, through clock gates and
# buffers
proc clock_sinks_below {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [list [sta_pin $iterm]]
  }
  set pins {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set master [[$sink getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend queue [[[$sink getInst] findITerm Y] getNet]
      } elseif {[[$sink getMTerm] getName] eq "CLK"} {
        lappend pins [sta_pin $sink]
      }
    }
  }
  return $pins
}
