# Supply pins: one shape per full met5 strap, from die edge to die edge. The grid
# generator pins only a square at each end of such a strap, and also pins the
# short straps that it adds in the bank channels, which reach no edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]

foreach net_name {vccd1 vssd1} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met5 && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "$net_name has no met5 strap from die edge to die edge"
  }

  set port [lindex [$net getBTerms] 0]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach strap [lsort -integer -index 0 $straps] {
    odb::dbBox_create $pin $met5 [$die xMin] [lindex $strap 0] [$die xMax] [lindex $strap 1]
  }
  $pin setPlacementStatus FIRM
  puts "$net_name: [llength $straps] met5 straps from die edge to die edge, one pin shape each"
}

source [file join [file dirname [info script]] floorplan_checks.tcl]
