# release 2.3: the settings of release 2.1, its spare cells, and no scan flop of the x4 size
source flow/settings_1300lp.tcl

# repair takes no SDFHx4 flop: its clock pin has a third more capacitance than the x1's, and on the workload
# the 385 that repair put into the lanes of release 2.3's first layout drew 3.6 uW each against 0.9 uW for
# an x1, 1.4 mW in all, where gate sizing buys the same slack for less
set layout_dont_use {SDFHx4_ASAP7*}

# clock tree: the first buffer behind each clock gate is picked by its load from these, and the tree is
# balanced with it, in place of release 2.1's BUFx24 swapped for a BUFx8 or BUFx12 once the tree was built
unset clock_gated_root_buffers
set clock_root_choices {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# a clock gate in front of a tree buffer is an x1: it drives that one input alone
set clock_buffered_gate ICGx1_ASAP7_75t_R

# setup is repaired on the global routes alone: behind the tree, on the placement's wires, the repair sized
# 23,901 cells together for 242 failing ends, most of them on paths that met
set setup_repair_after_tree 0

# spare groups: the cells of one group, each with the tie cell that holds its inputs; the flop is on the
# nearest ungated leaf of the clk_core tree and in the chain of the nearest flop of clk_core. No cell of the
# xp or x1p sizes, which the flow keeps from synthesis and repair for their pin access
set spare_group {
  {TIELOx1_ASAP7_75t_R tie}
  {SDFHx1_ASAP7_75t_R flop}
  {INVx1_ASAP7_75t_R low}
  {INVx1_ASAP7_75t_R low}
  {BUFx2_ASAP7_75t_R low}
  {BUFx2_ASAP7_75t_R low}
  {XOR2x2_ASAP7_75t_R low}
  {XNOR2x2_ASAP7_75t_R low}
  {OA21x2_ASAP7_75t_R low}
  {OAI21x1_ASAP7_75t_R low}
  {AO22x1_ASAP7_75t_R high}
  {TIEHIx1_ASAP7_75t_R tie}
  {NAND2x1_ASAP7_75t_R high}
  {NAND2x1_ASAP7_75t_R high}
  {NOR2x1_ASAP7_75t_R low}
  {NOR2x1_ASAP7_75t_R low}
  {NAND3x1_ASAP7_75t_R high}
  {NOR3x1_ASAP7_75t_R low}
  {AND2x2_ASAP7_75t_R high}
  {AND2x2_ASAP7_75t_R high}
  {OR2x2_ASAP7_75t_R low}
  {AO21x1_ASAP7_75t_R high}
  {AO21x1_ASAP7_75t_R high}
  {AOI21x1_ASAP7_75t_R high}
  {AOI22x1_ASAP7_75t_R high}
}

# groups on a checkerboard of this spacing (um), so that a site is at most one spacing from a group's
# centre along the wires; each cell of a group takes the free site nearest to the group's point within the
# search distance (um), and sites still farther than the distance (um) from a whole group get groups of
# their own
set spare_spacing 16.2
set spare_search 6.0
set spare_distance 20.0

# a spare flop in every second group only, since each costs about 2.8 uW of clock power on its leaf
set spare_flop_every 2
