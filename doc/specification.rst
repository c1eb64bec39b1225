===================================
Hambledon-DDMC design specification
===================================

1 Design
========

Hambledon-DDMC accumulates delay-Doppler maps for the reflection channels of a
GNSS reflectometry receiver, tracks the specular point of each channel and
sends a compressed window of every finished map to the downlink. It is one
flat block, ``ddmc``, in IHP SG13G2. It sits between the correlator array to
the west and the replica generator and downlink formatter to the east.

The number of channels is the top parameter ``NUM_CHANNELS``. Each channel has
its own lane with two RM_IHPSG13_2P_512x32_c2_bm_bist macros, so five
channels give ten macros and about 33,000 logic cells. The first synthesis set
the count, since five channels came nearest to 32,000 logic cells (32,772,
against 38,622 for six). The core clock
``clk_core`` runs at 115 MHz and the downlink clock ``clk_dl`` at 50 MHz,
asynchronous to it. What is seen at the ports is specified in the interface
specification. This document gives the implementation plan, its sizes and its
margins.

Data flows west to east. Correlator words enter on the west edge, one lane per
channel. Each lane squares and sums I and Q, accumulates the power into its map
in SRAM, follows the peak and noise floor, runs its tracker and compresses its
finished map. Window updates and the 64-bit map stream leave on the east edge.

2 Units
=======

Each unit is one module in one file under ``rtl/``. The units are listed
below with the first estimate of their size and the count of the first
synthesis (logic cells, buffers and ties aside, per instance).

=====================  ====================  =======================================================  ==========  ==========
Unit                   Module                Function                                                 Estimate    Synthesis
=====================  ====================  =======================================================  ==========  ==========
Top                    ``ddmc``              lanes, window transit and output registers               600         494
Lane                   ``ddmc_lane``         one channel, ``gen_lane[c].u_lane``, with units below    4,400       5,730
Input stage            ``ddmc_lane_input``   input register, bin and configuration split, counters    150         402
Configuration          ``ddmc_lane_config``  staging, pending and active sets, packet check           900         945
Power                  ``ddmc_power``        I squared plus Q squared, 20 bits                        1,100       410
Accumulator            ``ddmc_accumulate``   read-modify-write, bypass, saturating add, half select   500         668
Peak and noise         ``ddmc_peak``         peak and its bin, noise sum, threshold product           400         1,035
Tracker                ``ddmc_tracker``      advance by rate, detection, gain blend, window update    900         1,057
Compressor             ``ddmc_compress``     16 by 8 window read, shared exponent, mantissas          400         763
Packer                 ``ddmc_packer``       round-robin grant, headers, 64-bit packing, padding      1,500       1,373
Stream FIFO            ``ddmc_stream_fifo``  8 words of 66 bits, Gray pointers, flush handshake       1,100       2,144
Downlink               ``ddmc_downlink``     valid/ready output register on ``clk_dl``                200         204
SRAM wrapper           ``ddmc_sram``         kit macro and its read data register                                 32
Clock gate             ``ddmc_clock_gate``   ``sg13g2_slgcp_1`` with test enable                                  1
Synchronizer           ``ddmc_sync``         two-flop synchronizer                                                2 to 8
Reset synchronizer     ``ddmc_reset_sync``   two flops, test bypass                                               3
=====================  ====================  =======================================================  ==========  ==========

The packer's round-robin grant and its width conversion with padding are the
schemes described in the Mupix8 readout reference (data multiplexer and data
width conversion). The ping-pong select of the map halves is the scheme of the
JPEG encoder's RLE double FIFO reference. No code was taken from them.

3 Lane pipeline
===============

3.1 Window path
---------------

A bin word is accepted in every cycle on every lane and is never stalled. The
lane reads the old sum from the accumulating half on port A, adds the power and
writes the sum back on port B. The bound of 11 core cycles from the last bin at
the west port to the window update at the east port is budgeted in the table
below. Cycle ``n`` is the register stage clocked ``n`` edges after the bin is
on the port.

=====  ==============================================================  ===========
Cycle  Stage                                                           Place
=====  ==============================================================  ===========
1      input register                                                  west region
2      lane register, read address to port A                           lane
3      SRAM read (macro input register), power                         lane
4      read data captured beside the macro pins                        lane
5      bypass select and saturating add, write data register           lane
6      write on port B, peak compare, detection compare                lane
7      gain times peak offset, advanced prediction selected            lane
8      window sum                                                      lane
9      transit register                                                east region
10     output register                                                 east edge
=====  ==============================================================  ===========

This leaves one cycle spare. No logic stands between an SRAM output pin and
its capture register.

3.2 Bypass
----------

The macro has no collision handling, and a sum is in flight for three cycles
between its read and its write. A read whose address, half and integration
match a sum in flight, or a sum being written in the same cycle, takes the
newest such sum through the bypass. Bins are therefore summed correctly where
an index repeats within the pipeline depth. In the first coherent period of an
integration the bin writes its power without adding, but a bypass hit of the
same integration still adds.

3.3 Saturation
--------------

The largest power is 2 x 512^2 = 2^19, so 1,000 coherent periods sum to at most
5.2 x 10^8, below 2^29. Saturation at 2^32 - 1 is therefore unreachable with
in-order traffic. A stream that repeats one index 8,192 times within a period
reaches it, since each copy adds through the bypass, in about 71 us. The
testbench sends such a stream, so the saturating add is covered and needs no
exclusion. The noise sum saturates at 2^37 - 1 for the same reason.

3.4 Detection product
---------------------

The detection compares ``peak_sum * 512`` with ``THRESHOLD * noise_sum``, a
12-bit by 37-bit product. A full multiplier in every lane would cost more than
the rest of the tracker, so the product is formed by a sequential shift-add of
at most 16 cycles after bin 448 of the last period, while the remaining bins
arrive. The held peak is compared with the product once the product is
complete, so the result does not depend on where in the period the peak was
written.

4 Memories
==========

