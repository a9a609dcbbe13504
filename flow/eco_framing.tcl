source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc fail {message} {
  utl::error FLW 970 $message
}

proc need_files {args} {
  foreach file $args {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
}

# instance name -> master, place and the net on each pin
proc inventory {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $found
}

set source $::env(ECO_SOURCE_DB)
set spef_slow $::env(ECO_SOURCE_SPEF_SLOW)
set spef_fast $::env(ECO_SOURCE_SPEF_FAST)
set cones $::env(ECO_CONES)
need_files $source $spef_slow $spef_fast $cones

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source
source $::env(PLATFORM_DIR)/setRC.tcl
log_cmd read_spef -corner slow $spef_slow
log_cmd read_spef -corner fast $spef_fast
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
report_worst_slack -max
report_worst_slack -min
set before [inventory $block]
set wired_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired_before [$net getName]
  }
}

# the nets that the patch and the repair change get their wire from the incremental global route, and
# every other net keeps the source's extraction
remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# patched cones
# Cone cells and nets take the prefix below, since the netlist's own names (_12345_) are reused
# by the routed database for other objects.
set prefix eco_framing_
proc cone_name {name} {
  return $::prefix[regsub -all {[^A-Za-z0-9_]} $name _]
}

# registers by their RTL name, since the cell suffix that synthesis adds to a register's name can
# differ between the two netlists (a new enable turns $_SDFF_PN0_ into $_SDFFE_PN0P_)
set registers [dict create]
foreach inst [$block getInsts] {
  set name [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""]
  dict lappend registers $name $inst
}
proc find_register {name} {
  if {![dict exists $::registers $name]} {
    fail "register $name is not in the source database"
  }
  set found [dict get $::registers $name]
  if {[llength $found] != 1} {
    fail "register $name matches [llength $found] instances of the source database"
  }
  return [lindex $found 0]
}

proc cone_net {reference} {
  set block [ord::get_db_block]
  if {[regexp {^new:(.+)$} $reference -> name]} {
    set net [$block findNet [cone_name $name]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [cone_name $name]]
    }
    return $net
  }
  if {[regexp {^register:(.+)/([^/]+)$} $reference -> inst_name pin]} {
    set inst [find_register $inst_name]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      fail "cone input $inst_name/$pin has no net in the source database"
    }
    return $net
  }
  if {[regexp {^existing:(.+)$} $reference -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "cone net $name is not in the source database"
    }
    return $net
  }
  if {[regexp {^port:(.+)$} $reference -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "cone input port $port is missing"
    }
    return [$bterm getNet]
  }
  fail "cannot read the cone net $reference"
}

set handle [open $cones]
set cone_lines [split [string trim [read $handle]] \n]
close $handle
set new_cells {}
set replaced_nets {}
foreach line $cone_lines {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        fail "no master $master_name for cone cell $name"
      }
      if {[$block findInst [cone_name $name]] ne "NULL"} {
        fail "cone cell name [cone_name $name] is taken"
      }
      set inst [odb::dbInst_create $block $master [cone_name $name]]
      lappend new_cells $inst
    }
    pin {
      lassign $fields - name pin reference
      set inst [$block findInst [cone_name $name]]
      [$inst findITerm $pin] connect [cone_net $reference]
    }
    root {
      lassign $fields - register pin reference
      set inst [find_register $register]
      set iterm [$inst findITerm $pin]
      lappend replaced_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [cone_net $reference]
    }
    default {
      fail "cannot read the cone line $line"
    }
  }
}
if {[llength $replaced_nets] == 0 || [llength $new_cells] == 0} {
  fail "the cone file $cones holds no register or no cell"
}
global_connect

# dead gates
# A net that lost its last load takes its driver with it, unless that is a register, macro, clock
# gate or port, and the driver's inputs are looked at in turn.
proc is_kept {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}
set removed_cells {}
set work [lmap net $replaced_nets {$net getName}]
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || ($driver ne "" && [is_kept [$driver getInst]])} {
    continue
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
        lappend work [$input_net getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
utl::info FLW 971 "[llength $new_cells] cone cells added, [llength $removed_cells] dead cells removed"

# placement of the new cells
# Each starts at the centre of the placed cells that share its nets, and is legalized with every
# other cell held.

set unplaced $new_cells
for {set pass 0} {$pass < 10 && [llength $unplaced] > 0} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
          set box [$other_inst getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] cone cells share no net with a placed cell"
}

proc legalize_new {block before} {
  set held {}
  set padded {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  # one free site to either side keeps every untouched cell's neighbours as they were,
  # so that its pins keep their access points
  log_cmd detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  return [llength $padded]
}
legalize_new $block $before
check_placement -verbose

# timing of the patched cones, then hold at the stage's target
# repair_design builds its trees from global routes, which this session holds only for the nets it
# changes, so it runs without wire, as in the stage's hold repair (flow/eco.tcl)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67*]
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
est::set_parasitics_src detailed_routing
report_worst_slack -max
report_worst_slack -min
log_cmd repair_timing -setup -setup_margin 0 -verbose
if {$::env(ECO_HOLD_MARGIN) ne ""} {
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
legalize_new $block $before
global_connect
check_placement -verbose

# nets whose pins changed
set after [inventory $block]
set touched [dict create]
set added_masters [dict create]
set added 0
set resized 0
set moved 0
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    incr added
    dict incr added_masters [lindex $entry 0]
    foreach {pin net} [lindex $entry 3] {
      dict set touched $net 1
    }
    continue
  }
  set old [dict get $before $name]
  if {$old eq $entry} {
    continue
  }
  if {[lindex $old 0] ne [lindex $entry 0]} {
    incr resized
  } elseif {[lrange $old 1 2] ne [lrange $entry 1 2]} {
    incr moved
  }
  set old_nets [lindex $old 3]
  set new_nets [lindex $entry 3]
  foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
    set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
    set new_net [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
    if {$old_net ne $new_net || [lrange $old 0 2] ne [lrange $entry 0 2]} {
      foreach net [list $old_net $new_net] {
        if {$net ne ""} {
          dict set touched $net 1
        }
      }
    }
  }
}
set removed 0
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach {pin net} [lindex $entry 3] {
      dict set touched $net 1
    }
  }
}

# the database drops a net's wire when a pin leaves it, and the repair can undo a buffer it tried, so
# every net that lost its wire is touched too
set unwired 0
foreach name $wired_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
    dict set touched $name 1
    incr unwired
  }
}
utl::info FLW 975 "$unwired nets lost their wire without a change of pins"
utl::info FLW 972 "cells added $added, resized $resized, moved $moved, removed $removed; [dict size $touched] nets touched"

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 973 "wires destroyed on $destroyed of [dict size $touched] touched nets"

# The router moves the wires of neighbours when it routes the touched nets, and on this database it
# could not route those clock nets again under their non-default rule. The touched nets are therefore
# routed in a scratch session in which every other net's wiring is held as special wire
# (flow/eco_route_held.tcl), and their new wiring is spliced into this session's DEF.
log_cmd global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
report_worst_slack -max
report_worst_slack -min
log_cmd write_db $results/6_eco_placed.odb
log_cmd write_def $results/6_eco_placed.def
set handle [open $results/6_eco_touched.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

set summary [open $reports/eco_cells.txt w]
puts $summary "added $added"
dict for {master count} $added_masters {
  puts $summary "added $master $count"
}
puts $summary "resized $resized"
puts $summary "moved $moved"
puts $summary "removed $removed"
foreach name $removed_cells {
  puts $summary "removed cell $name"
}
puts $summary "touched nets [dict size $touched]"
close $summary
