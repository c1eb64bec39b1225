=====================================
r05 Late change, timing ECO
=====================================

The flight revision was made from the routed base database of r04 by the ECO
stage (``make eco eco-gds``, 4 threads, about 20 s), with 60 ps hold
uncertainty and a 0.9 ns transition limit on all core nets. RTL, macros,
pins, grid and clock tree stayed as they were. The whole sign-off of the
flight revision was run with its own configuration
(``signoff run signoff/ddmc_eco.toml -j 12 --record``), whose frozen table
compares the result with the base DEF.

1 Cause
=======

With the late change's values the base layout still met hold at every corner
(+0.038 ns at the fast corner), but 21 pins broke the 0.9 ns transition
limit at the slow corner, the worst ``u_packer._2704_/A2`` at 1.006 ns. Typical
and fast were clean. The ECO therefore repairs slew first and hold with a
margin of 0.05 ns at both corners.

2 Fixes in the ECO script
=========================

A slew margin of 10% left three pins of one inverter's fanout at 0.91 ns in
sign-off, since the layout session reads nominal wires and sign-off's slow
corner reads them heavier. A margin of 20% cleared them. One resized buffer
was first moved 7.56 um by legalization, and the stage failed on its cap of
5 um, as it must. The stage now puts each resized cell back at its base place
before legalization, and a cell that still cannot stay within 5 um keeps its
base size and its net is buffered instead.

3 Figures
=========

The figures before and after the ECO are listed below, with the late
change's values in both.

=============================  ========================  =========================
Figure                         Base layout               ECO layout
=============================  ========================  =========================
hold slack, slow / typ / fast  0.162 / 0.090 / 0.038 ns  0.266 / 0.153 / 0.068 ns
slew over 0.9 ns, slow corner  21 pins (1.006 ns)        0 (0.867 ns worst)
setup slack, slow / fast       1.258 / 3.278 ns          1.258 / 3.278 ns
cells added, resized           n/a                       150, 70 (0.47% of 46,767)
cells moved, largest           n/a                       4, 3.81 um
nets rerouted                  n/a                       138
hold buffers, share of area    0.83%                     0.95%
=============================  ========================  =========================

The figures of this table are from the ECO stage's own reports and sign-off
runs with ``--only slack,electrical``.

4 Verdict
=========

The whole sign-off of the flight revision passed, the frozen table included
(8 of 8 items, 4 moves allowed by name)::

    SIGNOFF PASS ddmc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its setup slack was +1.258 ns at the slow corner and +3.278 ns at the fast,
hold +0.266 ns at the slow and +0.068 ns at the fast corner, and the worst
slew 0.867 ns. The two own checks that failed on the base layout (a scan
output unknown for one cycle after reset, and one SRAM clock lead of 0.235 ns)
carry over, since the ECO keeps the chains and the clock tree. They were not
run again on the ECO layout.
