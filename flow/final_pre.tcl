# run before the final report writes the finished database, its DEF and hence the GDS

# the layer values of the final extraction
source [file join [file dirname [info script]] final_rc.tcl]

# The trunk's non-default rule (flow/cts_trunk.tcl) doubles the width on M5 to M7 for the tree builder and
# router, but the platform's deck forbids a width that is an even multiple of the minimum across a wire on
# those layers (M5.W.3, M6.W.3, M7.W.3: sign-off's DRC found a 48 nm trunk jog on M5). Each such wire runs
# centred on its track with the rule's double spacing, so giving the rule each layer's own width there
# leaves it legal and narrower, and nothing is routed again.
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  utl::error FLW 993 "the clock_trunk rule is missing"
}
set tech [[ord::get_db] getTech]
set narrowed {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
    lappend narrowed "$name [$layer_rule getWidth] to [$layer getWidth]"
    $layer_rule setWidth [$layer getWidth]
  }
}
utl::info FLW 994 "clock_trunk width [join $narrowed {, }] (dbu)"
