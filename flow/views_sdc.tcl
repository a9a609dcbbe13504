source [file join [file dirname [info script]] views_load.tcl]

set mode_sdc [file normalize $::env(VIEWS_MODE_SDC)]
set corner $::env(VIEWS_CORNER)
set output_file $::env(VIEWS_SDC_OUT)

set source_file [open $mode_sdc]
set source_lines [split [read $source_file] \n]
close $source_file

# the nearest comment block above a line, skipping the loop and branch lines between
proc comment_above {line_number} {
  set block {}
  for {set index [expr {$line_number - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::source_lines $index]]
    if {[string match "#*" $text]} {
      set block [linsert $block 0 $text]
    } elseif {[llength $block] || $text eq "\}" || $text eq ""} {
      break
    }
  }
  return [join $block \n]
}

# every constraint as the mode's SDC sets it, with the line it came from
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_case_analysis set_logic_zero set_logic_one set_timing_derate
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_sense set_max_transition
  set_max_capacitance set_max_fanout
}
set recorded {}
proc record_constraint {command arguments} {
  set line 0
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::mode_sdc} {
      set line [dict get $frame line]
      break
    }
  }
  if {$line == 0} {
    utl::error FLW 982 "$command was not called from $::mode_sdc"
  }
  lappend ::recorded [list $command $arguments $line]
}
foreach command $constraint_commands {
  rename ::$command ::views_real_$command
  proc ::$command {args} [format {
    record_constraint %s $args
    uplevel 1 [list ::views_real_%s {*}$args]
  } $command $command]
}

# the timer's own lookup of the calling line stumbles over the recorder's frames
proc ::sta::sdc_filename {} { return $::mode_sdc }
proc ::sta::sdc_file_line {} { return 0 }

# the mode as sign-off reads it, on the built tree
set ::clock_tree_built 1
set here [pwd]
cd [file dirname [file dirname $mode_sdc]]
source $mode_sdc
cd $here
foreach clock [all_clocks] {
  views_real_set_propagated_clock $clock
}
read_spef $::env(VIEWS_SPEF)

# every kind of constraint that the timer holds must have passed through the recorder
set timer_sdc $::env(VIEWS_WORK)/[file rootname [file tail $output_file]].timer.sdc
write_sdc -no_timestamp $timer_sdc
set seen [lsort -unique [lmap entry $recorded { lindex $entry 0 }]]
set timer_file [open $timer_sdc]
foreach text [split [string map [list "\\\n" " "] [read $timer_file]] \n] {
  set command [lindex [split [string trim $text]] 0]
  if {$command eq "" || [string match "#*" $command] || $command in {current_design set_propagated_clock}} {
    continue
  }
  if {$command ni $seen} {
    utl::error FLW 983 "the timer holds $command, which the stand-alone SDC would leave out"
  }
}
close $timer_file

# port names by bus, to write a whole bus as name[*]
set bus_widths [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}

proc port_list {ports} {
  set buses [dict create]
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      lappend names $name
    }
  }
  dict for {bus bits} $buses {
    if {[llength [lsort -unique $bits]] == [dict get $::bus_widths $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}$bits
    }
  }
  return "\[get_ports {[join [lsort -dictionary $names]]}\]"
}

# an argument holding timer objects becomes a query by name
proc render {argument} {
  if {[llength $argument] == 0 || ![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $argument 0] -> type]} {
    return [expr {[string is double -strict $argument] || [regexp {^[-\w.]+$} $argument] ? $argument : "{$argument}"}]
  }
  switch -- $type {
    Port { return [port_list $argument] }
    Pin { return "\[get_pins {[join [lmap object $argument { get_full_name $object }]]}\]" }
    Clock { return "\[get_clocks {[join [lmap object $argument { get_name $object }]]}\]" }
    LibertyCell { return "\[get_lib_cells {[join [lmap object $argument { string cat */ [get_name $object] }]]}\]" }
    Instance { return "\[get_cells {[join [lmap object $argument { get_full_name $object }]]}\]" }
    Net { return "\[get_nets {[join [lmap object $argument { get_full_name $object }]]}\]" }
  }
  utl::error FLW 984 "no query for a $type argument"
}

