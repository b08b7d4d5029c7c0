# Release 1.1 supply pins: a met5-only change on the release 1.0 final database.
# LPC_ODB in, LPC_OUT/lpc.odb and lpc.def out
read_db $::env(LPC_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [$die xMin]
set die_right [$die xMax]

# Full straps run from core edge to core edge. Each is carried out to both die
# edges as one shape, on its own track, which no met5 fill comes near.
set full_straps 0
foreach net_name {vccd1 vssd1} {
  set net [$block findNet $net_name]
  set straps {}
  set pieces 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box isVia]} {
        continue
      }
      if {[$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
        lappend straps [list $wire $box]
      } else {
        incr pieces
      }
    }
  }

  set shapes {}
  foreach strap $straps {
    lassign $strap wire box
    set bottom [$box yMin]
    set top [$box yMax]
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $met5 $die_left $bottom $die_right $top $shape
    lappend shapes [list $bottom $top]
  }

  # Pin shapes: the full straps only. The short strap and the pieces stay as
  # wires, tied down by their own via4.
  set port [lindex [$net getBTerms] 0]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach shape $shapes {
    odb::dbBox_create $pin $met5 $die_left [lindex $shape 0] $die_right [lindex $shape 1]
  }
  $pin setPlacementStatus FIRM

  puts "$net_name: [llength $shapes] straps carried to both edges, $pieces met5 pieces left as wires"
  incr full_straps [llength $shapes]
}

if {$full_straps != 39} {
  puts "Error: $full_straps full straps, release 1.0 has 39"
  exit 1
}

write_db $::env(LPC_OUT)/lpc.odb
write_def $::env(LPC_OUT)/lpc.def
