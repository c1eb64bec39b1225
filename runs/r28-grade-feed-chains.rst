=========================================================================
r28 Speed grade: trials of the macro clock feed chains and port segment
=========================================================================

Run r28 holds the trial layouts that led to commits 3fdfb61 and de230bb,
which answer the grade's two open items at their causes. Run r22 left two clock nets over the
noise limit. ``clknet_2_0_0_clk_core`` (0.393 of the supply) is a
second-level net on which the lead plan had hung three east macro clock
drivers, which stretched it to 3.5 mm. ``clknet_7_29_0_clk_core`` (0.340)
reached one of its loads only round the east macro stack. Run r25 showed
that repeaters added after the lead plan cost the leads it had set.

Every trial started from run r22's synthesis, floorplan and placement, which
the flow's content stamps kept, except C2 and C7, which changed the placement
step.
Each was laid out through the closing ECO with four threads and judged with
``signoff run signoff/ddmc6_140m.toml --only slack,electrical`` and the own
clock report, tree report, routing rule check and noise check, not with a
whole sign-off. C6 also passed the sign-off's layout groups (below).

1 Changes
=========

The lead plan of the clock tree step may feed a macro clock driver through
a chain of repeaters. Where the driver lies farther than the stub limit from
every pin of a candidate feed, the chain starts beside the feed's nearest pin
and places a repeater at even steps along the line to the driver, and the
plan weighs the chain's delay with the feed and the driver. The routing
step's refeed keeps to the same limit.

Tree buffers that their net reaches only round a macro row move to a net of
their level on their own side, in the clock tree step. This covers the clock
tree from the third level down and the reset and ``scan_en`` trees, whose
buffers keep their places.

======  ===============================================================
Trial   Settings
======  ===============================================================
C1      stub limit 450 um, chains of ``sg13g2_buf_16``, root net left out
C2      C1, and tree groups split at the macro rows in the placement step
C3      C1, and buffers reached round a macro moved in the clock tree step
C4      C3, stub limit 600 um, chains of ``buf_16``, ``buf_8`` or
        ``buf_4``, the root net a feed only through a chain
C5      C4, and the chains' nets drawn twice as wide
C6      C4, and chain repeaters up to 750 um apart (commit 3fdfb61)
C7      C6, and ``rst_dl_n``'s synchronizer in the east units region's
        group (commit de230bb)
C8      C7, and a second ``scan_en`` root buffer in parallel
        (``r28-trials/port-segment-scan-en-split.patch``)
======  ===============================================================

2 Results
=========

The table gives the sign-off's slack, the leads outside 0.75 to 0.9 ns, the
noise check's worst net and the other groups and checks that failed for
each trial. The leads of C2 and C3 are the closing ECO's own reading.

======  =========  ========  ===========================  =============================  ===============
Trial   Setup      Hold      Leads outside the window     Noise, worst net               Other checks
======  =========  ========  ===========================  =============================  ===============
C1      +0.178     +0.075    lane 5 half 0, 0.711 ns      2 over, 0.354 and 0.353        pass
C2      -0.019     -0.012    5, 0.475 to 0.692 ns (ECO)   not run                        not run
C3      +0.219     +0.063    2, 0.700 and 0.740 ns (ECO)  0 over, 0.274                  electrical
C4      +0.151     +0.073    lane 0 half 0, 0.721 ns      0 over, 0.268 (fault, below)   pass
C5      +0.216     +0.077    lane 0 half 0, 0.746 ns      0 over, 0.268                  electrical, rule
                                                                                           spacing
C6      +0.245     +0.087    none, 0.788 to 0.878 ns      0 over, 0.317                  pass
C7      +0.218     +0.096    none, 0.807 to 0.887 ns      0 over, 0.266                  electrical
C8      +0.284     +0.091    none, 0.777 to 0.884 ns      0 over, 0.265                  pass
======  =========  ========  ===========================  =============================  ===============

C1 brought ``clknet_2_0_0_clk_core`` from 0.393 to 0.273, and the chains'
own nets stayed out of the noise report's list. The two nets over were the
clock net round the east macro stack (0.354) and a ``scan_en`` tree net
(0.353, 0.308 in r22) with six loads above that stack and one below it. One
lead fell short: the closing ECO held lane 5's first half to a small driver,
since its feed's far loads read near the transition guard of 0.88 ns.

C3 failed the electrical group on one ordinary net of the packer
(1.213 ns at ``u_packer._2318_/A1``, limit 0.9), which the closing ECO
left, and C4 and C6 passed it.

C2 split the tree groups at the macro rows before the trees were placed. The
placement changed with them, the clock tree that the tree builder made on it
differed throughout, and five leads stayed 0.06 to 0.28 ns short. C3 moves
the loads after the fact instead and keeps r22's placement. It moved eight
clock tree buffers (``clkbuf_8_179__f_clk_core`` from
``clknet_7_29_0_clk_core`` to ``clknet_7_39_0_clk_core``, 171 um away) and
four reset and ``scan_en`` tree buffers, and every quiet net came under the
limit.

C4 gave the plan finer steps and the root net, through a chain, as a feed
for the far macros. The noise check then failed on a fault, not on a net:
the router's own estimate warned on ``net218``, a net that its trial repair
had made, which the check does not measure. Its trial repair had hung
buffers on ``u_core_reset_tree5_net13889``, the core reset tree's top net.
Commit ccab7df traces each net of the trial repair to the layout net that it
lies on, and the check then passed with the router's 0.63 given for that
net. The westmost macro (lane 0, first
half) stayed at 0.721 ns behind three repeaters 480 um apart, the fastest
chain and a fast driver. Its read path kept 0.24 ns of slack.

