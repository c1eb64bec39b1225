===================
Hambledon-DDMC runs
===================

Every run that decided something is listed below with the stage it reached.
Slacks are at the slow corner and hold at the fast corner, from the layout
tool's report or, where the stage is sign-off, from the sign-off command.
Each run has a record of its own in this folder.

=====  ==================================  =========  ========  ========  ========  ========  ===  ==============
Run    What                                Stage      WNS (ns)  TNS (ns)  Hold      Overflow  DRC  Cells (um2)
=====  ==================================  =========  ========  ========  ========  ========  ===  ==============
r01    channel count, 5 to 7 lanes         synthesis  +0.04     n/a       n/a       n/a       n/a  638,146
r02    five-channel netlist, placement     placement  +1.084    0         n/a       n/a       n/a  811,023
r03    first route and whole sign-off      sign-off   +1.420    0         +0.005    0         0    844,462
r04    base revision, rebuilt after C1     sign-off   +1.258    0         +0.058    0         0    858,061
r05    late change, timing ECO             sign-off   +1.258    0         +0.068    0         0    859,334
r06    closure, base revision              sign-off   +1.329    0         +0.068    0         0    844,714
r06    closure, flight revision            sign-off   +1.330    0         +0.092    0         0    846,454
r07    r06 again, from an empty build      sign-off   +1.329    0         +0.068    0         0    844,714
r08    release runs of both revisions      release    +1.329    0         +0.068    0         0    844,714
r09    ddmc6 development, base             sign-off   +0.847    0         +0.024    0         n/a  n/a
r09    ddmc6 development, flight           sign-off   +0.914    0         +0.071    0         n/a  n/a
r10    ddmc6 clean run, base               sign-off   +0.970    0         +0.041    0         6    1,032,637
r11    ddmc6 clean run, base               sign-off   +0.847    0         +0.024    0         0    1,027,880
r12    ddmc6 clean run, base (stopped)     sign-off   +0.847    0         +0.024    0         0    1,027,880
r13    ddmc6 clean run, base               sign-off   +1.019    0         +0.022    0         0    1,039,194
r13    ddmc6 clean run, flight             sign-off   +1.054    0         +0.073    0         0    1,043,206
r14    ddmc6 release runs, both            release    +1.019    0         +0.022    0         0    1,039,194
r15    ddmc6 noise cure, base              sign-off   +1.019    0         +0.022    0         0    1,039,194
r15    ddmc6 noise cure, flight            sign-off   +1.054    0         +0.073    0         0    1,043,206
r16    noise cure release runs, both       release    +1.019    0         +0.022    0         0    1,039,194
r17    noise transient and margin tables   analysis   n/a       n/a       n/a       n/a       n/a  n/a
r18    140 MHz grade, first whole run      sign-off   +0.236    0         +0.083    398 adj.  0    1,096,001
r19    140 MHz grade, clean run            sign-off   +0.257    0         +0.082    369 adj.  0    1,097,888
r20    140 MHz grade, release run          release    +0.257    0         +0.082    369 adj.  0    1,097,888
r21    ddmc6 noise cure, base (stopped)    sign-off   +1.019    0         +0.022    0         0    1,039,194
r22    140 MHz grade, second clean run     sign-off   +0.163    0         +0.068    407 adj.  0    1,102,081
r23    ddmc6 noise cure, base              sign-off   +1.019    0         +0.022    0         0    1,039,194
r23    ddmc6 noise cure, flight            sign-off   +1.054    0         +0.073    0         0    1,043,206
r24    140 MHz grade, release run          release    +0.163    0         +0.068    407 adj.  0    1,102,081
r25    grade noise, port segment trials    trials     n/a       n/a       n/a       n/a       n/a  n/a
r26    ddmc6 noise cure, base              sign-off   +1.019    0         +0.022    0         0    1,039,194
r26    ddmc6 noise cure, flight            sign-off   +1.054    0         +0.073    0         0    1,043,206
r27    grade layouts rebuilt, 792cbcb      layout     n/a       n/a       n/a       n/a       n/a  n/a
r28    grade feed chains, port trials      trials     +0.218    0         +0.096    n/a       n/a  n/a
r29    140 MHz grade, clean run (stopped)  sign-off   n/a       n/a       n/a       n/a       n/a  n/a
r30    140 MHz grade, clean run (stopped)  sign-off   +0.218    0         +0.096    n/a       n/a  n/a
r31    140 MHz grade, third clean run      sign-off   +0.245    0         +0.087    405 adj.  0    1,094,459
r32    140 MHz grade, release run          release    +0.245    0         +0.087    405 adj.  0    1,094,459
r33    ddmc6 noise cure (stopped)          sign-off   n/a       n/a       n/a       n/a       n/a  n/a
r34    140 MHz grade, fourth clean run     sign-off   +0.285    0         +0.101    399 adj.  0    1,100,038
r35    ddmc6 noise cure, base              sign-off   +1.019    0         +0.022    0         0    1,039,194
r35    ddmc6 noise cure, flight            sign-off   +1.054    0         +0.073    0         0    1,043,206
r36    140 MHz grade, release run          release    +0.285    0         +0.101    399 adj.  0    1,100,038
r37    release 1.0 layouts rebuilt         layout     n/a       n/a       n/a       n/a       n/a  n/a
r38    model rule, function checks         bench      n/a       n/a       n/a       n/a       n/a  n/a
r39    merge bench, function checks        bench      n/a       n/a       n/a       n/a       n/a  n/a
=====  ==================================  =========  ========  ========  ========  ========  ===  ==============