Each lane owns two macros, half 0 and half 1, each holding one 64 by 8 map of
32-bit sums at address ``delay * 8 + doppler``. The accumulating half uses port
A to read and port B to write. The finished half uses port A for the
compressor and leaves port B idle. The BIST inputs are tied off, and ``A_DLY``
and ``B_DLY`` are tied to 1 as the macro's datasheet requires.

At the end of an integration the halves swap unless the compressor still holds
an unsent map. In that case the lane keeps the same half, the newest map is
dropped and reported, and no bin is lost.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below.

============  ===========  =============  ==============  ==========================================
Clock         Port         Period (func)  Period (shift)  Registers
============  ===========  =============  ==============  ==========================================
``clk_core``  clk_core     8.695 ns       40 ns           lanes, packer, FIFO write side, SRAMs
``clk_dl``    clk_dl       20 ns          40 ns           FIFO read side, downlink
============  ===========  =============  ==============  ==========================================

The two clocks are asynchronous in ``func``. In ``shift`` both come from the
tester at 25 MHz in phase.

5.2 Modes
---------

The modes are listed below.

=========  ===========  =============  ================================================
Mode       ``scan_en``  ``test_mode``  Constraints
=========  ===========  =============  ================================================
``func``   0            0              functional clocks, every port budget
``shift``  1            1              both clocks at 40 ns, 16 ns outside on each port
=========  ===========  =============  ================================================

5.3 Resets
----------

``rst_core_n`` and ``rst_dl_n`` are asserted asynchronously and released
through a two-flop reset synchronizer in their own domain. In ``test_mode`` the
synchronizers are bypassed so that the ports control reset. The raw reset
ports reach only these synchronizers.

The stream FIFO is not cleared by a reset of the other domain. A reset of
either side starts a flush handshake with two levels in each direction, each
passed through a two-flop synchronizer. The write side has the states IDLE,
FLUSH_REQ and FLUSH_DONE, and starts in FLUSH_REQ after a core reset. The read
side has the states RUN, HOLD and HOLD_ACK, and starts in HOLD after a downlink
reset. The request ``wr_flush`` is high in FLUSH_REQ. The read side reports
``rd_hold`` outside RUN and ``rd_ack`` in HOLD_ACK. The transitions are listed
below.

==========  ==============================  ==========================================  ==========
Side        From                            Condition and action                        To
==========  ==============================  ==========================================  ==========
write       IDLE                            ``rd_hold`` seen                            FLUSH_REQ
write       FLUSH_REQ                       ``rd_ack`` seen, both write pointers clear  FLUSH_DONE
write       FLUSH_DONE                      ``rd_hold`` no longer seen                  IDLE
read        RUN                             ``wr_flush`` seen, pointers clear, word     HOLD_ACK
                                            withdrawn
read        HOLD                            ``wr_flush`` seen, pointers clear           HOLD_ACK
read        HOLD_ACK                        ``wr_flush`` no longer seen                 RUN
==========  ==============================  ==========================================  ==========

Each side clears its pointers only while the other side holds its pointer
synchronizer at zero, so no synchronizer ever samples a pointer that jumps by
more than one Gray step. Writes are accepted only in IDLE. The handshake
completes for a reset pulse of any length, because each request stays
asserted until it is acknowledged. The read state is held in two flops
(``rd_hold``, ``rd_wait``) coded so that each step changes one bit, and the
acknowledge is decoded from them. Each handshake step changes one bit, so the
write side never decodes a state that the read side did not pass through.
The one exception is a downlink reset taken from RUN, which sets both flops at
once. The write side may then see an acknowledge for a moment and clear its
pointers early. This is harmless, because the read side is in reset and moves
no data, and the request is raised again once it leaves reset. A downlink reset that arrives while the write
side is in FLUSH_DONE returns the write side to FLUSH_REQ, since the read side
then waits in HOLD for a new request. After both resets end the handshake took
at most 11 ``clk_dl`` cycles in simulation, and about 13 with a late
resolution in every synchronizer, against the 16 that the interface
specification allows. The FIFO pointers and storage have no reset of their
own, and the flush clears the pointers.

The minimum length of each reset is two periods of its own clock. The
synchronizer captures any pulse through its asynchronous input, and two
periods let the lane pipelines, the flush request and the reset synchronizer's
second stage settle before release.

5.4 Clock gates and scan
------------------------

Clock gates are ``sg13g2_slgcp_1`` behind ``ddmc_clock_gate``, with their test
enable on ``scan_en``. The configuration register sets, which load a few times
per integration, stand behind them. Full scan uses 8 chains of balanced
length, stitched by location after global placement, with a lockup latch
wherever a chain passes from one clock to the other. No chain ends on a
synchronizer's first stage. Memory BIST is not used.

6 Floorplan
===========

6.1 Outline
-----------

The outline is twice as long west to east as it is tall and is sized for 53%
utilization, counting macros. The plan's estimate for six channels was twelve
macros of 685.49 um by 219.77 um (1.81 mm2) and about 0.78 mm2 of cells, a
core of 4.89 mm2. Five channels give the figures below.

The outline is fixed at RTL freeze from the measured cell area of five
channels. The synthesized netlist has 638,146 um2 of cells. The swap of its
7,851 flops for scan flops adds 113,959 um2, and the first routed layout grew
12% over the scan netlist, which gives 842,358 um2 of cells. Ten macros take
1,506,501 um2. At 53% the core is (1,506,501 + 842,358) / 0.53 = 4,431,810
um2. At 2:1, snapped up to the site and row grid, it is 2,978.88 um by
1,489.32 um (4,436,506 um2). With the core margins of 15.36 um and 7.56 um the die is 3,009.60
um by 1,504.44 um (4,527,763 um2). The routed layout of the first sign-off run
came to 53.0% utilization, counting macros.

Since the freeze the die and core are layout settings and are no longer
derived from each netlist. The floorplan stops when a netlist, grown by the
same 12%, would leave the core outside 51% to 55% utilization, and the
floorplan check fails when the placed or finished layout does.

6.2 Macro rows
--------------

