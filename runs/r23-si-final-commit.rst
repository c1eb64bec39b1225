======================================================
r23 Release 1.1.1's clean run on the final commit (H5)
======================================================

Run r23 was ``make signoff-si`` from an empty ``build/`` on commit d3f53a0,
the last commit that changes a file that the layouts or the sign-off read
(later commits change documents, records, ``signoff/pending``, the grade's
rows of ``signoff.csv``, and the noise margin table by one receiving pin that
release 1.1.1's layouts do not use, its other rows unchanged). It started at
12:45 and ended at 14:53 UTC with exit 0, which answers review item H5
(``excerpts/r23-ddmc6-si-final-commit.txt``).

- Release 1.1's layouts were rebuilt byte-equal to run r13's
  (``make si-released``).
- Release 1.1.1's metal-only noise revisions were rebuilt from them, and
  their final DEF and netlist are byte-equal to run r15's (sha256 compared by
  hand with r15's build).
- Both gave SIGNOFF PASS (``ddmc6_si`` and ``ddmc6_eco_si``, 31 checks
  each), with r15's figures: setup +1.019 and +1.054 ns, hold +0.022 and
  +0.073 ns, power 86.0 and 86.1 mW.
- The wiring change checks (53 and 14 nets rerouted), the floorplan, clock,
  hold share (0.74% and 0.92%), tree and noise checks (0 of 3,281 nets over
  the release's 0.40 method), scan shift, the four-state runs and the
  proofs (4,159 of 4,159 points each) passed, every bad case failing as it
  must; the worst paths were written, and both hand-off folders were built
  and read back.

Not run: the DRC density rules, as for every release. The run did not
record, since release 1.1.1's rows in ``signoff.csv`` are r15's.
