=======================================
r09 Six-channel derivative, development
=======================================

The requirements plan six reflection channels with twelve SRAMs and accept
five to seven. Release 1.0 ships five, the count nearest the cell estimate
after the first synthesis (r01). The derivative ``ddmc6`` is the frozen RTL at
six channels. Its layouts were developed in one build folder, each step
restarted from the stage whose inputs changed, and judged by the sign-off
command with ``--only`` and by the own checks. This record gives what each
step found and what was changed. The clean run that rebuilt and signed off
both revisions is r10.

1 RTL and bench
===============

The top's ``NUM_CHANNELS`` default is now the define ``DDMC_NUM_CHANNELS``,
five unless set. No other RTL line changed, so release 1.0 synthesizes to the
same netlist. design6.json sets the define to six for the design and the
bench, and the synthesis script, the simulator and the equivalence reference
read it from there.

Release 1.0 is untouched by the change. Its final netlists, rebuilt byte-equal
to those of r07 at commit a4dd269, were proved equal to the changed RTL::

    base    EQUIV PASS  3,477 of 3,477 compare points proved, 0 failed, 0 undecided, 8.7 s
    flight  EQUIV PASS  3,477 of 3,477 compare points proved, 0 failed, 0 undecided

At six channels the bench's overrun run reported a status record of channel
5 as lost, although the design had merged it into the next two records as the
interface specification requires (section 6.3). With the downlink stalled the
stream holds the first status packets of only five channels, so at six one
record waits and is merged twice. That record carried no counts, so the merged
word looked the same as a merge without it, and the bench chose the reading
that lost it. The bench now reads such a word as covering every waiting
record, and the overrun run gives each record counts of its own, so that a
lost record is still found (shown on a copy of the RTL that drops it). The
overrun run also races the take of a waiting status record against the end of
the next integration, and the packets run gives every lane each kind of bad
word. Three mutants that had survived at six channels (3, 93, 102) are now
caught.

===============================  ==============  ==============
Figure (sign-off ``--only``)     ddmc (1.0)      ddmc6
===============================  ==============  ==============
bench runs passed                12 of 12        12 of 12
window latency (cycles)          10              10
bins per cycle                   1.0             1.0
bins lost                        0               0
line coverage                    99.86%          99.86%
branch coverage                  98.25%          98.25%
mutants, all modules             28 of 30        28 of 30
mutants, control logic           19 of 20        20 of 20
===============================  ==============  ==============

2 Outline
=========

The first synthesis of six channels gave 38,817 logic cells (buffers, ties and
macros aside) and 754,437 um2 of cells. The outline was derived from it as
the specification's section 9.1 gives: die 3,289.44 x 1,644.30 um (5,408,826
um2), core 3,258.72 x 1,629.18 um. The first routed layout came to 53%
utilization counting macros, and these figures became the derivative's
settings.

3 Layout steps
==============

**East region.** The first floorplan kept the east units (packer, stream FIFO,
downlink, window output registers) in a region 158 um wide, sized at 45%. Global
routing ended with overflow (GRT-0116), all of it on the region's west edge,
where the logic lay piled against the boundary. The region had been filled
before the scan swap, which creates new scan flops, so every flop of the east
units was left outside it and pulled its logic to the edge. The region is now
filled after the swap and sized at 25% (284.49 um). The layout then routed
with no violations.

**Constants on long wires.** The next sign-off run failed transition with 91
pins up to 1.93 ns at the slow corner, all ``RESET_B`` pins of flops without
a reset, on tie nets that global placement had buffered with inverter pairs.
The layout tool times no transition on a constant, so repair left them. Tie
nets are now kept whole through global placement and each load then gets its
own tie cell. That left 37 pins up to 1.81 ns, each behind a buffer that
synthesis kept between a tie cell and a hierarchy boundary, routed across the
east region's edge. Buffers behind tie cells are now removed before the tie
cells are spread (164 of them).

