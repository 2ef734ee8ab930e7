source flow/common.tcl

open_stage floorplan macros.odb
run_hook pins

# release 4.0 is a drop-in for 3.1, so every signal pin stands where the
# committed abstract of release 3.0 has it, on the same layer and with the
# same shape
set abstract [open views/3.0/bullhead_rte.lef]
set name ""
set shapes [dict create]
foreach line [split [read $abstract] \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set layer ""
  } elseif {[regexp {^  END } $line]} {
    set name ""
  } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
  } elseif {$name ne "" && $name ni {VDD VSS} && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    dict set shapes $name [list $layer $x1 $y1 $x2 $y2]
  }
}
close $abstract

# the shapes are made in database units from the abstract's figures, because
# a pin placed by its centre and size can come out one unit wider
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $port]} {
    fail "port $port has no pin in the abstract of release 3.0"
  }
  lassign [dict get $shapes $port] layer x1 y1 x2 y2
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
  $pin setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $shapes]} {
  fail "$placed ports placed, but the abstract of release 3.0 has [dict size $shapes] signal pins"
}
puts "pins: $placed pins placed as in release 3.0"

write_db [stage_file floorplan pins.odb]
