=========================================
r02 Placement of the five-channel netlist
=========================================

The synthesized netlist of ``NUM_CHANNELS`` = 5 was taken through floorplan,
scan flop swap, global placement, chain stitching, detailed placement and
``repair_design`` (``make place``, 4 threads, placement seed 1). The outline
follows from the measured cell area, the scan growth and 12% for the tree and
repair, at 53% utilization counting macros. The figures are listed below.

========================  ==================================================
Figure                    Value
========================  ==================================================
core                      2,978.88 um by 1,489.32 um, 2:1
band height               302.1 um
west and east regions     99.8 um and 722.6 um
scan chains               8, of 981 to 982 flops, 1 lockup latch
placed utilization        52.2% (floorplan check), 52% (layout report)
setup WNS, slow corner    +1.084 ns
setup TNS                 0
========================  ==================================================

The worst paths are the SRAM read paths, from ``A_DOUT`` to the capture
register beside the macro pins, as the plan's budget of 1.40 ns foresees.
The next are the port paths of the map stream and the reset recovery. The
first lines of ``placed_worst_summary.rpt`` are below::

    gen_lane[3].u_lane.u_half1.u_macro/A_DOUT[0] -> ...u_half1.read_data[0]/D    1.08
    gen_lane[0].u_lane.u_half0.u_macro/A_DOUT[3] -> ...u_half0.read_data[3]/D    1.10
    gen_lane[4].u_lane.u_half0.u_macro/A_DOUT[0] -> ...u_half0.read_data[0]/D    1.10
    u_core_reset.reset_stage2/Q -> gen_lane[0].u_lane.u_tracker.win_doppler[8]/RESET_B  2.21

The paths that synthesis had estimated as the slowest (the noise sum and the
threshold product) have more than 2 ns of slack after placement, so no RTL
change was needed for timing. The target of -0.43 ns is met with 1.5 ns to
spare.

The floorplan check passed its 11 rules on this placement and failed all 11
on its bad case (``make floorplan_check_bad``).
