read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# self-test only: the flop at a given chain position takes the scan input of
# the flop before it, so the chain skips one flop
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  lassign $::env(SCAN_BREAK) chain position
  set names {}
  set listing [open $::env(SCAN_CHAINS)]
  while {[gets $listing line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+(\S+)$} $line -> listed_chain position_listed name] && $listed_chain == $chain} {
      dict set names $position_listed $name
    }
  }
  close $listing
  if {$position < 1 || ![dict exists $names $position]} {
    puts "SCAN FAIL chain $chain has no position $position to break"
    exit 2
  }
  set before [$block findInst [dict get $names [expr {$position - 1}]]]
  set flop [$block findInst [dict get $names $position]]
  if {$before eq "NULL" || $flop eq "NULL"} {
    puts "SCAN FAIL listed flops of chain $chain not found in $::env(SCAN_ODB)"
    exit 2
  }
  set skipped_net [[$before findITerm SI] getNet]
  set scan_input [$flop findITerm SI]
  $scan_input disconnect
  $scan_input connect $skipped_net
  puts "chain $chain: [$flop getName] now takes the scan input of [$before getName]"
}

write_verilog $::env(SCAN_NETLIST)
