source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# A metal-free ECO pass on a routed database, one corner a session: every cell on the data path of an
# endpoint whose hold slack lies under the target is swapped from LVT or SLVT to its RVT twin, which has
# the same footprint and pins, so no wire changes and the database stays routed. A later pass reads the
# database that this one writes.

proc fail {message} {
  utl::error FLW 990 $message
}

proc need_files {args} {
  foreach file $args {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
}

set corner $::env(ECO_CORNER)
set database $::env(ECO_DATABASE)
set spef $::env(ECO_SPEF)
set sdc $::env(ECO_SDC)
set output $::env(ECO_OUTPUT)
set target [expr {$::env(ECO_HOLD_TARGET) * 1e-12}]
set log_file $::env(ECO_SWAP_LOG)
need_files $database $spef $sdc

set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
log_cmd read_db $database
log_cmd read_spef $spef

# the mode's case analysis applies, as in sign-off and in the stage's own timing
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::clock_tree_built 1
log_cmd read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_before [sta::worst_slack_cmd min]
set setup_before [sta::worst_slack_cmd max]

# the RVT twin of a cell, if it is faster than RVT and the twin exists
proc rvt_twin {lib_cell_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $lib_cell_name -> stem flavour]} {
    return ""
  }
  set twin ${stem}_ASAP7_75t_R
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

set handle [open $log_file a]
set swapped 0
set rounds 0
while {$rounds < 20} {
  incr rounds
  set ends [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set progress 0
  foreach end $ends {
    # the first cell on the data path with a slower twin takes the swap; the capturing cell keeps its
    # own, since a slower flop can need more hold time
    set capture [get_full_name [get_cells -of_objects [$end pin]]]
    foreach pin [[$end path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || [get_full_name $inst] eq $capture} {
        continue
      }
      set lib_cell [get_property $inst ref_name]
      set twin [rvt_twin $lib_cell]
      if {$twin eq "" || [sta::is_clock $pin]} {
        continue
      }
      set name [get_full_name $inst]
      set slack [expr {[$end slack] * 1e12}]
      replace_cell $inst $twin
      puts $handle "$corner\t$name\t$lib_cell\t$twin\t[format %.2f $slack]\t[get_full_name [$end pin]]"
      incr swapped
      set progress 1
      break
    }
  }
  if {!$progress} {
    break
  }
}
set left [llength [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1]]
close $handle
utl::info FLW 991 "$corner: $swapped cells swapped to RVT in $rounds rounds; hold [format %.2f [expr {$hold_before * 1e12}]] to [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, setup [format %.2f [expr {$setup_before * 1e12}]] to [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps; $left endpoints still under the target"

log_cmd write_db $output

# the last pass writes the stage's result
if {[info exists ::env(ECO_FINISH)] && $::env(ECO_FINISH)} {
  set results $::env(RESULTS_DIR)
  set reports $::env(REPORTS_DIR)
  set unrouted [expr {[design_is_routed] ? 0 : 1}]
  log_cmd write_db $results/6_final.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  log_cmd write_def $results/6_final.def
  log_cmd write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v
  set handle [open $log_file]
  set count [llength [lsearch -all -not [split [string trim [read $handle]] \n] ""]]
  close $handle
  set summary [open $reports/eco_cells.txt w]
  puts $summary "swapped to RVT $count"
  puts $summary "added 0"
  close $summary
  # no wire was routed, so the router has nothing to count; sign-off's DRC judges the layout
  set summary [open $reports/eco_route.txt w]
  puts $summary "router none"
  puts $summary "unrouted $unrouted"
  close $summary
  if {$unrouted} {
    fail "nets are left unrouted"
  }
}
