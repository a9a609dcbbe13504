# usage: tclsh tests/scan/chains.tcl LISTING NETLIST INCLUDE
lassign $argv listing_file netlist_file include_file

proc fail {text} {
  puts "SCAN FAIL $text"
  exit 2
}

# chain clocks as the scan section of the specification gives them
set clock_of {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set clock_of $chain core_clk
}
dict set clock_of 8 tx_wclk
for {set lane 0} {$lane < 4} {incr lane} {
  dict set clock_of [expr {9 + $lane}] rx_wclk$lane
}

# listing: chain, clock, position, flop name
if {[catch {open $listing_file} listing]} {
  fail "no chain listing $listing_file"
}
set names {}
set chain_of_name {}
set number 0
while {[gets $listing line] >= 0} {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  # the database escapes brackets in names, the netlist does not
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain clock position name]} {
    fail "$listing_file:$number: not 'chain clock position name': $line"
  }
  set name [string map [list {\[} {[} {\]} {]}] $name]
  if {![dict exists $clock_of $chain]} {
    fail "$listing_file:$number: no chain $chain in the specification"
  }
  if {$clock ne [dict get $clock_of $chain]} {
    fail "$listing_file:$number: chain $chain is on $clock, not [dict get $clock_of $chain]"
  }
  set expected [expr {[dict exists $names $chain] ? [llength [dict get $names $chain]] : 0}]
  if {![string is integer -strict $position] || $position != $expected} {
    fail "$listing_file:$number: chain $chain position $position, expected $expected"
  }
  if {[dict exists $chain_of_name $name]} {
    fail "$listing_file:$number: $name is already on chain [dict get $chain_of_name $name]"
  }
  dict set chain_of_name $name $chain
  dict lappend names $chain $name
}
close $listing
dict for {chain clock} $clock_of {
  if {![dict exists $names $chain]} {
    fail "chain $chain ($clock) is missing from $listing_file"
  }
}

# every scan flop of the netlist is on a chain, and every listed flop is in the netlist
if {[catch {open $netlist_file} netlist]} {
  fail "no netlist $netlist_file"
}
set scan_flops {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s+\\?(\S+)} $line -> name]} {
    dict set scan_flops $name 1
  }
}
close $netlist
set unlisted {}
foreach name [dict keys $scan_flops] {
  if {![dict exists $chain_of_name $name]} {
    lappend unlisted $name
  }
}
set absent {}
foreach name [dict keys $chain_of_name] {
  if {![dict exists $scan_flops $name]} {
    lappend absent $name
  }
}
if {[llength $unlisted] > 0} {
  fail "[llength $unlisted] scan flops of the netlist are on no chain, first [lindex $unlisted 0]"
}
if {[llength $absent] > 0} {
  fail "[llength $absent] listed flops are not scan flops of the netlist, first [lindex $absent 0]"
}

# include for the testbench: each chain's flop outputs by position, and its checker
set clock_net {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk tx_wclk
  {rx_wclk[0]} {rx_wclk[1]} {rx_wclk[2]} {rx_wclk[3]}}
set include [open $include_file w]
set lengths [lmap chain [lsort -integer [dict keys $names]] {llength [dict get $names $chain]}]
puts $include "localparam int SHIFTS = [tcl::mathfunc::max {*}$lengths] + 200;"
puts $include "localparam int FLOPS = [dict size $chain_of_name];"
for {set chain 0} {$chain < 13} {incr chain} {
  set members [dict get $names $chain]
  set length [llength $members]
  puts $include ""
  puts $include "wire \[[expr {$length - 1}]:0\] flops$chain;"
  set position 0
  foreach name $members {
    puts $include "assign flops$chain\[$position\] = dut.\\$name .QN;"
    incr position
  }
  puts $include "scan_chain #(.CHAIN($chain), .LENGTH($length), .SHIFTS(SHIFTS)) chain$chain ("
  puts $include "  .clock([lindex $clock_net $chain]), .shifting(shifting), .scan_in(scan_in\[$chain\]),"
  puts $include "  .scan_out(scan_out\[$chain\]), .flops(flops$chain), .done(done\[$chain\]), .passed(passed\[$chain\]));"
}
close $include
puts "[dict size $chain_of_name] scan flops on 13 chains, lengths [join $lengths { }]"