# early and late clock arrival at a reference pin
set reference_cache [dict create]
proc reference_arrivals {clock pin} {
  set key "$clock [get_full_name $pin]"
  if {![dict exists $::reference_cache $key]} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      utl::error FLW 985 "no clock arrival at reference pin [get_full_name $pin]"
    }
    dict set ::reference_cache $key [list $early $late]
  }
  return [dict get $::reference_cache $key]
}

# a port delay with a reference pin becomes a delay from the clock port. An input counts from the
# reference's late arrival for setup and its early one for hold, as the timer does. An output counts
# from the late arrival for both, because for setup the timer credits the clock path that the port's
# register shares with the reference (CRPR), which takes back nearly all of the early-late spread.
proc resolve_port_delay {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [list [list $command $arguments ""]]
  }
  set pin [lindex $arguments $at+1]
  set arguments [lreplace $arguments $at $at+1]
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set delay_at -1
  for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
    if {[string is double -strict [lindex $arguments $index]] && [lindex $arguments $index-1] ne "-clock"} {
      set delay_at $index
    }
  }
  set side [expr {"-max" in $arguments ? "max" : ("-min" in $arguments ? "min" : "")}]
  if {$delay_at < 0 || $side eq ""} {
    utl::error FLW 986 "$command with a reference pin needs a delay and -max or -min"
  }
  lassign [reference_arrivals $clock $pin] early late
  set budget [lindex $arguments $delay_at]
  if {$command eq "set_input_delay"} {
    set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
  } else {
    set delay [expr {$budget - $late}]
  }
  set resolved [lreplace $arguments $delay_at $delay_at [format %.1f $delay]]
  set note [format "budgets on %s count from its arrival at the port registers, %.1f ps early and %.1f ps late\n# after the pin at this corner, at the register nearest the mean (%s).\n# An input delay adds the late arrival to its budget for setup and the early one for hold,\n# and an output delay subtracts the late one." \
    $clock $early $late [get_full_name $pin]]
  return [list [list $command $resolved $note]]
}

# stand-alone SDC, in the order of the mode's own
set lines {}
set model_lines {}
lappend lines "# written by flow/views_sdc.tcl from [file tail $mode_sdc], for [file tail $::env(VIEWS_DB)] at corner $corner"
lappend lines "# times in ps and capacitances in fF, the units of the ASAP7 libraries"
lappend lines "current_design galliwasp"
set model_lines $lines
set last_comment ""
set notes_written {}
foreach entry $recorded {
  lassign $entry command arguments line
  set comment [comment_above $line]
  set note ""

  set resolved [list [list $command $arguments $note]]
  if {$command in {set_input_delay set_output_delay}} {
    set resolved [resolve_port_delay $command $arguments]
  }

  foreach item $resolved {
    lassign $item command arguments note
    if {$comment ne $last_comment} {
      lappend lines "" $comment
      lappend model_lines "" $comment
      set last_comment $comment
    }
    if {$command eq "set_driving_cell"} {
      lappend model_lines "# no port has a driver in this copy, from which the timing model is written: the chip's own\n# drivers and clock tree drive them, and a model written with one counts its delay into every arc\n# (on the clock ports about 25 ps, on a data input the driver's delay into that input's load)"
    }
    if {$note ne "" && $note ni $notes_written} {
      lappend lines "# $note"
      lappend model_lines "# $note"
      lappend notes_written $note
    }
    lappend lines [join [concat $command [lmap argument $arguments { render $argument }]]]
    if {$command eq "set_driving_cell"} {
      # left out of the model's copy
    } else {
      lappend model_lines [lindex $lines end]
    }
  }
}

lappend lines "" "# the tree is built"
lappend lines "set_propagated_clock \[all_clocks\]"
lappend model_lines {*}[lrange $lines end-2 end]

set output [open $output_file w]
puts $output [join $lines \n]
close $output
set output [open $::env(VIEWS_MODEL_SDC_OUT) w]
puts $output [join $model_lines \n]
close $output
puts "wrote $output_file ([llength $recorded] constraints from [file tail $mode_sdc])"
