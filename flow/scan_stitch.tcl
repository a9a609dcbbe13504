set db [ord::get_db]
set block [ord::get_db_block]

# chain numbers of each clock, matching the scan port budgets in the SDC
set chains_of [dict create \
  core_clk {0 1 2 3 4 5 6 7} tx_wclk {8} rx_wclk0 {9} rx_wclk1 {10} rx_wclk2 {11} rx_wclk3 {12}]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock, each synchronizer's first stage followed by its own second stage
set flops [dict create]
set second_stage_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    dict set flops $name $inst
    if {[regexp {^(.*)\.q\$_} $name -> prefix]} {
      dict set second_stage_of $prefix $inst
    }
  }
}
set paired [dict create]
set units_of_name [dict create]
set units [dict create]
set roots [dict create]
dict for {name inst} $flops {
  set members [list $inst]
  if {[regexp {^(.*)\.meta\$_} $name -> prefix]} {
    if {![dict exists $second_stage_of $prefix]} {
      utl::error FLW 931 "synchronizer stage $name has no second stage on the chain"
    }
    set second [dict get $second_stage_of $prefix]
    lappend members $second
    dict set paired [$second getName] 1
  }
  dict set units_of_name $name $members
}
dict for {name members} $units_of_name {
  if {[dict exists $paired $name]} {
    continue
  }
  set inst [lindex $members 0]
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [$clock_net getName]
  if {![dict exists $roots $clock_name]} {
    dict set roots $clock_name [clock_root $clock_net]
  }
  set clock [dict get $roots $clock_name]
  if {![dict exists $chains_of $clock]} {
    utl::error FLW 930 "scan flop $name is clocked from '$clock', which has no scan chain"
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $members]
}

# serpentine order in horizontal bands, cut into equal chains
set band [ord::microns_to_dbu 5.4]
proc serpentine {list band} {
  set keyed {}
  foreach unit $list {
    lassign $unit x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "the design has no port $name"
  }
  return $bterm
}

# an unstitched scan output is tied low, possibly through a port buffer
proc free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      } elseif {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {clock chains} $chains_of {
  if {![dict exists $units $clock]} {
    utl::error FLW 934 "no scan flops on $clock"
  }
  set ordered [serpentine [dict get $units $clock] $band]
  set count [llength $ordered]
  set pieces [llength $chains]
  set start 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set chain [lindex $chains $piece]
    set end [expr {($piece + 1) * $count / $pieces}]
    set port_net [[port_net $block "scan_in\[$chain\]"] getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $port_net
    }

    # scan input buffer beside the first flop, so that no port meets a flop directly
    set first [lindex $ordered $start 2 0]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set driver [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    [$driver findITerm A] connect $port_net
    [$driver findITerm Y] connect $net
    $driver setLocation {*}[$first getLocation]
    $driver setPlacementStatus PLACED
    set length 0
    foreach unit [lrange $ordered $start [expr {$end - 1}]] {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $net
        }
        puts $listing "$chain $clock $length [$inst getName]"
        incr length
      }
    }
    set last [lindex $ordered [expr {$end - 1}] 2 end]

    # scan output buffer beside the last flop
    set output [port_net $block "scan_out\[$chain\]"]
    free_output $output
    set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $output connect $output_net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $output_net
    $driver setLocation {*}[$last getLocation]
    $driver setPlacementStatus PLACED
    utl::info FLW 935 "chain $chain on $clock: $length flops"
    set start $end
  }
}
close $listing

global_connect
