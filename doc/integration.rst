================================
Hambledon-DDMC integration notes
================================

1 Block
=======

``ddmc`` is one flat hard block with ten RM_IHPSG13_2P_512x32_c2_bm_bist
macros and five reflection channels (``NUM_CHANNELS`` = 5). Its outline is
3,009.60 um west to east by 1,504.44 um south to north. The correlator array
connects on the west edge, the replica generator and the downlink formatter on
the east edge, and clocks, resets and test on the south edge. Signals use
Metal1 to Metal5, and the supply pins are on TopMetal1. TopMetal2 is free for
the chip.

2 Revisions
===========

The block is delivered in two revisions. The flight revision is the base
revision's routed database with a timing ECO for the late change of hold
uncertainty and maximum transition. RTL, macros, pins, outline, power grid and
clock tree are the same in both. The revisions differ as listed below.

=========================  ==============================  ===============================
Item                       Base (engineering model)        Flight
=========================  ==============================  ===============================
layout                     routed base database            base database with the ECO
hold uncertainty           40 ps                           60 ps
maximum transition         1.2 ns                          0.9 ns
setup uncertainty          0.26 ns                         0.26 ns
sign-off                   SIGNOFF PASS (run r06)          SIGNOFF PASS (run r06)
placed instances           45,311 (run r06)                45,536 (run r06)
hold buffer share          0.51 % of cell area (run r06)   0.70 % of cell area (run r06)
=========================  ==============================  ===============================

Every hand-off file differs between the revisions except the pin geometry.
The flight netlist, GDS, parasitics and timing models contain the ECO's cells
and wires, and its constraints carry the flight values of hold uncertainty
and maximum transition as written numbers.

3 Hand-off files
================

``make views`` writes both hand-off folders, ``views-base`` and ``views-eco``
write one each. The base folder is ``build/ddmc/views`` and the flight folder
``build/ddmc-eco/views``. Both hold the files below.

=========================  =====================================================
File                       Contents
=========================  =====================================================
``ddmc.gds``               layout, cells and macros merged
``ddmc.lef``               abstract with pins, obstructions and supply pins
``ddmc.v``                 final netlist, fill cells left out
``ddmc_slow.lib``          timing model at 1.08 V, 125 C
``ddmc_typ.lib``           timing model at 1.20 V, 25 C
``ddmc_fast.lib``          timing model at 1.32 V, -40 C (macros at -55 C)
``ddmc_slow.spef``         parasitics for the slow corner
``ddmc_fast.spef``         parasitics for the fast corner
``ddmc_MODE_CORNER.sdc``   constraints of mode ``func`` or ``shift`` at one corner
``signoff_report.json``    sign-off report of this layout
``signoff_summary.txt``    verdict, checks and figures of that report
``hold_share.rpt``         hold buffer share of the cell area
``eco_changes.rpt``        added, resized and moved cells (flight folder only)
``README.txt``             file list of the folder
``SHA256SUMS``             sha256 of every file
=========================  =====================================================

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without the port driving cells. The platform
has one set of extraction rules, so both SPEF files hold the same nominal
extraction, and the corners differ only in their cell models. The typical
corner reads the slow file. The sign-off extracted its own parasitics for
each corner, so its slack can differ slightly from a timer that reads these
files.

The constraints stand alone. They source no file and call no procedure, and
every port delay is a number counted from the block's clock port. The project
constraints count the port budgets of section 8 from the mean clock arrival at
the block's registers, so the hand-off files add that arrival to each input
budget and take it from each output budget. The arrival differs by corner,
which is why each corner has its own file. Clocks are propagated, and every
timing exception keeps its written reason as a comment. The sign-off report in
each folder is taken from ``SIGNOFF_DIR`` (base) and ``ECO_SIGNOFF_DIR``
(flight), and ``make views`` stops if that report was not run on the folder's
final DEF.

