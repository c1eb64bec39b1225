=============================
Hambledon-DDMC release notes
=============================

Release 1.0
===========

Release 1.0 is the first hand-off of the ``ddmc`` block to the chip, in two
revisions built from one RTL (the freeze of commit 912d536). The base
revision is the engineering model. The flight revision is the base layout
with the timing ECO of the late change (60 ps hold uncertainty and a 0.9 ns
transition limit). Both are signed off.

1 Contents
----------

The release is made from the files of commit d3e5b23 and the release notes
that follow it. ``make views`` builds
the hand-off folder of each revision from them, as listed below. The
integration notes describe the files, pins, supplies, clocks and the ECO's
changes.

===============  ===================================================================
Folder           Contents
===============  ===================================================================
base, flight     GDS, LEF, final netlist, Liberty at slow, typical and fast corners,
                 SPEF (slow and fast, one extraction), stand-alone SDC of both
                 modes at each corner, sign-off report and summary, hold-buffer share
flight only      the ECO's change report against its caps
===============  ===================================================================

2 Sign-off
----------

Each revision passed the whole sign-off and the release run of the sign-off
command, as listed below.

========================  ==================================  ==================================
Run                       Base revision (``ddmc``)            Flight revision (``ddmc_eco``)
========================  ==================================  ==================================
whole sign-off, recorded  SIGNOFF PASS, runs r06 and r07      SIGNOFF PASS, runs r06 and r07
release run (--release)   SIGNOFF PASS, 30 checks, run r08    SIGNOFF PASS, 31 checks, run r08
own checks, both proofs   all pass, runs r06 and r07          all pass, runs r06 and r07
========================  ==================================  ==================================

The whole runs were made by ``make record`` from an empty ``build/``: r06 on
the files of commit 996cd45 and r07, which ended with exit 0, on those of
commit 82f95fc. The release runs (r08) read the layouts of r07 on the files
of commit d3e5b23, whose design, constraint and flow files are those of
r07. The release runs leave out the DRC deck's extra rules at this size, and
their record check found the main figures within 2% of ``runs/signoff.csv``. The figures of both revisions are in the README's table
and the record of run r06.

3 Open items
------------

Nothing is open in ``signoff/pending``. The items below were not checked by
the project and are left to the chip or stated as limits.

- The kit's DRC density rules were not run, because density fill is placed
  at chip level.
- The release runs of the sign-off leave out the DRC deck's extra rules at
  this size. The whole runs r06 and r07 ran them and passed.
- Both SPEF files come from one nominal extraction, and the typical model
  reads the slow file.
- The IR drop was analysed with the TopMetal1 stripes held at the supply, so
  it leaves out the chip's grid.
- The equivalence proofs take the RTL from any power-up state, with
  ``scan_en`` at 0. A swap of two registers' data pins was not refuted by the
  checker (undecided), so its bad case is a gate given its dual function.
- Three mutants survive that change nothing the ports define (listed in the
  testbench notes).

Release 1.1
===========

Release 1.1 is the six-channel derivative ``ddmc6`` of the block, in the
same two revisions, beside release 1.0, which stays as it is. Its RTL is the
frozen RTL with ``DDMC_NUM_CHANNELS`` set to six in design6.json (twelve
SRAM macros, 38,817 logic cells), in its own outline of 3,289.44 x
1,644.30 um. The base revision is the engineering model, and the flight
revision is its routed layout with the same late-change timing ECO as in
release 1.0. Both are signed off.

1 Contents
----------

The release is made from the files of commit b0259ec, on which run r13 built
both revisions, and the records and notes that follow it. ``make views
BLOCK=ddmc6`` builds the hand-off folder of each revision
(``build/ddmc6/views`` and ``build/ddmc6-eco/views``) with the same contents
as release 1.0: GDS, LEF, final netlist, Liberty at slow, typical and fast
corners (each written in a session of its own corner), SPEF (slow and fast,
one extraction), stand-alone SDC of both modes at each corner, sign-off
report and summary, the hold-buffer share, and for the flight revision the
ECO's change report. The derivative's integration notes give what differs
from release 1.0: pins, outline, macros and supplies.

2 Sign-off
----------