C5 drew the chains' nets twice as wide. The lead of lane 0's first half rose
only to 0.746 ns, and the routing rule check found one chain net 0.515 um
from a supply rail on Metal1, where its rule needs 0.540 um. The electrical
group failed on ``scan_en_tree415441/A``, the far east load of the
``scan_en`` tree's top net, at 1.103 ns (limit 0.9): the router took that
3.8 mm net on a detour. The net reads 0.73 ns at placement already, with the
largest buffer, and the tree has no stage to spare, so it has no margin for
the router's choices. C6 drops the
width and lets the chain's repeaters stand up to 750 um apart, which took
one stage off the westmost chain: its lead stood at 0.811 ns on the routing
step's extraction with the smallest buffer. Every own check that was run
passed. The worst quiet net is now a chain net, ``clknet_feed16727``
(0.317, 1.08 kohm behind an ``sg13g2_buf_4`` repeater).

==========================  ======  ======  ======
Net                         r22     C6      C7
==========================  ======  ======  ======
``clknet_2_0_0_clk_core``   0.393   0.261   0.163
``clknet_7_29_0_clk_core``  0.340   0.037   0.032
``scan_en_tree2_net15366``  0.308   0.018   0.016
worst quiet net             0.393   0.317   0.266
==========================  ======  ======  ======

The report lists only the worst nets, so the figures of nets below its list
are the check's own estimate, computed with its functions from the tables
of the trial's noise check. The two nets that lost their far loads now stay
on their side of the macro stack.

C7 adds the port segment change, which was found in trials of its own on
r22's layout. ``rst_dl_n``'s pin lies under the east units region, and the
legalizer keeps every cell outside the region's group out of it, so the
placement step's first legalization, and after the put-back the tree
builder's, moved the synchronizer and its bypass to the region's west edge,
370 um from the pin. Marking the cells do-not-touch did not hold them, while
a firm placement or the region's group did. In C7 the three cells join the
group at the end of placement, the port's input buffer, the synchronizer's
output buffers and its tie cell follow them, and one repair buffer between
the input buffer and them is removed. The placement differs from r22's in
five cells. The cells stayed 13 to 30 um from the pin through every stage, and
the tree report gave ``rst_dl_n``'s port segment as its input buffer and
the bypass (1.384 ns from the port to the farthest reset pin, 1.982 ns
through five buffers in r22). The clock tree builder's tree changed with the
placement, and the lead plan and the chains still set every lead inside the
window. The electrical group failed as in C5, on the same pin at 1.137 ns,
which the judging of this trial missed.

3 Sign-off groups of C6
=======================

``signoff run signoff/ddmc6_140m.toml --only`` with the layout groups on C6's
layout passed structure, placement, antenna, grid, crossings, macros,
parasitics, corners, constrained, clocks, exceptions, sdc, routing, power, ir
and lvs. The frozen group could not run, since this build held no release
1.1 base layout to hold the pins against. The floorplan check (54.7%), scan
shift through all eight chains, the four-state run, the hold-buffer share
(0.21%) and every bad case also passed on it.

C8 gives the ``scan_en`` tree's top net the margin that C5 and C7 lacked.
The net ran from its root buffer, in the column gap west of the east macros,
to six loads from x = 975 to 2888 um, and the router took the wire to the
two east loads, which stand on both sides of the east macro stack, round the
stack through the east region. In the clock tree step a second
``sg13g2_buf_16`` is now placed beside those two loads, fed from the same
trunk net as the root buffer, and drives them, so no path gains a stage. The
trunk nets take the quiet rule of the nets near the roots. The placement is
C7's. The worst load of the top net then read 0.299 ns at the slow corner
(1.137 ns in C7), the tree report gave the ``scan_en`` tree 8 stages and
2.006 ns from its port, and the worst transition was 0.773 ns on an ordinary
net. The routing rule check passed on 1,013 nets. A try without the trunk
rule left the trunk net at 0.343 of the supply, and a try that fed the new
buffer from the nearest trunk net let the routing step's lead passes move a
macro clock driver onto another macro's chain net, which grew to 1.45 mm and
read 0.337. The routing step's refeed may hang a driver on any chain net
within the stub limit, which can stretch that net; C8 passing does not show
margin against the next change of the layout. C8 is not in the flow: it
needs a clean run, and the refeed onto chain nets wants closing first.

4 Not run
=========

No trial went through a whole sign-off, DRC or the equivalence proof, and
the trials' layouts were not kept. Run r30 rebuilt C7 from an empty
``build/`` byte-equal to the trial's final DEF. Run r29,
``make record-140m`` on commit 3fdfb61 (C6), passed 28 groups of the
grade's sign-off and was stopped in DRC to take the port segment change.
Run r30, the same on commit de230bb (C7), failed the electrical group as C7
had: the ``scan_en`` tree's top net reached its far east load through
4.1 kohm (2.1 kohm in r29), and that load's input read 1.137 ns at the slow
corner against the limit of 0.9 ns. The other 27 groups that had run passed, and r30 was stopped in DRC.
Commit 7f6b9f4 takes the port segment change out, which gives the flow of
commit 3fdfb61 again, and run r31 is its clean run. Commit 226277f takes C8 into
the flow, with the routing step's refeed kept off other drivers' chain nets
(commit c2b2f6c), and run r34 is its clean run.
