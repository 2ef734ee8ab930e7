source flow/common.tcl

open_stage place global.odb
run_hook scan_stitch

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  return $bterm
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  fail "only $count scan flops for $scan_chains chains"
}

# one column of flops for each chain from west to east, with lengths that
# differ by one flop at most, and each chain climbs the west half of its column
# and comes down the east half, so both ends lie near the scan pins in the south
set flops [lsort -integer -index 1 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set column [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {($length + 1) / 2}]
  set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  lappend chains [lmap flop [concat $up $down] { lindex $flop 0 }]
}

set new_nets 0
set report [open [stage_file reports scan_chains.rpt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]

  set input [port_of "$scan_in_port\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $input connect $net
  }

  foreach flop $flops {
    set shift_in [$flop findITerm SI]
    if {[$shift_in getNet] ne "NULL"} {
      $shift_in disconnect
    }
    $shift_in connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[incr new_nets]"]
      $output connect $net
    }
  }

  set output [port_of "$scan_out_port\[$chain\]"]
  if {[$output getNet] ne "NULL"} {
    $output disconnect
  }
  $output connect $net
  puts $report "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $report

remove_dead_cells
puts "scan: $count flops stitched into $scan_chains chains"

write_db [stage_file place stitched.odb]