The macros stand in four rows of ``ceil(NUM_CHANNELS / 2)`` columns. Lanes 0
to ``ceil(NUM_CHANNELS / 2) - 1`` use the north band and the rest the south
band, column by column from west to east. The rows are listed below from north
to south for five channels.

=====================  ============================  ===========  ==================
Row                    Contents                      Orientation  Pins
=====================  ============================  ===========  ==================
1, north core edge     half 0 of lanes 0 to 2        R0           south
north band             logic of lanes 0 to 2
2                      half 1 of lanes 0 to 2        MX           north
3, 6 um below row 2    half 0 of lanes 3 and 4       R0           south
south band             logic of lanes 3 and 4
4, south core edge     half 1 of lanes 3 and 4       MX           north
=====================  ============================  ===========  ==================

The macro's signal pins lie on its lower long edge (Metal2), and every macro
faces them into its lane's band. Rows 2 and 3 face each other with their pinless edges.
The macros' Metal2 obstructions reach within 0.03 um of that edge, so
abutted rows would break Metal2 spacing, and a gap of at least 5 um is kept.

With 1,489 um of core height, four rows of 219.77 um and a middle gap of 6 um,
each band is about 302 um tall. Three columns of 685.49 um with two gaps of
50 um take 2,157 um, which leaves about 822 um for the west region (100 um)
and the east region (723 um). With five channels the south band holds lanes 3
and 4 in the first two columns, and the east region extends over the third
column's south part.
The west region holds the input registers and is sized from them. The east
region holds the transit and output registers, the packer, the stream FIFO
and the downlink. The column gaps beside the macros carry north-south routes
and the clock trunk and are blocked to placement. Within the bands the gaps
stay open, since the bands run unbroken from west to east. The lanes are not
fenced. On the placement of run r02 the placer kept 28 to 47% of each lane's
cell area in its own band section, and the band sections were 21 to 37% full, which leaves room beside
the SRAM pins for the late change's hold buffers. The plan's figure of 45%
per lane section was an estimate.

6.3 Pins
--------

The correlator bus enters on the west edge in the correlator's bit order, lane
0 at the north end, with ``cor_valid[c]`` followed by ``cor_data[32c+31]`` down
to ``cor_data[32c]`` for each lane. Window updates leave on the east edge in
the same lane order, and the map stream leaves on the east edge south of them.
Clocks, resets and scan use the south edge. ``clk_core`` enters below a column
gap, and ``clk_dl`` below the east region.

6.4 Power grid
--------------

The grid uses Metal1 rails, Metal5 straps and TopMetal1 stripes. The Metal5
straps cross the macros' Metal4 supply pins. The supply pins of the block are
the TopMetal1 stripes, and TopMetal2 is left to the chip. Signals use Metal1 to
Metal5. Power is estimated at 100 to 150 mW, about 110 mA at 1.2 V, and the
limit of 2% is 24 mV per rail.

7 Budgets
=========

The budgets at the slow corner with 5% derate and 0.26 ns setup uncertainty
are listed below.

=========================================================  ===================================
Path                                                       Budget
=========================================================  ===================================
SRAM clock to ``A_DOUT`` (6.70 ns, derated 7.04 ns)        1.40 ns for wire and setup
west pin to input register (8.695 - 3.5 - 0.26)            4.94 ns
output register to east pin (8.695 - 4.3 - 0.26)           4.14 ns
downlink register to pin, pin to register (20 - 9 - 0.26)  10.74 ns
=========================================================  ===================================

The SRAM clock pins are clocked 0.3 to 0.5 ns before the lane registers at the
slow corner. That adds setup room on the read path and hold room at the SRAM
inputs, at the cost of setup room into the SRAMs, whose setup requirement is
negative.

Hold into the SRAMs binds at the slow corner, where the macro's Liberty asks
0.85 ns on the address and 1.03 ns on write data (0.34 and 0.40 ns at the fast
corner). About 650 SRAM input pins switch. With the early SRAM clock about one
delay cell is expected on each, and up to two without it, at most 2.8% of the
cell area against the late change's cap of 8%. The macro's Liberty limits its
input slew to 0.595 ns (slow), 0.476 ns (typical) and 0.38 ns (fast), tighter
than either revision's maximum transition.

8 Revisions
===========

The engineering-model revision is signed off at the base targets (hold
uncertainty 40 ps, maximum transition 1.2 ns). The flight revision is made
from the routed base database by a timing ECO script that raises hold
uncertainty to 60 ps and cuts maximum transition to 0.9 ns on all core nets,
SRAM inputs included. RTL, macros, pins, power grid and the clock tree are
frozen for it. Up to 3% of instances may be added or resized, existing cells
move only by legalization and no farther than 5 um, and hold buffers stay
under 8% of cell area.

9 Six-channel derivative
========================

The derivative ``ddmc6`` is the same RTL with ``NUM_CHANNELS`` set to six by
the define ``DDMC_NUM_CHANNELS`` in its design description (design6.json). It
has twelve macros and the channel count that the plan named. Ports, clocks,
modes, constraints and budgets are those of sections 2 to 8 at six lanes.
Release 1.0 keeps five channels and its own outline.

9.1 Outline
-----------

The outline follows the method of section 6.1 from the derivative's first
synthesis. The netlist has 754,437 um2 of cells. The swap of its 9,262 flops
for scan flops adds 134,440 um2, and the growth of 12% measured on release 1.0
gives 995,542 um2 of cells. Twelve macros take 1,807,802 um2. At 53% the core
is (1,807,802 + 995,542) / 0.53 = 5,289,328 um2. At 2:1, snapped up to the
site and row grid, it is 3,258.72 um by 1,629.18 um (431 rows, 5,309,041 um2).
With the core margins of 15.36 um and 7.56 um the die is 3,289.44 um by
1,644.30 um (5,408,826 um2). These are the derivative's layout settings, and
the floorplan stops, and the floorplan check fails, as in section 6.1.

9.2 Floorplan
-------------