========================  ==================================  ==================================
Run                       Base revision (``ddmc6``)           Flight revision (``ddmc6_eco``)
========================  ==================================  ==================================
whole sign-off, recorded  SIGNOFF PASS, 29 checks, run r13    SIGNOFF PASS, 30 checks, run r13
release run (--release)   SIGNOFF PASS, 30 checks, run r14    SIGNOFF PASS, 31 checks, run r14
own checks, both proofs   all pass, run r13                   all pass, run r13
========================  ==================================  ==================================

Run r13 was ``make record-ddmc6`` from an empty ``build/`` on the files of
commit b0259ec, and ended with exit 0. The release runs (r14) read the layouts of r13 on the
same files, with ``runs/signoff.csv`` as r13 recorded it; they leave out the
DRC deck's extra rules at this size, which r13 ran, and their record check
found the main figures in line with ``runs/signoff.csv``. Their verdict lines
are in ``runs/excerpts/r14-release-ddmc6.txt`` and
``runs/excerpts/r14-release-ddmc6_eco.txt``. The figures of both
revisions are in the README's table and the record of run r13. Release 1.0's
layouts, rebuilt from empty folders on commit b0259ec, are byte-equal to those
of r07.

3 Review items
--------------

The review of release 1.0 raised G1 to G3 for the derivative; each is
answered in the design review table.

- G1: transition repair aims 10% below the base limit and 35% below the
  flight limit; the worst pins read 1.059 ns (target 1.08, limit 1.2) and
  0.835 ns (target 0.585, limit 0.9).
- G2: both resets and ``scan_en`` are planned, held buffer trees: 7, 5 and 8
  stages, 1.773, 0.938 and 2.207 ns at the slow corner in shift mode.
- G3: the sixth macro column, wider column gaps and an east region for the
  packer, stream FIFO, downlink and window outputs span the width.

4 Open items
------------

Nothing is open in ``signoff/pending``. The items below are open outside the
sign-off or stated as limits.

- The derivative's die area (5,408,826 um2) is not a goal of its locked
  limits: the lock's ``ddmc6.limits.toml`` has none, and only the lock's
  owner can add it.
- The layout's repair step estimates that switching neighbours could move
  the core reset tree's top net by 0.67 to 0.76 of the supply, and the
  downlink reset's root net, from its synchronizer to the trunk, by up to
  0.84 (warnings of run r13's placement, tree, routing and ECO steps). No
  sign-off check judges crosstalk, and the held trees take no repair for it;
  wider spacing on the trees' upper nets would be its cure. Release 1.1.1
  answers this item.
- The flight revision's worst transition (0.835 ns) is over the ECO's own
  repair target (0.585 ns), though under its limit of 0.9 ns.
- The limits of release 1.0 stand for the derivative as well: no DRC density
  rules, release runs without the DRC deck's extra rules (run r13 ran them),
  one nominal extraction for both SPEF files, IR drop with the TopMetal1
  stripes held at the supply, equivalence proofs from any power-up state
  with ``scan_en`` at 0, and two surviving mutants that change nothing the
  ports define (listed in the testbench notes).

Release 1.1.1
=============

Release 1.1.1 is a metal-only revision of both revisions of release 1.1. A
review of release 1.1 (items G4 to G6) found that no check measured coupling
noise on the nets where a glitch is a failure. The noise check now measures
every net of the reset and ``scan_en`` trees, their port segments and the
upper clock nets against a limit of 0.40 of the supply (specification,
section 9.5). The nets over it are rerouted at three times the least spacing
on each released database, with no cell added, removed, resized or moved.
Releases 1.0 and 1.1 stay as they are, and both still rebuild byte-equal to
their runs r07 and r13.

1 Contents
----------

The release is made from the files of commit 2c3a3b6, on which run r15 built
both revisions, with the views manifest of commit dac6f25, and the records
and notes that follow it. ``make views-si
views-eco_si BLOCK=ddmc6`` builds the hand-off folders
``build/ddmc6-si/views`` and ``build/ddmc6-eco-si/views`` with the contents
of release 1.1 and, in place of the ECO's change report, the list of
rerouted nets. The integration notes of the derivative give what the chip
sees as changed: GDS metal, SPEF and the timing views. Pins, LEF, outline
and netlist are unchanged.

2 Sign-off
----------

==========================  ==================================  ==================================
Run                         Base revision (``ddmc6_si``)        Flight revision (``ddmc6_eco_si``)
==========================  ==================================  ==================================
whole sign-off, recorded    SIGNOFF PASS, 30 checks, run r15    SIGNOFF PASS, 30 checks, run r15
release run (--release)     SIGNOFF PASS, 31 checks, run r16    SIGNOFF PASS, 31 checks, run r16
own checks, proof, noise    all pass, run r15                   all pass, run r15
==========================  ==================================  ==================================

The lock's limits of the derivative now hold its die area as a goal
(5,408,000 to 5,409,600 um2), and the goals check passed on both revisions.

Run r15 was ``make record-si`` from an empty ``build/`` on commit 2c3a3b6. It
stopped with exit 2 at the views manifest after every sign-off, own check and
proof had passed, and its views were built and read back on its build after
commit dac6f25. The release runs (r16) read the layouts of r15 on the files of
commit dac6f25, with ``runs/signoff.csv`` as r15 recorded it, and leave out
the DRC deck's extra rules at this size, which r15 ran. Their verdict lines
are in ``runs/excerpts/r16-release-ddmc6_si.txt`` and
``runs/excerpts/r16-release-ddmc6_eco_si.txt``, and the figures of both
revisions in the README's table and the record of run r15.

Both configurations keep the released database's netlist, base layers (the
same cells in the same places, fill too), clock tree, pins, pin order and
outline in their ``[frozen]`` table, and the frozen check passed. Setup and
hold are met at both corners in both modes. The base revision's thinnest
margin, hold at the fast corner into lane 1's SRAM inputs, is +0.022 ns as in
release 1.1.

