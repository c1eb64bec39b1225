===========================================================
r22 Speed grade at 140 MHz, second clean run of release 1.2
===========================================================

Run r22 was ``make record-140m`` from an empty ``build/`` on commit d3f53a0.
It rebuilt both layouts of release 1.1, which matched run r13's hashes, laid
out the grade ``ddmc6_140m`` from its own synthesis with its closing ECO, and
gave SIGNOFF PASS (30 checks), recorded in ``signoff.csv`` in place of
r19's row. The final netlist was proved equal to the RTL (4,159 points) and the hand-off folder was built and read back (eight parts). The run ended with exit 2: every step ran to its end (the own checks with ``make -k``), and the one that failed is the noise check (section 2). The release run r24, ``signoff run signoff/ddmc6_140m.toml --release`` on r22's layout and commit, gave SIGNOFF PASS (31 checks, ``excerpts/r24-release-ddmc6_140m.txt``).

The commit answers the two misses of run r19 at their causes
(specification, sections 10.3, 10.4 and 10.6):

- The closing ECO judges the macro clock leads on OpenRCX of the routed
  layout, the extraction of the sign-off and the clock report, in place of
  the router's own, which read r19's leads up to 0.06 ns off it. On the
  routed wires it only resizes the macro clock drivers, or puts a delay cell
  in series on a macro's own clock net, and repairs hold after each round.
- The core reset tree's top net, 4.2 mm long in r19, is split by a repeater
  on each branch longer than 700 um.
- Each reset synchronizer and its test bypass are placed in the row next to
  their port's pin before global placement.

1 Sign-off
==========

The table sets the grade beside its first clean run and beside the flight
revision of release 1.1.1 (run r15), whose targets it shares.

==============================  ======================  ======================  ======================
Figure                          1.1.1 flight, r15       1.2 grade, r19          1.2 grade, r22
==============================  ======================  ======================  ======================
core clock                      115 MHz (8.695 ns)      140 MHz (7.142 ns)      140 MHz (7.142 ns)
setup, slow corner              +1.054 ns               +0.257 ns               +0.163 ns
setup, fast corner              +3.642 ns               +2.028 ns               +2.031 ns
hold, fast corner               +0.073 ns               +0.082 ns               +0.068 ns
worst transition (0.9 ns)       0.835 ns                0.840 ns                0.796 ns
logic cells                     38,817                  40,676                  40,676
utilization                     53.7%                   54.7%                   54.8%
hold buffers                    0.92%                   0.87%                   0.98%
power on the workload           86.1 mW                 108.8 mW                109.0 mW
static IR drop                  0.07%                   0.18%                   0.08%
DRC markers, LVS                0, clean                0, clean                0, clean
noise, worst quiet net          0.396 (limit 0.40)      0.339 (limit 0.33)      0.393 (limit 0.33)
==============================  ======================  ======================  ======================

The synthesis is r19's (the RTL did not change): 40,676 logic cells. The
sign-off's verdict lines are in ``excerpts/r22-ddmc6_140m-signoff.txt``. The
worst setup path at the slow corner is now a register path in lane 1's peak
unit (+0.163 ns), and the macros' read paths follow at +0.283 ns with 0.73
to 0.79 ns of skew in their favour, that is the lead
(``excerpts/r22-ddmc6_140m-worst-paths.txt``). Hold binds at the fast corner
on a lane input register (+0.068 ns) and into lane 5's macro inputs
(+0.080 ns). Release 1.1's layouts were byte-equal to r13's.

2 Own checks
============

==========================  ==============================================  =======
Check                       Result                                          Verdict
==========================  ==============================================  =======
floorplan, fit              utilization 54.8% (53 +/- 3), frozen outline,   pass
                            both bad cases failed
scan shift                  8 chains, 9,712 flops, every broken netlist     pass
                            failed
four-state run              RTL and final netlist at 7.142 ns               pass
clock report                12 leads 0.791 to 0.892 ns at the slow          pass
                            corner, read path slack 0.255 ns and more;
                            typical and fast corners given
clock report, bad bound     failed as it must                               pass
hold share                  0.98% (cap 8%), bad cap failed                  pass
tree report                 core reset 8 stages, 2.061 ns; downlink reset   pass
                            6, 1.100 ns; scan_en 8, 2.460 ns; from the
                            ports 2.821, 1.982 and 2.569 ns; bad cases
                            failed
