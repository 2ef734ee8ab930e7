# floorplan: a 1.25:1 outline of at most 21,500 um2, the largest on whole rows
# and sites (Bullhead-RTE compact derivative plan, Outline)
set die_width 163.836
set die_height 131.22

# pins: the quantizer groups spread over the north edge, each over its lane's
# half, clear of the corners and of each other by these gaps
set north_corner_gap 4.0
set north_middle_gap 4.0

# global placement at the higher density that the smaller core needs
set place_density 0.72

# spare cells: groups of this mix (1.30 um2) on a grid over the core, 80
# groups for about 1% of the standard-cell area, each group's inputs on one
# tie cell
set spare_prefix spare_
set spare_mix {
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  HB1xp67_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_groups 80
set unit_clock_gates [list $unit_gate_pattern u_axi_clock_gate.u_cell]

# the routed design is repaired to 10% inside the slew and load limits, as
# for the grade, because sign-off's extraction reads slews above the router's
set eco_slew_margin 10

# clock tree, built from buffers up to BUFx16f, because with 1.0's list the
# tree builder took 928 BUFx24 (477 um2 of tree against 387 um2 in 1.0) and
# the cell area after repair came out above 1.0's; the root stays BUFx24
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