3 Review items
--------------

- G4: two ``scan_en`` nets of the base revision (0.456 and 0.403 of the
  supply) and one of the flight revision (0.476) were over the limit and are
  rerouted; every measured net is now under it (worst 0.367 and 0.396). The
  router's own estimate still names the core reset tree's top net at 0.67,
  which the noise check reads at 0.280 (base) and 0.287 (flight).
- G5: the tree report gives each tree's port segment and port-to-leaf
  figures beside the bounded root-to-leaf ones: 16 cells and 3.232 ns from
  ``rst_core_n``, 13 and 2.188 ns from ``rst_dl_n``, 8 and 2.299 ns from
  ``scan_en`` (base revision of release 1.1.1). The port segment's buffers
  stay until an all-layer revision.
- G6: the stage times each revision on the sign-off's SPEF, one corner a
  session, and reads the sign-off's figures (flight worst transition 0.836 ns
  against the sign-off's 0.835 ns); on its own extraction the router's
  timer reads 0.686 ns.

4 Open items
------------

Nothing is open in ``signoff/pending``. The items below are open outside the
sign-off or stated as limits.

- Release 1.0 has four ``scan_en`` tree nets over the noise limit in both
  revisions (``net1714`` 0.462, ``net7949`` 0.445, ``net739`` 0.424 and
  ``net696`` 0.408 in the flight revision, 0.459, 0.444, 0.422 and 0.408 in
  the base), measured on its rebuilt layouts with the parasitics of a
  timing-only sign-off run. The same metal-only stage would apply to it.
  Release 1.0 is not changed in this release.
- The router's crosstalk estimate names the core reset tree's top net at 0.67
  of the supply on both revisions. The router does not say how it forms that
  figure, and wider spacing did not lower it in a trial, so the noise check's
  estimate (0.280 and 0.287) is the one judged.
- The noise estimate is static and adds all neighbours as if they switched
  together. It leaves out the skewed MOS corners, whose margins run about
  0.04 below the slow and fast ones, supply noise and mismatch. The
  sign-off's routing check holds the rerouted nets to the LEF's spacing, not
  to their wider rule; the noise check reads their wiring as drawn.
- The limits of release 1.1 stand: no DRC density rules, release runs without
  the DRC deck's extra rules (run r15 ran them), one nominal extraction for
  both SPEF files of the views, IR drop with the TopMetal1 stripes held at
  the supply, equivalence proofs from any power-up state with ``scan_en`` at
  0, two surviving mutants, and the flight revision's worst transition over
  the ECO's own repair target though under its limit.
