# ----------------------------------------------------------------
# settings_ddmc6_140m.tcl  Layout settings of the 140 MHz speed grade
# ----------------------------------------------------------------

# The grade keeps the derivative's die, pins, macro rows and power grid,
# so its settings start from the derivative's.
source [file join [file dirname [file normalize [info script]]] settings_ddmc6.tcl]

# ----------------------------------------------------------------
# Floorplan: utilization
# ----------------------------------------------------------------
# The die is held from release 1.1. The grade keeps the 53 % target and
# may grow to 56 % for repair, faster adders and registers.
set target_utilization   0.53
set utilization_window   0.03

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
# The flight limit of 0.9 ns: long nets read up to a fifth over the
# router's estimate on the sign-off's extraction at the slow corner.
set repair_design_options {-slew_margin 20}

# The core reset tree's top net ran 4.2 mm from its root buffer to six
# loads up to 1.34 mm away, and read 0.339 of the supply at the noise
# check after three routing rules had been tried on it (specification,
# section 10). It is split by repeaters instead, one on each branch
# longer than 700 um, which keeps the tree within its 8 stages. Split at
# 400 um on every upper net of all three trees, the top net read 0.275
# at most, but the trees grew to 10 to 12 stages.
set signal_tree_repeat_distance 700.0
set signal_tree_repeat_level    5
set signal_tree_repeat_roots    {u_core_reset}

