# ----------------------------------------------------------------
# settings_ddmc6.tcl  Layout settings of the six-channel derivative
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Floorplan: outline
# ----------------------------------------------------------------
# Derived from the derivative's first synthesis as the specification's
# outline section describes.
set die_width            3289.44
set die_height           1644.30

# ----------------------------------------------------------------
# Floorplan: macro columns and regions
# ----------------------------------------------------------------
# The columns are spread over the width that the west and east regions
# leave, and each gap keeps a blocked channel for the clock trunk and
# the north-south routes beside the macro rows.
set east_region_spread   1
set east_region_density  0.25
set column_channel       50.0
set east_unit_pattern    {^(u_packer|u_stream_fifo|u_downlink)[./]|^win_out_}
# With the gaps beside the macros open, a cell row can pass a macro's pin
# edge corner, whose NWell then leaves less than the 1.8 um of PWell that
# rule NW.b1 asks. The pin side keep-out reaches past both corners.
set macro_keepout_overhang 3.0

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
# Both resets and scan enable get planned trees, in place of the repair
# step's chains: eight loads a leaf, spread over no more than 150 um
# (width plus height), and six a stage above, which keeps each tree to
# five levels; each buffer keeps its planned size or grows
# until its loads see at most 0.5 ns; a root more than 100 um from its
# driver gets a trunk, a buffer beside the driver and repeaters no more
# than 700 um apart; and the trees are kept
# from the repair steps, which otherwise took the core reset's tree apart
# into chains of up to 45 stages.
set signal_tree_roots    {u_core_reset u_dl_reset scan_en}
set signal_tree_held_leaves {scan_en}
set signal_tree_upper_fanout   6
set signal_tree_leaf_span      150.0
set signal_tree_trunk_distance 700.0
set signal_tree_slew           0.5
set signal_tree_held           1
# Transition is repaired to 10 % below the limit, on the placement and
# again on the global routes, to leave room for the detailed routes.
set repair_design_options {-slew_margin 10}
set route_repair_design  1
# scan_en is held at 0 in the functional constraints, which would leave
# its tree out of transition repair.
set repair_free_ports    {scan_en}

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# The slowest delay cell is added, for macros that the tree reaches
# early on the longer die.
set sram_clock_drivers   {sg13g2_buf_4 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16
                          sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------
# Late change ECO
# ----------------------------------------------------------------
# Long nets of the longer die read up to a third over the ECO's own
# extraction at the sign-off's slow corner.
set eco_transition_margin 35
