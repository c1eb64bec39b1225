============================
Hambledon-DDMC design review
============================

The plan was reviewed before design work by reviews that had no part in it and
had only the requirements and the plan. Each worked concrete cases through the
plan and reported faults with a failing case. A second review of the plan
added the cases S1 to S4. The changes that the design made to the plan (the
flush handshake, ``dl_first``, five channels, the noise and detection rules
and the three configuration sets) had a review of their own in the same way,
which found C1 to C9. The findings, their fixes and the test or run that covers
each are listed below. A test named here is a run of the top-level
testbench (``tb/``), and its result is in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A packet committed in integration k was applied at the first bin of
       k+1, after the tracker had sent the window from the old prediction.
     - serious
     - The tracker update ending k is the single commit point, decided by lane
       order (interface specification, section 4.3).
     - bench run ``commit``
   * - R2
     - ``rst_core_n`` alone cleared the write pointer while the read side ran,
       so the read side took old slots as new words.
     - serious
     - Flush handshake between the FIFO sides (specification, section 5.3).
       No side clears a pointer that the other samples.
     - bench runs ``dl_reset``, ``min_reset``
   * - R3
     - After a core reset in mid-dump the first coherent period was partial,
       and old SRAM contents went out as a valid map.
     - serious
     - An integration starts only at index 0 after a core reset. Bins before
       it are discarded, counted and reported.
     - bench run ``core_reset``, gate simulation from random SRAM contents
   * - R4
     - With two register sets a bad packet could not be rejected whole, and a
       pending packet was lost without a report.
     - serious
     - Start word, staging set, pending set and whole rejection with report
       (interface specification, section 4.2).
     - bench run ``packets``
   * - R5
     - Saturation is unreachable with in-range traffic (at most 5.2 x 10^8
       after 1,000 periods).
     - minor
     - Kept as a guard. Its branch is excluded from coverage with this bound
       as the reason, and its surviving mutants are listed.
     - coverage exclusion, mutant list
   * - R6
     - A bin repeated within three cycles in the first period lost the first
       copy's power.
     - minor
     - In the first period a bypass hit of the same integration adds to the
       in-flight sum.
     - bench run ``order``
   * - R7
     - Rows 2 and 3 abutted at their pinless edges break Metal2 spacing (0.06
       um against 0.21 um).
     - serious
     - A gap of at least 5 um between rows 2 and 3.
     - floorplan check, DRC of the first routed run
   * - R8
     - SRAM input hold binds at the slow corner (0.85 ns address, 1.03 ns
       write data).
     - minor
     - SRAM clock pins 0.3 to 0.5 ns early at the slow corner. Up to two delay
       cells per switching SRAM pin budgeted (2.8% of cell area).
     - clock report after the tree, hold slack at both corners, hold-buffer
       share
   * - R9
     - A 16-word crossing FIFO needs more flops than its cell estimate.
     - minor
     - 8 words deep. One word in four core cycles against one per ``clk_dl``
       cycle keeps it far from full.
     - cell count by unit at the first synthesis
   * - R10
     - The channel-count rule can pick 5 or 7 channels, and the floorplan only
       fitted 6.
     - serious
     - Columns follow ``NUM_CHANNELS``, the seven-channel layout is stated,
       and the count is the logic cell count of the first synthesis.
     - synthesis run for 5, 6 and 7 channels
   * - R11
     - The SRAM input slew limit was quoted for one corner only.
     - minor
     - All three corners are stated (specification, section 7).
     - sign-off electrical check at every corner
   * - R12
     - The locked planned size of 64,000 cells lets the netlist hold three
       times the required 32,000.
     - minor
     - No change. The locked figure is a ceiling. The required size is met by
       the channel-count rule and measured against 32,000.
     - cell count in the README's target table
   * - S1
     - With one staging set, a tracker update between packet B's first word
       and its commit activated B's delay with A's other values.
     - serious
     - A separate pending set, loaded whole at a valid commit. A new packet
       is staged from the pending set, else from the active set.
     - bench run ``commit``
   * - S2
     - A reset of one domain asynchronously cleared FIFO registers that the
       running domain sampled, at any phase of its clock.
     - serious
     - The flush handshake of S2 and R2. The downlink register is cleared
       synchronously by the read side's hold, and only the downlink reset
       clears it asynchronously.
     - bench runs ``dl_reset``, ``min_reset``
   * - S3
     - After a reset cut a packet, the formatter joined the next packet to
       the fragment.
     - serious
     - Output ``dl_first`` on every header word. The packer discards the rest
       of a cut packet, and the next status packet reports the flush.
     - bench runs ``dl_reset``, ``core_reset``
   * - S4
     - The window values had no stated reference bin or bin spacing, so the
       tracker and the replica generator could disagree.
     - serious
     - Row 32 and column 4 are the reference bin, and one row or column is
       256 units (interface specification, section 5.1).
     - bench run ``edges``
   * - C1
     - Packet A (prediction and rate) pending, packet B staged from it before the last bin, B commits a gain only. At the next update B's inherited mark applied A's prediction again, so the window fell one rate step behind for good.
     - serious
     - A packet's marks are its own words' marks. At a good commit the marks of a still pending packet are added. The RTL, the model and the interface specification changed.
     - bench run ``commit`` (fails on the earlier RTL)
   * - C2
     - An index repeated near saturation in rows 0 to 3 makes the 37-bit noise sum wrap, and a false peak is detected.
     - minor
     - The noise sum saturates at 2^37 - 1.
     - reasoning; the stream needs over 2^37 of noise, beyond the bench's time
   * - C3
     - Saturation is reachable: 8,192 copies of one index in a period add through the bypass. The plan's reason for a coverage exclusion was false.
     - minor
     - No exclusion is used. The specification states the case.
     - bench run ``order`` (8,200 copies of index 0)
   * - C4
     - A downlink reset from RUN sets both read-state flops at once, so the claim of one bit per step was false.
     - minor
     - The specification states the exception and why it is harmless.
     - bench runs ``dl_reset``, ``min_reset``
   * - C5
     - The specification said that a core reset clears every write-side register and left the pointer clear out of one table row, while the pointers have no reset.
     - minor
     - Wording corrected in both specifications.
     - none needed
   * - C6
     - The outline paragraph kept the six-channel figures, and the core area was given snapped as if computed.
     - minor
     - Figures corrected.
     - none needed
   * - C7
     - The specification said the column gaps are blocked and lanes fill 45% of their band section, while the bands are open and lanes spread.
     - minor
     - The specification states the measured fill and that only the gaps beside macros are blocked.
     - floorplan check
   * - C8
     - A status packet cut by a flush is not sent again, so the map of that integration follows with no status before it.
     - minor
     - Stated as the one exception to the status-first order.
     - not directed: the bench does not judge the order across a flush
   * - C9
     - A core reset released within the synchronizer's recovery window takes the first word at the fourth edge, not the third.
     - minor
     - Stated in the interface specification.
     - not tested: the bench releases resets away from the clock edge

