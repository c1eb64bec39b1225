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

Release 1.1 is to be the six-channel derivative ``ddmc6`` in the same two
revisions, beside release 1.0, which stays as it is. It is not yet made.

1 State
-------

The derivative's RTL is the frozen RTL with ``DDMC_NUM_CHANNELS`` set to six
in design6.json, and release 1.0's final netlists still prove equal to the
RTL as changed. The clean run r10 (commit f847e07) signed off every check of
the base revision but DRC, where rule NW.b1 failed at six macro corners. The
flow keeps cells off those corners from commit 0611e76, and the ECO of
commit e8b03c7 repairs transition 35% below its limit, which passed
transition, timing and the frozen checks on the development layout. The
clean run r11 on commit d93a8b4, which holds both, had not ended when these
notes were written. Neither the
whole sign-off of the flight revision, nor the ``--release`` runs of either
configuration, nor the derivative's hand-off views have been made.

2 Open items
------------

- The well rule NW.b1 of the base revision (r10) is fixed: the base
  revision gave SIGNOFF PASS in the clean run r11 (commit d93a8b4).
- The flight revision's whole sign-off and both ``--release`` runs.
- The hand-off views of both derivative revisions and their read-back check,
  which ``make record-ddmc6`` builds after the sign-offs.
- Review item G2: the core reset's tree is rebuilt by timing and hold repair
  (36 stages, 5.71 ns on the development layout), and the tree report fails.
- The derivative's die area (5,408,826 um2) as a goal of its locked limits,
  which the lock does not yet hold.
- The derivative's base revision repairs transition to 1.08 ns, but on the
  layout of commit 0611e76 its worst pin reads 1.193 ns against the limit of
  1.2 ns, over that target.
