==============================================================
r25 Speed grade: noise and port segment trials on r22's layout
==============================================================

Run r25 holds the trials made against the two items that run r22 left open
in ``signoff/pending``: two clock nets over the noise limit, and the port
segment of ``rst_dl_n``. None of them is in the flow, and release 1.2 stays
on run r22's layout. Each trial's change is kept as a patch in
``runs/r25-trials/``, with the commit it applies to and the make target that
builds it; every trial started from r22's routed layout or from the empty
stages that rebuild it, on the thread count of the flow. Trials were judged
with ``signoff run signoff/ddmc6_140m.toml --only slack,electrical`` and the
own checks (clock report, tree report, routing rule check, noise check) on
the trial's layout, not with a whole sign-off.

1 Transient simulation of the two clock nets
============================================

``make noise_transient`` on r22's final layout, its sign-off SPEF and the
noise check's tables, with both held levels, the six MOS corners and both
extractions (48 cases, all simulated and measured,
``excerpts/r25-noise-transient-r22-clock-nets.txt``):

==========================  ==============  ============  =====  ============  ===========
Net                         Static          Simulated     Width  Worst case    Stage moved
                            estimate        peak          (ps)
==========================  ==============  ============  =====  ============  ===========
``clknet_2_0_0_clk_core``   0.393           0.286         242    fast, high    0.015 at most
``clknet_7_29_0_clk_core``  0.340           0.179         148    fast, high    0.006 at most
==========================  ==============  ============  =====  ============  ===========

Both peaks are on the router's extraction, at a macro clock driver's input
and at a tree buffer's input; the sign-off's extraction gives both nets no
coupling, so their peaks there are 0.000. No receiving stage moved by more
than 0.10 of the supply. As in run r17, the static estimate lies above the
simulated peak (by 0.107 and 0.161). The noise check still judges the static
estimate against 0.33, so both nets stay over the limit.

2 Noise cure trials
===================

The noise check on r22's routed layout before the closing ECO, with the
limit taken at 0.30 to leave a margin for the ECO's reroutes, lists
``clknet_2_0_0_clk_core`` (0.395), ``clknet_7_29_0_clk_core`` (0.349) and
``scan_en_tree2_net15366`` (0.310).

T1, twice the width and three times the spacing on the listed nets, cells
unchanged, before the closing ECO (``quiet-stage.patch``). Every quiet net
came under the limit (worst 0.310), but the router drew the wide feed with
many short jogs: on the sign-off's kind of extraction the sum of its wire
resistances rose from 2.8 to 4.8 kohm and its segments from 65 to 124, and
the transition at its far loads from 0.53 to 0.88 ns. The two lane 5 macro
clock leads fell to 0.610 and 0.627 ns, which the ECO's resizing could not
lift, and the sign-off's slack and electrical checks failed: setup -0.083 ns,
hold -0.117 ns (279 endpoints), and 1.06 ns at two macro clock drivers'
inputs. The noise check also failed on a receiving pin without a margin: the
ECO had put two antenna diodes on the feed. A diode has no stage to flip,
and the check now counts it as load only (commit 56a2e33).

T2, five times the spacing alone on the same nets (the same patch with
``QUIET_RULE="-spacing *5"``): the detours were longer still. Leads of
0.444, 0.465 and 0.837 ns stayed outside the ECO's window, transitions of up
to 1.314 ns at the lane 5 drivers, setup -0.232 ns and hold -0.236 ns (848
endpoints). The noise check was not run on it.

T3, repeaters on every long clock net in the clock tree step, at most 600 um
of unbuffered wire (``clock-repair-600um.patch``, 21 buffers on 8 nets). The
clock report passed at every corner and slack passed (setup +0.126, hold
+0.088 ns), but the noise moved to the repeaters' nets (two over: 0.395 on a
110 fF net with a coupling share of 0.60, and 0.332), the downlink reset
tree grew to 9 stages (limit 8), one reset tree net came 0.527 um from a via
where its rule asks 0.630 um, and a ``scan_en`` tree net's transition read
1.10 ns at the slow corner.