Hand-off review
===============

A review of the sign-off results and the hand-off views of both revisions
found F1 to F8 below. Each is closed in the project's files, and the run that
covers it is named.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The floorplan derived the outline from each netlist's cell area, so any
       netlist change moved the frozen die.
     - serious
     - Die and core are layout settings at the frozen values. The floorplan
       stops, and the floorplan check fails, when the netlist no longer fits
       53 +/- 2% utilization in that outline.
     - floorplan check and its two bad cases, run r06
   * - F2
     - The hand-off SDC sourced the sign-off's procedures from a path on
       this machine, which the chip's tools do not have.
     - serious
     - The hand-off SDC is written with port delays as numbers counted from
       the final layout's mean clock arrival, and keeps every exception with
       its reason. The project's constraints are unchanged.
     - view read-back check, run r06
   * - F3
     - The sign-off's own RTL comparison rests 89 of 26,985 compare points on
       random cycles, and the final netlists had no full proof.
     - serious
     - Both final netlists are proved equal to the frozen RTL by the
       equivalence checker in ``make signoff``. An undecided point fails.
     - equivalence proofs of both revisions, run r06
   * - F4
     - The own checks ran on the base layout only.
     - serious
     - ``make signoff`` runs the floorplan check, scan trace and shift, the
       four-state run, the clock report and the hold-buffer share on both
       layouts, each with its bad case.
     - own checks of both revisions, run r06
   * - F5
     - The hand-off folder held the base revision's views only, without the
       sign-off report or the ECO's change report.
     - serious
     - ``make views`` builds a folder for each revision with GDS, LEF,
       Liberty at three corners, netlist, SPEF, SDC and the reports.
     - run r06
   * - F6
     - No check read the views back as the chip's tools would.
     - minor
     - An own check reads each revision's views in a fresh session and fails
       on a bad view.
     - view read-back check and its bad views, run r06
   * - F7
     - The README did not say which checks were left out (the DRC density
       rules) or that both SPEF corners come from one extraction.
     - minor
     - The README states both, and which commit its figures come from.
     - none needed
   * - F8
     - The run records gave only the worst slack of each revision, not the
       paths behind it.
     - minor
     - Each revision's record has the five worst setup and hold paths per
       mode and corner, with what limits them.
     - worst-path excerpts, run r06

