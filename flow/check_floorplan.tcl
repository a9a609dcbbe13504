set results $::env(FLOW_RESULTS)
set placed_file [expr {[info exists ::env(FLOOR_ODB)] ? $::env(FLOOR_ODB) : "$results/3_place.odb"}]
set synth_file "$results/1_synth.odb"
set config_file [file join [file dirname [info script]] config.mk]
set failures 0

proc verdict {name ok detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# a check that stops with an error counts as failed
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    verdict $name 0 "could not run: $message"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc setting {name} {
  upvar #0 config_file config_file
  set handle [open $config_file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
    error "$name is not set in $config_file"
  }
  return [string trim $value]
}

foreach file [list $placed_file $synth_file $config_file] {
  if {![file exists $file]} {
    puts "FAIL inputs: $file does not exist"
    exit 1
  }
}
read_db $placed_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend cells $inst
  }
}

check outline {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict outline [expr {abs($ratio - 1.5) < 0.015}] "die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um, ratio [format %.3f $ratio]"
}

# the die is the outline frozen with the RTL, and the synthesized cells, with scan flops counted, and the
# macros fill 56 percent of its core, within one point
check utilization {
  set die_setting [setting DIE_AREA]
  set core_setting [setting CORE_AREA]
  set frozen [expr {$die_setting eq "0 0 158.423 106.341" && $core_setting eq "1.08 1.08 157.302 105.030"}]
  set outline [expr {abs([um [$die dx]] - 158.423) < 0.001 && abs([um [$die dy]] - 106.341) < 0.001}]
  set synth [odb::dbDatabase_create]
  odb::read_db $synth $synth_file
  set area 0
  foreach inst [[[$synth getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
      set master [$synth findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  odb::dbDatabase_destroy $synth
  set share [expr {100.0 * $area / $core_area}]
  verdict utilization [expr {$frozen && $outline && abs($share - 56) < 1.0}] \
    "DIE_AREA $die_setting, CORE_AREA $core_setting, die [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um; synthesized cells with scan flops and macros fill [format %.1f $share] percent of the core"
}

check density {
  set area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  }
  set density [expr {100.0 * $area / ($core_area - $macro_area)}]
  verdict density [expr {$density < 80}] "placed cells fill [format %.1f $density] percent of the area beside the macros"
}

# two rows of six macros, flush with the north and south core edges, between 50 and 95 percent of the width
check macros {
  set core_left [um [$core xMin]]
  set rows [dict create north {} south {}]
  set problems {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is not fixed"
    }
    if {[$box xMin] % [[[ord::get_db] getTech] getManufacturingGrid] != 0} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
    if {abs([$box yMax] - [$core yMax]) <= 50} {
      dict lappend rows north $inst
    } elseif {abs([$box yMin] - [$core yMin]) <= 50} {
      dict lappend rows south $inst
    } else {
      lappend problems "[$inst getName] is flush with neither core edge"
    }
  }
  dict for {edge list} $rows {
    set headers 0
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $list]
    if {[llength $sorted] != 6} {
      lappend problems "$edge row holds [llength $sorted] macros"
      continue
    }
    set left [expr {[um [[[lindex $sorted 0] getBBox] xMin]] - $core_left}]
    set right [expr {[um [[[lindex $sorted end] getBBox] xMax]] - $core_left}]
    if {$left < 0.5 * $core_width - 0.05 || $right > 0.95 * $core_width + 0.05} {
      lappend problems "$edge row spans [format %.1f $left] to [format %.1f $right] um"
    }
    set channels [list [expr {$left - 0.50 * $core_width}]]
    for {set index 0} {$index < 6} {incr index} {
      set inst [lindex $sorted $index]
      set expected [expr {$index % 2 ? "MY" : "R0"}]
      if {[$inst getOrient] ne $expected} {
        lappend problems "[$inst getName] is [$inst getOrient], expected $expected"
      }
      if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        incr headers
      }
      if {$index % 2 == 1} {
        set gap [expr {[[$inst getBBox] xMin] - [[[lindex $sorted [expr {$index - 1}]] getBBox] xMax]}]
        if {$gap != 0} {
          lappend problems "pair ending at [$inst getName] is not back to back"
        }
        if {$index < 5} {
          lappend channels [um [expr {[[[lindex $sorted [expr {$index + 1}]] getBBox] xMin] - [[$inst getBBox] xMax]}]]
        }
      }
    }
    lappend channels [expr {0.95 * $core_width - $right}]
    foreach channel $channels {
      if {$channel < 4.0 || abs($channel - [lindex $channels 0]) > 0.1} {
        lappend problems "$edge row has a pin channel of [format %.2f $channel] um"
      }
    }
    if {$headers != 2} {
      lappend problems "$edge row holds $headers header queue macros"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  verdict macros [expr {[llength $macros] == 12 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "12 macros in two rows of three back-to-back pairs, pin channels of [format %.2f [lindex $channels 0]] um"}]
}

# no standard cell inside a macro's halo
check keepouts {
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[$box xMin] < [$keepout xMax] + $halo_x && [$keepout xMin] - $halo_x < [$box xMax] && \
          [$box yMin] < [$keepout yMax] + $halo_y && [$keepout yMin] - $halo_y < [$box yMax]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  verdict keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a macro halo of [um $halo_x] by [um $halo_y] um [lrange $intruders 0 4]"
}

# pins by edge, lanes in order from the south, upstream directions by half, core_clk near 45 percent
check pins {
  set problems {}
  set lane_span [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } else {
      set edge inside
    }
    set half [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
      lappend problems "$name on $layer"
    }
    switch -glob $name {
      rmmi_* - rx_wclk* - rx_rst_n* - tx_wclk - tx_rst_n { set expected west }
      up_* { set expected east }
      reg_* - core_clk - core_rst_n { set expected north }
      scan_* - test_mode { set expected south }
      default { set expected unknown }
    }
    if {$edge ne $expected} {
      lappend problems "$name on the $edge edge, expected $expected"
    }
    if {[string match up_tx* $name] && $half ne "north"} {
      lappend problems "$name in the south half"
    }
    if {[string match up_rx* $name] && $half ne "south"} {
      lappend problems "$name in the north half"
    }
    if {$name eq "core_clk"} {
      set share [expr {double($x - [$die xMin]) / [$die dx]}]
      if {abs($share - 0.45) > 0.03} {
        lappend problems "core_clk at [format %.0f [expr {100 * $share}]] percent of the width"
      }
    }
    if {[regexp {^(?:rmmi_(?:rx|tx)_[a-z]+|rmmi_tx_hibern8|rx_wclk|rx_rst_n)([0-3])(?:\[|$)} $name -> lane]} {
      dict lappend lane_span $lane $y
    }
  }
  for {set lane 0} {$lane < 3} {incr lane} {
    set top [tcl::mathfunc::max {*}[dict get $lane_span $lane]]
    set next [tcl::mathfunc::min {*}[dict get $lane_span [expr {$lane + 1}]]]
    if {$top >= $next} {
      lappend problems "lane $lane reaches above lane [expr {$lane + 1}]"
    }
  }
  verdict pins [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "every port on its edge, lanes in order"}]
}

check layers {
  set minimum [setting MIN_ROUTING_LAYER]
  set maximum [setting MAX_ROUTING_LAYER]
  set supply {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply [[$box getTechLayer] getName]
      }
    }
  }
  set supply [lsort -unique $supply]
  verdict layers [expr {$minimum eq "M2" && $maximum eq "M7" && $supply eq "M9"}] \
    "signals on $minimum to $maximum, supply pins on $supply"
}

