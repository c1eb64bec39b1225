=====================================================
r19 Speed grade at 140 MHz, clean run of release 1.2
=====================================================

Run r19 was ``make record-140m`` from an empty ``build/`` on commit fb4456c.
It rebuilt both layouts of release 1.1, which matched run r13's hashes, laid
out the grade ``ddmc6_140m`` from its own synthesis with its closing ECO, and
gave SIGNOFF PASS (30 checks), recorded in ``signoff.csv``. The final netlist
was proved equal to the RTL (4,159 points) and the hand-off folder was built
and read back (eight parts). The run stopped with exit 2 at the clock report,
whose slow corner finds one macro lead over its window; that commit's own-check
step stopped at the first failing check. The rest of the own checks then ran
on a copy of r19's final DEF and netlist from commit ee82fe2, which runs every
check whatever another gives, and whose checks and layout files are those of
fb4456c.

1 Sign-off
==========

The table sets the grade beside the flight revision of release 1.1.1 (run
r15), whose targets it shares, at its faster clock.

==============================  ======================  ======================
Figure                          1.1.1 flight, r15       1.2 grade, r19
==============================  ======================  ======================
core clock                      115 MHz (8.695 ns)      140 MHz (7.142 ns)
setup, slow corner              +1.054 ns               +0.257 ns
setup, fast corner              +3.642 ns               +2.028 ns
hold, fast corner               +0.073 ns               +0.082 ns
worst transition (0.9 ns)       0.835 ns                0.840 ns
logic cells                     38,817                  40,676
utilization                     53.7%                   54.7%
hold buffers                    0.92%                   0.87%
power on the workload           86.1 mW                 108.8 mW
static IR drop                  0.07%                   0.18%
DRC markers, LVS                0, clean                0, clean
noise, worst quiet net          0.396 (limit 0.40)      0.339 (limit 0.33)
==============================  ======================  ======================

The grade's synthesis gave 40,676 logic cells (43,531 with buffers and ties)
and 2,597,456 um2 of cells and macros; the count and area by unit are in
``excerpts/r19-synthesis-units.txt`` and the sign-off's verdict lines in
``excerpts/r19-ddmc6_140m-signoff.txt``.

The worst setup paths at the slow corner are the macros' read paths
(``excerpts/r19-ddmc6_140m-worst-paths.txt``): +0.258 ns from lane 3's half 1
through ``A_DOUT``, with 0.727 ns of skew in their favour, that is the lead.
Hold binds at the fast corner into the macros' inputs (+0.082 ns). The
release 1.1 layouts were byte-equal to r13's.

2 Own checks
============

==========================  ==============================================  =======
Check                       Result                                          Verdict
==========================  ==============================================  =======
floorplan, fit              utilization 54.7% (53 +/- 3), frozen outline,   pass
                            both bad cases failed
scan shift                  8 chains, 9,712 flops, every broken netlist     pass
                            failed
four-state run              RTL and final netlist at 7.142 ns               pass
clock report, slow corner   11 leads 0.777 to 0.893 ns, lane 4 half 0 at    FAIL
                            0.941 ns; read path slack 0.251 to 0.536 ns
clock report, bad bound     failed as it must                               pass
hold share                  0.87% (cap 8%), bad cap failed                  pass
tree report                 core reset 7 levels, 1.844 ns; downlink reset   pass
                            4, 0.766 ns; scan_en 8, 2.196 ns; from the
                            ports 2.554, 2.072 and 2.281 ns
noise                       1 of 3,391 nets over 0.33: core reset top net   FAIL
                            0.339 (router's extraction), 0.000 sign-off's
routing rule                941 nets under rules, least margin 0.000 um;    pass
                            six bad copies failed
equivalence                 4,159 of 4,159 points proved                    pass
views read-back             abstract, models, six timing parts              pass
==========================  ==============================================  =======

The clock report's lead on lane 4's half 0 is 0.941 ns on its own extraction.
The route stage read 0.884 ns on the router's extraction and the closing ECO
found no lead outside the window on its own, so the two extractions differ by
about 0.06 ns on this feed. The lead is over the window, not short of it: the
read path keeps 0.536 ns of setup slack, and the paths into that macro lose
the same 0.04 ns of their 2.5 ns and more of slack.

The noise check's one net over the limit is the core reset tree's top net.
On the sign-off's extraction it has no coupling. In transient simulation on
the router's extraction, at the slow, fast and skewed corners, it peaks at
0.240 of the supply and no receiving stage moves
(``excerpts/r19-ddmc6_140m-noise-transient.txt``). Three attempts at the
cause missed on the development layouts: three times the spacing (0.381),
twice the width as well (0.326 to 0.339 from one layout to the next), and
three times the width with wide long clock nets (0.357). The couplings left
run across layers and grow with the width as the wire resistance falls. The
cure left is repeaters that split the net, which changes the tree.

3 Routing and layout
====================

The global router's report counts 297 gcells over the capacity that the
layer adjustments leave (worst by 10 tracks), all with free tracks, and the
detailed route ended with no violation. The clock tree step set three times
the least spacing on 438 clock nets, and the routing step three times the
spacing on 491 quiet nets and seven stretched leaves, and twice the width on
14 nets near the roots. The picture ``doc/images/ddmc6_140m_routed_rules.png``
shows the clock nets in pink and the quiet nets in cyan, and
``doc/images/ddmc6_140m_congestion.png`` the congestion map.

At the typical and fast corners, which the clock report gives without a
window, the leads are 0.456 to 0.632 ns and 0.282 to 0.456 ns (reports made on
the copy of r19's layout, since the run's clock report stopped at the slow
corner).

4 Release run
=============

Run r20 was ``signoff run signoff/ddmc6_140m.toml --release`` on the layout
of r19 and the files of commit fb4456c, with ``signoff.csv`` as r19 recorded
it. It gave SIGNOFF PASS (31 checks), the record check included
(``excerpts/r20-release-ddmc6_140m.txt``).

5 Not run or open
=================

The DRC deck's density rules were not run, as for every release. Review item
H5, one run of ``make record-si`` from an empty ``build/`` on the final commit,
was not run: the grade's clean and release runs took the turn for whole
sign-offs. The clock report's lead miss and the noise check's miss stand in
``signoff/pending``.