# The reset ports' segments are planned with their pins: each reset
# synchronizer and its test bypass stand in the row next to its port's
# pin. Run r19 left them where placement put them, up to 600 um from the
# pin, with their two stages 600 um apart and the port segments built by
# repair (four cells on rst_core_n, eight on rst_dl_n).
set port_segment_cells {rst_core_n u_core_reset rst_dl_n u_dl_reset}
# rst_dl_n's pin lies under the east units region, and the legalizer
# keeps every cell outside the region's group out of it. In run r22 the
# first legalization of placement, and after the put-back the tree
# builder, moved the downlink's synchronizer and bypass to the region's
# west edge, 370 um from the pin, where the port's input buffer, the
# synchronizer's output buffers and its tie cell had been placed. They
# join the group at the end of placement, and those cells come back with
# them.
set port_segment_region 1

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# The read path closes only with the macro clocks 0.75 to 0.9 ns ahead
# of their capture registers as the timer sees them at the slow corner.
# The lead is aimed inside that window and measured against the
# earliest capture register, which needs a feed near the tree's root.
set sram_clock_lead         0.85
set sram_clock_lead_bounds  {0.75 0.9}
set sram_clock_lead_capture 1
set sram_clock_feed_levels  8
set sram_clock_lead_passes  4
# A driver on the root net moves every register's clock with its load,
# and with it the other macros' leads, so a driver hangs there only
# through a chain of repeaters (below), whose first is a small load.
set sram_clock_feed_exclude {^(clk_core|clknet_0_clk_core)$}
# A driver hung on a far feed stretches an upper tree net: run r22's
# second-level net ran 3.5 mm to three east macro clock drivers and read
# 0.393 of the supply. A driver more than 600 um from every pin of a feed
# is fed from it through a chain of repeaters, and the lead plan weighs
# the chain's delay with the feed and the driver.
set sram_clock_stub_limit   600.0
set sram_clock_chain_cells  {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
# The chain's repeaters stand up to 750 um apart. At 480 um the westmost
# macro's lead stayed at 0.72 ns with the fastest chain and driver
# (run r28), since a stage costs more than the wire it saves.
set sram_clock_chain_segment 750.0
# Setup is repaired with room for what the detailed routes and the
# sign-off's extraction take: 0.1 ns at the slow corner on this die.
set setup_repair_options    {-setup_margin 0.15}
# Clock nets above the leaves at three times the least spacing from the
# tree on. Twice the spacing left a feed of two macro clock drivers, which
# runs 1.4 mm, at 0.331 of the supply, and twice the width as well made
# the tree so much faster that a western macro's lead fell to 0.53 ns.
# The router has no supply shields, so spacing stands alone.
set clock_net_spacing    "*3"
# A clock tree buffer that its net reaches only round a macro moves to a
# net of its level on its own side, from the third level down: run r22
# had a seventh-level net of 1.3 mm round the east macro stack, for loads
# 0.7 mm apart, at 0.340 of the supply.
set clock_macro_reparent_level 3
# The same for the reset and scan enable trees, whose placement stays as
# it is: run r22's scan_en tree had a second-level net with six loads
# above the east macro stack and one below it, whose 1.9 mm of wire read
# 0.308 of the supply, and 0.353 in a trial layout of run r28.
set signal_tree_macro_reparent 1
# The scan enable tree's top net runs from its root buffer, in the
# column gap west of the east macros, to loads 1.1 mm west and 0.8 mm
# east of it. Its two east loads lie on both sides of the east macro
# stack, and the router took the wire to the farther one round the stack
# through the east units region: 4.1 kohm, and 1.14 ns of transition at
# the slow corner on the sign-off's extraction (run r30). Those loads get
# a second root buffer beside them, in parallel with the first on its
# trunk net, which adds no stage to a tree already at its 8 (0.30 ns in
# trial C8 of run r28).
set signal_tree_split_roots {scan_en}
# The macro clock feed chains' nets are clock nets above the leaves too.
set clock_net_pattern    {^(clk_core|clk_dl|clknet_[0-9]+_.*|clknet_feed[0-9]+)$}

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
# The scan enable tree went over the coupling noise limit on every
# fresh layout of releases 1.0 and 1.1, so the upper nets of it and of
# both reset trees take the rule that cured release 1.1.1 from the
# first global route.
set quiet_net_spacing    "*3"
# The core reset tree's top net still read 0.381 of the supply on the
# router's extraction at three times the spacing: its couplings across
# layers stay, and 0.9 kohm of holding resistance, mostly wire, turns
# them into a glitch. The nets near the roots are drawn twice as wide,
# which brought it to 0.32 to 0.34 from one layout to the next; three
# times the width gave no less, since the couplings across layers grow
# with the width as the resistance falls.
set quiet_top_rule       {-width *2 -spacing *3}
# The scan enable tree's trunk nets take that rule too. With the second
# root buffer its last trunk net runs 1.05 mm, and at the least spacing
# it read 0.343 of the supply at the noise check (a trial of run r28).
set quiet_top_pattern    {^((u_core_reset|u_dl_reset|scan_en)_tree([4-9]|[1-9][0-9])|scan_en_trunk)_.*$}
# A leaf that repair has stretched past its planned span (a reset leaf
# reached 460 um) takes the spacing too.
set quiet_leaf_span      250.0

# ----------------------------------------------------------------
# Closing ECO
# ----------------------------------------------------------------
# The last violations are repaired on the routed layout. The sign-off's
# slow corner read the worst setup paths about 0.06 ns below the
# router's extraction, and the macro leads drift by up to a tenth of a
# nanosecond from the global routes to the routed wires.
set eco_setup_margin      0.1
set eco_macro_lead_window {0.77 0.88}
# On the routed wires the ECO only resizes macro clock drivers. A feed
# move reroutes an upper clock net: in development layouts a driver moved
# onto a first-level net shifted the other lead on it from 0.83 to
# 0.46 ns, and three rounds of moves between second- and third-level nets
# swung the leads from 0.72 to 1.28 ns and ended with one at 0.39 ns and
# hold at -0.02 ns.
# Each round repairs hold again, since a macro's clock that moves moves
# the hold checks into the macro.
set eco_lead_feed_moves   0
set eco_lead_hold_repair  1
# A lead over the window with the slowest driver (a development layout had
# one at 0.925 ns behind sg13g2_dlygate4sd3_1) gets a delay cell in series
# on the macro's own clock net, which moves no other lead.
set eco_lead_series_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_buf_1 sg13g2_buf_2}
# No repair step treats clock nets. A development layout had two macro
# drivers hung on a long feed at the routing stage, whose loads read
# 0.94 ns against the limit of 0.9 on the sign-off's extraction. The
# closing ECO, which reads that extraction, counts such a feed as out of
# its window and resizes the drivers on it. Held at the earlier
# stages, on their estimates, the same guard left a lead at 0.54 ns.
set eco_lead_slew_limit   0.88
