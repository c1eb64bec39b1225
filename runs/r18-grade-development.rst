==============================================================
r18 Speed grade at 140 MHz, first synthesis and first whole run
==============================================================

The speed grade ``ddmc6_140m`` was first synthesized at 7.142 ns from the RTL
of release 1.1, without ``DDMC_SPEED_GRADE``, and placed in the die of release
1.1 on the development build (commit a58e32a). Run r18 was then ``make
record-140m`` from an empty ``build/`` on commit a58e32a.

1 First synthesis and placement
===============================

Synthesis at 7.142 ns gave 39,434 logic cells (42,303 with buffers and ties)
and 2,565,054 um2 of cells and macros, planned at 52.9% of the core with the
expected growth. The cell count and area by unit are in
``excerpts/r18-first-synthesis-units.txt``.

===================  ======  =========
Unit (six lanes)     Cells   Area um2
===================  ======  =========
tracker              6,764   96,433
peak                 6,809   96,018
configuration        6,122   152,417
compressor           5,017   80,820
accumulator          4,429   78,813
input                2,654   56,986
power                2,498   28,949
lane's own logic     2,672   46,037
macros and wrappers  420     1,826,788
packer, FIFO, other  4,918   101,792
===================  ======  =========

At the first placement, with ideal clocks, the read paths from the macros
missed by up to 0.72 ns, which the SRAM clock lead is planned to answer. The
register paths missed by up to 0.31 ns: the packer's word select (-0.31), the
tracker's advance (-0.19), the accumulator's saturating sum (-0.17) and the
peak compare (``excerpts/r18-first-placement-paths.txt``). Paths into the
macros had 2.6 ns to spare, the west inputs 1 ns and the east outputs 1.5 ns.

The tracker's advance is off the window path (review item S5), so under
``DDMC_SPEED_GRADE`` it adds in two halves over two cycles. The other paths
were left to placement and repair. Synthesis at higher effort, with a speed
goal, with a trade-off, with a tighter period or with the macro clock lead
modelled gave no faster netlist by the synthesis tool's estimate, which
missed the clock by 0.96 to 1.24 ns in each of those trials. Repair after the
clock tree with 0.15 ns of room closed the register paths.

2 Macro clock lead
==================

At the first clock tree the leads, taken against the earliest capture
register as the read path's setup sees them, were 0.78 to 1.04 ns on every
macro: the tree reaches the planned window. Feeding the drivers from the root
net moved every register's clock with each new load, and the leads swung by
0.2 to 0.4 ns between passes, so the root is left out as a feed. On the
global routes, before timing repair, drivers and feeds are chosen again, and
the closing ECO trims the leads on the routed wires.

3 Sign-off and own checks
=========================

Run r18 gave SIGNOFF PASS for ``ddmc6_140m`` (30 checks, DRC 50 minutes), with
setup +0.236 ns and hold +0.083 ns, power 108.9 mW on the workload, release
1.1's layouts byte-equal to r13's, and the final netlist proved equal to the
RTL (4,159 points). Its hand-off views were built and read back. It is not the
grade's clean run, for three reasons found in it:

- The noise check of the development layouts put the core reset tree's top
  net at 0.381 of the supply on the router's extraction, with three times the
  least spacing; commits a79cf11 and 237841e to fb4456c changed the rules
  (specification, section 10.4).
- The noise margin table had no row for ``sg13g2_nand2_2/A``, a receiving pin
  of the grade's quiet nets, so the check faulted (commit d25c17e).
- The simulator's period was read from the design file as empty, so the
  four-state run took the testbench's default of 8.695 ns, and on the
  grade's netlist it stood still at 10 ns (commit a04df7b). The same run at
  7.142 ns passed.

The routing rule check then found three clock repeaters driving nothing, left
when macro clock drivers moved to another feed. r18's layout has 15 clock
buffers with no load, twelve of them leaf buffers whose only loads were the
macros' clock pins before each macro got its own driver. They are removed from
commit 3462cb8 on, and run r19's layout has none. The run's
top make was stopped while its views were being read back; they read back
clean.
