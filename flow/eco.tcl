source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc fail {message} {
  utl::error FLW 980 $message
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

set source $::env(ECO_SOURCE)
set spef_slow $::env(ECO_SOURCE_SPEF_SLOW)
set spef_fast $::env(ECO_SOURCE_SPEF_FAST)
need_files $source/6_final.odb $spef_slow $spef_fast

# both flow corners, each with the extraction of the source
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
log_cmd read_spef -corner slow $spef_slow
log_cmd read_spef -corner fast $spef_fast

# the flow's constraints, with scan_en and test_mode free, cover the shift paths as well
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_before [sta::worst_slack_cmd max]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set before [inventory $block]

# free the space of the fill cells for new and resized cells
remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# the same cell choice as the tree step, where the HB delay cells carry the hold repair
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67*]

# repair_design builds its trees from global routes, which this session holds only for the nets it
# changes, so it runs without wire (EST-0027) and is expected to change nothing on a signed-off database
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# the hold buffers' nets get their wire from the incremental global route and every other net keeps
# its extraction. repair_timing chooses this by itself only while every net is routed.
est::set_parasitics_src detailed_routing
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# legalize with every unchanged cell held in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# each new cell keeps one free site to either side, so that no existing cell gets a new abutting
# neighbour: the router chooses pin access patterns over abutting cells together, and a new neighbour
# can leave an untouched cell's pin without an access point (DRT-1231 on a net the repair did not touch)
set padded {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
  }
}
log_cmd detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
utl::info FLW 988 "[llength $padded] new cells legalized with one free site to either side"
check_placement -verbose

# a net is touched when a cell on it is new, gone, resized or moved, or when a pin changed net
set after [inventory $block]
set touched [dict create]
set added 0
set resized 0
set moved 0
set added_masters [dict create]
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
  if {[lrange $old 0 2] ne [lrange $entry 0 2]} {
    if {[lindex $old 0] ne [lindex $entry 0]} {
      incr resized
    } else {
      incr moved
    }
    foreach {pin net} [concat [lindex $old 3] [lindex $entry 3]] {
      dict set touched $net 1
    }
    continue
  }

  # a cell that stayed keeps the wires of its other pins, its clock among them
  set old_nets [lindex $old 3]
  set new_nets [lindex $entry 3]
  foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
    set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
    set new_net [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
    if {$old_net ne $new_net} {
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
utl::info FLW 981 "cells added $added, resized $resized, moved $moved, removed $removed; [dict size $touched] nets touched"
if {$added + $resized + $removed == 0} {
  utl::warn FLW 982 "the repair changed no cell"
}

# the legalized cells no longer sit where the repair estimated their wires, so every touched net
# gets a placement estimate here while the other nets keep their extracted parasitics. The figure
# only warns, because the result is judged on its own extraction.
set estimated 0
dict for {name flag} $touched {
  set net [sta::find_net $name]
  if {$net ne "NULL" && $net ne ""} {
    est::estimate_parasitic_net $net
    incr estimated
  }
}
set setup_estimated [sta::worst_slack_cmd max]
utl::info FLW 983 "setup with $estimated touched nets estimated: [format %.2f [expr {$setup_estimated * 1e12}]] ps, [format %.2f [expr {$setup_before * 1e12}]] ps before"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 > $reports/eco_estimated_setup.rpt
if {$setup_estimated < $setup_before} {
  utl::warn FLW 985 "the estimate loses setup slack, see $reports/eco_estimated_setup.rpt"
}

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 984 "wires destroyed on $destroyed of [dict size $touched] touched nets"

log_cmd global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The trunk's non-default rule (flow/cts_trunk.tcl) doubles the width on M5 to M7, but the platform's
# deck forbids a width that is an even multiple of the minimum across a wire on those layers (M5.W.3,
# M6.W.3, M7.W.3). The flow's finishing step narrows the rule (flow/final_pre.tcl); on a source from
# before that step the rule takes each layer's own width here, and every trunk net with wire on those
# layers is routed again from its kept guides.
proc wire_layers {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [lsort -unique $layers]
}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_rerouted {}
if {$trunk_rule eq "NULL"} {
  fail "the clock_trunk rule is missing"
}
set tech [[ord::get_db] getTech]
set narrowed {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
    lappend narrowed "$name [$layer_rule getWidth] to [$layer getWidth]"
    $layer_rule setWidth [$layer getWidth]
  }
}
foreach net [$block getNets] {
  if {[llength $narrowed] == 0 || [$net getNonDefaultRule] ne $trunk_rule || [$net getWire] eq "NULL"} {
    continue
  }
  set upper [lmap layer [wire_layers [$net getWire]] {expr {$layer in {M5 M6 M7} ? $layer : [continue]}}]
  if {[llength $upper] > 0} {
    odb::dbWire_destroy [$net getWire]
    lappend trunk_rerouted [$net getName]
  }
}
utl::info FLW 989 "clock_trunk width [join $narrowed {, }] (dbu); [llength $trunk_rerouted] trunk nets routed again: [join $trunk_rerouted { }]"


# the router can stop on a pin of an untouched net that lost its access (DRT-1231);
# that net's wire goes too and the route starts again
set route_start [clock seconds]
set attempts 0
while {1} {
  file delete $reports/eco_route_drc.rpt
  incr attempts
  utl::teeStringBegin
  set failed [catch {log_cmd detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempts >= 3 || [llength $pins] == 0} {
    fail "detailed route stopped: $message"
  }
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "detailed route stopped on $pin, which has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 986 "wire of [$net getName] destroyed after DRT-1231 on $pin"
  }
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
need_files $reports/eco_route_drc.rpt
set handle [open $reports/eco_route_drc.rpt]
set violations [llength [lsearch -all [split [read $handle] \n] "violation type:*"]]
close $handle
set unrouted [expr {[design_is_routed] ? 0 : 1}]
set summary [open $reports/eco_route.txt w]
puts $summary "violations $violations"
puts $summary "unrouted $unrouted"
puts $summary "minutes [format %.1f $route_minutes]"
puts $summary "attempts $attempts"
close $summary
if {$unrouted} {
  write_db $results/6_eco_failed.odb
  fail "nets are left unrouted after the ECO"
}
if {$violations > 0} {
  write_db $results/6_eco_failed.odb
  fail "$violations routing violations remain after the ECO, see $reports/eco_route_drc.rpt"
}

log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

log_cmd write_db $results/6_final.odb
log_cmd write_sdc -no_timestamp $results/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
log_cmd write_def $results/6_final.def
log_cmd write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v

set summary [open $reports/eco_cells.txt w]
puts $summary "added $added"
dict for {master count} $added_masters {
  puts $summary "added $master $count"
}
puts $summary "resized $resized"
puts $summary "moved $moved"
puts $summary "removed $removed"
puts $summary "rerouted $destroyed"
puts $summary "trunk nets rerouted [llength $trunk_rerouted]"
close $summary