noise                       2 of 3,474 nets over 0.33: two clock nets,      FAIL
                            0.393 and 0.340 (router's extraction), and
                            no margin for one receiving pin (since
                            added); bad cases failed
routing rule                990 nets under rules, least margin 0.000 um;    pass
                            six bad copies failed
equivalence                 4,159 of 4,159 points proved                    pass
views read-back             abstract, models, six timing parts              pass
==========================  ==============================================  =======

The clock report now finds all twelve leads in the window at the slow
corner, 0.791 to 0.892 ns, with at least 0.255 ns of setup slack on the read
paths; at the typical and fast corners they are 0.383 to 0.587 ns and 0.206
to 0.411 ns. The closing ECO resized five macro clock drivers ahead of its
repairs on the sign-off's kind of extraction, and its first round on the
routed wires found no lead outside the window, so it made no further change.

The core reset tree's worst net now reads 0.271 of the supply (its top net
was 0.339 in r19). The noise check finds two other nets over the limit, both
clock nets on the router's extraction, with no coupling on the sign-off's:

- ``clknet_2_0_0_clk_core`` at 0.393 (1.21 kohm, 387 fF). The lead plan hung
  three macro clock drivers of the east lanes on this second-level net, so
  it runs 3.5 mm across the die.
- ``clknet_7_29_0_clk_core`` at 0.340 (0.74 kohm, 156 fF), a 1.3 mm net
  whose loads stand on both sides of the east macro rows.

The check failed on a second count too: its margin table had no row for
``sg13g2_dlygate4sd3_1/A``, which the closing ECO's delay-cell drivers brought
onto the clock nets as a receiving pin. The table now has that pin's twenty
corners (least 0.368, at fs, 1.32 V, 125 C, above the 0.362 that sets the
limit), and the check rerun with it on r22's layout and sign-off SPEF finds
no missing margin and the same two nets over
(``excerpts/r22-ddmc6_140m-noise-rerun.txt``).

In r19 the worst clock net read 0.307. The clock nets are as long as the
tree and the lead plan make them, and their figure moves with each layout;
no change of this run aimed at them. Transient simulation (run r17, and r19's
core reset top net) found the static estimate above the simulated peak on
every net it took; these two nets were not simulated.

The reset port segments: ``rst_core_n``'s synchronizer stands beside the
clock trunk's channel, 24 to 63 um from its pin, and its port segment is the
port buffer and one hold delay cell (2.821 ns from the port to the farthest
reset pin, against 2.554 ns in r19, since the trunk now starts at the pin).
``rst_dl_n``'s synchronizer stood beside its pin at the end of placement,
but in the clock tree step its two flops and bypass moved about 380 um
(Manhattan) into the crowded corner east of the south-east macro, the only
flops that moved that far in that step. The step's timing repair moves cells
along late paths, and is the likely mover; a run without those moves was not
made. Repair hung five buffers on its port segment (1.982 ns from the port to the
farthest reset pin). This part of the plan is not met and is listed open.
``scan_en`` drives its trunk from its pin (2.569 ns).

3 Routing and layout
====================

The global router's report counts 297 gcells over the capacity that the
layer adjustments leave (worst by 10 tracks), all with free tracks, and the
detailed route ended with no violation. The clock tree step set three times
the least spacing on 469 clock nets, and the routing step three times the
spacing on 503 quiet nets and eleven stretched leaves, and twice the width on
20 nets near the roots. The closing ECO added 45 cells and resized 54 (0.17%
of 59,053, cap 3%), moved 12 by at most 4.75 um, and rerouted 109 nets. The
picture ``doc/images/ddmc6_140m_routed_rules.png`` shows the clock nets in pink
and the quiet nets in cyan, and ``doc/images/ddmc6_140m_congestion.png`` the
congestion map. The abstract's pins equal release 1.1.1's in size, direction,
use and geometry (``runs/lef_pins.py`` on r15's base view and r22's; 582 pins
differ in their antenna figures only).

4 Development layouts
=====================

The commit was reached on development layouts of the grade, each judged by
the sign-off's timing and transition groups and the own checks, without DRC:

- Repeaters every 400 um on every upper net of all three trees brought the
  core reset tree's worst net to 0.275 but made the trees 10 to 13 stages
  deep, over the tree report's 8.
- With the synchronizers' places first held only through global
  placement, ``rst_dl_n``'s ended the placement step about 200 um from its
  pin, which the placement step now mends by putting them back before its
  last legalization. A flow that also kept them from repair and moved their
  tie cells beside them gave a
  layout whose sign-off failed transition on a packer net (1.033 ns) with
  setup at +0.004 ns, so that step was left out.
- Feed moves in the closing ECO's rounds rerouted upper clock nets and
  swung the leads by up to 0.5 ns; a transition guard held at the clock tree
  and routing steps left a lead at 0.54 ns. Both were replaced by the
  resize-only rounds with a delay cell in series, which brought a lead of
  0.925 ns behind the slowest driver to 0.84 ns.

5 Not run or open
=================

The DRC deck's density rules were not run, as for every release. The noise
check's two clock nets and ``rst_dl_n``'s port segment stand in
``signoff/pending``. Review item H5 was left to run r23, ``make signoff-si``
from an empty ``build/`` on the same commit, which ended with exit 0
(``r23-si-final-commit.rst``).
