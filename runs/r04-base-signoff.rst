====================================
r04 Base revision signed off
====================================

After the review of the design's changes (C1 to C9) the RTL was changed once:
a packet staged from a pending one no longer inherits its prediction marks,
and the noise sum saturates. The layout was rebuilt from synthesis (``make
record``, 4 layout threads) and the whole sign-off was run with ``--record``
at 12 cores (``signoff run signoff/ddmc.toml -j 12 --record``, 38 minutes
for the DRC deck with its extra rules). The verdict was::

    SIGNOFF PASS ddmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

1 Failed start
==============

The first attempt of this run failed LVS with ``670081 shapes of the
database are missing from the GDS``. The GDS rule of the flow depended on
``final.def``, which had no rule of its own, so make compared it before the
finish stage rewrote it and kept the old GDS. The DEF and netlist are now
named as products of the finish stage's database, and the GDS was rebuilt
before the run above.

2 Figures
=========

The main figures of the run are listed below. They are recorded in
``runs/signoff.csv``.

===============================  =====================================
Figure                           Value
===============================  =====================================
setup slack, slow / fast         +1.258 ns / +3.278 ns
hold slack, slow / fast          +0.182 ns / +0.058 ns
shift mode setup, slow           +15.74 ns
worst slew, slow corner          1.006 ns (``u_packer._2704_/A2``)
clock latency, skew              1.712 ns, 0.349 ns
port skew                        0.178 ns
logic cells, registers           32,931, 7,851
cell area                        858,061 um2
utilization                      53.3%
power, IR drop                   72.7 mW, 0.04% (0.5 mV)
coverage, lines / branches       99.9% / 98.2%
mutants, all / control           28 of 30 / 19 of 20
DRC, router violations           0, 0
===============================  =====================================

The own checks (``make own-checks``) were run on this layout. The floorplan
check, the scan trace and shift of all 8 chains, the four-state run on the
RTL, and the hold share (0.83% of cell area) passed, and each bad case failed
as it must. Two checks failed, and they stand in ``signoff/pending``::

    BENCH FAIL 1 errors, first: scan_out unknown after reset       (four-state run, final netlist)
    CHECK FAIL: 2 macro clock pins lead their lane registers by less than 0.3 or more than 0.5 ns

The first is ``scan_out[1]`` at 169.6 ns. Chain 1 ends on
``gen_lane[4].u_lane.u_accumulate.bypass_4[4]``, a data register that takes
the SRAM's unknown read data in the first cycles after reset. The stitch of
r03 barred chain ends with a tied reset, which was not enough. The fix is to
gate each scan output with ``scan_en`` in the stitch, so that the outputs are
low in functional mode, as the RTL drives them.

The second is ``gen_lane[2].u_lane.u_half0.u_macro``, whose clock pins lead
the lane's registers by 0.235 ns at the slow corner against the planned 0.3
to 0.5 ns. The tree step moves a macro's clock pin up the tree by whole
levels, and on the rebuilt tree it stopped one level short. Setup and hold
pass in sign-off with it. The fix is a delay cell or a further level for that
macro, checked against the fanout limit of 8.

3 Not checked
=============

The density rules of the DRC deck were not run (``[decks] density`` is off).
The equivalence of the final netlist rests on random cycles for 89 of 26,985
compare points. The crossing from ``u_downlink.dl_valid`` to ``scan_out[7]``
is accepted on its written reason. The timing views were written but not read
back by another tool.