check supplies {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  verdict supplies [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net [lrange $loose 0 4]"
}

# at least four M5 straps of each net reach every macro's M4 strips, and every M5 strap that crosses
# an M8 strap meets it with several cuts on each via layer. Where an M5 strap only ends under an M8
# strap, a single cut is allowed, because that is no crossing.
check grid {
  set problems {}
  set straps [dict create]
  set ends 0
  foreach name {VDD VSS} {
    set m5 {}
    set single {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          if {[[$wire getTechLayer] getName] eq "M5"} {
            lappend m5 [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
          }
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set bottom [[$via getBottomLayer] getName]
        lassign [$wire getViaXY] x y
        if {$bottom eq "M4"} {
          dict lappend straps $name [list $x $y]
        } elseif {$bottom in {M5 M6 M7 M8}} {
          set params [$via getViaParams]
          if {[$params getNumCutRows] * [$params getNumCutCols] < 2} {
            lappend single [list $x $y [$via getName]]
          }
        }
      }
    }
    foreach via $single {
      lassign $via x y name_of_via
      set at_end 0
      foreach strap $m5 {
        lassign $strap left right bottom top
        if {$x >= $left && $x <= $right && $y >= $bottom - 1000 && $y <= $top + 1000 && \
            (abs($y - $bottom) < 1000 || abs($y - $top) < 1000)} {
          set at_end 1
        }
      }
      if {$at_end} {
        incr ends
      } else {
        lappend problems "single-cut $name_of_via on $name at [um $x] [um $y]"
      }
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    foreach name {VDD VSS} {
      set columns {}
      foreach via [dict get $straps $name] {
        lassign $via x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          lappend columns $x
        }
      }
      set count [llength [lsort -unique $columns]]
      if {$count < 4} {
        lappend problems "[$macro getName] has $count $name straps"
      }
    }
  }
  verdict grid [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 9] "; "] : "four or more M5 straps of each net on every macro, multi-cut vias at every crossing from M5 to M9, $ends single cuts at strap ends"}]
}

