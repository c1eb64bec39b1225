==========================================================
r34 Speed grade at 140 MHz, clean run of release 1.2.2
==========================================================

Run r34 was ``make record-140m`` from an empty ``build/`` on commit 226277f.
It rebuilt both layouts of release 1.1, which matched run r13's hashes, laid
out the grade ``ddmc6_140m`` from its own synthesis with its closing ECO, and
gave SIGNOFF PASS (30 checks), recorded in ``signoff.csv`` in place of r31's
row. Every own check passed, the final netlist was proved equal to the RTL
(4,159 points), and the hand-off folder was built and read back. The run
ended with exit 0 after 95 minutes. Its final DEF is byte-equal to that of a
trial layout of commit 226277f's flow made before the commit in a
development build (below). The release run r36 is ``signoff run
signoff/ddmc6_140m.toml --release`` on this layout.

The commits since release 1.2.1 (commit 7f6b9f4) close the open item of
``rst_dl_n``'s port segment (specification, section 10.6) and one weakness of
the routing step:

- Commit c2b2f6c: the routing step's refeed of a macro clock driver no
  longer takes another driver's feed chain net, or an earlier net of its own
  chain, as a feed. A trial of run r28 had hung a driver on another macro's
  chain net, which grew to 1.45 mm and read 0.337 of the supply.
- Commit 226277f: the cells planned beside a pin that a region covers
  (``rst_dl_n``'s synchronizer and bypass, under the east units region) join
  the region's group at the end of placement, with the port's input buffer,
  their output buffers and tie cell, and the repair buffer between them
  goes. The ``scan_en`` tree's top net gives its two far east loads a second
  root buffer beside them, in parallel with the first on the trunk net, and
  the trunk nets take the rule of the nets near the roots. This is trial C8
  of run r28, with the refeed fix.

1 Sign-off
==========

The table sets the grade beside its runs r22 (release 1.2) and r31 (release
1.2.1) and beside the flight revision of release 1.1.1 (run r15), whose
targets it shares.

==============================  ====================  ====================  ====================  ====================
Figure                          1.1.1 flight, r15     1.2 grade, r22        1.2.1 grade, r31      1.2.2 grade, r34
==============================  ====================  ====================  ====================  ====================
core clock                      115 MHz (8.695 ns)    140 MHz (7.142 ns)    140 MHz (7.142 ns)    140 MHz (7.142 ns)
setup, slow corner              +1.054 ns             +0.163 ns             +0.245 ns             +0.285 ns
setup, fast corner              +3.642 ns             +2.031 ns             +2.096 ns             +2.092 ns
hold, fast corner               +0.073 ns             +0.068 ns             +0.087 ns             +0.101 ns
worst transition (0.9 ns)       0.835 ns              0.796 ns              0.706 ns              0.762 ns
logic cells                     38,817                40,676                40,676                40,676
utilization                     53.7%                 54.8%                 54.7%                 54.8%
hold buffers                    0.92%                 0.98%                 0.21%                 0.48%
power on the workload           86.1 mW               109.0 mW              109.3 mW              109.3 mW
static IR drop                  0.07%                 0.08%                 0.08%                 0.09%
DRC markers, LVS                0, clean              0, clean              0, clean              0, clean
noise, worst quiet net          0.396 (limit 0.40)    0.393 (limit 0.33)    0.317 (limit 0.33)    0.271 (limit 0.33)
``rst_dl_n`` port segment       n/a                   5 repair buffers      5 repair buffers      input buffer, bypass
==============================  ====================  ====================  ====================  ====================

The synthesis is r19's: 40,676 logic cells. The sign-off's verdict lines are
in ``excerpts/r34-ddmc6_140m-signoff.txt``. The worst setup paths at the slow
corner are the macros' read paths (+0.285 ns from lane 0's second half, with
0.785 ns of skew in their favour, that is the lead). Hold binds at the fast
corner on the lane inputs from ``cor_data`` (+0.101 ns), and at the slow
corner on the paths into the macros' inputs (+0.332 ns)
(``excerpts/r34-ddmc6_140m-worst-paths.txt``). The worst transition,
0.762 ns, is on an ordinary net (``remap18410/B1``).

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
clock report                12 leads 0.778 to 0.886 ns at the slow          pass
                            corner, read path slack 0.263 ns and more;
                            0.516 to 0.647 ns typical, 0.352 to 0.510 ns
                            fast