Review of release 1.0
=====================

A review of release 1.0's layouts and sign-off reports, made for the
six-channel derivative, found G1 to G3 below. The derivative answers each,
and release 1.0 is left as it was released.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The base revision's worst transition is 1.183 ns against 1.2 ns
       (``remap13892/B1``, run r06), up from 1.006 ns in r04. Transition
       repair works to the limit itself.
     - minor
     - Fixed in the derivative. It repairs 10% below the base limit
       (1.08 ns) after placement and again on the global routes, and 35%
       below the flight limit (0.585 ns) in the ECO, whose own extraction
       reads long nets short of the sign-off's. ``scan_en``, which the
       functional constraints hold at 0, is freed for that repair, and
       constants on long wires are given local tie cells. In run r13 the
       worst transition is 1.059 ns in the base revision (target 1.08,
       limit 1.2) and 0.835 ns in the flight revision (target 0.585, limit
       0.9); the flight revision's worst pin lies between its target and
       its limit.
     - electrical check of both derivative revisions, run r13
   * - G2
     - ``rst_core_n`` reaches its flops through chains of 21 to 26 buffers
       whose largest stage is a ``sg13g2_buf_1`` (5.6 ns at the slow corner
       in shift mode, recovery slack +2.975 ns), left by the repair step.
     - minor
     - Fixed in the derivative. Both resets and ``scan_en`` are planned
       buffer trees (specification, section 9.3): leaves of at most eight
       loads within 150 um, six loads a stage above, a trunk of repeaters
       from a distant driver, each buffer grown from its planned size until
       its loads see 0.5 ns, and every tree cell and net kept from the
       repair steps. The tree report gives each tree's depth and worst
       insertion delay at the slow corner in shift mode and fails above 8
       stages or 3 ns. On the base layout of run r13: core reset 7 stages
       and 1.773 ns, downlink reset 5 and 0.938 ns, ``scan_en`` 8 and
       2.207 ns (release 1.0, r07: core reset 20 stages and 4.28 ns,
       ``scan_en`` 24 and 7.96 ns). Two tries that left the trees open to
       repair, with delay cells at the core reset's root, kept it at 32
       stages and 5.03 ns, and 31 stages and 7.40 ns (r09); the repair
       steps, not hold, had built the chains. The repair's crosstalk
       estimate still names the core reset tree's top net and the downlink
       reset's root net (section 9.3), which no sign-off check judges.
     - tree report on both derivative revisions, run r13
   * - G3
     - In the 1.0 final layout the east quarter of the die carries no macros
       and its corners no cells.
     - minor
     - The derivative's sixth column, wider column gaps and an east region
       sized from the east units span the width (specification, section
       9.2). Release 1.0 is not changed.
     - floorplan check of both derivative revisions, run r10

