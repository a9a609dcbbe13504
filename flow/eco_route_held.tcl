source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc fail {message} {
  utl::error FLW 960 $message
}

set placed_def $results/6_eco_placed.def
set touched_file $results/6_eco_touched.txt
set freed_file $results/6_eco_freed.txt
foreach file [list $placed_def $touched_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# the scratch session reads the DEF, since the router stopped on special wire made in a session
# that read the database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
log_cmd read_def $placed_def
set block [ord::get_db_block]

# the touched nets, and the held nets that an earlier pass found in the way of a touched one
set touched [dict create]
foreach file [list $touched_file $freed_file] {
  if {![file exists $file]} {
    continue
  }
  set handle [open $file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  close $handle
}

# a freed net is routed again from its guides, since kept wire left the same shorts in a second pass
set freed_names {}
if {[file exists $freed_file]} {
  set handle [open $freed_file]
  set freed_names [split [string trim [read $handle]] \n]
  close $handle
}
foreach name $freed_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# held nets
# Every routed net that the ECO did not touch becomes special, its segments and vias copied shape by
# shape, so that the router treats them as fixed metal and routes only the touched nets.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$shape getViaXY]
        odb::dbSBox_create $swire $via [lindex $point 0] [lindex $point 1] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 961 "$held nets held as special wire ($shapes shapes); [dict size $touched] touched nets to route"

source $::env(FASTROUTE_TCL)
log_cmd global_route -congestion_report_file $reports/eco_held_congestion.rpt -verbose

set route_start [clock seconds]
log_cmd detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
if {![file exists $reports/eco_route_drc.rpt]} {
  fail "the router wrote no violation report"
}
set handle [open $reports/eco_route_drc.rpt]
set violations [llength [lsearch -all [split [read $handle] \n] "violation type:*"]]
close $handle

# every touched net with more than one pin must have wire now
set unrouted {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set summary [open $reports/eco_route.txt w]
puts $summary "violations $violations"
puts $summary "unrouted [llength $unrouted]"
puts $summary "minutes [format %.1f $route_minutes]"
puts $summary "held $held"
close $summary
log_cmd write_def $results/6_eco_routed_scratch.def
# A touched net that can reach its pin only through a held wire leaves a short that no iteration can
# mend. Each held net named in a violation is freed for the next pass, which routes it again with the
# touched nets.
if {$violations > 0} {
  set handle [open $reports/eco_route_drc.rpt]
  set freed {}
  foreach {match names} [regexp -all -inline {srcs: ([^\n]*)} [read $handle]] {
    foreach source [split [string trim $names] " "] {
      if {[regexp {^net:(.+)$} $source -> name] && ![dict exists $touched $name] && $name ni {VDD VSS}} {
        lappend freed $name
      }
    }
  }
  close $handle
  set freed [lsort -unique $freed]
  set handle [open $freed_file a]
  foreach name $freed {
    puts $handle $name
  }
  close $handle
  utl::warn FLW 962 "[llength $freed] held nets in the way of touched nets are freed for the next pass: [lrange $freed 0 19]"
}
if {[llength $unrouted] > 0 || $violations > 0} {
  fail "the ECO route left $violations violations and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}
