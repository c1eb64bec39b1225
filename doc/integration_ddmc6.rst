=================================================
Hambledon-DDMC six-channel derivative integration
=================================================

1 Block
=======

``ddmc6`` is the six-channel derivative of the block ``ddmc``. Its top cell
and module are still named ``ddmc``, with ``NUM_CHANNELS`` = 6, and it holds
twelve RM_IHPSG13_2P_512x32_c2_bm_bist macros. The interface specification,
clocks, modes, port budgets and test structure are those of release 1.0 at
six lanes, and the integration notes of release 1.0 hold for it except where
this document differs. Both revisions, base and flight, are delivered as for
release 1.0, the flight revision made by the same timing ECO on the routed
base database.

2 Differences from release 1.0
==============================

The differences that the chip sees are listed below.

=====================  ===============================  ==================================
Item                   Release 1.0 (``ddmc``)           Derivative (``ddmc6``)
=====================  ===============================  ==================================
channels               5                                6
macros                 10                               12
die (um)               3,009.60 x 1,504.44              3,289.44 x 1,644.30
die area (um2)         4,527,763                        5,408,826
core (um)              2,978.88 x 1,489.32              3,258.72 x 1,629.18
``cor_valid``          5 bits                           6 bits
``cor_data``           160 bits                         192 bits
``win_valid``          5 bits                           6 bits
``win_delay``          120 bits                         144 bits
``win_doppler``        120 bits                         144 bits
signal pins            500                              582
supply stripes         TopMetal1, 6 um, 60 um pitch     the same over the longer die
=====================  ===============================  ==================================

The two blocks share a top cell name, so a chip uses one or the other.

3 Pins
======

Pins keep release 1.0's layers, pitches and order: Metal3 at 1.68 um on the
west and east edges and Metal2 at 1.92 um on the south edge, each lane
together, lane 0 at the north end, each bus from its most significant bit at
the north. The positions below are pin centres from the derivative's
floorplan, and both revisions have the same pins. y is measured from the
south edge and x from the west edge.

=====  ================  ==========================  ====================
Lane   First pin         Then, north to south        y (um)
=====  ================  ==========================  ====================
0      ``cor_valid[0]``  ``cor_data[31:0]``          1,313.34 to 1,259.58
1      ``cor_valid[1]``  ``cor_data[63:32]``         1,257.90 to 1,204.14
2      ``cor_valid[2]``  ``cor_data[95:64]``         1,202.46 to 1,148.70
3      ``cor_valid[3]``  ``cor_data[127:96]``        495.60 to 441.84
4      ``cor_valid[4]``  ``cor_data[159:128]``       440.16 to 386.40
5      ``cor_valid[5]``  ``cor_data[191:160]``       384.72 to 330.96
=====  ================  ==========================  ====================

The east edge holds the window updates and the map stream.

==========  ================  ==========================================================  ====================
Group       First pin         Then, north to south                                        y (um)
==========  ================  ==========================================================  ====================
lane 0      ``win_valid[0]``  ``win_delay[23:0]``, ``win_doppler[23:0]``                  1,353.66 to 1,273.02
lane 1      ``win_valid[1]``  ``win_delay[47:24]``, ``win_doppler[47:24]``                1,271.34 to 1,190.70
lane 2      ``win_valid[2]``  ``win_delay[71:48]``, ``win_doppler[71:48]``                1,189.02 to 1,108.38
lane 3      ``win_valid[3]``  ``win_delay[95:72]``, ``win_doppler[95:72]``                535.92 to 455.28
lane 4      ``win_valid[4]``  ``win_delay[119:96]``, ``win_doppler[119:96]``              453.60 to 372.96
lane 5      ``win_valid[5]``  ``win_delay[143:120]``, ``win_doppler[143:120]``            371.28 to 290.64
map stream  ``dl_valid``      ``dl_first``, ``dl_last``, ``dl_ready``, ``dl_data[63:0]``  288.96 to 176.40
==========  ================  ==========================================================  ====================

The south edge pins are listed below from west to east.

=========================================  =====================
Pins, west to east                         x (um)
=========================================  =====================
``rst_core_n``, ``clk_core``               2,098.56 to 2,100.48
``clk_dl``, ``rst_dl_n``                   3,113.76 to 3,115.68
``scan_en``, ``test_mode``                 3,117.60 to 3,119.52
``scan_in[i]``, ``scan_out[i]``, i = 0..7  3,121.44 to 3,150.24
=========================================  =====================

4 Macros
========

The macros stand in four rows of three columns. Their lower left corners are
given below, in um from the die's lower left corner.

======  =============================  ========  ===========  ===========
Row     Contents                       y         Orientation  x of columns
======  =============================  ========  ===========  ===========
1       half 0 of lanes 0, 1, 2        1,416.97  N            115.20, 1,209.60, 2,304.00
2       half 1 of lanes 0, 1, 2        825.15    FS           the same
3       half 0 of lanes 3, 4, 5        599.38    N            the same
4       half 1 of lanes 3, 4, 5        7.56      FS           the same
======  =============================  ========  ===========  ===========

5 Supplies
==========

