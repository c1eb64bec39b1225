=========================================================
r15 Coupling noise cure, metal-only revisions of ddmc6
=========================================================

``make record-si`` started from an empty ``build/`` on the files of commit
2c3a3b6 (4 layout threads, sign-off at 8 cores). It rebuilt both layouts of
release 1.1, whose final DEF and netlists matched run r13's hashes
(``release-1.1-layouts.sha256``, all four files OK). It then measured the
coupling noise of each, rerouted the nets over the limit, timed the result on
the sign-off's parasitics, and signed off both cured revisions, ``ddmc6_si``
and ``ddmc6_eco_si``, recording both in ``signoff.csv``. The verdict lines
are in ``excerpts/r15-ddmc6-si-signoff.txt`` and the five worst paths of each
mode and corner in ``excerpts/r15-ddmc6-si-worst-paths.txt``.

Release 1.0 was measured by ``make noise-release-1.0`` on commit 023754d, in
a build of its own: its rebuilt layouts matched run r07's hashes, and each
was timed for parasitics by a timing-only sign-off run (``--only slack``).

1 Cause and method
==================

Review item G4. The router's crosstalk warning named the core reset tree's
top net and the downlink reset's root net in run r13, and no check measured
crosstalk. The noise check (specification, section 9.5) now estimates the
glitch on all 3,281 quiet nets of the derivative: 1,363 core reset tree nets,
22 downlink reset tree nets, 1,451 ``scan_en`` tree nets, 17 port segment
nets and 428 clock nets above the leaves. The limit is 0.40 of the supply,
from the least noise margin of the receiving pins (0.406).

2 Noise before the cure
=======================

The table gives the worst estimate of each group at each corner, from the
sign-off's couplings and from the router's, as a share of the supply, on the
layouts of release 1.1.

=================  =====  ===============  ===============  ===============  ===============  ====
Group (base)       Nets   slow, sign-off   slow, router     fast, sign-off   fast, router     Over
=================  =====  ===============  ===============  ===============  ===============  ====
clk_core           418    0.069            0.349            0.083            0.332            0
clk_dl             10     0.070            0.293            0.077            0.329            0
core reset port    9      0.034            0.082            0.040            0.075            0
core reset tree    1363   0.104            0.252            0.113            0.280            0
downlink port      8      0.011            0.084            0.010            0.089            0
downlink tree      22     0.057            0.175            0.073            0.170            0
scan_en tree       1451   0.241            0.395            0.272            0.456            2
=================  =====  ===============  ===============  ===============  ===============  ====

The flight layout reads the same within 0.04, with the ``scan_en`` tree at
0.476 and one net over. The nets over the limit:

=======================  ========  =============  ================  =================
Net                      Revision  Worst, before  Where             Driver
=======================  ========  =============  ================  =================
scan_en_tree2_net13544   base      0.456          fast, router      ``sg13g2_buf_16``
scan_en_tree5_net13610   base      0.403          fast, router      ``sg13g2_buf_16``
scan_en_tree2_net13544   flight    0.476          fast, router      ``sg13g2_buf_16``
=======================  ========  =============  ================  =================

The core reset tree's top net, ``u_core_reset_tree5_net12140``, reads 0.280
(base) and 0.287 (flight), and the downlink reset's root net ``_1396_``
0.175. The router's own estimate names the core reset's top net at 0.67 on
both layouts and no other. The sign-off's couplings give every net less than
0.30, because its extraction rules couple only wires at the least spacing.

3 Cure
======

The stage rerouted the nets over the limit at three times the least spacing
on the routed final database of each revision, and changed no cell. The
router also rerouted neighbours, as it rips up and repairs the regions that
the wider rule needs.

=========================  ====================  ====================
Figure                     Base                  Flight
=========================  ====================  ====================
target nets rerouted       2                     1
neighbours rerouted        51                    13
of them clock nets         3                     2
cells added, moved         0, 0                  0, 0
antenna violations         0                     0
router markers             0                     0
=========================  ====================  ====================

4 Stage timing
==============

Review item G6. The stage timed each cured layout with the router's timer,
one corner and mode a session, once on the router's own extraction and once
on the sign-off's SPEF of a timing-only run, and the sign-off's whole run
read the same layout after it. Figures in ns, func mode (shift reads the
same hold and transition).

=================================  ==============  ==============  ==============
Figure                             Router's own    Sign-off SPEF   Sign-off
=================================  ==============  ==============  ==============
base setup, slow                   +1.064          +1.018          +1.019
base hold, fast                    +0.037          +0.022          +0.022
base worst transition, slow        0.941           1.058           1.059
flight setup, slow                 +1.097          +1.053          +1.054
flight hold, fast                  +0.080          +0.073          +0.073
flight worst transition, slow      0.686           0.836           0.835
=================================  ==============  ==============  ==============

On the sign-off's SPEF the router's timer reads what the sign-off reads. On
its own extraction it reads the flight revision's worst transition 0.150 ns
short, which is the gap that the ECO's 35% margin covers.