T4, a repeater (``sg13g2_buf_16``) on each listed clock net after routing,
driving that net's loads more than 600 um from its driver: the three east
macro clock drivers of ``clknet_2_0_0_clk_core``, placed beside the net's
third-level buffer, and the far tree buffer of ``clknet_7_29_0_clk_core``
(``clock-repeaters-after-route.patch``,
``excerpts/r25-t4-repeaters-after-route.txt``). After the closing ECO every
quiet net was under the limit (worst 0.319, the second repeater's net, and
0.278 on the second-level net), slack and electrical passed (setup +0.197,
hold +0.020 ns), and the tree report and routing rule check passed. The
clock report failed on three leads: 0.684, 0.714 and 0.711 ns. Unloaded,
the second-level net brought its third-level buffer's input from 0.948 to
0.767 ns, so the east quarter of the tree and the capture registers in it
run 0.18 ns earlier, while the lane 5 macro clocks come 0.08 ns later
through the repeater. The closing ECO only resizes the macro clock drivers,
and the fastest driver did not bring these three back.

T5, the same repeaters made in the clock tree step, after the lead plan, for
every macro clock driver more than 600 um from its feed net's driver, each
driver then sized again (``feed-repeaters-cts.patch``). Nine drivers went
behind four repeaters, and eight of them then led their capture registers
by only 0.359 to 0.723 ns. The trial was stopped before routing.

T6, T4 with the macro clock drivers' repeater fed in turn through a second
repeater beside the second-level net's driver, from the first-level net,
so that those macro clocks come earlier again
(``clock-repeaters-two-stage.patch``,
``excerpts/r25-t6-two-stage-repeaters.txt``). Every quiet net stayed under
the limit (worst 0.321), slack and electrical passed (setup +0.239, hold
+0.020 ns), and the tree report and routing rule check passed. The lane 5
leads came back to 0.752 and 0.746 ns, the second still 4 ps short, and the
clock report found two more outside the window: 0.742 ns at lane 1's first
half, whose driver hangs on the first-level net that the new repeater loads
and which the ECO left at its slowest cell, and 0.662 ns at lane 4's first
half, whose capture registers sit in the quarter that now runs earlier. T7, the
same with the first repeater an ``sg13g2_buf_8``, left four outside (0.653
to 0.743 ns), setup +0.135 and hold +0.004 ns.

Cause. The leads of 0.75 to 0.9 ns need the macro clock drivers on second-
and third-level nets, whose stubs run up to about 1 mm along the east macro
column. On such a net the RC time is far above the neighbours' edges, so the
static estimate approaches the net's coupling share (0.45 on the
second-level net). A rule on the routed net makes it slower, a repeater
added after the plan costs the leads that the plan had set, and a repeater
that takes load off a tree net moves the registers behind it. T6 came
nearest: noise and timing met, three leads 4 to 88 ps short. A cure needs
the lead plan to choose the feed, a repeater and the driver together, in the
clock tree step, so that the repeater's delay and the tree it unloads are
known to the plan. That is not built.

3 Port segment trials
=====================

P1 to P5 keep the cells planned beside a pin locked from placement on
(``port-lock.patch``). The synchronizers then stayed beside their pins, but
every later stage changed with them:

- P1: the closing ECO stopped when it put a moved reset tree buffer, which
  the trees hold unchangeable, back at its base size. Commit 792cbcb
  swaps a put-back cell only where repair resized it.
- P2: the clock tree step's repair removed ``rst_dl_n``'s input buffer, so
  the sign-off's port buffer check failed, and hold missed by 0.020 ns on a
  scan path between two registers whose clocks come from two branches
  0.25 ns apart (4 endpoints). Three leads left their window, the downlink
  reset tree grew to 19 stages (limit 8) from its root at the pin, a net
  under a rule missed its spacing once, and the noise check failed on a
  warning of the router's own estimate for a net that it does not measure.
- P3 keeps the input buffer and repairs hold in the closing ECO to twice the
  margin. The ECO's route then left nine shorts on Metal1 at a scan output
  gate and a tie cell beside the south-east macro, and the ECO stopped.
- P4 routes once more, and P5 takes up the wires of the nets on the markers
  and routes them again, twice: the nine markers stayed.

P6 and P7 leave placement as it was and put the synchronizer and its bypass
back beside the pin at the end of the clock tree step, with the port's first
buffer kept and the buffer after it taken out (``port-restore.patch``).
``rst_dl_n``'s cells came back from 367 to 377 um away. In both, the closing
ECO's route left two shorts on Metal1 between two output buffers in the
south-east corner, and the ECO stopped; P7, in which the ECO's timing
repairs move no cells, ended the same way.

In r22 that corner held the synchronizer that the clock tree step had moved
there; with it gone, the closing ECO's changes crowd the output buffers and
scan output gates there. The port segment stays open.

4 Not run
=========

No trial went through a whole sign-off or the release flow, the trials'
layouts were not kept, and no trial changes release 1.2.
