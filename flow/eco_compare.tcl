lassign $argv reports target target_corner
set corners {SS TT FF}
set modes {func shift}
set columns {corner mode setup setup_failing hold hold_failing hold_short slew capacitance}
set failures {}

proc read_row {file corner mode} {
  global columns failures
  if {![file readable $file]} {
    lappend failures "$file is missing"
    return {}
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set fields [split [lindex $lines 0] \t]
  if {[llength $lines] != 1 || [llength $fields] != [llength $columns]} {
    lappend failures "$file does not hold one row of [llength $columns] fields"
    return {}
  }
  set row [dict create]
  foreach column $columns value $fields {
    dict set row $column $value
  }
  if {[dict get $row corner] ne $corner || [dict get $row mode] ne $mode} {
    lappend failures "$file is for [dict get $row corner] [dict get $row mode], not $corner $mode"
    return {}
  }
  foreach column [lrange $columns 2 end] {
    if {![string is double -strict [dict get $row $column]]} {
      lappend failures "$file has no number for $column"
      return {}
    }
  }
  return $row
}

# timing, before and after
puts [format "%-6s %-6s %10s %10s %10s %10s %6s %5s %4s" corner mode setup_was setup_ps hold_was hold_ps short slew cap]
foreach corner $corners {
  foreach mode $modes {
    set before [read_row $reports/before_${corner}_$mode.tsv $corner $mode]
    set after [read_row $reports/after_${corner}_$mode.tsv $corner $mode]
    if {$before eq {} || $after eq {}} {
      continue
    }
    puts [format "%-6s %-6s %10.2f %10.2f %10.2f %10.2f %6d %5d %4d" $corner $mode \
      [dict get $before setup] [dict get $after setup] [dict get $before hold] [dict get $after hold] \
      [dict get $after hold_short] [dict get $after slew] [dict get $after capacitance]]
    foreach {column label} {setup "worst setup" hold "worst hold"} {
      if {[dict get $after $column] < [dict get $before $column]} {
        lappend failures "$label at $corner $mode fell from [dict get $before $column] to [dict get $after $column] ps"
      }
    }
    foreach column {slew capacitance} {
      if {[dict get $after $column] > 0} {
        lappend failures "[dict get $after $column] $column violations at $corner $mode"
      }
    }
    if {$corner eq $target_corner && [dict get $after hold_short] > 0} {
      lappend failures "[dict get $after hold_short] hold endpoints under $target ps at $corner $mode"
    }
  }
}

# routing
set route $reports/eco_route.txt
if {![file readable $route]} {
  lappend failures "$route is missing"
} else {
  set handle [open $route]
  set figures [dict create {*}[read $handle]]
  close $handle
  # a metal-free pass routes nothing, so only its unrouted count is read
  set keys [expr {[dict exists $figures router] && [dict get $figures router] eq "none" ? {unrouted} : {violations unrouted}}]
  foreach key $keys {
    if {![dict exists $figures $key] || ![string is integer -strict [dict get $figures $key]]} {
      lappend failures "$route gives no count of $key"
    } elseif {[dict get $figures $key] > 0} {
      lappend failures "[dict get $figures $key] routing $key"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "ECO FAIL: $failure"
  }
  exit 1
}
if {$keys eq {unrouted}} {
  puts "ECO PASS: no corner or mode lost slack, hold is at least $target ps at $target_corner, no wire was routed and every net is still routed"
} else {
  puts "ECO PASS: no corner or mode lost slack, hold is at least $target ps at $target_corner, routing is clean"
}