Review of release 1.1
=====================

A review of release 1.1's layouts and logs found G4 to G6 below. Releases
1.0 and 1.1 stay as they were released. G4 is answered by the metal-only
revisions of release 1.1.1, and G5 and G6 by the checks and reports that
come with them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G4
     - The router's crosstalk estimate gives the core reset tree's top net a
       possible swing of 0.67 to 0.76 of the supply and the downlink reset's
       root net 0.84 (run r13). These nets clear every register of their
       domain. The layout has no cure and the project no check.
     - major
     - The noise check (specification, section 9.5) estimates the glitch on
       every net of both reset trees and the ``scan_en`` tree, on the port
       segments and on the upper clock nets, from the driver's holding
       resistance, the neighbours' edges and the larger of the sign-off's
       and the router's couplings, against a limit of 0.40 of the supply
       from the receiving pins' noise margins. On release 1.1 the core
       reset's top net reads 0.280 (base) and 0.287 (flight) and the
       downlink reset's root net 0.175, under the limit. The router's 0.67
       on the final layouts is shown beside them. The router does not say
       how it forms that figure, and it stayed at 0.68 when a trial rerouted
       the net at three times the spacing, so spacing cannot answer it. Two
       ``scan_en`` nets of the base revision (0.456, 0.403) and one of the
       flight revision (0.476) were over. Release 1.1.1 reroutes them at
       three times the least spacing, a metal-only change, and every net is
       then under the limit. Release 1.0 has four ``scan_en`` nets over
       (up to 0.462), listed as open in its release notes.
     - noise check before and after the cure, run r15
   * - G5
     - The tree report measures from the root driver, so the port segment
       lies outside it. The worst shift-mode setup path from ``rst_core_n``
       to ``gen_lane[0].u_lane.u_config.u_staging_gate.u_cell`` has 17
       cells, 15 of them buffers, and 3.672 ns of data delay, against 7
       stages and 1.773 ns in the report (run r13).
     - minor
     - The tree report now traces each tree to its port and gives the port
       segment, the depth from the port and the delay from the port beside
       the bounded root-to-leaf figures, and it fails if the trace cannot
       reach the port. On r13's base layout: 16 cells and 3.231 ns from
       ``rst_core_n`` to the worst recovery pin (the sign-off path adds the
       leaf's NAND gate to the clock gate's enable). The port segment's 8
       buffers were left by the repair step, which the held trees do not
       cover. Holding it as a trunk needs new cells, so it waits for an
       all-layer revision.
     - tree report of both revisions, runs r13 and r15
   * - G6
     - The flight ECO repairs transition to 0.585 ns on its own extraction,
       and the sign-off reads 0.835 ns. The ECO's timer does not agree with
       the sign-off's, and the 35% margin only covers that gap.
     - minor
     - The gap is the extraction, not the timer. The ECO times the router's
       nominal extraction with the platform's rules. The sign-off extracts
       with the kit's rules and scales capacitance by 1.12 at the slow
       corner. On the same flight layout the router's timer reads a worst
       transition of 0.686 ns on its own extraction and 0.836 ns on the
       sign-off's SPEF, where the sign-off reads 0.835 ns. The metal-only
       stage therefore times each revision on the sign-off's parasitics, one
       corner a session, and reports its slack and transition beside the
       sign-off's. Release 1.1's ECO is frozen, so its margin stays; a
       later ECO should repair on the sign-off's SPEF.
     - stage timing report of both revisions, run r15

Review of release 1.1.1 and of the speed grade plan
====================================================