- Measured again at the corrected noise limit of 0.33 of the supply, which
  covers every MOS corner of the kit (review item H2, run r17 on the layouts
  of run r15), both revisions of release 1.1.1 have nets over it. They are
  open, and release 1.1.1 is not changed; ``make noise-release-1.1.1``
  repeats the measurement. The figures are the router's extraction's.

  =============================  ==============  ==============
  Net                            Base revision   Flight revision
  =============================  ==============  ==============
  ``scan_en_tree4_net13609``     0.367 (fast)    0.396 (fast)
  ``scan_en_tree5_net13610``     under           0.389 (fast)
  ``clknet_8_149__f_clk_core``   0.349 (slow)    0.373 (slow)
  ``scan_en_tree2_net13544``     under           0.348 (fast)
  ``clknet_2_1_0_clk_dl``        under           0.345 (fast)
  ``clknet_1_0_0_clk_dl``        under           0.339 (fast)
  ``scan_en_tree3_net13582``     0.337 (fast)    0.337 (fast)
  =============================  ==============  ==============

  Of these nets, run r17 simulated ``scan_en_tree2_net13544``,
  ``scan_en_tree5_net13610``, ``clknet_8_149__f_clk_core`` and
  ``clknet_2_1_0_clk_dl`` in transient on the same extraction: their peaks
  are 0.17 to 0.25 of the supply, and no receiving stage moves by more than
  0.011 of the supply. The other three were not simulated.
- The transient runs (review item H1) show that the router's own figure of
  0.67 on the core reset tree's top net is made on an extraction without
  coupling capacitors and does not measure coupling; the simulated peak on
  that net is 0.215 (base) and 0.225 (flight).
- Review item H5 asks for one run of ``make record-si``, or the same target
  without recording, from an empty ``build/`` on the final commit to exit 0.
  Run r23, ``make signoff-si`` from an empty ``build/`` on commit d3f53a0,
  ended with exit 0: release 1.1's layouts matched run r13's hashes, release
  1.1.1's final DEF and netlist equal run r15's, both revisions gave SIGNOFF
  PASS (31 checks each) and every own check passed. A first attempt on
  commit b14c411 (run r21) was stopped by hand after the base revision's
  SIGNOFF PASS to free the machine. Two later fixes (commits 56a2e33 and
  792cbcb) change files that this release's build reads, so run r26 repeated
  the target on commit 792cbcb: exit 0, with the same layouts, verdicts and
  figures. The item is closed.
- Release 1.1's base layout (and so release 1.1.1's) holds 12 leaf clock
  buffers with no load: their only loads were the macros' clock pins before
  each macro got a driver of its own, which the clock tree step left in
  place. They cost area and clock power but no timing, and release 1.1 is not
  changed. The speed grade's flow removes such buffers.

Release 1.2
===========

Release 1.2 is the 140 MHz speed grade ``ddmc6_140m`` of the six-channel
derivative, for the receiver's faster speed grade. It is one revision, built
from the RTL to the flight targets (hold uncertainty 60 ps, maximum transition
0.9 ns on all core nets, SRAM inputs included), in the die and pins of release
1.1 (specification, section 10). Releases 1.0, 1.1 and 1.1.1 stay as they are.

1 Contents
----------

The release is made from the files of commit d3f53a0, on which run r22 built
the grade from an empty ``build/``, and the records and notes that follow it.
Its first build, from commit fb4456c (runs r19 and r20), missed the clock
report and the noise check; commit d3f53a0 answers both at their causes and
places the reset synchronizers beside their pins (specification, sections
10.3, 10.4 and 10.6), and is the one released. ``make views-grade
BLOCK=ddmc6_140m`` builds the hand-off folder ``build/ddmc6_140m-eco/views``
with GDS, LEF, Liberty at three corners (one session a corner), netlist,
SPEF, the stand-alone constraints of both modes at every corner, the sign-off
report and the closing ECO's change report. The integration notes of the
derivative give what the chip sees as changed and unchanged (section 7).

2 Sign-off
----------