**scan_en tree.** The run after that failed with 18 pins up to 1.65 ns, all on
the new ``scan_en`` tree. The functional constraints hold ``scan_en`` at 0, so
repair saw no transition on it. The derivative frees ``scan_en`` from case
analysis around transition repair after placement, on the global routes and
in the ECO. The next run passed transition.

**ECO move cap.** The ECO failed its move cap twice (20.27 um, then 9.12 um).
A driver that grew and was restored to its base size could keep the place
that legalization had given it, and one repair round could crowd another
row. The ECO now repeats until no cell, resized or not, lies more than 5 um
from its base place. Release 1.0's ECO does the same steps as before, since
its cells never passed the cap.

**Macro clock lead.** The clock report found lane 0's half 1 leading its lane
registers by 0.511 ns, over the 0.5 ns bound, with the slowest allowed driver
(``sg13g2_dlygate4sd2_1``). The derivative adds ``sg13g2_dlygate4sd3_1`` to the
drivers. The leads at extraction are now 0.403 to 0.475 ns.

**Corners and flight transition.** After the clean run r10 failed NW.b1, the
pin-side keep-out was extended past the macro corners, timing repair hung
inverter chains on ``scan_en``'s leaf nets that it could not time (9 pins up
to 1.62 ns), so those nets are now held from it, and a second antenna round
was added on the global routes. On that layout (commit 0611e76) the base
passed transition at 1.193 ns, setup at +0.847 ns and hold at +0.024 ns. The
flight revision read two pins at 0.944 ns against 0.9 ns with the ECO's 20%
margin. With 35% (commit e8b03c7) it changed 1.25% of instances (695 of
55,543), moved 52 cells by 4.48 um at most, and passed transition (0.853 ns),
setup (+0.914 ns), hold (+0.071 ns) and the frozen checks.

4 Last development layout before r10
====================================

On the last development layout (the files of commit 0ebfc96) the base passed
these groups of the sign-off: lock, design, size, placement, antenna,
parasitics, electrical, slack and corners (the others of that run are in r10).
Setup slack at global route was +1.01 ns and hold +0.05 ns. The ECO added 375
cells and resized 67 (0.78% of 56,519), moved 10 by 4.48 um at most, and the
flight revision passed the frozen check with those 10 listed.

The trees built at placement were:

============  =======  ========  ======
Tree          Loads    Buffers   Levels
============  =======  ========  ======
core reset    8,649    1,239     5
``scan_en``   9,288    1,330     5
dl reset      83       14        3
============  =======  ========  ======

**Reset tree.** The tree report on the last development layout gave the
core reset 36 stages and a worst insertion delay of 5.71 ns, ``scan_en`` 10
stages and 3.00 ns and the downlink reset 12 stages and 2.58 ns, against
limits of 8 stages and 3 ns. On release 1.0's layout of r07 the same report
gives 20 stages and 4.28 ns for the core reset and 24 stages and 7.96 ns for
``scan_en``. The repair after the clock tree sized 2,337 cells down, the
trees' buffers among them, and hold repair added chains at the leaves for the
shift-mode removal checks, the longest at the packer's flops, whose clocks
arrive last. A delay line of three ``sg13g2_dlygate4sd3_1`` at the core
reset's root and two at the downlink reset's was tried on the development
layout and gave 32 stages and 5.03 ns, 10 stages and 2.27 ns. A second try
with six and three delay cells and the trees' cells held from resizing gave
31 stages and 7.40 ns, and 13 stages and 3.66 ns, while ``scan_en`` came to
10 stages and 2.78 ns. Neither was kept. The tree report now follows delay
cells as it follows buffers, and the second try was measured that way. The
first was measured before, and its figures may leave the delay line out.

On the layout of commit 0611e76, whose base r11 rebuilds, the report (now
following delay cells) gives the core reset 45 stages and 6.33 ns, the
downlink reset 16 stages and 4.75 ns and ``scan_en`` 13 stages and 3.61 ns.
The earlier figures of this section were taken before the report followed
delay cells, which hold repair uses, so they count fewer stages.

Not run on the development layouts: DRC, LVS, gate-level simulation and the
sign-off's own equivalence run, which r10 runs.