The macros stand in four rows of three columns, lanes 0 to 2 in the north
band and lanes 3 to 5 in the south band, as in section 6.2. With 1,629 um of
core height each band is 372 um tall. A band carries the lanes' logic beside
its six macros' pins and, west to east, 99 correlator bits in and about 300
window, map and status bits out. On Metal3 and Metal5, at the global router's
adjustments, a band offers about 1,200 tracks, so the band height follows from
the lanes' cell area and leaves their wiring a quarter of the tracks. The gap
of 6 um between rows 2 and 3 carries no lane wiring, since both rows face it
with pinless edges.

The west region holds the input registers and is 99.84 um wide, as in release
1.0. The east region holds the packer, the stream FIFO, the downlink and the
window output registers. It is sized from their area, 103,052 um2 as scan
flops, grown by 12% and filled to 25%, which gives 284.49 um, and these units
are kept inside it by a placement region. The columns share the width that is
left, so each gap between columns is 408.96 um. Beside the macro rows only a
channel of 50 um in the middle of each gap is blocked, for the clock trunk and
the north-south routes, and the rest is open to the lanes' logic.

In the five-channel layout of release 1.0 the columns were packed from the
west, and the east quarter of the die held no macros and, at its corners, no
cells. In the derivative the sixth column takes the south band's east end, the
column gaps widen over that quarter, and the east units take the east edge,
so the three columns and the east region span the width.

9.3 Resets and scan enable
--------------------------