5 Sign-off and own checks
=========================

Both cured revisions gave SIGNOFF PASS in their whole runs with the DRC
deck's extra rules, 30 checks each, and both are recorded in ``signoff.csv``.
The frozen check kept the netlist, the base layers, the clock tree, pins, pin
order and outline of the released database, and counted 53 (base) and 14
(flight) rerouted nets, the stage's own count.

=============================  ===========================  ======================  ======================
Figure                         Specification                r15 base (si)           r15 flight (eco_si)
=============================  ===========================  ======================  ======================
setup, slow / fast             met                          +1.019 / +3.632 ns      +1.054 / +3.642 ns
hold, slow / fast, both modes  >= 0                         +0.092 / +0.022 ns      +0.250 / +0.073 ns
scan shift setup, slow         25 MHz                       +18.16 ns               +18.15 ns
worst transition, slow         1.2 / 0.9 ns                 1.059 ns                0.835 ns
static IR drop                 <= 2% per rail               0.079%                  0.070%
power on the workload                                       86.0 mW                 86.1 mW
SRAM clock lead, slow          0.3 to 0.5 ns                0.336 to 0.442 ns       0.335 to 0.441 ns
hold buffers                   < 8% of cell area            0.74%                   0.92%
noise, worst net               <= 0.40 of the supply        0.367                   0.396
cells changed, nets rerouted   metal-only                   0, 53                   0, 14
=============================  ===========================  ======================  ======================

Every figure of the table but the noise, the rerouted nets and the flight
revision's longest SRAM clock lead (0.441 against 0.442 ns) equals release
1.1's (run r13) to the last digit shown. Every own check passed on both layouts with its
bad cases: floorplan, scan shift through all eight chains, the four-state
run, the clock report, the hold-buffer share, the tree report with its two
bad cases, and the noise check with its four. The tree report reads 7, 5 and
8 stages and 1.774, 0.938 and 2.211 ns from the roots, and 16, 13 and 8 cells
and 3.232, 2.188 and 2.299 ns from the ports (base). eqcheck proved both
final netlists equal to the RTL (4,159 of 4,159 points each).

6 Noise after the cure
======================

=================  ================  ================  ================  ================
Group              base, before      base, after       flight, before    flight, after
=================  ================  ================  ================  ================
clk_core           0.349             0.349             0.373             0.373
clk_dl             0.329             0.329             0.346             0.345
core reset port    0.082             0.082             0.081             0.081
core reset tree    0.280             0.283             0.287             0.288
downlink port      0.089             0.089             0.093             0.093
downlink tree      0.175             0.175             0.175             0.175
scan_en tree       0.456             0.367             0.476             0.396
=================  ================  ================  ================  ================

The worst target net fell from 0.456 to 0.321 (base) and from 0.476 to 0.348
(flight). The sign-off's own couplings of the rerouted nets fell to zero,
since no wire now runs at the least spacing beside them. The router's
estimate still names the core reset tree's top net at 0.67 on both cured
layouts.

7 Release 1.0
=============

On release 1.0's layouts (run r07, rebuilt byte-equal), four ``scan_en``
tree nets are over the limit in both revisions, the same four nets, and
every other group is under it. The router names no net on either final
layout. Release 1.0 is not changed, and the nets are listed as open in its
release notes.

=======  ==============  ==============  ========
Net      1.0 base        1.0 flight      Holding R
=======  ==============  ==============  ========
net1714  0.459           0.462           6.5 kohm
net7949  0.444           0.445           1.2 kohm
net739   0.422           0.424           6.4 kohm
net696   0.408           0.408           3.4 kohm
=======  ==============  ==============  ========

8 What failed or was not checked
================================

- ``make record-si`` ended with exit 2 at the views of the base revision:
  the views manifest of commit 2c3a3b6 did not know the names of the new
  revisions. Every sign-off, own check, proof and worst-path step before it
  had passed. Commit dac6f25 named them, and ``make views-si views-eco_si
  views_check-si views_check-eco_si BLOCK=ddmc6`` then ran on r15's build
  and ended with exit 0: both hand-off folders were built, and every part of
  their read-back check passed. Against release 1.1's folders (run r13) the
  LEF and the netlist are byte-equal.
- A trial at a limit of 0.30 of the supply rerouted eight nets, three of them
  upper clock nets. The wider rule put those onto Metal2 and Metal3, slowed
  one downlink clock branch by 130 ps at the fast corner, and hold at the
  downlink's scan inputs failed by 46 ps (base) and 134 ps (flight). That
  trial is not released.
- The sign-off's routing check holds the rerouted nets to the LEF's spacing,
  not to their rule. The router wrote 0.7 um (base) and 0.1 um (flight) of
  their wire as taper beside pins.
- The noise estimate is static, aligns all neighbours, and leaves out the
  skewed MOS corners, supply noise and mismatch (specification, section 9.5).
