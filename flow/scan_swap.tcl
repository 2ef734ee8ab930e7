source flow/common.tcl

open_stage floorplan power.odb
run_hook scan_swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  fail "port $scan_enable_port has no net"
}

# every flop becomes its scan twin, scan enable on SE and SI left for stitching
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.)$} [$master getName] -> flop vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# every clock gate opens in shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test [$inst findITerm SE]
  set tie [$test getNet]
  if {$tie ne $scan_enable} {
    if {$tie ne "NULL"} {
      $test disconnect
    }
    $test connect $scan_enable
  }
  incr gates
}

remove_dead_cells

# no plain flop may stay
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    fail "[$inst getName] ([$master getName]) has no scan twin"
  }
}

global_connect
puts "scan: $swapped flops swapped, $gates clock gates on $scan_enable_port"
set report [open [stage_file reports scan_swap.rpt] w]
puts $report "flops $swapped"
puts $report "clock_gates $gates"
close $report

write_db [stage_file floorplan scan.odb]