``core_rst_n``, ``dl_rst_n`` and ``scan_en`` are distributed by buffer trees
that the placement step builds. Before global placement the synthesis buffers
and inverter pairs on these nets are removed, so that each net has its root
driver and every load. After placement the loads are split at the median of
the longer side into groups of at most eight, the kit's fanout limit, and a
group whose loads spread over more than 150 um (width plus height) is split
further; each group gets a buffer at its centre. Above the leaves the buffers
are grouped the same way by six, until one root buffer is left, which keeps
each tree to five levels. A root more than 100 um from its driver (the reset
synchronizer's test bypass, or the ``scan_en`` port) gets a trunk: a buffer
beside the driver and repeaters on to the root, no more than 700 um apart.
Leaves start as ``sg13g2_buf_4``, branches as ``sg13g2_buf_8`` and the root
and trunk as ``sg13g2_buf_16``; from the leaves up, each buffer grows from its
planned size until its loads see at most 0.5 ns on the placement's wire
estimate. Every tree buffer and net is then kept from the repair steps.

The tree report gives the depth and the worst insertion delay of each tree at
the slow corner in shift mode, where all three are timed from their ports, and
fails above a depth of 8 stages or an insertion delay of 3 ns. These limits
bound the planned tree, from its root driver to its leaves. The report also
traces each tree back to its port and gives the port segment (the port
buffers and the synchronizer's test bypass), the depth from the port and the
delay from the port, which are not bounded. In run r13 the core reset has 9
cells between ``rst_core_n`` and its root (8 of them buffers left by the
repair step on the unheld port segment), 16 cells and 3.231 ns from the port,
against 7 stages and 1.773 ns from the root. The downlink reset has 13 cells
and 2.188 ns from ``rst_dl_n``, and ``scan_en`` 8 stages and 2.294 ns, since
its port drives the root net.

Trees left open to repair did not keep their shape. Transition repair at
placement chained the long upper nets with small buffers, and the timing
repair after the clock tree, which re-buffers and re-sizes nets that meet
their timing as well, took the trees apart. The core reset reached 45 stages
and 6.33 ns that way, and delay cells at its root, tried twice, did not help.
Held trees get no hold buffers at their leaves, and need none: a tree's delay
is longer than the spread of the clock's arrivals at its flops, so the
removal checks, which the sign-off's hold slack takes in, are met in both
modes at every corner.

The router's own estimate of crosstalk names the core reset tree's top net as
one that switching neighbours could move by 0.67 to 0.76 of the supply, and
its route step named the downlink reset's root net at 0.84 (run r13). Section
9.5 measures every net of the trees, and both nets are under the noise limit
there.

Tie cells are kept whole through global placement, buffers behind them are
removed, and each load then gets a tie cell of its own. A constant carried on
a long wire is not timed, so its transition would go unrepaired.

9.4 Transition margin
---------------------

Transition repair aims 10% below each revision's limit. The base repairs to
1.08 ns after placement and again on the global routes. The flight revision's
ECO repairs to 0.72 ns (20% below 0.9 ns) on the routed layout in release
1.0, and to 0.585 ns (35% below) in the derivative, whose long nets read up
to a third over the ECO's own extraction at the sign-off's slow corner. The
margins cover the sign-off's slow-corner wires, which run about a tenth over
the layout's nominal extraction on long nets. The worst transition of each
revision is reported against its repair target and its limit.

9.5 Coupling noise
------------------

A glitch is a failure on the quiet nets that the trees and clocks carry: the
two reset trees, which clear every register of their domain, the ``scan_en``
tree, which selects the scan data of every flop, the port segments from
``rst_core_n``, ``rst_dl_n`` and ``scan_en`` to the tree roots, and the clock
nets above the leaf level, where a glitch is an extra clock edge. No sign-off
check judges crosstalk, so the noise check estimates, for each of these nets
at the slow and the fast corner, the largest glitch that its neighbours can
put on it, as a share of the supply.

The victim is held by its driver, whose holding resistance is the drive
resistance of its Liberty pin (the larger of rising and falling), in series
with the wire resistance to its farthest pin. Its capacitance is the net's
total with its pins. Each neighbour that switches is a ramp of full swing over
its sharpest edge in either mode (the timing's 20 to 80% transition,
stretched to 0 to 100%), coupled through its coupling capacitance Cc. With
holding resistance R, victim capacitance C and ramp time T, the peak of one
neighbour is R Cc / T (1 - exp(-T / RC)) of the supply, and the peaks of all
neighbours are added as if they switched together in the same direction. A
neighbour held constant by case analysis in both modes does not switch.

The couplings come from two extractions, and the larger estimate counts. The
first is the sign-off's own corner SPEF. Its extraction rules couple only
wires at the least spacing and give a wire two tracks away no coupling at
all, and they take crossings over and under a wire as capacitance to ground.
On the core reset tree's top net that leaves 12 fF of coupling in 485 fF. The
second is the router's extraction, which keeps couplings to wires several
tracks away and across layers (188 fF of 489 fF on the same net), scaled to
the corner by the sign-off's own factors (1.12 slow, 0.88 fast).

The limit is 0.33 of the supply. It lies 0.03 below the least static noise
margin of the receiving pins over every MOS corner of the kit's models at the
block's supply and temperature ranges. The margins come from DC sweeps of the
kit's cell netlists in each of the five MOS corner sections (``mos_tt``,
``mos_ss``, ``mos_ff``, ``mos_sf`` and ``mos_fs``) at 1.08 and 1.32 V and at
-40 and 125 C, twenty corners in all. Each sweep takes the unity-gain points
of the first stage that the pin drives, over every state of the stage's other
inputs, and the table and its generator are kept with the check. The least
margin of each corner is given below.

==========  =============  =============  =============  =============
Models      1.08 V, -40 C  1.08 V, 125 C  1.32 V, -40 C  1.32 V, 125 C
==========  =============  =============  =============  =============
tt          0.432          0.401          0.420          0.392
ss          0.452          0.418          0.435          0.409
ff          0.416          0.377          0.406          0.366
sf          0.403          0.365          0.397          0.362
fs          0.414          0.380          0.402          0.368
==========  =============  =============  =============  =============

The least margin is 0.362 of the supply, set by the reset pin of
``sg13g2_sdfrbpq`` held high in the sf corner at 1.32 V and 125 C. The hot
corners are the worst in every row. Of the allowance of 0.03, 0.02 is the
static drop of 2% allowed on each rail, which can put the holding driver's
rail that far from the receiver's, and 0.01 is kept for mismatch in the
receiving stage, dynamic supply noise and the sweep's step of 1 mV, none of
which is measured. The check fails if a receiving pin has no margin at some
corner of the table, or if the limit is above the least margin less the
allowance. The router prints no threshold for its own warning, and its
figure is not used against the limit.

Releases 1.0, 1.1 and 1.1.1 were judged by an earlier limit of 0.40, the least
margin at the sign-off's slow and fast corners alone (0.406). The rebuild of
release 1.1.1 keeps that method, and ``make noise-release-1.1.1`` measures
both of its revisions at the corrected limit.

The estimate leaves out timing windows and logic correlation, so neighbours
that never switch together are still added, and the static margin ignores
the glitch's width, which a fast pulse needs more of to flip a stage. Both
make it pessimistic, and the transient runs below bear that out. The glitch
itself is estimated at the sign-off's slow and fast corners only, while the
limit comes from the hot sf corner.

Nets over the limit are rerouted on the routed final database with a rule of
three times the least spacing on Metal1 to Metal5, which keeps the next track
free on both sides. No cell is added, removed, resized or moved. The router
also moves some neighbours of a rerouted net, and the stage lists them. At
release 1.1.1's limit of 0.40 no clock net was over, so no clock net was a
target. A trial
at 0.30 showed why that matters: wider spacing moved three upper clock nets
onto Metal2 and Metal3, slowed one downlink clock branch by 130 ps at the fast
corner, and hold at the downlink's scan inputs failed by 46 ps, which a
metal-only revision cannot mend.

The static estimate is checked against transient simulation of the worst
nets (run r17, on the layouts of run r15): the core reset tree's top net, the two ``scan_en``
nets that were over the limit before the cure, and the worst upper net of
each clock. Each deck holds the victim's extracted RC network and the network
of every switching neighbour, the kit's cell netlists of the holding driver,
of the receiving cells and of the neighbours' drivers, which switch together
with their outputs aligned at half the supply. The inputs are ramps of 50 ps.
The smallest neighbours, a quarter of the switching coupling together, are
ideal ramps of the same edge on their coupling capacitors. Every net is run
at the slow, fast and four skewed corners (``mos_sf`` and ``mos_fs`` at both
supplies), on the sign-off's SPEF and on the router's extraction. The reset
net is held both high and low, the ``scan_en`` and clock nets low.

The table gives the largest peak over the corners and receiving pins, as a
share of the supply, with its width at half the peak, beside the check's
estimate of the same extraction and the router's own figure. No receiving
stage moved by more than 0.011 of the supply, against a threshold of 0.10.

=================================  ============  =========  =========  =====  ==========  ======
Net                                Layout        RC source  Simulated  Width  Static      Router
                                                            peak       (ps)   estimate    figure
=================================  ============  =========  =========  =====  ==========  ======
``u_core_reset_tree5_net12140``    1.1 base      sign-off   0.017      292    0.018       0.67
``u_core_reset_tree5_net12140``    1.1 base      router     0.215      185    0.280       0.67
``u_core_reset_tree5_net12140``    1.1 flight    sign-off   0.018      294    0.020       0.67
``u_core_reset_tree5_net12140``    1.1 flight    router     0.225      181    0.287       0.67
``u_core_reset_tree5_net12140``    1.1.1 base    sign-off   0.017      292    0.018       0.67
``u_core_reset_tree5_net12140``    1.1.1 base    router     0.216      185    0.283       0.67
``u_core_reset_tree5_net12140``    1.1.1 flight  sign-off   0.018      294    0.020       0.67
``u_core_reset_tree5_net12140``    1.1.1 flight  router     0.225      181    0.288       0.67
``scan_en_tree2_net13544``         1.1 base      sign-off   0.259      299    0.272       -
``scan_en_tree2_net13544``         1.1 base      router     0.349      238    0.456       -
``scan_en_tree2_net13544``         1.1 flight    sign-off   0.269      319    0.289       -
``scan_en_tree2_net13544``         1.1 flight    router     0.360      241    0.476       -
``scan_en_tree2_net13544``         1.1.1 base    sign-off   0.000      -      0.000       -
``scan_en_tree2_net13544``         1.1.1 base    router     0.215      195    0.321       -
``scan_en_tree2_net13544``         1.1.1 flight  sign-off   0.000      -      0.000       -
``scan_en_tree2_net13544``         1.1.1 flight  router     0.251      182    0.348       -
``scan_en_tree5_net13610``         1.1 base      sign-off   0.231      305    0.243       -
``scan_en_tree5_net13610``         1.1 base      router     0.243      233    0.403       -
``scan_en_tree5_net13610``         1.1.1 base    sign-off   0.000      -      0.000       -
``scan_en_tree5_net13610``         1.1.1 base    router     0.168      190    0.237       -
``clknet_8_149__f_clk_core``       1.1 base      sign-off   0.054      162    0.069       -
``clknet_8_149__f_clk_core``       1.1 base      router     0.233      301    0.349       -
``clknet_8_149__f_clk_core``       1.1 flight    sign-off   0.085      183    0.109       -
``clknet_8_149__f_clk_core``       1.1 flight    router     0.241      315    0.373       -
``clknet_8_149__f_clk_core``       1.1.1 base    sign-off   0.054      162    0.069       -
``clknet_8_149__f_clk_core``       1.1.1 base    router     0.233      301    0.349       -
``clknet_8_149__f_clk_core``       1.1.1 flight  sign-off   0.085      183    0.109       -
``clknet_8_149__f_clk_core``       1.1.1 flight  router     0.241      315    0.373       -
``clknet_1_0_0_clk_dl``            1.1 base      sign-off   0.000      -      0.000       -
``clknet_1_0_0_clk_dl``            1.1 base      router     0.185      149    0.329       -
``clknet_1_0_0_clk_dl``            1.1.1 base    sign-off   0.000      -      0.000       -
``clknet_1_0_0_clk_dl``            1.1.1 base    router     0.185      149    0.329       -
``clknet_2_1_0_clk_dl``            1.1 flight    sign-off   0.040      148    0.089       -
``clknet_2_1_0_clk_dl``            1.1 flight    router     0.172      103    0.346       -
``clknet_2_1_0_clk_dl``            1.1.1 flight  sign-off   0.040      148    0.089       -
``clknet_2_1_0_clk_dl``            1.1.1 flight  router     0.172      103    0.345       -
``clknet_2_0_0_clk_core``          1.2 (r22)     sign-off   0.000      -      0.000       -
``clknet_2_0_0_clk_core``          1.2 (r22)     router     0.286      242    0.393       -
``clknet_7_29_0_clk_core``         1.2 (r22)     sign-off   0.000      -      0.000       -
``clknet_7_29_0_clk_core``         1.2 (r22)     router     0.179      148    0.340       -
=================================  ============  =========  =========  =====  ==========  ======

The rows of release 1.2 come from run r25, on run r22's layout, with both
levels held; their worst cases are at the fast corner, held high.

The simulated peak stays below the check's estimate on every net and both
extractions, by 0.01 to 0.02 of the supply on the sign-off's couplings and by
a quarter to a half on the router's, whose many small couplings the estimate
adds as if they were aligned at full strength. The width is 100 to 320 ps,
and a glitch is shown without a width where its peak is below 0.002 of the
supply. The ``scan_en`` nets read 0.35 and 0.36 in simulation before the cure, over
the corrected limit, and 0.22 to 0.25 after it.

The router's figure does not measure the neighbours' coupling. It is made on
an extraction that holds no coupling capacitors, it read 0.76 on the
placement's wire estimates, where no neighbour exists, and 0.71 on the
global routes, and it stays at 0.67 on every layout while the net's coupling
in the router's extraction moves from 188 fF to 190 fF. Which property of
the net's own wire and load it takes could not be decided from one named net.
It is not used against the limit.

10 Speed grade at 140 MHz
=========================

The speed grade ``ddmc6_140m`` is the six-channel derivative with its core
clock at 140 MHz (7.142 ns) at the slow corner, built from the RTL to the
flight targets: hold uncertainty 0.06 ns and maximum transition 0.9 ns on all
core nets, SRAM inputs included. It is one revision, laid out afresh with a
closing ECO of its own on the routed database, and it drops into the chip
floorplan of release 1.1.

10.1 Clocks and modes
---------------------

The modes stay functional and scan shift. The constraints are those of the
derivative, with the core period, the hold uncertainty and the maximum
transition given as mode variables. The table gives the grade's clocks and
bounds.

=====================================  ===========================
Item                                   Value
=====================================  ===========================
``clk_core`` (functional)              7.142 ns
``clk_dl`` (functional)                20 ns, asynchronous
Scan shift, both clocks                40 ns, 8 chains
Setup and hold uncertainty             0.26 ns and 0.06 ns
Maximum transition                     0.9 ns
Resets and clock crossings             bounded by 7.142 ns
Window bound                           11 core cycles (78.6 ns)
=====================================  ===========================

The port budgets stay the neighbours' own delays in nanoseconds: 3.5 ns on
``cor_*`` and the test inputs, 4.3 ns on ``win_*`` and the test outputs,
9 ns on ``dl_*`` and 16 ns in shift.

10.2 Budgets
------------

The budgets below are at the slow corner with the 5% derate and the setup
uncertainty, against the grade's period.

=================================================  ================================
Path                                               Budget at 7.142 ns
=================================================  ================================
SRAM clock to ``A_DOUT`` (derated 7.04 ns) to      -0.48 ns with no lead, taken up
capture register, with about 0.32 ns of wire and   by the SRAM clock lead
setup
Lane register to SRAM input (enables' setup        7.142 - 0.9 - 0.26 - 0.97 =
up to 0.97 ns, address and data setup negative)    4.9 ns at the largest lead
West pin to input register                         3.38 ns
Output register to east pin                        2.58 ns
Tracker advance                                    two cycles, off the window path
=================================================  ================================

The first synthesis at 7.142 ns, from the RTL of release 1.1, gave 39,434
logic cells and 2,565,054 um2 of cells and macros. At its first placement
the read paths missed by up to 0.72 ns with ideal clocks, which the SRAM clock
lead answers, and the register paths by up to 0.31 ns: the packer's word
select, the tracker's advance, the accumulator's saturating sum and the
peak compare (run r18). The tracker's advance loads at the end of an
integration from a window that was written at least 40 x 512 cycles before,
and the window sum reads it five cycles after the commit point. Under the
define ``DDMC_SPEED_GRADE``, set beside ``DDMC_NUM_CHANNELS`` in the grade's
design description, the advance adds its lower 12 bits at the commit point
and its upper 12 bits with their carry one cycle later. The window path keeps
its 10 cycles, and releases 1.0 and 1.1 keep their logic. The other paths
are closed by placement and repair: setup is repaired with 0.15 ns of room
after the clock tree and on the global routes, since the detailed routes and
the sign-off's extraction take about 0.1 ns at the slow corner on this die.

10.3 SRAM clock lead
--------------------

The read path closes only with each macro's clock pins ahead of the
registers that capture its read data. The lead is planned at 0.75 to 0.9 ns
at the slow corner as the timer sees it: the early latency of the capture
clock on the worst read path, less the late latency of the macro clock,
plus the pessimism that the timer gives back on the common part of the
tree. It is judged with the setup slack of the ``A_DOUT`` paths, which must
keep 0.1 ns. A lead above the window takes room from the paths into the
macros, and one below it from the read paths.

Each macro's two clock pins have a driver of their own below the pins, as in
release 1.1. The clock tree step chooses its feed among the tree nets above
the lane's leaf net and its cell among buffers and delay cells, aiming at
0.85 ns. A driver farther than 600 um from every pin of a feed is fed from
it through a chain of repeaters: the first stands beside the feed's nearest
pin, and the others at even steps of at most 750 um along the line to the
driver, moved out of the macros. The plan weighs each feed with its chain,
whose repeaters are all ``sg13g2_buf_16``, ``buf_8`` or ``buf_4``, and the
driver together, so that the chain's delay is known when the lead is set.
The root net is a feed only through a chain, because a driver there moves
every register's clock with its load and the other macros' leads with it,
while a chain's first repeater is a small load. On the global routes, before
timing repair, drivers and feeds are chosen again for each lead outside 0.80
to 0.90 ns, in up to four passes, since a new load on an upper tree net
moves the leads of the other macros on it. A new feed must lie within the
same 600 um.

The chains keep the upper tree nets short. Without them, the leads of
0.75 to 0.9 ns needed the far macros' drivers on second- and third-level
nets with stubs of up to 1 mm: run r22 hung three east drivers on a
second-level net, which then ran 3.5 mm and went over the noise limit
(section 10.4). The repeaters stand at most 750 um apart, because at 480 um
the westmost macro's lead stayed at 0.72 ns with the fastest chain and
driver, a stage costing more than the wire that it saves (run r28). The
closing ECO trims the leads once more on the routed wires, where a long
feed wire is up to 0.2 ns faster than its global route's estimate. The
clock report gives every lead and its read slack at the slow, typical and
fast corners, and holds the window at the slow corner.

The closing ECO judges the leads on the sign-off's kind of extraction: it
writes the routed layout, extracts it with OpenRCX and the platform's rules,
as the sign-off and the clock report do, and times the leads on that. The
router's own extraction read the leads of run r19 up to 0.06 ns off it,
either way, and the one lead that it put at 0.884 ns stood at 0.941 ns at the
clock report. On the routed wires the ECO only resizes the macro clock
drivers, in up to three rounds, each extracted anew. A feed move reroutes an
upper clock net and moves every lead on it: in development layouts a driver
moved onto a first-level net shifted the other lead on that net from 0.83 to
0.46 ns, and three rounds of moves between second- and third-level nets
swung the leads from 0.72 to 1.28 ns and left one at 0.39 ns with hold at
-0.02 ns. A lead still over the window with the slowest driver gets a delay
cell or small buffer in series on the macro's own clock net, which moves no
other lead (in a development layout, 0.925 ns behind
``sg13g2_dlygate4sd3_1`` came to 0.84 ns with ``sg13g2_buf_2`` after it).
Each round repairs hold again, since a macro's clock that moves moves the
hold checks into the macro. No repair step treats clock nets, so a
macro whose feed or clock pins see more than 0.88 ns on that extraction
counts as outside its window too: in a development layout the routing step
had hung two macro drivers on a long feed whose loads read 0.94 ns against
the limit of 0.9.

10.4 Routing rules of the quiet nets
------------------------------------

The quiet nets get their rules from the flow, not from a late reroute. The
table gives the rules and the step that sets them.

=========================================  ================================  ==============
Nets                                       Rule                              Set in
=========================================  ================================  ==============
clock nets above the leaves, macro clock   3 x least spacing                 clock tree step
feeds and their chains included
upper nets of the ``scan_en`` and both     3 x least spacing                 routing step
reset trees, and their port nets
tree nets four levels or more above the    2 x width, 3 x least spacing      routing step
leaves, and the ``scan_en`` trunk nets
leaf nets of those trees spread over       3 x least spacing                 routing step
more than 250 um (width plus height)
=========================================  ================================  ==============

The plan asked for twice the least spacing on the clock nets. The noise check
of the first layouts found a 1.4 mm feed of two western macro clock drivers
at 0.331 of the supply with that rule, so the clock nets take three times the
spacing. Three times the spacing alone left the core reset tree's top net at
0.381 on the router's extraction, because its remaining couplings run across
layers and its 0.9 kohm of holding resistance is mostly wire. Twice the width
brings its resistance to about 0.65 kohm. A third of the width more gave no
further gain, since the couplings across layers grow with the width as the
resistance falls. The core reset tree's top net is therefore split by
repeaters: a branch of it longer than 700 um from the root buffer to its
load gets a repeater half way, so that the net is held through its own
driver and at most about 700 um of wire. One repeater a branch keeps the tree
within its 8 stages (section 9.3); repeaters every 400 um on every upper
net of all three trees, tried first, brought the core reset tree's worst net
to 0.275 but the trees to 10 to 13 stages. In run r22 the core reset tree's
worst net reads 0.271. Repair can move a leaf's loads apart after the tree is built (one reset
leaf spread over 460 um), so a leaf wider than 250 um takes the spacing
rule too. The router has no command for supply shields, so spacing stands
alone. The routing rule check measures every net under a rule against its
rule's spacing outside the taper at pins.

