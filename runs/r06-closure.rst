=======================================
r06 Closure of both revisions
=======================================

Three faults were fixed in the layout flow after r04 and r05, and the own
checks and proofs that the sign-off command does not make were added for both
layouts. One ``make record`` then rebuilt both revisions from synthesis to GDS
in an empty ``build/`` on the files of commit 996cd45 (4 layout threads,
sign-off at 10 cores) and ran, in turn, the whole sign-off of each revision
with ``--record``, the own checks on each finished layout, the equivalence
proof of each final netlist with the bad netlist, the worst-path excerpts and
the hand-off views with their read-back check. It took 107 minutes. The
verdicts were::

    SIGNOFF PASS ddmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ddmc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every other step passed, except the worst-path excerpts, which stopped
because their output folder did not exist::

    PATHS FAIL: [Errno 2] No such file or directory: 'build/worst-paths/ddmc-worst-paths.txt'

The target now makes the folder. The excerpts were then written from this
run's reports, and the whole ``make record`` was run again as r07 on the
fixed files (section 6).

The RTL is that of the freeze (commit 912d536). No RTL file changed.

1 Causes and fixes
==================

**Frozen outline.** The floorplan derived die and core from each netlist's
cell area, so any netlist change would move the frozen die. Die and core are
now layout settings at 3,009.60 x 1,504.44 um and 2,978.88 x 1,489.32 um. The
floorplan reports the planned utilization (53.0%) and stops outside 51% to
55%, which a netlist grown by a quarter shows (57.7%, ``floorplan_fit_bad``).
The floorplan check gained a rule on the frozen outline, which its bad
floorplan fails. The die area is a goal of the locked limits and passed.

**Scan outputs after reset.** In r04 the four-state run of the final netlist
saw ``scan_out[1]`` unknown at 169.6 ns, because chain 1 ended on a register
that takes unknown SRAM read data after reset. Each chain now reaches its
scan output through an AND gate with ``scan_en``, placed at the pin behind a
port buffer. A first placement beside the chain's last flop left the gates
driving the long wires to the south pins themselves. Their outputs are
constant in functional mode, so repair passed over them, and a partial
sign-off found 1.333 ns of transition on ``scan_out[0]`` and four scan outputs
without a port buffer. With gate and buffer at the pin that check passed.
The functional-mode crossing entry from ``dl_valid`` to ``scan_out[7]`` no
longer applies and was dropped, since case analysis holds that path. Shift
mode times the new paths (worst shift setup +16.97 ns at the slow corner).

**SRAM clock lead.** The early-clock step moved a macro's clock pins up
whole tree levels and left lane 2 half 0 at 0.235 ns in r04. Each macro now
has a clock driver of its own below its pins, fed from its tree net or one of
the three above it within the fanout limit of 8. The feed and the driver (a
buffer of size 1 to 16 or the delay cells dlygate4sd1 and dlygate4sd2) are
chosen together for the lead nearest 0.4 ns, and the router stage sizes a
driver again on the global routes where its lead strays by more than
0.05 ns. With buffers alone a first rebuild left one macro at 0.601 ns after
extraction, which the delay cells mended.

2 Figures before and after
==========================