A review of release 1.1.1 found H1 to H5, and a review of the plan for the
140 MHz speed grade (specification, section 10) found S1 to S5. Releases
1.0, 1.1 and 1.1.1 are not changed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The core reset tree's top net reads 0.280 (base) and 0.287 (flight)
       of the supply in the noise check and 0.67 in the router's own
       estimate, above its warning onset of 0.62. Nothing says which holds,
       and the router's figure does not fall with spacing.
     - serious
     - The worst nets are simulated in transient with ngspice on the
       sign-off's and the router's RC networks, with the kit's cell netlists
       for the holding, receiving and switching cells, at the slow, fast and
       skewed corners. The simulated peak stays below the check's estimate
       on every net (0.215 to 0.225 against 0.280 to 0.288 on the reset net,
       router's extraction), and no receiving stage moves by more than 0.011
       of the supply. The router's figure is made on an extraction without
       coupling capacitors and stays at 0.67 on every layout, so it does not
       measure coupling; it is not used against the limit. The grade's two
       clock nets over the limit in run r22 (0.393 and 0.340) simulate at
       0.286 and 0.179, both levels held, at every MOS corner (run r25).
     - correlation table in the specification's coupling noise section,
       runs r17 and r25
   * - H2
     - The limit of 0.40 sits on the least margin of 0.406 at the slow and
       fast corners and leaves out the skewed corners, whose margins run
       about 0.04 lower.
     - serious
     - The margin table covers every MOS corner of the kit's models at
       1.08 and 1.32 V and at -40 and 125 C. The least margin is 0.362 (sf,
       1.32 V, 125 C), and the limit is 0.33 with an allowance of 0.03 for
       rail drop and what is not measured. Release 1.1.1 measured again at
       0.33: 3 nets over on the base revision (worst 0.367) and 7 on the
       flight revision (worst 0.396), listed open in its release notes.
       Run r22's check found a receiving pin with no margin
       (``sg13g2_dlygate4sd3_1/A``, a macro clock driver of the closing ECO);
       the table now has it, at 0.368 or more.
     - margin table and noise check of release 1.1.1 (run r17) and of the
       speed grade (runs r19 and r22)
   * - H3
     - The upper clock nets read 0.33 to 0.37 of the supply (r15), and a
       late reroute of three of them failed hold by 46 and 134 ps.
     - serious
     - In the speed grade the clock nets above the leaves take twice the
       least spacing from the clock tree step on, before timing and hold
       repair (three times, since twice left a feed at 0.331). The router
       has no command for supply shields, so none are drawn. In run r19 the
       worst clock net read 0.307 of the supply (limit 0.33); in run r22 two
       clock nets read 0.393 and 0.340, both long upper nets, the first a
       feed of three east macro clock drivers, listed open in release 1.2.
       In transient their peaks are 0.286 and 0.179 and no stage moves (run
       r25). Seven cures after the lead plan each left macro clock leads
       outside their window (run r25). Release 1.2.1 cures both at their
       causes: the lead plan feeds a far macro clock driver through a chain
       of repeaters that it chooses with the feed and the driver, and a tree
       buffer reached only round a macro row moves to a net of its level on
       its own side. In run r31 every quiet net is under the limit (worst
       0.317, a chain net) and every lead is in its window (0.788 to
       0.878 ns).
     - noise check, tree and clock reports of runs r19, r22 and r31; trials
       of runs r25 and r28, transient runs of run r25
   * - H4
     - Nothing checks that a net under a rule keeps its rule's spacing; the
       sign-off's routing check holds it to the LEF spacing only.
     - minor
     - The routing rule check measures every net under a rule against its
       rule's spacing outside the taper at pins and fails on six bad copies
       of the layout. Release 1.1.1's cured nets keep their rule (least
       margin 0.000 um base, 0.005 um flight, against supply vias), and so
       do the speed grade's 941 nets under rules in run r19, 990 in run
       r22 and 1,007 in run r31.
     - routing rule check of runs r19, r22 and r31
   * - H5
     - Release 1.1.1's clean run ended with exit 2 at the views manifest, so
       no commit has given one run of ``make record-si`` from an empty build
       to exit 0.
     - minor
     - The manifest was fixed in release 1.1.1. Run r23, ``make
       signoff-si`` from an empty build on commit d3f53a0, ended with exit
       0: release 1.1's layouts byte-equal to r13's, release 1.1.1's to
       r15's, SIGNOFF PASS for both revisions and every own check passing.
       Two later fixes touch files that release 1.1.1's build reads, so run
       r26 did the same on commit 792cbcb, again with exit 0 and the same
       layouts and figures. The commits of releases 1.2.1 and 1.2.2 change
       such files again (new settings, off for release 1.1.1, and the noise
       check's router table), so run r35 did the same on commit 226277f,
       the last commit that changes such a file: exit 0, release 1.1's
       layouts byte-equal to r13's, release 1.1.1's to r15's, SIGNOFF PASS
       for both revisions (31 checks each) and every own check passing.
       Run r33, on release 1.2.1's last commit, was stopped in its first
       whole sign-off and answers nothing.
     - runs r23, r26 and r35 and the release notes of release 1.1.1
   * - S1
     - At 7.142 ns the read path is -0.16 ns before any lead, and wire and
       setup take about 0.32 ns more. Release 1.1's nominal leads of 0.34 to
       0.44 ns showed as 0.15 to 0.25 ns in the timer.
     - serious
     - The lead is planned at 0.75 to 0.9 ns as the timer sees it, against
       the capture registers, and judged with the read path's setup slack.
       The clock tree step reached 0.81 to 0.90 ns on every macro in run
       r19, but on the routed layout the clock report read one lead at
       0.941 ns, which the router's extraction had put at 0.884 ns. The
       closing ECO now judges the leads on the sign-off's kind of
       extraction, resizes the drivers or adds a delay cell in series on a
       macro's own clock net, and repairs hold after each round. In run r22
       the clock report reads all twelve leads at 0.791 to 0.892 ns, with
       at least 0.255 ns of read slack. In run r31, with far drivers fed
       through chains of repeaters, they read 0.788 to 0.878 ns, with at
       least 0.248 ns of read slack, and in run r34 0.778 to 0.886 ns, with
       at least 0.263 ns.
     - clock report at every corner and the worst paths of runs r19, r22,
       r31 and r34
   * - S2
     - The routing rule protected the clock nets and left out the
       ``scan_en`` tree, which went over the limit on every fresh layout.
     - serious
     - The upper nets of the ``scan_en`` tree and of both reset trees, with
       their port nets, take three times the least spacing from the first
       global route, the nets near the roots twice the width as well; the
       upper clock nets take three times the least spacing. In run r19 the
       ``scan_en`` tree's worst net read 0.244 of the supply and the core
       reset tree's top net 0.339, over the limit after three routing
       rules. That net is now split by a repeater on each branch longer
       than 700 um: in run r22 the core reset tree's worst net reads 0.271
       and the ``scan_en`` tree's 0.308, and in run r31, with tree buffers
       kept to their side of the macro rows, 0.269 and 0.252. In run r34
       the ``scan_en`` tree's trunk nets take the rule of the nets near the
       roots too, and the two trees read 0.271 and 0.236.
     - noise check of runs r19, r22, r31 and r34
   * - S3
     - A locked die area admits an outline that does not fit the chip's
       slot (3,300.00 x 1,639.00 um has the same area).
     - serious
     - The locked limits hold the die's width and height as goals, and the
       grade's sign-off freezes pins, pin order and outline against release
       1.1's final base layout.
     - goals and frozen checks of runs r19 and r22
   * - S4
     - No utilization ceiling for the grade, while release 1.1's flight
       layout is at 53.7% and the floorplan check allows 53 +/- 2%.
     - minor
     - The grade is planned to at most 56%. Its floorplan check's window is
       53 +/- 3%, and the cell count and area by unit are given from the
       first synthesis at 7.142 ns on.
     - cell area by unit (runs r18 and r19) and utilization, runs r19
       (54.7%) and r22 (54.8%)
   * - S5
     - The tracker fix spent the spare window cycle on a path that is not on
       the window path: the advance loads at the end of an integration from
       a window written long before.
     - minor
     - Synthesized first at 7.142 ns; the advance then adds in two halves
       over two cycles after the commit point under ``DDMC_SPEED_GRADE``,
       off the window path, and the window latency stays at 10 cycles.
     - worst paths of the first placement (run r18) and the workload run's
       latency figure (runs r19 and r22)