# the loads of a net, looking through buffers that repair may have added
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set next [[$driver findITerm $input] getNet]
      }
    }
    set net $next
  }
  return ""
}

# 13 chains, each on one clock, through every scan flop once, none ending on a synchronizer's first stage
check chains {
  set clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk tx_wclk rx_wclk0 rx_wclk1 rx_wclk2 rx_wclk3}
  set problems {}
  set visited [dict create]
  set lengths {}
  set plain 0
  foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  if {$plain} {
    lappend problems "$plain flip-flops were not swapped to scan flip-flops"
  }
  for {set chain 0} {$chain < 13} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
      set loads [loads_through_buffers $net]
      set next {}
      foreach load $loads {
        if {[string match *BTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            lappend next $load
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend next $load
        }
      }
      if {[llength $next] != 1} {
        lappend problems "chain $chain forks or breaks after [llength $next] ends at step $length"
        break
      }
      if {[string match *BTerm* [lindex $next 0]]} {
        break
      }
      set inst [[lindex $next 0] getInst]
      set name [$inst getName]
      if {[dict exists $visited $name]} {
        lappend problems "$name is on two chains"
        break
      }
      dict set visited $name $chain
      set clock [clock_port $inst]
      if {$clock ne [lindex $clocks $chain]} {
        lappend problems "chain $chain on [lindex $clocks $chain] holds $name clocked from '$clock'"
      }
      set last $name
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    if {[regexp {\.meta\$_} $last]} {
      lappend problems "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
  }
  set scan 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan
      if {![dict exists $visited [$inst getName]]} {
        lappend problems "[$inst getName] is on no chain"
      }
    }
  }
  set core [lrange $lengths 0 7]
  if {[tcl::mathfunc::max {*}$core] > 1.1 * [tcl::mathfunc::min {*}$core] + 2} {
    lappend problems "core_clk chains are unbalanced: $core"
  }
  verdict chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$scan scan flops on 13 chains of $lengths"}]
}

# regional gates within 10 um of the core_clk pin, lane gates within 10 um of the tx_wclk pin
check gates {
  set problems {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    set clock [clock_port $inst]
    set pin [[$block findBTerm $clock] getBBox]
    set box [$inst getBBox]
    set distance [um [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]]
    if {$distance > 10.0 || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "[$inst getName] is [format %.1f $distance] um from $clock"
    }
  }
  verdict gates [expr {$count == 7 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$count clock gates fixed beside their clock pins"}]
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
