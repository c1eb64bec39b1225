==============================================================
r17 Transient simulation of the worst coupling-noise nets
==============================================================

Review item H1. The noise check read 0.280 (base) and 0.287 (flight) of the
supply on the core reset tree's top net, ``u_core_reset_tree5_net12140``,
while the router named the same net at 0.67. The worst nets of the run r15
layouts, before the cure (release 1.1) and after it (release 1.1.1), were
simulated in transient with ngspice 45 by ``make noise_transient`` on their
sign-off SPEFs and on the router's own coupled extraction. The victims are
the reset net (held high and held low), ``scan_en_tree2_net13544`` and
``scan_en_tree5_net13610`` (held low, the functional level), and the worst
upper net of each clock from each layout's noise report (held low).

1 Method
========

Each deck holds the victim's RC network from the SPEF, its holding driver,
every receiving cell and the driver of every switching neighbour as the
kit's cell netlists, and the full RC network of each driven neighbour. The
neighbours switch away from the victim's level, with inputs ramped over
50 ps, and a first run measures their drivers' delays so that the second run
aligns their outputs at half the supply. The smallest neighbours, a quarter
of the switching coupling together, are ideal 50 ps ramps. The peak and its
width at half the peak are read at every receiving pin, and the stage node of
the noise margin table is read inside each receiving cell. A stage that
moves by more than 0.10 of the supply counts as moved.

2 Results
=========

All 264 cases (4 layouts, 6 corners, 2 extractions, 1 or 2 levels) ran and
were measured, and no receiving stage moved by more than 0.011 of the supply.
The worst case of each net and layout:

============================  ============  =========  =========  =====  ========  ======
Net                           Layout        RC source  Simulated  Width  Static    Router
                                                       peak       (ps)   estimate  figure
============================  ============  =========  =========  =====  ========  ======
u_core_reset_tree5_net12140   1.1 base      sign-off   0.017      292    0.018     0.67
u_core_reset_tree5_net12140   1.1 base      router     0.215      185    0.280     0.67
u_core_reset_tree5_net12140   1.1 flight    router     0.225      181    0.287     0.67
u_core_reset_tree5_net12140   1.1.1 flight  router     0.225      181    0.288     0.67
scan_en_tree2_net13544        1.1 base      router     0.349      238    0.456     -
scan_en_tree2_net13544        1.1 flight    router     0.360      241    0.476     -
scan_en_tree2_net13544        1.1.1 flight  router     0.251      182    0.348     -
scan_en_tree5_net13610        1.1 base      router     0.243      233    0.403     -
clknet_8_149__f_clk_core      1.1 flight    router     0.241      315    0.373     -
clknet_2_1_0_clk_dl           1.1 flight    router     0.172      103    0.346     -
============================  ============  =========  =========  =====  ========  ======

The full table is in the specification, section 9.5. The reset net's worst
case is at the fast corner held high. The clock nets' worst cases are at the
``mos_sf`` slow corner (clk_core) and the fast corner (clk_dl).

The router's figure was tested against the data. The repair step that prints
it runs on an extraction with no coupling capacitors (``Extract 55729 nets,
830916 pieces of metal, 0 ccs`` in the noise check's router log). The same
net read 0.76 at placement and clock tree synthesis, on wire estimates with
no neighbours, and 0.71 on the global routes. It reads 0.67 on all four final
layouts while the net's coupling in the router's extraction is 188.0 fF
(base) and 190.2 fF (1.1.1 base), and its Cc/Cg moves from 0.624 to 0.635.
It does not match Cc/C (0.35), Cc/Cg, the sum of couplings or the check's
estimate. The figure therefore depends on the net's own wire and load, not
on its neighbours, but which quantity it is could not be decided from one
named net per run.

3 Weaknesses
============

The width is taken at half the peak, not at the receiver's margin. Neighbours
are all aligned at their drivers, not at the coupling points, and alignment
is within 68 ps after one correction (under 40 ps in most cases). Neighbours held constant by case
analysis are taken as ground. The smallest neighbours are ideal ramps, which
overstates them. Neighbours' loads are their Liberty pin capacitances, the
macro outputs are driven by an ``sg13g2_buf_4`` stand-in, and the receiving
cells' outputs are unloaded. The router's extraction is scaled to the corner
in capacitance only, as in the noise check. The ``scan_en`` and clock nets
were not run held high, for lack of time. Timing windows, supply noise and
mismatch are left out.
