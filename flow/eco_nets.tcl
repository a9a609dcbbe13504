# every signal net of a database with the instance and pin that drive it, one net a line:
# NET INSTANCE PIN, or NET port NAME for a net driven by an input port
read_db $::env(ECO_NETS_DB)
set handle [open $::env(ECO_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port [$bterm getName]"
    }
  }
  if {$driver ne ""} {
    puts $handle "[$net getName] $driver"
  }
}
close $handle