The leads of all 10 macros at the slow corner are listed below, from the
clock report on the final layout of each run (mean lane register arrival less
the macro's clock pin arrival).

=====================  ============  =============  ===============
Macro                  r04 (ns)      r06 base (ns)  r06 flight (ns)
=====================  ============  =============  ===============
lane 0, half 0         0.358         0.456          0.456
lane 0, half 1         0.382         0.462          0.462
lane 1, half 0         0.329         0.441          0.442
lane 1, half 1         0.331         0.457          0.458
lane 2, half 0         0.235         0.394          0.394
lane 2, half 1         0.420         0.414          0.414
lane 3, half 0         0.337         0.446          0.447
lane 3, half 1         0.303         0.407          0.408
lane 4, half 0         0.399         0.413          0.415
lane 4, half 1         0.372         0.436          0.437
=====================  ============  =============  ===============

The sign-off figures of both revisions are listed below against r04 and r05.

===============================  ==============  ==============  ==============  ==============
Figure                           r04 base        r06 base        r05 flight      r06 flight
===============================  ==============  ==============  ==============  ==============
setup slack, slow / fast (ns)    +1.258 / 3.278  +1.329 / 3.443  +1.258 / 3.278  +1.330 / 3.444
hold slack, slow / fast (ns)     +0.182 / 0.058  +0.179 / 0.068  +0.266 / 0.068  +0.278 / 0.092
shift setup, slow (ns)           +15.74          +16.97          +15.50          +16.74
worst slew, slow (ns)            1.006           1.183           0.867           0.818
cell area (um2)                  858,061         844,714         859,334         846,454
utilization                      53.3%           53.0%           53.3%           53.0%
hold buffers, share of area      0.83%           0.51%           0.95%           0.70%
ECO cells added, resized         n/a             n/a             150, 70         225, 56
ECO cells moved, largest         n/a             n/a             4, 3.81 um      5, 3.81 um
power (mW), IR drop              72.7, 0.04%     72.4, 0.05%     n/a             72.5, 0.05%
===============================  ==============  ==============  ==============  ==============

The worst slew of the base rose from 1.006 ns to 1.183 ns (``remap13892/B1``,
limit 1.2 ns), and the flight revision's ECO repairs every pin to 0.9 ns.

3 Own checks and proofs
=======================

Every own check passed on both layouts and each bad case failed as it must.
The results are listed below.

==========================  =======================================  =======================================
Check                       Base                                     Flight
==========================  =======================================  =======================================
floorplan check             pass, 53.0%, frozen outline              pass, 53.0%, frozen outline
floorplan bad cases         12 rules fail, grown netlist stops       the same
scan trace and shift        8 chains, 7,851 flops, 3,984 cycles      8 chains, 7,851 flops, 3,984 cycles
scan bad netlists           6 traces and 2 shifts fail               6 traces and 2 shifts fail
four-state run, RTL, gates  pass, pass                               pass, pass
clock report, slow / fast   pass / pass                              pass / pass
hold-buffer share           0.51% (cap 8%)                           0.70% (cap 8%)
equivalence with the RTL    3,477 of 3,477 points proved, 8.1 s      3,477 of 3,477 points proved, 9.2 s
equivalence bad netlist     fails at ``dl_valid``, as it must        not run (one bad case)
==========================  =======================================  =======================================

The equivalence proofs compare the 312 outputs, the 3,120 macro input pins
and 45 other points with ``scan_en`` held at 0, registers free and the RTL
allowed any power-up state. A swap of two output registers' data pins was
tried as a bad netlist and ended undecided after 435 s, so the bad case of
the proof is a gate given its dual function. That weakness is listed in
``tools/README.rst``.

4 Worst paths
=============

The five worst setup and hold paths of each mode and corner are in
``runs/excerpts/ddmc-worst-paths.txt`` and ``ddmc_eco-worst-paths.txt``,
generated from this run's timing reports. What limits them is as follows.

- Functional mode, slow corner. Setup is limited by the tracker's 24-bit
  Doppler advance in lane 1 (``win_doppler[0]`` to ``advance_doppler[23]``),
  a carry chain of 45 cells without buffers, at +1.329 ns in the base and
  +1.330 ns in the flight revision. The SRAM read paths into ``read_data``
  follow. Hold is limited by the accumulator's write data (``sum_5``) into
  the macros' ``B_DIN`` pins, whose hold time of about 0.9 to 1.0 ns is met
  through two or three buffers with the macro clock leading (+0.179 ns base,
  +0.278 ns flight).
- Functional mode, typical and fast corners. Setup is limited by the window
  update outputs (``win_out_doppler`` to ``win_doppler``) against their
  4.3 ns output budget, at +3.010 ns and +3.443 ns in both revisions. Hold is
  again the ``B_DIN`` write data (+0.113 and +0.068 ns base, +0.159 and
  +0.091 ns flight).
- Shift mode, slow corner. Setup is limited by ``rst_core_n`` through a
  chain of 21 to 22 buffers of the reset tree into the enable of lane 4's
  configuration clock gate (+16.97 ns base, +16.74 ns flight). Hold is the
  same ``B_DIN`` path as in functional mode.
- Shift mode, typical and fast corners. Setup is limited by the lockup latch
  ``scan_lockup_7`` into ``u_downlink.dl_data[57]``, where chain 7 passes
  from ``clk_core`` to ``clk_dl`` (+18.30 and +18.77 ns). Hold is as in
  functional mode. The new scan output paths do not reach the five worst of
  any corner.

5 Not checked
=============

The kit's DRC density rules were not run, since density fill is left to the
chip. Both SPEF files of the hand-off views come from one extraction with the
platform's only rules.

6 Second run
============

The whole ``make record`` was run again as r07 from an empty ``build/`` on
the files of commit 82f95fc, which differ from those of r06 only in the
worst-path target and the emptied pending list. It took 91 minutes and ended
with exit 0. Both verdicts were the same as above, every own check and both
proofs passed again, and the final DEF and netlists of both revisions were
byte-equal to those of r06, so every figure of this record holds for r07.
``runs/signoff.csv`` was recorded again with the same values.

The change report of the flight revision counts 225 added cells, and the
sign-off's frozen check counts 224 (``cells_added``, in r07 and in the release
run r08). The flight DEF holds 225 cells outside the filler masters that the
base DEF lacks. Of these, 224 are buffers of the transition and hold repairs
(8, 195, 2 and 19 in the ECO log), and one is the antenna diode
``ANTENNA_40`` (``sg13g2_antennanp``) on the input net ``cor_data[43]``, which
the router's antenna repair placed during the ECO's detailed route. The ECO
script counts every new cell that is not a filler, the diode included. The
frozen check's own instance lists hold the same 225 cells, and its count
leaves out the diode, the only new cell that is not a buffer. On the
sign-off's count the cells added or resized are 280 of 45,321 instead of 281,
still 0.62%.
