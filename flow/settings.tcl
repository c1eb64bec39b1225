# ----------------------------------------------------------------
# settings.tcl  Layout settings of the ddmc block by stage
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------
set design_name          ddmc
set platform_dir         $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir             $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master          RM_IHPSG13_2P_512x32_c2_bm_bist
set site_name            CoreSite
set thread_count         4

set tech_lef             $platform_dir/lef/sg13g2_tech.lef
set cell_lef             $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef             $sram_dir/lef/$sram_master.lef
set slow_libs            [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                               $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs            [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                               $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_libs             [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                               $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# Asynchronous inputs bounded by set_max_delay in place of an input delay
set max_delay_inputs     {rst_core_n rst_dl_n}

# Lane macros are found by master and by this name pattern, which
# gives the lane index and the half; the database may escape brackets.
set sram_name_pattern    {gen_lane\\?\[([0-9]+)\\?\][./]u_lane[./]u_half([01])(?:$|[./])}
set lane_name_pattern    {^gen_lane\\?\[([0-9]+)\\?\][./]}

# ----------------------------------------------------------------
# Floorplan: outline
# ----------------------------------------------------------------
# The outline was frozen with the RTL. Its derivation stands in the
# specification, and the floorplan stops when the netlist no longer
# fits the target utilization inside it.
set die_width            3009.60
set die_height           1504.44
set core_margin_x        15.36
set core_margin_y        7.56
set target_utilization   0.53
set utilization_window   0.02
# Tree and repair add 15 to 20 % of cell area on this kit in general.
# On this block the first routed layout grew 12 % over the scan
# netlist, and the fit is judged with that figure.
set cell_growth          0.12
set outline_ratio        2.0
set row_height           3.78
set site_width           0.48

# ----------------------------------------------------------------
# Floorplan: macro rows, bands and regions
# ----------------------------------------------------------------
set column_gap           50.0
# Rows 2 and 3 face each other with pinless edges whose Metal2
# obstructions reach 0.03 um from the edge, so they stay apart.
set middle_row_gap       6.0
set min_middle_row_gap   5.0
set min_band_height      150.0
set west_region_min      100.0
set west_region_max      300.0
set west_region_density  0.45
set min_east_region      150.0
set macro_halo           2.0
set macro_pin_keepout    5.0
set macro_keepout_overhang 0.0
# Columns packed from the west with gaps of column_gap, all of each gap
# blocked beside the macro rows
set east_region_spread   0
set column_channel       0

# ----------------------------------------------------------------
# Floorplan: tracks and pins
# ----------------------------------------------------------------
# Tracks on the cells' grid (0.48 across, 0.42 along the rows) in
# place of the platform's, which miss it.
set track_pitch_x        0.48
set track_pitch_y        0.42
set track_layers         {Metal1 Metal2 Metal3 Metal4 Metal5}
set side_pin_layer       Metal3
set south_pin_layer      Metal2
set side_pin_pitch       1.68
set south_pin_pitch      1.92

# ----------------------------------------------------------------
# Floorplan: power grid
# ----------------------------------------------------------------
set rail_width           0.44
set block_supply_layer   TopMetal1
set stripe_width         6.0
set stripe_pitch         60.0
set stripe_offset        15.0
set sram_strap_layer     Metal5
set sram_strap_width     2.0
set sram_strap_pitch     20.0
set sram_strap_offset    5.0

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
set scan_chain_count     8
set scan_flop_map        {sg13g2_dfrbp_1   sg13g2_sdfrbp_1
                          sg13g2_dfrbp_2   sg13g2_sdfrbp_2
                          sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
                          sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2}
set scan_lockup_master   sg13g2_dllrq_1
set tie_high_master      sg13g2_tiehi
set tie_low_master       sg13g2_tielo
set tie_separation       1.0
set scan_clock_order     {clk_core clk_dl}
set scan_out_gate_master sg13g2_and2_1
set scan_out_gate_data   A
set scan_out_gate_enable B
set scan_out_gate_output X
set scan_out_buffer_master sg13g2_buf_2
set scan_column_width    120.0

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
# Reset and scan enable trees are left to the repair step unless roots
# are named here.
set signal_tree_roots    {}
set signal_tree_fanout   8
set signal_tree_leaf_master   sg13g2_buf_4
set signal_tree_branch_master sg13g2_buf_8
set signal_tree_root_master   sg13g2_buf_16
set signal_tree_held_leaves   {}
# Loads a stage above the leaves; the distance from a root's driver past
# which the root gets a trunk, and the longest wire between the trunk's
# repeaters (0: no trunks)
set signal_tree_upper_fanout  8
# Widest spread of a leaf buffer's loads, width plus height (0: any)
set signal_tree_leaf_span     0
set signal_tree_trunk_start   100.0
set signal_tree_trunk_distance 0
# Ports and the cells (an instance name prefix) placed beside their pins
# ahead of global placement, such as a reset synchronizer ({} none)
set port_segment_cells {}
# Whether those cells, where a region covers them, join its group at the
# end of placement and take the port's input buffer, the buffers that
# they drive and their tie cells with them (0: they stay in no group)
set port_segment_region 0
# Longest wire from an upper net's driver to a pin, past which the net
# gets repeaters, the lowest level whose output nets are so split (0: no
# repeaters), and the trees that get them
set signal_tree_repeat_distance 0
set signal_tree_repeat_level    2
set signal_tree_repeat_roots    {}
# Planned transition at the trees' loads, for which each buffer is sized
# from signal_tree_sizes (0: no sizing), and whether the trees' cells and
# nets above the leaves are kept from the repair steps
set signal_tree_slew          0
set signal_tree_sizes         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set signal_tree_held          0
# Transition repair works to the limit itself unless a margin is given,
# and runs once more on the global routes if asked.
set repair_design_options {}
set route_repair_design  0
# Ports under case analysis whose nets transition repair still treats
set repair_free_ports    {}
# Lane logic is held near 45 % of its band section so that the late
# change's hold buffers and resized drivers find room beside the pins.
set place_density        0.45
set place_seed           1

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
set cts_buffer_list      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
# The kit's fanout limit of 8 binds the clock tree too.
set cts_cluster_size     8
set cts_cluster_diameter 60
# Port registers must sit within 500 ps of the mean arrival, and the
# tree builder spends skew on timing unless it is bounded.
set cts_max_skew         0.25
# The macro clock pins lead the lane registers by 0.3 to 0.5 ns, for
# read-path setup and hold room at the macro inputs. Their drivers aim
# at the middle of that window.
set sram_clock_lead      0.4
set sram_clock_lead_window 0.05
# Window that the finished layout's leads must keep at the slow corner
set sram_clock_lead_bounds {0.3 0.5}
# The lead is taken against the lane registers' mean arrival unless it
# is to be judged, as the read path's setup sees it, against the
# earliest capture register with derates. The feed may sit so many
# levels above the leaf net.
set sram_clock_lead_capture 0
set sram_clock_feed_levels 3
# Setup slack that a lead taken against the capture registers must leave
# on the read path
set sram_read_margin       0.1
# Transition at the loads of a macro clock driver's feed and clock net
# past which a feed or driver is not chosen (0: not judged)
set sram_clock_slew_limit  0
# Rounds of driver changes on the global routes, and tree nets that no
# macro clock driver may hang on
set sram_clock_lead_passes 1
set sram_clock_feed_exclude ""
# A macro clock driver farther than this from every pin of its feed is
# fed through a chain of repeaters of one of these cells, each net of the
# chain within the limit (um; 0: no chains, the driver hangs on the feed)
set sram_clock_stub_limit  0
set sram_clock_chain_cells {sg13g2_buf_16 sg13g2_buf_8}
# Longest wire between two of a chain's repeaters (um; 0: the stub limit)
set sram_clock_chain_segment 0
set sram_clock_drivers   {sg13g2_buf_4 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16
                          sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
# Hold into the macros needs this margin at the slow corner.
set hold_margin          0.1
# Options of setup repair after the tree and on the global routes
set setup_repair_options {}
# Spacing rule of the clock nets above the leaves, given from the tree
# step on, as a multiple of the least spacing (empty: the tree builder's
# own rule on its root nets alone)
set clock_net_spacing    ""
set clock_net_width      ""
# Rule of those clock nets whose pins spread wider than the span
# (width plus height, um), whose holding resistance is mostly wire
# (empty: none)
set clock_long_rule      ""
set clock_long_span      800.0
set clock_net_pattern    {^(clk_core|clk_dl|clknet_[0-9]+_.*)$}
# Clock tree levels from which a buffer that its net reaches only round a
# macro moves to a net of its level on its own side (0: none), and
# whether the reset and scan enable trees' loads do the same
set clock_macro_reparent_level 0
set signal_tree_macro_reparent 0
# Trees whose top net's loads farther than the distance from the root
# buffer, on the side of its feed, move to a second root buffer beside
# them on the same feed ({} none)
set signal_tree_split_roots    {}
set signal_tree_split_distance 700.0

# ----------------------------------------------------------------
# Late change ECO
# ----------------------------------------------------------------
# Transition is repaired this many percent below the ECO's limit.
set eco_transition_margin 20
# Setup is repaired to this margin on the ECO's own extraction, and
# macro clock leads outside this window are trimmed (empty: neither)
set eco_setup_margin      ""
set eco_macro_lead_window ""
set eco_lead_rounds       3
# Transition at the loads of a macro clock driver's feed and clock net
# past which the closing ECO chooses no feed or driver (0: not judged)
set eco_lead_slew_limit   0
# Whether the closing ECO's rounds on the routed wires may move a macro
# clock driver to another feed, or only resize it, and whether each round
# repairs hold again
set eco_lead_feed_moves   1
set eco_lead_hold_repair  0
# Delay cells that the closing ECO may put in series between a macro
# clock driver and the macro, for a lead over its window ({} none)
set eco_lead_series_cells {}


# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
set min_routing_layer    Metal2
set max_routing_layer    Metal5
# Spacing rule of the quiet nets above the trees' leaves, given in the
# routing step (empty: none)
set quiet_net_spacing    ""
set quiet_net_pattern    {^(scan_en|rst_core_n|rst_dl_n|(scan_en|u_core_reset|u_dl_reset)_tree([2-9]|[1-9][0-9])_.*)$}
# Width and spacing rule of the longest quiet nets near the tree roots,
# whose holding resistance is mostly wire (empty: none)
set quiet_top_rule       ""
set quiet_top_pattern    {^(u_core_reset|u_dl_reset|scan_en)_tree([4-9]|[1-9][0-9])_.*$}
# Leaf nets of those trees wider than this (width plus height, um) take
# the quiet spacing too (0: none)
set quiet_leaf_span      0
set quiet_leaf_pattern   {^(u_core_reset|u_dl_reset|scan_en)_tree1_.*$}
# Metal2 carries the pin access and the macro escapes, so it keeps
# the most room for the detailed router.
set layer_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set filler_masters       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------
# A derivative's own settings follow and replace those above
if {[info exists ::env(BLOCK_SETTINGS)] && $::env(BLOCK_SETTINGS) ne ""} {
  source $::env(BLOCK_SETTINGS)
}
