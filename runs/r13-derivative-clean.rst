=======================================================
r13 Six-channel derivative, clean run of both revisions
=======================================================

``make record-ddmc6`` rebuilt both revisions of the derivative from an empty
``build/`` on the files of commit b0259ec (4 layout threads, sign-off at 8
cores), and recorded both whole sign-offs in ``signoff.csv``. Its base layout
is byte-equal to the development layout of the same commit. Release 1.0's
layouts, rebuilt from empty folders on the same commit, are byte-equal to
those of r07 (final DEF and netlists of both revisions). The sign-off log's
verdict lines are in ``excerpts/r13-ddmc6-signoff.txt``, and the five worst
paths of each mode and corner in ``excerpts/r13-ddmc6-worst-paths.txt``.

A clean run of the preceding commit ccae29c (r12) was stopped in its flight
sign-off to take the planned trees below; its base revision had given SIGNOFF
PASS (29 checks).

1 What changed since r11
========================

Review item G2. The planned reset and ``scan_en`` trees of r10 and r11 were
taken apart by the repair steps: transition repair at placement chained the
long upper nets with small buffers, and the timing repair after the clock
tree, which re-buffers and re-sizes nets that meet their timing too, rebuilt
them, so that the core reset reached 45 stages and 6.33 ns. The trees now
keep their planned shape (specification, section 9.3): leaf groups of at most
eight loads within 150 um, six loads a stage above, a trunk of repeaters no
more than 700 um apart from a driver more than 100 um away, each buffer grown
from its planned size until its loads see 0.5 ns, and every tree cell and net
kept from repair. A first held tree without the leaf span left one
``scan_en`` load 470 um from its leaf buffer, which read 1.026 ns against the
flight revision's 0.9 ns; the span limit was added for it.

The ECO's frozen-layout exceptions, the cells that legalization moves, are
now written from the change report by ``eco/frozen_except.py``, and the
sign-off target checks the list against the report before the flight
sign-off (55 cells, check passed).

2 Figures
=========

The figures below are the sign-off's, with extracted parasitics and 5%
derates, except the own checks' (tree, clock lead, hold share).

=============================  ===========================  ======================  ======================
Figure                         Specification                r13 base                r13 flight
=============================  ===========================  ======================  ======================
setup, slow / fast             met                          +1.019 / +3.632 ns      +1.054 / +3.642 ns
hold, slow / fast (func)       >= 0                         +0.092 / +0.022 ns      +0.250 / +0.073 ns
hold, slow / fast (shift)      >= 0                         +0.092 / +0.022 ns      +0.250 / +0.073 ns
scan shift setup, slow         25 MHz                       +18.16 ns               +18.15 ns
worst transition, slow         1.2 / 0.9 ns                 1.059 ns                0.835 ns
transition repair target       10% / 35% below the limit    1.08 ns                 0.585 ns
utilization                    53 +/- 2%                    53.6%                   53.7%
die                            2:1, from synthesis          3,289.44 x 1,644.30 um  unchanged
logic cells                    at most 64,000               38,817                  38,817
static IR drop                 <= 2% per rail               0.079% (0.95 mV)        0.070% (0.84 mV)
power on the workload                                       86.0 mW                 86.1 mW
SRAM clock lead, slow          0.3 to 0.5 ns                0.336 to 0.442 ns       0.335 to 0.442 ns
hold buffers                   < 8% of cell area            0.74%                   0.92%
core reset tree                tree report: 8, 3 ns         7 stages, 1.773 ns      7 stages, 1.777 ns
downlink reset tree            tree report: 8, 3 ns         5 stages, 0.938 ns      5 stages, 0.934 ns
scan_en tree                   tree report: 8, 3 ns         8 stages, 2.207 ns      8 stages, 2.201 ns
ECO cells added or resized     <= 3% of instances                                   1.17% (645 of 55,211)
ECO cell moves                 legalization, <= 5 um                                55 cells, 4.80 um
equivalence, final netlist     proved                       4,159 of 4,159 points   4,159 of 4,159 points
LVS                            clean                        clean (244,711 inst.)   clean (244,947 inst.)
DRC                            0                            0                       0
sign-off verdict               SIGNOFF PASS                 SIGNOFF PASS (29)       SIGNOFF PASS (30)
=============================  ===========================  ======================  ======================

The tree limits are the tree report's: at most 8 stages and 3 ns of
insertion delay at the slow corner in shift mode. Coverage is 99.9% of lines
and 98.2% of branches; the mutation check catches 28 of 30 and all control
mutants, and its two survivors are listed in the testbench notes.

3 Own checks
============

Every own check passed on both layouts, and each was seen to fail on its bad
cases in the same run: the floorplan check (utilization, frozen outline,
2:1 outline, macro rows and columns, gaps, port edges and pin orders, 8 scan
chains, routing layers) with its bad floorplan and its grown netlist; the
scan trace and shift of all 8 chains (9,262 flops, 4,688 shift cycles) with
seven broken netlists; the four-state run of the RTL and of each final
netlist; the clock report at both corners with its bad bound; the hold-buffer
share with its low cap; the tree report with its tight limits; the frozen
exceptions with seven bad cases. eqcheck proved each final netlist equal to
the RTL (4,159 of 4,159 points), and the proof's verdict failed on its bad
netlist and broken reports. The hand-off folders of both revisions were built
(GDS, LEF, netlist, Liberty at three corners, each written in a session of
its own corner, SPEF, stand-alone SDC of both modes at each corner, sign-off
report and summary, hold share, and for the flight revision the ECO change
report), and the read-back check passed on both and failed on 11 bad views.
``make record-ddmc6`` ended with exit 0.

The flight revision's worst transition, 0.835 ns, is under its limit of 0.9 ns
but over the ECO's own repair target of 0.585 ns: the ECO repairs on its own
extraction, and the sign-off's slow-corner wires read longer.