Run r22 left two clock nets over the limit on the router's extraction:
``clknet_2_0_0_clk_core`` (0.393), a second-level net on which the lead plan
hung three east macro clock drivers, and ``clknet_7_29_0_clk_core`` (0.340),
which reached one of its loads only round the east macro stack. Simulated in
transient on that extraction (run r25), their peaks are 0.286 and 0.179 of
the supply, and no receiving stage moves. Seven cures on r22's layout (run
r25) each failed somewhere. A wider rule on the routed nets made them slower
through detours, so leads fell to 0.44 to 0.63 ns and hold failed, and
repeaters added after the lead plan, in the clock tree step or after
routing, left three to eight leads below the window.

Both nets are cured at their causes. The lead plan feeds a far macro clock
driver through a chain of repeaters chosen with it (section 10.3), so no
upper tree net is stretched to a far macro. In the clock tree step, a tree
buffer that its net reaches only round a macro row, both L-shaped paths
between its driver and it running through a macro, moves to the nearest net
of the same level that reaches it straight, lies nearer than its own driver
and has fewer than eight loads. This holds for the clock tree from its third
level down and for the reset and ``scan_en`` trees, whose buffers keep their
places, so the number of stages stays as it was. In run r31 the clock tree
step moved eight clock tree buffers and four reset and ``scan_en`` tree
buffers, and every quiet net is under the limit (worst 0.317, a chain net
behind an ``sg13g2_buf_4`` repeater). ``clknet_2_0_0_clk_core`` reads 0.261
and ``clknet_7_29_0_clk_core`` 0.037. Splitting the tree groups at the macro
rows in the placement step, tried first (run r28), changed the placement and
with it the whole clock tree, and five leads fell 0.06 to 0.28 ns short.
In run r34, with ``rst_dl_n``'s port segment at its pin and the second
``scan_en`` root buffer (section 10.6), the worst quiet net is a core reset
tree net at 0.271 and the worst chain net reads 0.253. The routing step's
refeed no longer hangs a macro clock driver on another driver's chain net,
which a trial of run r28 had stretched to 1.45 mm and 0.337 of the supply.

