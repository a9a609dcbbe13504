source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# one step a session, named by ECO_STEP: repair, extract or time
set step $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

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

proc fail {message} {
  utl::error FLW 980 $message
}

switch $step {
  repair {
    set source $::env(ECO_SOURCE)
    foreach file {6_final.odb 6_final.spef} {
      if {![file exists $source/$file]} {
        fail "$source/$file is missing"
      }
    }

    # both flow corners, each with the source's own extraction
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    log_cmd read_db $source/6_final.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach corner $::env(CORNERS) {
      log_cmd read_spef -corner $corner $source/6_final.spef
    }

    # port budgets count from the routed tree's mean arrival
    set ::clock_tree_built 1
    log_cmd read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]

    set block [ord::get_db_block]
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
    log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

    # legalize with every unchanged cell held in place
    set held {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        continue
      }
      set status [$inst getPlacementStatus]
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    log_cmd detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # a net is touched when a cell on it is new, gone, resized or moved, or when a pin changed net
    set after [inventory $block]
    set touched [dict create]
    set added 0
    set resized 0
    set moved 0
    dict for {name entry} $after {
      if {![dict exists $before $name]} {
        incr added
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
    set destroyed 0
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    utl::info FLW 981 "cells added $added, resized $resized, moved $moved, removed $removed; wires destroyed on $destroyed of [dict size $touched] touched nets"
    if {$added + $resized + $removed == 0} {
      utl::warn FLW 982 "the repair changed no cell"
    }

    log_cmd global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    file delete $reports/eco_route_drc.rpt
    log_cmd detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
      fail "nets are left unrouted after the ECO"
    }
    set violations [llength [lsearch -all [split [read [set handle [open $reports/eco_route_drc.rpt]]] \n] "violation type:*"]]
    close $handle
    if {$violations > 0} {
      write_db $results/6_eco_failed.odb
      fail "$violations routing violations remain after the ECO, see $reports/eco_route_drc.rpt"
    }

    log_cmd filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect

    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators

    log_cmd write_db $results/6_final.odb
    log_cmd write_sdc -no_timestamp $results/6_final.sdc
    source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
    deleteRoutingObstructions
    log_cmd write_def $results/6_final.def
    log_cmd write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v

    set summary [open $reports/eco_cells.txt w]
    puts $summary "added $added"
    puts $summary "resized $resized"
    puts $summary "moved $moved"
    puts $summary "removed $removed"
    puts $summary "rerouted $destroyed"
    close $summary
  }

  extract {
    # the database is read and never written here, because extraction drops the router's patches
    # the platform's via resistances need the Liberty units
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    set database $::env(ECO_DATABASE)
    log_cmd read_db $database
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    log_cmd write_spef [file rootname $database].spef
  }

  time {
    # one corner a session, so that no clock latency of another corner is mixed in
    set corner $::env(ECO_CORNER)
    set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
    foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
      read_liberty $library
    }
    set database $::env(ECO_DATABASE)
    log_cmd read_db $database
    log_cmd read_spef [file rootname $database].spef
    set ::clock_tree_built 1
    log_cmd read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]

    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    set hold_failing [sta::endpoint_violation_count min]
    set setup_failing [sta::endpoint_violation_count max]
    report_worst_slack -max
    report_worst_slack -min
    set slew_failing [sta::max_slew_violation_count]
    set capacitance_failing [sta::max_capacitance_violation_count]
    set report $::env(ECO_REPORT)
    report_checks -path_delay min -group_path_count 5 > [file rootname $report].hold.rpt
    report_checks -path_delay max -group_path_count 5 > [file rootname $report].setup.rpt
    report_check_types -max_slew -max_capacitance -violators > [file rootname $report].electrical.rpt
    set handle [open $report w]
    puts $handle [join [list $corner [format %.4f $setup] $setup_failing [format %.4f $hold] $hold_failing $slew_failing $capacitance_failing] \t]
    close $handle
  }

  default {
    fail "unknown ECO_STEP $step"
  }
}
