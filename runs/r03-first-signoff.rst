================================================
r03 First routed layout and first whole sign-off
================================================

The placed design of r02 was taken through the clock trees, hold repair at
the slow and fast corners, global and detailed routing with antenna repair,
fill, and the GDS merge (``make gds``, 4 threads). The whole sign-off was
then run once on it (``signoff run signoff/ddmc.toml -j 7``, 59 minutes,
most of it the DRC deck with the extra rules).

1 Layout
========

The routed layout had no router violation and no antenna violation. The
tree put the SRAM clock pins 0.37 to 0.42 ns ahead of their lane registers at
the slow corner, as planned, and hold repair added 196 buffers. The figures
of the sign-off are listed below.

===============================  =====================================
Figure                           Value
===============================  =====================================
setup slack, func, slow          +1.420 ns
setup slack, func, typical       +2.756 ns
setup slack, func, fast          +3.310 ns
hold slack, func, slow           +0.063 ns
hold slack, fast (both modes)    +0.005 ns
clock latency, clk_core, slow    1.612 ns
clock skew                       0.167 ns
port skew                        0.099 ns
clock slew, typical              50.6 ps
utilization                      53.0%
core                             2,978.88 x 1,489.32 um
wire length                      3.09 m, 346,440 vias
power (workload)                 72.7 mW
IR drop                          0.025% (0.30 mV)
DRC, router violations           0, 0
line and branch coverage         99.9%, 98.2%
===============================  =====================================

2 Verdict
=========

Every check passed but two. The report's lines were::

    FAIL  mutants   all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    ERROR record    run: runs/signoff.csv has no row for ddmc: run once with --record, and commit it

The mutants failure was that of the bench as it stood then. The survivors
were answered by new directed tests in five runs, after which the mutation
check caught 28 of 30 and 19 of 20 (``--only lock,design,bench,mutants``).
The three survivors left change nothing that the ports define (a prefetch
buffer's reset, the first stage of the downlink reset synchronizer, and a
stage-2 valid that takes the cleared stage-1 value at the first edge of any
reset). They are listed in the testbench's notes.

The IR drop is small because the sign-off feeds each supply over the whole
length of the block's TopMetal1 stripes, which are the block's supply pins.
The chip's own grid above them is not part of this figure.

3 Found after the run
=====================

The four-state run on the final netlist failed with ``scan_out unknown after
reset``. Six of the eight chains ended on flops whose reset is tied high
(FIFO storage, pipeline data), so their scan outputs stayed unknown in
functional mode after reset. The stitch now ends every chain on a flop whose
reset is driven, and the four-state run passes on the new netlist. The same
change gave the lockup latch's tie net a name of its own, since the netlist
had a net and a cell of one name, which the simulator rejects.

The fanout limit of 8 was broken by six clock buffers with 9 loads in an
earlier timing run. The tree's cluster settings were tightened, and the
electrical check passed in this run.
