source flow/common.tcl

open_stage floorplan pins.odb
run_hook power

# well taps, also at the ends of every row piece
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with rails on M1 and M2 and the M8 and M9 mesh whose straps are the
# block pins. The rails run parallel to M8, so M5 straps join the two.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $strap_width_mesh -pitch $strap_pitch_mesh -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_width_mesh -pitch $strap_pitch_mesh -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# V6 and V8 cuts break the deck's spacing at the default array pitch. The
# stack from M5 to M8 keeps to four rows, because its M6 landing is as tall as
# the array and M6 may be at most 0.64 um wide across its direction.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid with M5 over the M4 supply rails of every bank and buffer, up to the
# mesh. Its halo is half the rows' keep-out, so the rail next to a macro still
# meets a core strap.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $bank_master $transpose_master] \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $strap_width_m5 -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows

pdngen

# every supply pin must reach the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [stage_file reports power_grid_$net.rpt]} message]} {
    fail "supply net $net is not connected: $message"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
  }
}

write_db [stage_file floorplan power.odb]