``make views_check`` reads the views back in fresh sessions. It compares the
LEF pins, sides and layers with the final DEF, links the netlist against the
kit and macro models, requires an arc on every signal port of each timing
model, and reads each constraint file on the netlist and parasitics with no
warning. The port slack under each hand-off file must equal the slack under
the project constraints within 0.5 ps at every port that case analysis does
not hold. ``make views_check_bad`` must see the check fail on each listed
fault in a copy of the flight views.

4 Pins
======

Pins on the west and east edges are Metal3 at a pitch of 1.68 um. Pins on the
south edge are Metal2 at a pitch of 1.92 um. Every lane keeps its pins
together, lane 0 at the north end, and each bus runs from its most
significant bit at the north to its least significant bit at the south. The
west edge holds the correlator lanes in the order below. Positions are pin
centres above the south edge, from the layout of run r06, and the flight
revision has the same pins.

=====  ================  ==========================  ====================
Lane   First pin         Then, north to south        y (um)
=====  ================  ==========================  ====================
0      ``cor_valid[0]``  ``cor_data[31:0]``          1,208.34 to 1,154.58
1      ``cor_valid[1]``  ``cor_data[63:32]``         1,152.90 to 1,099.14
2      ``cor_valid[2]``  ``cor_data[95:64]``         1,097.46 to 1,043.70
3      ``cor_valid[3]``  ``cor_data[127:96]``        433.02 to 379.26
4      ``cor_valid[4]``  ``cor_data[159:128]``       377.58 to 323.82
=====  ================  ==========================  ====================

The east edge holds the window updates of each lane and, below them, the map
stream, as listed below.

==========  ================  ==========================================================  ====================
Group       First pin         Then, north to south                                        y (um)
==========  ================  ==========================================================  ====================
lane 0      ``win_valid[0]``  ``win_delay[23:0]``, ``win_doppler[23:0]``                  1,248.66 to 1,168.02
lane 1      ``win_valid[1]``  ``win_delay[47:24]``, ``win_doppler[47:24]``                1,166.34 to 1,085.70
lane 2      ``win_valid[2]``  ``win_delay[71:48]``, ``win_doppler[71:48]``                1,084.02 to 1,003.38
lane 3      ``win_valid[3]``  ``win_delay[95:72]``, ``win_doppler[95:72]``                459.90 to 379.26
lane 4      ``win_valid[4]``  ``win_delay[119:96]``, ``win_doppler[119:96]``              377.58 to 296.94
map stream  ``dl_valid``      ``dl_first``, ``dl_last``, ``dl_ready``, ``dl_data[63:0]``  295.26 to 182.70
==========  ================  ==========================================================  ====================

The south edge holds the core clock and reset near its middle, and the
downlink clock, its reset and the test pins further east, as listed below
from west to east.

=========================================  =====================
Pins, west to east                         x (um)
=========================================  =====================
``rst_core_n``, ``clk_core``               1,560.00 to 1,561.92
``clk_dl``, ``rst_dl_n``                   2,614.56 to 2,616.48
``scan_en``, ``test_mode``                 2,618.40 to 2,620.32
``scan_in[i]``, ``scan_out[i]``, i = 0..7  2,622.24 to 2,651.04
=========================================  =====================

5 Supplies and IR drop
======================

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 stripes, 6 um
wide and 60 um apart for each net, which run north to south. The chip must feed every stripe from its TopMetal2 grid,
with vias along the length of the stripe. The sign-off IR analysis held the
stripes at the supply over their whole length, so its figures leave out the
chip's grid. The figures are listed below.

=======  =========================  =========================
Rail     Base (run r06)             Flight (run r06)
=======  =========================  =========================
VDD      0.028 % (0.341 mV)         0.028 % (0.341 mV)
VSS      0.052 % (0.619 mV)         0.052 % (0.619 mV)
=======  =========================  =========================

The drops of the block and of the chip add. The chip's grid must therefore
hold the TopMetal1 stripes within 2 % of 1.2 V less the block's own drop on
each rail.