The synthesis slack of r01 is the synthesis tool's own layout estimate for
five channels. Cell areas leave out macros, fill and taps. The placed area of
r02 is the layout report's design area less the macros. The rows of r07 and
r08 give the base revision; their flight figures equal those of r06. Runs r07
and r08 are described in the record of r06 and in the release notes, and
their sign-off verdicts are in ``excerpts/``.

The rows of r09 are the last development layout of the derivative (commit
e8b03c7), judged by the sign-off's timing, transition and frozen groups only,
without DRC. Run r10 rebuilt the derivative from an empty ``build/`` on commit
f847e07, and its base revision failed one DRC rule (NW.b1, 6 markers). Its
flight revision was not signed off. A clean run started on commit 0611e76
was stopped in its base sign-off to take the ECO margin of commit e8b03c7.
Run r11, the clean run on commit d93a8b4, gave SIGNOFF PASS for the base
revision (29 checks, DRC and LVS clean, ``excerpts/r11-ddmc6-signoff.txt``),
recorded in ``signoff.csv`` (whose derivative rows r13 has since replaced).
Its flight revision, own checks and views had not ended when the session that
ran it stopped, which ended the run.

Run r12 repeated r11 on commit ccae29c (the same layout files) from an empty
``build/``; its base revision gave SIGNOFF PASS (29 checks), and it was
stopped in its flight sign-off to take the planned trees of commit 1b346c1.
Run r13, ``make record-ddmc6`` from an empty ``build/`` on commit b0259ec,
gave SIGNOFF PASS for both revisions (29 and 30 checks), passed every own
check and both equivalence proofs, built and read back both hand-off folders,
and ended with exit 0 (``r13-derivative-clean.rst``). Both sign-offs are
recorded in ``signoff.csv``. Run r14 is the ``--release`` run of both
derivative configurations on the layouts of r13 (SIGNOFF PASS, 30 and 31
checks); its row gives the base revision, and its flight figures equal those
of r13.

Run r15, ``make record-si`` from an empty ``build/`` on commit 2c3a3b6,
rebuilt both layouts of release 1.1 byte-equal to r13's, measured their
coupling noise, rerouted the three nets over the limit in a metal-only stage
and gave SIGNOFF PASS for both cured revisions (30 checks each), recorded in
``signoff.csv`` (``r15-noise-cure.rst``). Every own check, the noise check
and both proofs passed. It ended with exit 2 at the views manifest, which
commit dac6f25 mended before the views were built on r15's build. Run r16 is
the ``--release`` run of both cured configurations on the layouts of r15; its
row gives the base revision, and its flight figures equal those of r15.


