source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# the router's own rule check of a routed database, fill and non-default rules included, as a detailed
# route on it would start from. The die is checked in vertical strips, one after another, since the
# check of the whole die at once took over 40 GB; a marker on a strip's edge may be reported twice.
set database $::env(ROUTE_CHECK_INPUT)
set output $::env(ROUTE_CHECK_OUTPUT)
set strips 4
if {![file exists $database]} {
  utl::error FLW 950 "$database is missing"
}
log_cmd read_db $database
source $::env(FASTROUTE_TCL)
set die [[ord::get_db_block] getDieArea]
set width [expr {([$die dx] + $strips - 1) / $strips}]
set report [open $output.new w]
for {set strip 0} {$strip < $strips} {incr strip} {
  set x1 [expr {[$die xMin] + $strip * $width}]
  set x2 [expr {min($x1 + $width, [$die xMax])}]
  file delete $output.$strip
  log_cmd drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $output.$strip
  if {![file exists $output.$strip]} {
    utl::error FLW 951 "the check of strip $strip wrote no report"
  }
  set handle [open $output.$strip]
  puts -nonewline $report [read $handle]
  close $handle
  file delete $output.$strip
}
close $report
file rename -force $output.new $output