6 Density fill
==============

The block's GDS contains standard cell fill but no metal or active fill. Its
sign-off DRC did not check density (run r06). Density checks and
fill over the block are left to the chip's own fill run.

7 Clocks, resets and test mode
==============================

``clk_core`` (115 MHz, 8.695 ns) and ``clk_dl`` (50 MHz, 20 ns) are
asynchronous to each other, and each crossing inside the block passes a
synchronizer or the crossing FIFO. The timing models carry the block's clock
insertion delay. The arrivals at the reference registers of the hand-off
constraints are listed below for the layouts of run r06.

=======  ==================  =====================  =====================
Corner   Clock               Base, early to late    Flight, early to late
=======  ==================  =====================  =====================
slow     ``clk_core``        1.563 to 1.728 ns      1.563 to 1.727 ns
slow     ``clk_dl``          0.453 to 0.500 ns      0.453 to 0.500 ns
typical  ``clk_core``        1.006 to 1.112 ns      1.006 to 1.111 ns
typical  ``clk_dl``          0.289 to 0.319 ns      0.289 to 0.319 ns
fast     ``clk_core``        0.685 to 0.757 ns      0.684 to 0.757 ns
fast     ``clk_dl``          0.195 to 0.216 ns      0.195 to 0.216 ns
=======  ==================  =====================  =====================

The block has its own reset synchronizers, so ``rst_core_n`` and
``rst_dl_n`` may be asserted at any time and released at any time. The
minimum lengths are given below. A release of ``rst_core_n`` takes effect at
the third rising edge of ``clk_core``, and after both resets end the stream
flush completes within 16 ``clk_dl`` cycles.

==============  ==============================  ==============
Reset           Minimum length low              At the target
==============  ==============================  ==============
``rst_core_n``  two ``clk_core`` periods        17.39 ns
``rst_dl_n``    two ``clk_dl`` periods          40 ns
==============  ==============================  ==============

The two modes are set by the test pins as shown below. In test the tester
drives both clocks at 25 MHz and in phase. ``test_mode`` bypasses the reset
synchronizers, so the reset pins then act directly.

=========  ===========  =============  =====================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =====================================
``func``   0            0              115 MHz and 50 MHz, asynchronous
``shift``  1            1              both 25 MHz (40 ns) from the tester
=========  ===========  =============  =====================================

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chain
7 passes from ``clk_core`` to ``clk_dl`` through a lockup latch. The chip
reads ``scan_out`` only in shift mode.

8 Port budgets
==============

The block is closed with the budgets below outside it, counted from the mean
clock arrival at the block's registers, with a ``sg13g2_buf_4`` driving each
input and 10 fF on each output. The hand-off constraints give the same
budgets counted from the clock ports (section 3).

=================  =====  ===========  ==============
Ports              Clock  Input (ns)   Output (ns)
=================  =====  ===========  ==============
``cor_*``          core   3.5
``win_*``          core                4.3
``dl_*``           dl     9.0          9.0
other ports        core   3.5          4.3
every port, shift  both   16.0         16.0
=================  =====  ===========  ==============

The resets are bounded to one core period (8.695 ns) from the pin, with no
hold check.

9 ECO changes
=============

The ECO of the flight revision repaired hold at 60 ps uncertainty and
transition at 0.9 ns on the routed base database. Its change report (run r06)
gives the counts below against the caps of the late change.

======================================  ===========  ============
Figure                                  Value        Cap
======================================  ===========  ============
base instances                          45,321
cells added                             225
cells resized                           56
cells removed                           0
added or resized                        0.62 %       3 %
cells moved                             5
largest move                            3.81 um      5 um
nets rerouted                           109
hold buffers, share of cell area        0.70 %       8 %
======================================  ===========  ============

The five moved cells were moved by legalization alone. The sign-off of run
r06 found the logic, ports, pins, pin order, outline, clock tree and
placement of the base revision unchanged apart from those cells.