10.5 Floorplan and utilization
------------------------------

The die (3,289.44 x 1,644.30 um), the pins, their order and the outline are
those of release 1.1's final base layout, and the grade's sign-off holds them
against that layout. The macro places and the power grid are those of
release 1.1 too: no path or congestion map of the grade gave a reason to
move them. The grade keeps the 53% target and may grow to 56% for repair,
faster adders and registers, so the floorplan check's window for this level
is 53 +/- 3%. The first synthesis at 7.142 ns planned 52.9% with the
expected growth, and the grade's netlist 53.7%.

10.6 Reset port segments
------------------------

Each reset synchronizer, its two stages and its test bypass, is placed in
the row next to its port's pin before global placement, held there through
global placement and put back there before the placement step's last
legalization, so that the asynchronous port segment is the port's input
buffer and a few microns of wire, and the synchronized net carries the
distance through the tree's trunk. ``rst_core_n``'s pin lies in the clock
trunk's channel between two macro columns, whose rows are blocked, so its
synchronizer stands at the channel's edge, 24 to 63 um from the pin. In run
r19 the synchronizers stood where placement put them, up to 600 um from
their pins and with their two stages 600 um apart, and repair had built the
port segments: four cells on ``rst_core_n`` and eight on ``rst_dl_n``.
``scan_en`` drives its tree's trunk from its pin. The tree report gives each
tree's figures from its root and from its port.

