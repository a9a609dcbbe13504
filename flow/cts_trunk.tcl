set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set row_height 0.27

# the platform estimates clock wires at 51 ohm/um, and the trunks and upper tree levels run on M5 and above at about 19
set_wire_rc -clock -layer M5

# M2 to M4 keep their own width, because M4.W.3 forbids a width that is an even multiple of the minimum
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M2:M7 *2}

# centre of the bounding box of a net's loads, where the tree builder starts its H-tree
proc load_centre {loads} {
  set left 1e9
  set right -1e9
  set bottom 1e9
  set top -1e9
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  return [list [ord::dbu_to_microns [expr {($left + $right) / 2}]] [ord::dbu_to_microns [expr {($bottom + $top) / 2}]]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a clock buffer at a point, driving the given loads of a net (all of them if none are given).
# insert_buffer numbers the names it is given, so both are set again afterwards. The buffer takes the
# net's name with _buf added, because a netlist can't give a cell and a wire the same name.
proc clock_buffer {name output net_name loads x y} {
  set block [ord::get_db_block]
  set arguments [list -buffer_cell BUFx12f_ASAP7_75t_L -net $net_name -location [list $x $y] -buffer_name ${name}_buf -net_name $output]
  if {[llength $loads]} {
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lappend arguments -load_pins $pins
  }
  set buffer [$block findInst [get_full_name [insert_buffer {*}$arguments]]]
  $buffer rename ${name}_buf
  # the tree builder skips a root net whose driver it takes for one of its own timing buffers (CTS-0105)
  $buffer setSourceType NETLIST
  set net [[$buffer findITerm Y] getNet]
  $net rename $output
  $net setSigType CLOCK
  return $net
}

proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# register files off the tree
# CTS would put the 24 macro clock pins on a macro tree of their own, clocked well ahead of the BUF flops,
# so they are disconnected here and hung on the BUF tree at leaf depth in the post-CTS hook
set buf_clock [[[$block findInst buf_gate.gate] findITerm GCLK] getNet]
set macro_pins 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $buf_clock} {
      utl::error FLW 950 "[$inst getName]/$pin is not on the BUF region clock"
    }
    $iterm disconnect
    incr macro_pins
  }
}
utl::info FLW 951 "$macro_pins register file clock pins taken off the tree"

# core_clk root
lassign [pin_centre core_clk] pin_x pin_y
set root [clock_buffer core_clk_root core_clk_root core_clk {} $pin_x [expr {$core_top - $row_height}]]
assign_ndr -ndr clock_trunk -net [$root getName]

# regional trunks, each from a driver beside its gate to a tap at the centre of its region
foreach {region gate} {rx rx_gate.gate tx tx_gate.gate buf buf_gate.gate} {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "regional clock gate $gate not found"
  }
  set gated [[$inst findITerm GCLK] getNet]
  lassign [load_centre [net_loads $gated]] tap_x tap_y
  set box [$inst getBBox]
  set gate_x [ord::dbu_to_microns [$box xMin]]
  set gate_y [ord::dbu_to_microns [$box yMin]]
  set trunk [clock_buffer core_clk_${region}_drive core_clk_${region}_trunk [$gated getName] {} $gate_x [expr {$gate_y - 2 * $row_height}]]
  assign_ndr -ndr clock_trunk -net [$trunk getName]
  clock_buffer core_clk_${region}_tap core_clk_${region}_tap [$trunk getName] {} $tap_x $tap_y
  utl::info FLW 953 "core_clk $region trunk from [format %.1f $gate_x] [format %.1f $gate_y] to [format %.1f $tap_x] [format %.1f $tap_y]"
}

# ungated branch to the SM region and the other free core_clk flops
set free {}
foreach iterm [net_loads $root] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend free $iterm
  }
}
lassign [load_centre $free] tap_x tap_y
set trunk [clock_buffer core_clk_sm_drive core_clk_sm_trunk [$root getName] $free [expr {$pin_x + 6.0}] [expr {$core_top - 3 * $row_height}]]
assign_ndr -ndr clock_trunk -net [$trunk getName]
clock_buffer core_clk_sm_tap core_clk_sm_tap [$trunk getName] {} $tap_x $tap_y
utl::info FLW 953 "core_clk sm trunk to [format %.1f $tap_x] [format %.1f $tap_y], [llength $free] loads"

# tx_wclk root beside its pin, then a tap for each lane gate and one for the free flops
lassign [pin_centre tx_wclk] pin_x pin_y
set root [clock_buffer tx_wclk_root tx_wclk_root tx_wclk {} [expr {$core_left + 2.5}] $pin_y]
assign_ndr -ndr clock_trunk -net [$root getName]
foreach lane {0 1 2 3} {
  set inst [$block findInst "tx_fifo.lane_gate\\\[$lane\\\].gate.gate"]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "lane clock gate $lane not found"
  }
  set gated [[$inst findITerm GCLK] getNet]
  lassign [load_centre [net_loads $gated]] tap_x tap_y
  clock_buffer tx_wclk_lane${lane}_tap tx_wclk_lane${lane}_tap [$gated getName] {} $tap_x $tap_y
}
set free {}
foreach iterm [net_loads $root] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend free $iterm
  }
}
lassign [load_centre $free] tap_x tap_y
set trunk [clock_buffer tx_wclk_free_drive tx_wclk_free_trunk [$root getName] $free [expr {$core_left + 2.5}] [expr {$pin_y - 2 * $row_height}]]
clock_buffer tx_wclk_free_tap tx_wclk_free_tap [$trunk getName] {} $tap_x $tap_y

# receive lane clocks, one local tree each from a root beside the pin
foreach lane {0 1 2 3} {
  lassign [pin_centre rx_wclk$lane] pin_x pin_y
  clock_buffer rx_wclk${lane}_tap rx_wclk${lane}_tap rx_wclk$lane {} [expr {$core_left + 1.0}] $pin_y
}

# every net that drives a clock sink must be a tree root in CTS_ARGS, because the tree builder
# leaves any other net as it is and would buffer again any trunk net that it is given
set listed [lindex $::env(CTS_ARGS) [expr {[lsearch -exact $::env(CTS_ARGS) -clk_nets] + 1}]]
foreach name $listed {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 954 "CTS_ARGS lists $name, which the trunk script did not build"
  }
}
foreach port {core_clk tx_wclk rx_wclk0 rx_wclk1 rx_wclk2 rx_wclk3} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    foreach iterm [net_loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend pending [[[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 && [$net getName] ni $listed} {
      utl::error FLW 955 "$port net [$net getName] drives $sinks clock sinks but is not listed in CTS_ARGS"
    }
  }
}
utl::info FLW 956 "clock trunks built, [llength $listed] tree roots for CTS"
