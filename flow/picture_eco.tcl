# boxes for the picture of release 1.1's routed database: die, macros, the cells that release 1.0 had,
# the cells that the ECO added (copied cones and hold cells), and the wire of every net that the ECO routed
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set boxes [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set handle [open $::env(PICTURE_ROUTED)]
set routed [lsearch -all -inline -not [split [string trim [read $handle]] \n] ""]
close $handle
if {[llength $routed] == 0} {
  error "no routed nets in $::env(PICTURE_ROUTED)"
}

# the cells that the ECO added: in the final DEF and not in release 1.0's
set handle [open $::env(PICTURE_ADDED)]
set added [dict create]
foreach name [split [string trim [read $handle]] \n] {
  if {$name ne ""} {
    dict set added $name 1
  }
}
close $handle
if {[dict size $added] == 0} {
  error "no added cells in $::env(PICTURE_ADDED)"
}

set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $added $name] && [string match "eco_framing_*" $name]} {
    set kind cone_cells
  } elseif {[dict exists $added $name]} {
    set kind hold_cells
  } else {
    set kind release_1.0_cells
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set segments 0
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set rect [$shape cget -shape]
      if {![$rect isVia]} {
        puts $boxes "routed_wire [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        incr segments
      }
    }
  }
  odb::delete_dbWirePathShape $shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
}
close $boxes
puts "picture: [dict get $counts] ; $segments wire segments of [llength $routed] routed nets"