``rst_dl_n``'s pin lies under the east region (section 9.2), and the
legalizer keeps every cell outside a region's group out of that region. In
run r22 the placement step's first legalization, and after the put-back the
tree builder's, moved its synchronizer and bypass to the region's west edge,
about 380 um from the pin, and repair hung five buffers on its port segment;
marking the cells do-not-touch did not hold them there. The cells planned
beside a pin that a region covers therefore join the region's group at the
end of placement, and the port's input buffer, the synchronizer's output
buffers and its tie cell follow them; a repair buffer left between the
input buffer and them goes. In run r34 the synchronizer, bypass and input
buffer stand within 20 um of the pin, and the port segment is the input
buffer and the bypass: 8 stages and 1.372 ns from the port to the farthest
reset pin, against 1.945 ns through five repair buffers in run r31.

With the cells at the pin, the router took the ``scan_en`` tree's top net,
3.8 mm long from its root buffer in the column gap west of the east macros,
to its far east load round the east macro stack through 4.1 kohm, and that
load's input read 1.137 ns against the limit of 0.9 ns (run r30; 1.103 ns in
a trial on run r22's placement, run r28). The net read 0.73 ns at placement
with the largest buffer, and the tree has no stage to spare. The clock tree
step therefore moves the top net's loads that lie more than 700 um from the
root buffer, on the side of its feed, to a second root buffer of the same
cell beside them, fed from the same trunk net, so no path gains a stage, and
the trunk nets take the rule of the nets near the roots (section 10.4): a
trial without it left the last trunk net, 1.05 mm, at 0.343 of the supply
(run r28). In run r34 the two east loads hang on the second buffer, the far
load's transition reads 0.320 ns at the slow corner, the ``scan_en`` tree
stays at 8 stages (2.048 ns from its port), and the sign-off's worst
transition is 0.762 ns on an ordinary net. ``rst_core_n``'s port segment is
its input buffer and one hold delay cell.

10.7 Power
----------

Power on the workload is expected to rise with the clock to about 105 mW,
and the static drop stays far inside 2%. The sign-off measures both on the
workload's activity.
