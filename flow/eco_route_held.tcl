source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc fail {message} {
  utl::error FLW 960 $message
}

# ECO_ROUTE_BASE: the DEF of this round (the patch session's, then the last round's splice)
# ECO_ROUTE_NETS: the nets that this round routes, with any wire that the base gives them: the touched
#   nets, which have none, then the nets named by the last round's check, whose wire the router mends
#   where it breaks a rule and keeps elsewhere
# ECO_ROUTE_FREED: held nets that a pass of this round found in the way (router's shorts); their wire is
#   removed and they are routed again from guides, since kept wire left the same shorts in a second pass
set base_def $::env(ECO_ROUTE_BASE)
set route_file $::env(ECO_ROUTE_NETS)
set freed_file $::env(ECO_ROUTE_FREED)
foreach file [list $base_def $route_file] {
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
log_cmd read_def $base_def
set block [ord::get_db_block]

proc read_names {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set names [lsearch -all -inline -not [split [string trim [read $handle]] \n] ""]
  close $handle
  return $names
}
set touched [dict create]
foreach name [read_names $route_file] {
  dict set touched $name 1
}
set destroyed 0
foreach name [read_names $freed_file] {
  dict set touched $name 1
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set kept 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    incr kept
  }
}
utl::info FLW 963 "[dict size $touched] nets to route: $kept with wire kept, $destroyed freed with their wire removed"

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

# The global router skips a net that has wire, and the detailed router needs every routed net's guides,
# so kept wire is detached while the guides are made and attached again after.
set detached {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set wire [$net getWire]
    $wire detach
    lappend detached [list $net $wire]
  }
}
source $::env(FASTROUTE_TCL)
log_cmd global_route -congestion_report_file $reports/eco_held_congestion.rpt -verbose
foreach pair $detached {
  lassign $pair net wire
  $wire attach $net
}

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