Run r17 measured coupling noise on the layouts of run r15: transient
simulation of the worst quiet nets in ngspice and the noise margin table over
every MOS corner, which corrected the limit to 0.33 of the supply
(``r17-noise-transient.rst``). Run r18, ``make record-140m`` from an empty
``build/`` on commit a58e32a, was the 140 MHz grade's first whole run: SIGNOFF
PASS (30 checks), with the first synthesis and placement at 7.142 ns in its
record (``r18-grade-development.rst``); its noise check led to the routing
rules of the quiet nets. Run r19 is the grade's clean run on commit fb4456c,
SIGNOFF PASS (30 checks) and recorded in ``signoff.csv``, with two own checks
missing (``r19-grade-clean.rst``). Their overflow is the global router's count of
gcell edges over the capacity that the layer adjustments leave; every
such edge still had free tracks, and the detailed routes ended clean. Run r20 is the ``--release`` run of the
grade on the layout of r19.

Run r21 was ``make signoff-si`` from an empty ``build/`` on commit b14c411,
for review item H5. It rebuilt release 1.1's layouts byte-equal to r13's,
gave SIGNOFF PASS for the base revision of release 1.1.1 (``ddmc6_si``, 31
checks, its figures equal to r15's), and passed that revision's floorplan,
clock, hold share, tree and noise checks (0.40 method) with every bad case
failing. It was stopped by hand in the flight revision's DRC, so that the
grade's second clean run could take the machine, and does not answer H5.

Run r22 is the grade's second clean run, ``make record-140m`` from an empty
``build/`` on commit d3f53a0, SIGNOFF PASS (30 checks) and recorded in
``signoff.csv`` in place of r19's row; every own check but the noise check
passed (``r22-grade-second-clean.rst``). Run r24 is the ``--release`` run of
the grade on the layout of r22 (SIGNOFF PASS, 31 checks). Run r23 was ``make
signoff-si`` from an empty ``build/`` on commit d3f53a0 for review item H5:
exit 0, release 1.1's layouts byte-equal to r13's, release 1.1.1's to r15's,
both noise revisions SIGNOFF PASS (31 checks each) with every own check
passing (``r23-si-final-commit.rst``).

Run r25 holds the trials on r22's layout against the two open items: the
transient simulation of the two clock nets over the noise limit, seven noise
cures and seven trials of two ways to keep ``rst_dl_n``'s synchronizer at
its pin, each
judged with ``--only slack,electrical`` and the own checks. None is in the
flow, and each change is kept as a patch in ``r25-trials/``
(``r25-grade-trials.rst``). Run r27 rebuilt the grade's layouts from an empty
``build/`` on commit 792cbcb (``make eco-gds BLOCK=ddmc6_140m``): the base and
final DEF and netlists are byte-equal to r22's, and the final GDS differs from
r22's only in the dates of its library and cell records, so r22's and r24's
sign-offs hold for that commit. Run r26 was ``make signoff-si`` from an empty
``build/`` on the same commit, for review item H5 once more, since 792cbcb
and 56a2e33 change files that release 1.1.1's build reads: exit 0, release
1.1's layouts byte-equal to r13's, release 1.1.1's to r15's, both noise
revisions SIGNOFF PASS (31 checks each) with every own check passing
(``r26-si-final-commit.rst``). The noise check of that commit on r22's
layout and sign-off SPEF gives a report equal to r22's but for the layout's
name in its first line.

Run r28 holds the trial layouts of the macro clock feed chains, the tree
buffers kept to their side of the macro rows and the port segment of
``rst_dl_n``, each judged with ``--only slack,electrical`` and the own checks
(``r28-grade-feed-chains.rst``); its row gives trial C7. Run r29, ``make
record-140m`` from an empty ``build/`` on commit 3fdfb61, passed 28 groups of
the sign-off and was stopped in DRC to take the port segment change, and run
r30, the same on commit de230bb, failed the electrical group on the
``scan_en`` tree's top net and was stopped in DRC; neither has a figure in
``signoff.csv``. Run r31 is the clean run of release 1.2.1, ``make
record-140m`` from an empty ``build/`` on commit 7f6b9f4, SIGNOFF PASS (30
checks), recorded in ``signoff.csv`` in place of r22's row, with every own
check passing (``r31-grade-third-clean.rst``). Run r32 is the ``--release``
run on r31's layout. Run r33 was ``make signoff-si`` from an empty
``build/`` on commit 0983bf7, for review item H5 on release 1.2.1's commits;
it rebuilt release 1.1's layouts byte-equal to r13's and was stopped by hand
in its first whole sign-off when run r34 reached its own, so that one whole
sign-off ran at a time. Run r34 is the clean run of release 1.2.2, ``make
record-140m`` from an empty ``build/`` on commit 226277f, SIGNOFF PASS (30
checks), recorded in ``signoff.csv`` in place of r31's row, with every own
check passing (``r34-grade-port-segment-clean.rst``). Run r35 was ``make
signoff-si`` from an empty ``build/`` on commit 226277f for review item H5:
exit 0, release 1.1's layouts byte-equal to r13's, release 1.1.1's to
r15's, both noise revisions SIGNOFF PASS (31 checks each) with every own
check passing (``r35-si-final-commit.rst``). Run r36 is the ``--release``
run on r34's layout. Run r37 was ``make gds eco-gds BLOCK=ddmc`` from an
empty ``build/`` on commit f2b5efc (release 1.2.2's notes), 78 seconds:
``sha256sum --check runs/release-1.0-layouts.sha256`` passed on release
1.0's final DEF and netlist of both revisions, so release 1.0 still
rebuilds byte-equal to run r07 after the grade's flow changes. No sign-off
was run on it.

Run r38 was ``make ci`` on the files of commit 2509dc1, where the reference
model counts the in-flight distance of a first-period repeat in ``clk_core``
cycles in place of bins taken, with the function checks (``--only
lock,design,bench,coverage,mutants``) of ``signoff/ddmc6.toml`` beside it. It
ended with exit 0: bench 16 of 16 on all three configurations, mutants 28 of
30 with 19 of 20 (ddmc) and 20 of 20 (ddmc6, ddmc6_140m) in control logic as
before, then placement, its proof and the early sign-off. Since no bench run
puts a gap between repeated copies, two scratch copies of the order run got
two idle cycles before the copy two bins after the earlier one: with the
model's rule in cycles the bench passed, and with the rule in bins it failed
(``channel 1: map 0 word 18 is 0144cf7c01530105, model 0144cf7c016d0105``).
The design therefore writes the copy's own power there, as the corrected
interface specification says. The scratch stimulus was not committed, and the
gap case stays listed as untested in the testbench notes.

Run r39 was ``make ci`` on commit 3c2cd3f, which adds the merge bench as an
extra bench of every sign-off configuration and the planted fault
``cancel_merge_and`` (bit 29 of a merged status record combined by AND),
with the function checks and the faults check of ``signoff/ddmc6.toml``
beside it. It ended with exit 0: bench 16 of 16, coverage 99.864% of lines
and 98.246% of branches, and mutants 28 of 30 with 19 of 20 (ddmc) and 20 of
20 (ddmc6, ddmc6_140m) in control logic, as in r38, since the drawn mutants
do not include that fault. The faults check passed on all three: with the
fault planted, ``make sim-merge`` ended ``BENCH FAIL`` on the merged words of
integrations 2 and 5 on both lanes (integration 2: ``00000902c1000000``
against the expected ``00000902e1000000``). Placement, its proof and the
early sign-off followed. With the same fault in a scratch copy of the RTL,
the overrun run of ``ddmc_tb`` (seed 7, simulator) passed. A faults check
that named the mutant check in place of the simulator rule reported the
merge bench as an error run and no item going from pass to fail, which is
why the fault's test is the simulator rule.
