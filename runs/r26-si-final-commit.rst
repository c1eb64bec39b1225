========================================================
r26 Release 1.1.1's clean run on the final commit, again
========================================================

Run r26 was ``make signoff-si`` from an empty ``build/`` on commit 792cbcb,
the last commit that changes a file that the layouts or the checks read:
commits 56a2e33 (the noise check counts an antenna diode as load only) and
792cbcb (the closing ECO swaps a put-back cell only where it was resized)
came after run r23, so r23 no longer answered review item H5 for the final
commit. Later commits change documents, records and ``signoff/pending`` only.
It started at 16:36 and ended at 18:34 UTC with exit 0
(``excerpts/r26-ddmc6-si-final-commit.txt``).

- Release 1.1's layouts matched run r13's hashes (``make si-released``).
- Release 1.1.1's metal-only noise revisions were rebuilt from them. Their
  final DEF and netlist are byte-equal to run r15's and r23's (sha256
  compared by hand with both builds).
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
record, since release 1.1.1's rows in ``signoff.csv`` are r15's.