clock report, bad bound     failed as it must                               pass
hold share                  0.48% (cap 8%), bad cap failed                  pass
tree report                 core reset 8 stages, 2.111 ns; downlink reset   pass
                            6, 1.018 ns; scan_en 8, 1.955 ns; from the
                            ports 2.872, 1.372 and 2.048 ns; bad cases
                            failed
noise                       0 of 3,491 nets over 0.33, worst 0.271;         pass
                            six bad cases failed
routing rule                1,013 nets under rules, least margin 0.000 um;  pass
                            six bad copies failed
equivalence                 4,159 of 4,159 points proved                    pass
views read-back             abstract, models, six timing parts              pass
==========================  ==============================================  =======

The check lines are in ``excerpts/r34-ddmc6_140m-own-checks.txt`` and the
head of the noise report in ``excerpts/r34-ddmc6_140m-noise.txt``. The worst
quiet net is a core reset tree net, ``u_core_reset_tree4_net13888`` at 0.271
at the fast corner on the router's extraction; the worst chain net,
``clknet_feed16715``, reads 0.253 (0.317 for the worst chain net in r31).
The router's own estimate named no net.

The reset port segments: ``rst_dl_n``'s synchronizer, bypass and input
buffer stand within 20 um of the pin (the bypass multiplexer at x =
3,096.5 um, the second stage at 3,118.1 um, the pin at 3,115.6 um), and the
tree report gives the port segment as the input buffer and the bypass: 8
stages and 1.372 ns from the port to the farthest reset pin (1.945 ns through
five repair buffers in r31). ``rst_core_n``'s port segment is its input
buffer and one hold delay cell (2.872 ns). The clock tree step's log gives
the second ``scan_en`` root buffer: ``scan_en_tree516684``, beside
``scan_en_tree415440``, takes two of the six loads of the top net. Read with
the layout tool's timer on the sign-off's slow extraction of this run, the
far east load of the top net, ``scan_en_tree415441/A``, has a transition of
0.320 ns (1.137 ns in run r30), and the original top net's worst load
0.098 ns; this reading is not a sign-off figure.

3 Routing and layout
====================

The global router's congestion map counts 399 gcells over the capacity that
the layer adjustments leave (worst by 10 tracks), all with free tracks, and
the detailed route ended with no violation. Eleven of the twelve macro clock
drivers hang on feed chains of one to three repeaters (22 in all), five of
them from the root net. The clock tree step set three times the least
spacing on 491 clock nets, the chains' included, and the routing step three
times the spacing on 504 quiet nets and 14 stretched leaves, and twice the
width on 24 nets near the roots. The closing ECO added 96 cells and resized
54 (0.25% of 59,003, cap 3%), moved 17 by at most 3.90 um, and rerouted 108
nets. The picture ``doc/images/ddmc6_140m_routed_rules.png`` shows the clock
nets and the quiet nets under a rule, and
``doc/images/ddmc6_140m_congestion.png`` the congestion map, both drawn by
``make images-140m`` from this layout.

The routing step's lead passes changed six drivers in the first pass and
then re-chose the same driver of lane 1's first half in each later pass
(lead 0.926 ns at global route, outside the window, with no better feed);
the closing ECO then set every lead inside the window on the sign-off's kind
of extraction.

4 Development trial
===================

Before the commit, the same flow was laid out once in a development build
(four threads, from run r31's synthesis, floorplan content stamps kept) and
judged with ``signoff run signoff/ddmc6_140m.toml --only slack,electrical``
and the own clock report, tree report, routing rule check and noise check:
setup +0.285 ns, hold +0.101 ns, every one passed. Only comments of the
grade's settings changed between that trial and the commit. Run r34's final
DEF is byte-equal to the trial's.

5 Not run
=========

The transient runs of the noise correlation were not repeated on this
layout. Review item H5 is taken by run r35, ``make signoff-si`` from an empty
``build/`` on this commit (``r35-si-final-commit.rst``).