==========================  ==================================
Run                         ``ddmc6_140m``
==========================  ==================================
whole sign-off, recorded    SIGNOFF PASS, 30 checks, run r22
release run (--release)     SIGNOFF PASS, 31 checks, run r24
own checks                  all but the noise check pass, run r22
proof of the final netlist  4,159 of 4,159 points, run r22
==========================  ==================================

The grade's configuration includes its locked limits and nothing else of the
lock. The goals check holds the die's width, height and area, and the frozen
check the pins, pin order and outline of release 1.1's final base layout,
rebuilt byte-equal to run r13's in the same run.

3 Review items
--------------

- S1: every macro clock leads its capture registers by 0.791 to 0.892 ns at
  the slow corner as the read path's setup sees it, with at least 0.255 ns
  of setup slack on the read paths; at the typical and fast corners the
  leads are 0.383 to 0.587 ns and 0.206 to 0.411 ns.
- S2 and H3: the clock nets above the leaves take three times the least
  spacing from the clock tree step, and the quiet trees' upper nets three
  times the spacing from the routing step, the nets near the roots twice as
  wide; the core reset tree's top net is split by repeaters. The routing
  rule check passed on 990 nets (H4).
- S3: die width, height and area goals and the frozen pins passed.
- S4: utilization 54.8% against the ceiling of 56%.
- S5: the tracker's advance adds over two cycles; the window latency is 10
  cycles, with 1.0 bins per channel per cycle and none lost, on the locked
  testbench at 7.142 ns.
- H1 and H2: the noise limit is 0.33 over every MOS corner. Two of the
  grade's clock nets are over it (next section).
