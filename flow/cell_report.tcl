# utilization and threshold-voltage shares of each database named in CELL_REPORT_DBS;
# exits non-zero when a database can't be read or the SLVT share of the final one is over the limit
set slvt_limit 32.0
set report [open $::env(CELL_REPORT_FILE) w]
set failed 0
set databases $::env(CELL_REPORT_DBS)
if {[llength $databases] == 0} {
  puts "cell report: no database named"
  exit 1
}

foreach database $databases {
  if {![file readable $database]} {
    puts "cell report: missing $database"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  # fill and decap cells are left out, taps and macros count, as in the placement check
  set area 0.0
  set cells 0
  array unset flavors
  foreach flavor {LVT RVT SLVT} {
    set flavors($flavor) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
      incr flavors([dict get {L LVT R RVT SL SLVT} $tag])
    }
  }
  if {$cells == 0} {
    puts "cell report: no standard cells in $database"
    exit 1
  }
  set utilization [expr {100.0 * $area / $core_area}]
  set shares {}
  foreach flavor {LVT RVT SLVT} {
    lappend shares $flavor [expr {100.0 * $flavors($flavor) / $cells}]
  }
  set line [format "%-16s cells %6d  core %.1f um2  utilization %.1f%%  LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" \
    [file rootname [file tail $database]] $cells $core_area $utilization \
    [dict get $shares LVT] [dict get $shares RVT] [dict get $shares SLVT]]
  puts $line
  puts $report $line
  set last_slvt [dict get $shares SLVT]
  odb::dbDatabase_destroy $db
}

# the limit applies to the last database, the final layout
if {$last_slvt > $slvt_limit} {
  set line [format "SLVT share %.1f%% is over %.0f%%" $last_slvt $slvt_limit]
  set failed 1
} else {
  set line [format "SLVT share %.1f%% is within %.0f%%" $last_slvt $slvt_limit]
}
puts $line
puts $report $line
close $report
exit $failed
