==========================================
r01 Channel count from the first synthesis
==========================================

The first synthesis of the full RTL was run for ``NUM_CHANNELS`` 5, 6 and 7
at the slow corner (``make synth NUM_CHANNELS=N SYNTH_DIR=build/ddmc/synth-N``,
4 threads, functional constraints). Logic cells are counted as the sign-off
size check counts them, with buffers, ties and macros left out. The counts are
listed below.

=============  ===========  =========  =======  ======  =================
Channels       Logic cells  Registers  Buffers  Macros  Slack (estimate)
=============  ===========  =========  =======  ======  =================
5              32,772       7,851      2,393    10      +0.04 ns
6              38,622       9,262      2,796    12      +0.21 ns
7              43,975       10,673     3,411    14      -0.85 ns
=============  ===========  =========  =======  ======  =================

The rule of the plan sets the parameter to the count nearest 32,000, so
``NUM_CHANNELS`` is 5, with ten macros. The floorplan derives its columns
from the parameter, so the north band holds lanes 0 to 2 and the south band
lanes 3 and 4. The netlist of the default RTL then gave 32,914 logic cells
(the lane RTL had changed slightly between the runs).

A lane came to about 5,730 logic cells against the plan's estimate of 4,400.
The largest units of a lane are the tracker (1,058), the peak and noise unit
(1,035) and the configuration sets (945). The stream FIFO came to 2,122 cells
against 1,100 in the plan, since its 8 words of 66 bits alone are 528 flops.
The units are listed in ``unit_cells.txt`` of the synthesis folder.

The worst paths by synthesis's own estimate were the peak unit's noise sum
fed from the accumulator's write data and the threshold product's carry from
its low to its high half. Their slack is judged again after placement.