- H5: runs r23 and r26, ``make signoff-si`` from an empty ``build/`` on
  commits d3f53a0 and 792cbcb, ended with exit 0 (release 1.1.1's notes).
  Run r27 rebuilt the grade's layouts byte-equal to r22's on commit 792cbcb.

4 Open items
------------

``signoff/pending`` lists the items of the project's own that stay open:

- The noise check finds two of 3,474 quiet nets over 0.33 of the supply, both
  clock nets, at the fast corner on the router's extraction; the sign-off's
  extraction gives them no coupling. ``clknet_2_0_0_clk_core`` reads 0.393: it
  is a second-level net on which the lead plan hung three east macro clock
  drivers, and it runs 3.5 mm. ``clknet_7_29_0_clk_core`` reads 0.340, a
  1.3 mm net whose loads stand on both sides of the east macro rows. In
  transient on the router's extraction they peak at 0.286 and 0.179, and no
  receiving stage moves (run r25). No change of the release aimed at them:
  shorter feeds, or repeaters on long clock nets, move the macro clock
  leads, which are now all in their window. On a development layout twice
  the width on the clock nets spanning over 600 um brought every quiet net
  under the limit, but four leads fell to 0.63 to 0.69 ns and hold to
  -0.023 ns. Run r25 tried seven more cures on r22's layout. The nearest,
  repeaters after routing that feed the far macro clock drivers from the
  level above, met timing and brought every quiet net under the limit
  (worst 0.321), but left three leads at 0.662 to 0.746 ns; the others
  failed timing or moved the noise elsewhere. The check in r22 also lacked the margin of a receiving pin
  (``sg13g2_dlygate4sd3_1/A``) that the closing ECO's drivers bring onto the
  clock nets; the table now has it, and the check rerun with it on r22's
  layout finds the same two nets. The core reset tree's top net of the
  first build (0.339) is cured; its tree's worst net reads 0.271. The grade
  is therefore not signed off as a whole.
- ``rst_dl_n``'s synchronizer was placed beside its pin, but the clock tree
  step moved it about 380 um away, most likely by its timing repair, which
  moves cells along late paths, and repair hung five buffers on its port
  segment. Locking it there, or putting it back after the clock tree step,
  changed every later stage, and the closing ECO's route then left shorts in
  that corner (run r25). ``rst_core_n``'s synchronizer stands beside its pin, and
  ``scan_en`` drives its trunk from its pin. The tree
  report gives the port-to-leaf figures: 2.821, 1.982 and 2.569 ns.

No supply shields are drawn, because the router has no command for them. The
limits of release 1.1 stand: no DRC density rules, one nominal extraction for
both SPEF files of the views, IR drop with the TopMetal1 stripes held at the
supply, equivalence proofs from any power-up state with ``scan_en`` at 0, and
two surviving mutants.

Release 1.2.1
=============

Release 1.2.1 is a new layout of the 140 MHz speed grade ``ddmc6_140m`` that
cures the coupling noise left open in release 1.2. The RTL, its synthesis,
the floorplan and the placement are those of release 1.2; the clock tree
step feeds the far macro clock drivers through chains of repeaters that the
lead plan chooses with them, and moves tree buffers that their net reaches
only round a macro row to a net of their level on their own side
(specification, sections 10.3 and 10.4). Releases 1.0, 1.1 and 1.1.1 stay as
they are, and release 1.2's layout rebuilds from commit 792cbcb (run r27).

1 Contents
----------

The release is made from the files of commit 7f6b9f4, on which run r31 built
the grade from an empty ``build/``, and the records and notes that follow it.
Its flow is that of commit 3fdfb61, whose clean run r29 was stopped in DRC
with the same layout. ``make views-grade BLOCK=ddmc6_140m`` builds the
hand-off folder as for release 1.2. The integration notes of the derivative
give what the chip sees as changed and unchanged (section 7).

2 Sign-off
----------

==========================  ==================================
Run                         ``ddmc6_140m``
==========================  ==================================
whole sign-off, recorded    SIGNOFF PASS, 30 checks, run r31
release run (--release)     SIGNOFF PASS, 31 checks, run r32
own checks                  all pass, run r31
proof of the final netlist  4,159 of 4,159 points, run r31
==========================  ==================================

Setup slack is +0.245 ns at the slow corner and hold slack +0.087 ns at the
fast corner, the worst transition 0.706 ns against 0.9 ns, and power on the
workload 109.3 mW. The frozen check held the pins, pin order and outline of
release 1.1's final base layout, rebuilt byte-equal to run r13's in the same
run.

3 Review items
--------------

- S1: every macro clock leads its capture registers by 0.788 to 0.878 ns at
  the slow corner as the read path's setup sees it, with at least 0.248 ns
  of setup slack on the read paths; at the typical and fast corners the
  leads are 0.526 to 0.614 ns and 0.361 to 0.480 ns.
- H1, H2, H3 and S2: the noise check finds none of 3,491 quiet nets over
  0.33 of the supply. The worst is a chain net at 0.317; the two clock nets
  of release 1.2 read 0.261 and 0.037. The routing rule check passed on
  1,007 nets (H4).
- S3 and S4: die goals and frozen pins passed, utilization 54.7%.
- S5: the window latency is 10 cycles, with 1.0 bins per channel per cycle
  and none lost, on the locked testbench at 7.142 ns.
- H5: ``make signoff-si`` has not run on this release's commits, which
  change files that release 1.1.1's build reads, with every new setting off
  for it. Run r31 rebuilt release 1.1's layouts byte-equal to r13's.

4 Open items
------------

- ``rst_dl_n``'s synchronizer and bypass stand about 400 um from the pin,
  and repair hung five buffers on its port segment (1.945 ns from the port to
  the farthest reset pin). Its pin lies under the east region, and the
  legalizer keeps cells outside the region's group out of it. Putting the
  cells in the group held them beside the pin (run r30), but that layout's
  ``scan_en`` top net read 1.137 ns at its far load, and a second root
  buffer that cures it has had only a trial (run r28). The item stays in
  ``signoff/pending``.

Known weaknesses, measured and within the limits:

- The worst quiet net, a chain net held by an ``sg13g2_buf_4`` repeater
  through 750 um of wire, reads 0.317 against 0.33.
- The ``scan_en`` tree's top net reads 0.73 ns at placement with the largest
  buffer, and the router's detours took its far load to 1.10 and 1.14 ns in
  two trial layouts (run r28); in this layout the worst transition of the
  block is 0.706 ns.
- The routing step may hang a macro clock driver on another macro's chain
  net within the stub limit, which can stretch that net (a trial of run r28
  read 0.337 on such a net).
- The limits of release 1.2 stand: no supply shields, no DRC density rules,
  one nominal extraction for both SPEF files of the views, IR drop with the
  TopMetal1 stripes held at the supply, equivalence proofs from any power-up
  state with ``scan_en`` at 0, and two surviving mutants.

Release 1.2.2
=============

Release 1.2.2 is a new layout of the 140 MHz speed grade ``ddmc6_140m`` that
closes the last open item of release 1.2.1: ``rst_dl_n``'s reset
synchronizer now stands at its pin, and its port segment is the port's input
buffer and the synchronizer's bypass. The RTL and its synthesis are those of
release 1.2. The placement step holds the cells planned beside a pin in the
group of the region that covers the pin, the clock tree step gives the
``scan_en`` tree's far east loads a second root buffer in parallel with the
first, and the routing step no longer hangs a macro clock driver on another
driver's feed chain (specification, sections 10.4 and 10.6). Releases 1.0,
1.1 and 1.1.1 stay as they are.

1 Contents
----------

The release is made from the files of commit 226277f, on which run r34 built
the grade from an empty ``build/``, and the records and notes that follow it.
``make views-grade BLOCK=ddmc6_140m`` builds the hand-off folder as for
release 1.2. The integration notes of the derivative give what the chip sees
as changed and unchanged (section 7).

2 Sign-off
----------

==========================  ==================================
Run                         ``ddmc6_140m``
==========================  ==================================
whole sign-off, recorded    SIGNOFF PASS, 30 checks, run r34
release run (--release)     SIGNOFF PASS, 31 checks, run r36
own checks                  all pass, run r34
proof of the final netlist  4,159 of 4,159 points, run r34
==========================  ==================================

Setup slack is +0.285 ns at the slow corner and hold slack +0.101 ns at the
fast corner, the worst transition 0.762 ns against 0.9 ns, and power on the
workload 109.3 mW. The frozen check held the pins, pin order and outline of
release 1.1's final base layout, rebuilt byte-equal to run r13's in the same
run.

3 Review items
--------------

- S1: every macro clock leads its capture registers by 0.778 to 0.886 ns at
  the slow corner as the read path's setup sees it, with at least 0.263 ns
  of setup slack on the read paths; at the typical and fast corners the
  leads are 0.516 to 0.647 ns and 0.352 to 0.510 ns.
- H1, H2, H3 and S2: the noise check finds none of 3,491 quiet nets over
  0.33 of the supply. The worst is a core reset tree net at 0.271; the worst
  chain net reads 0.253. The routing rule check passed on 1,013 nets (H4).
- S3 and S4: die goals and frozen pins passed, utilization 54.8%.
- S5: the window latency is 10 cycles, with 1.0 bins per channel per cycle
  and none lost, on the locked testbench at 7.142 ns.
- H5: run r35, ``make signoff-si`` from an empty ``build/`` on commit
  226277f, ended with exit 0: release 1.1's layouts byte-equal to r13's,
  release 1.1.1's to r15's, SIGNOFF PASS for both of its revisions (31
  checks each) and every own check passing. The commits of release 1.2.1
  had no such run (run r33 was stopped in its first whole sign-off).
- The tree report gives ``rst_dl_n``'s port segment as its input buffer and
  the bypass, 8 stages and 1.372 ns from the port to the farthest reset pin
  (1.945 ns through five repair buffers in release 1.2.1), ``rst_core_n``'s
  as its input buffer and one hold delay cell (2.872 ns), and ``scan_en``
  driving its trunk from its pin (2.048 ns).

4 Open items
------------

``signoff/pending`` is empty. Known weaknesses, measured and within the
limits:

- The ``scan_en`` tree's top net is split between two root buffers. The
  second one's far load reads 0.320 ns at the slow corner, read with the
  layout tool's timer on the sign-off's extraction, against 1.137 ns in run
  r30 without it. The split is chosen by distance and side from the first
  root buffer, and a new placement may give the router other detours.
- The routing step's lead passes re-chose the same driver in each of its
  later passes, without a better feed (lane 1's first half, 0.926 ns at
  global route); the closing ECO set its lead inside the window.
- The hold-buffer share rose from 0.21% to 0.48% of the cell area (cap 8%).
- The limits of release 1.2 stand: no supply shields, no DRC density rules,
  one nominal extraction for both SPEF files of the views, IR drop with the
  TopMetal1 stripes held at the supply, equivalence proofs from any power-up
  state with ``scan_en`` at 0, and two surviving mutants.