The supply pins are the TopMetal1 stripes, as in release 1.0, repeated over
the longer die. The chip feeds every stripe from its TopMetal2 grid. The
sign-off IR figures of both revisions are in the run record of run r13, and
the chip must hold the stripes within 2% of 1.2 V less the block's own drop,
as for release 1.0.

6 Release 1.1.1
===============

Release 1.1.1 is a metal-only revision of both revisions of release 1.1.
The nets whose coupling noise was over the limit of 0.40 of the supply
(specification, section 9.5) are rerouted at three times the least spacing,
and the router moved some of their neighbours to make room. Everything else
is as in release 1.1, and the chip sees the items below.

==============================  ==================================================
Item                            Release 1.1.1 against release 1.1
==============================  ==================================================
GDS                             wiring of the rerouted nets on Metal2 to Metal5;
                                every other layer unchanged
rerouted nets, base             2 ``scan_en`` tree nets and 51 neighbours
rerouted nets, flight           1 ``scan_en`` tree net and 13 neighbours
SPEF                            new extraction; nets beside or across the
                                rerouted wiring differ (2,699 base and 1,892
                                flight, 1,079 and 635 of them by more than 0.1%
                                of their capacitance)
Liberty timing models           written again from the new parasitics
hand-off SDC                    the same constraints; port delays that follow
                                the clock tree's latency move by 0.1 ps
netlist                         unchanged (byte-equal)
cells, places, fill             unchanged
LEF                             unchanged (byte-equal)
pins, outline                   unchanged
supply stripes, clock tree      unchanged cells and supplies
==============================  ==================================================

The comparisons are between the hand-off folders of runs r13 and r15. A
chip that has integrated release 1.1 takes the new GDS, SPEF, timing models
and constraint files, and keeps its netlist, pin plan and floorplan. The two
releases share the top cell name ``ddmc``, so a chip uses one or the other.

7 Speed grade at 140 MHz (releases 1.2, 1.2.1 and 1.2.2)
=========================================================

``ddmc6_140m`` is the six-channel derivative with its core clock at 140 MHz,
laid out afresh from its own synthesis to the flight targets (hold
uncertainty 60 ps, maximum transition 0.9 ns). Its top cell and module are
still named ``ddmc``, so a chip uses it in place of release 1.1 or 1.1.1. It
drops into the same chip floorplan: the sign-off holds its pins, pin order
and outline against release 1.1's final base layout. The table gives what
the chip sees.

==============================  ==================================================
Item                            Speed grade against release 1.1
==============================  ==================================================
die, outline                    unchanged, 3,289.44 x 1,644.30 um
pins, pin order                 unchanged (frozen check of runs r19 and r22)
LEF pin geometry, power pins    unchanged: the size and all 584 pins, ``VDD`` and
                                ``VSS`` included, have the same direction, use,
                                layers and rectangles (``runs/lef_pins.py`` on the
                                views of run r15 and of runs r19 and r22); 582
                                pins' antenna figures follow the new wiring
supply stripes                  unchanged, TopMetal1
core clock                      140 MHz (7.142 ns) in place of 115 MHz
port budgets                    unchanged in nanoseconds
netlist                         new (40,676 logic cells from its own synthesis)
GDS                             new cells, places and wiring
SPEF                            new extraction
Liberty timing models           new, at 140 MHz
hand-off SDC                    the same constraints at the grade's period and
                                flight targets
power on the workload           109.0 mW in run r22 (release 1.1: 86.0 mW)
==============================  ==================================================

A chip that has integrated release 1.1 keeps its pin plan and floorplan,
and takes the new netlist, GDS, SPEF, timing models and constraint files, and
its own timing at the new core clock. The grade's downlink and scan clocks are
those of release 1.1.

Release 1.2.1 is a new layout of the grade, and replaces release 1.2 whole.
Its die, outline, pins, pin order, LEF pin geometry and power pins are those
of releases 1.1 and 1.2: ``runs/lef_pins.py`` finds the size and all 584
pins equal against release 1.1.1's base views (run r26) and against release
1.2's (run r22), with only the antenna figures changed. The netlist is the
same synthesis, but its clock tree carries 20 repeaters on the macro clock
feeds, eight clock and four reset and scan_en tree buffers have moved, and its repair buffers differ, so the
netlist, GDS, SPEF and timing models are new. The constraints and clocks
are those of release 1.2, and power on the workload is 109.3 mW (run r31).

Release 1.2.2 is a new layout of the grade, and replaces release 1.2.1
whole. Its die, outline, pins, pin order, LEF pin geometry and power pins
are those of releases 1.1, 1.2 and 1.2.1: ``runs/lef_pins.py`` finds the
size and all 584 pins equal against release 1.1.1's base views (run r26) and
against release 1.2.1's (run r31), with only the antenna figures changed
(582 and 485 pins). The netlist is the same synthesis; ``rst_dl_n``'s input
buffer and reset synchronizer now stand at its pin, the ``scan_en`` tree has
a second root buffer, its clock tree carries 22 repeaters on the macro clock
feeds, and its repair buffers differ, so the netlist, GDS, SPEF and timing
models are new. The constraints and clocks are those of release 1.2, and
power on the workload is 109.3 mW (run r34). The asynchronous path from
``rst_dl_n`` to the downlink's reset synchronizer is the port's input buffer
and the bypass multiplexer.
