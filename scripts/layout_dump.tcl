read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[regexp {^(u_[a-z_0-9]+)[./]} [$inst getName] -> unit]} {
    set kind $unit
  } else {
    set kind top
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set kind [dict get {POWER vdd_strap GROUND vss_strap} [$net getSigType]]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "M7"} {
        puts $out "$kind [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}

# routed segments of a net
# The decoder's point is valid only after a POINT or JUNCTION opcode, so each new path starts afresh.
proc dump_wire {out kind net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {[llength $last] && $point ne $last} {
        puts $out "$kind $last $point"
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set last [$decoder getPoint]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
}

# clk_core tree
# The walk runs from the port through buffers and clock gates and stops at the leaf nets, which drive no
# further tree cell. Nets with the trunk rule are the trunk, the port's net above it is left out, and the stages
# below it are counted from it.
set nets [list [list [[$block findBTerm clk_core] getNet] -1]]
set buffers {}
while {[llength $nets]} {
  set next_nets {}
  foreach entry $nets {
    lassign $entry net stage
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {![llength $loads]} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      set stage 0
      dump_wire $out trunk $net
      lappend buffers [[$net getFirstOutput] getInst] {*}$loads
    } elseif {$stage > 0} {
      dump_wire $out branch$stage $net
    }
    foreach inst $loads {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next_nets [list [$iterm getNet] [expr {$stage < 0 ? -1 : $stage + 1}]]
        }
      }
    }
  }
  set nets $next_nets
}

foreach inst [lsort -unique $buffers] {
  set box [$inst getBBox]
  puts $out "clock_buffer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
