=========================================
r10 Six-channel derivative, clean run
=========================================

``make record-ddmc6`` rebuilt the derivative from an empty ``build/`` on the
files of commit f847e07 (4 layout threads, sign-off at 8 cores). Its base
layout was byte-equal to the last development layout of r09. The whole
sign-off of the base revision gave::

    SIGNOFF FAIL ddmc6 (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The one failing item was a rule of the kit's well deck::

    fail rule/NW.b1: 6 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
         at (1895.16, 1045.91), (2989.59, 1045.91), (800.78, 1045.91) and 3 more

The run was stopped after the base revision's own checks, so the flight
revision has no clean sign-off from it. Release 1.0's layouts were rebuilt
from empty folders on the same commit and again on commit 0611e76, and the
flight revision once more on commit d93a8b4. Their final DEF and netlists are
byte-equal to those of r07 each time. The sign-off log's verdict lines are in ``excerpts/r10-ddmc6-signoff.txt``.

1 Cause
=======

The six markers lie at both upper corners of each row 2 macro, whose pin
edge faces the north band, between y = 1,045.1 and 1,046.7 um. In release 1.0
the gaps beside the macros are blocked, so no cell row passes a macro's
corner. In the derivative the wide gaps are open, and the first cell row above
row 2 runs past the corners, where its NWell lies about 1.5 um from the
macro's. The pin-side keep-out now reaches 3 um past both corners of every
macro (``macro_keepout_overhang``), which holds cells that far off. The fix is
in the flow, and no DRC run has yet been made on a layout with it.

2 Figures of the base revision
==============================

The figures below are the sign-off's, with extracted parasitics and 5%
derates.

=============================  ===========================  ======================
Figure                         Specification                r10 base
=============================  ===========================  ======================
setup, slow / fast             met                          +0.970 / +3.662 ns
hold, slow / fast (func)       >= 0                         +0.158 / +0.041 ns
hold, slow / fast (shift)      >= 0                         +0.158 / +0.041 ns
scan shift setup, slow         25 MHz                       +15.53 ns
worst transition, slow         1.2 ns (repair to 1.08)      1.034 ns
utilization                    53 +/- 2%                    53.5%
die                            2:1, from synthesis          3,289.44 x 1,644.30 um
logic cells                    at most 64,000               38,817
static IR drop                 <= 2% per rail               0.086% (1.03 mV)
power on the workload                                       88.0 mW
SRAM clock lead, slow          0.3 to 0.5 ns                0.377 to 0.486 ns
hold buffers                   < 8% of cell area            0.49%
LVS                            clean                        clean (247,648 instances)
DRC                            0                            6 markers of NW.b1
=============================  ===========================  ======================

Bench, coverage, mutants (28 of 30, 20 of 20), gate-level simulation, the
sign-off's equivalence and RTL checks, crossings, structure, grid, IR, power,
clocks and all constraint checks passed. The own checks that ran passed
with their bad cases: the floorplan check with both bad cases, the scan trace
and shift of all 8 chains (9,262 flops, 4,688 shift cycles) with six broken
netlists, the four-state run of the RTL and the final netlist, the clock
report at both corners with its bad bound, and the hold-buffer share with its
low cap. The tree report was not reached.
