==================================================================
r35 Release 1.1.1's clean run on the final commit of release 1.2.2
==================================================================

Run r35 was ``make signoff-si`` from an empty ``build/`` on commit 226277f,
the last commit that changes a file that the layouts or the checks read.
Commits c2b2f6c and 226277f change the clock tree, placement and routing
scripts, the flow's make include and the settings that release 1.1.1's build
reads, with every new setting off for it, and the commits of release 1.2.1
had changed such files too; runs r23 and r26 no longer answered review item
H5 for the final commit. Run r33, the same target on commit 0983bf7 (release
1.2.1), was stopped by hand in its first whole sign-off so that one whole
sign-off ran at a time, and answers nothing. Later commits change documents,
records and ``signoff/pending`` only. Run r35 started at 01:41 and ended at
03:40 UTC with exit 0 (``excerpts/r35-ddmc6-si-final-commit.txt``).

- Release 1.1's layouts matched run r13's hashes (``make si-released``).
- Release 1.1.1's metal-only noise revisions were rebuilt from them. Their
  final DEF and netlist are byte-equal to run r15's (sha256 compared by hand
  with r15's build).
- Both gave SIGNOFF PASS (``ddmc6_si`` and ``ddmc6_eco_si``, 31 checks
  each), with r15's figures: setup +1.019 and +1.054 ns, hold +0.022 and
  +0.073 ns, power 86.0 and 86.1 mW.
- The wiring change checks (53 and 14 nets rerouted), the floorplan, clock,
  hold share (0.74% and 0.92%), tree and noise checks (0 of 3,281 nets over
  the release's 0.40 method), scan shift, the four-state runs and the proofs
  (4,159 of 4,159 points each) passed, every bad case failing as it must;
  the worst paths were written, and both hand-off folders were built and
  read back.

Not run: the DRC density rules, as for every release. The run did not
record, since release 1.1.1's rows in ``signoff.csv`` are r15's. No other
whole sign-off ran during its two; run r34's own checks and views and one
CI run (the sign-off's lock, design, bench, coverage and mutant groups) ran
beside its first.
