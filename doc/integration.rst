================================
Hambledon-DDMC integration notes
================================

1 Block
=======

``ddmc`` is one flat hard block with ten RM_IHPSG13_2P_512x32_c2_bm_bist
macros and five reflection channels (``NUM_CHANNELS`` = 5). Its outline is
twice as long west to east as it is tall. The correlator array connects on
the west edge, the replica generator and the downlink formatter on the east
edge, and clocks, resets and test on the south edge.

2 Views
=======

``make views`` writes the hand-off views into ``build/ddmc/views/``, and
``make gds`` writes the layout to ``build/ddmc/final.gds``. They are listed
below.

====================  ==========================================================
File                  Contents
====================  ==========================================================
``final.gds``         layout, cells and macros merged (``build/ddmc/``)
``ddmc.lef``          abstract with pins, obstructions and supply pins
``ddmc_slow.lib``     timing model at 1.08 V, 125 C
``ddmc_typ.lib``      timing model at 1.20 V, 25 C
``ddmc_fast.lib``     timing model at 1.32 V, -40 C
``ddmc.v``            final netlist
``ddmc_slow.spef``    parasitics, maximum RC
``ddmc_fast.spef``    parasitics, minimum RC
``ddmc_func.sdc``     functional constraints (they source the sign-off's SDC procedures)
``ddmc_shift.sdc``    scan shift constraints
====================  ==========================================================

Each timing model is written in a session with one corner loaded, from the
constraints without the port driving cells. The platform has one set of
extraction rules, so both SPEF files hold the same extraction, and the corners
differ by the scaling that the timer applies.

3 Supplies
==========

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``, which
run north to south. The chip joins them from TopMetal2, which the block leaves
free. The static drop inside the block is held within its share of the 2%
limit, and the chip's grid must stay within the rest.

4 Clocks and resets
===================

``clk_core`` (115 MHz) and ``clk_dl`` (50 MHz) are asynchronous to each
other. The block has its own reset synchronizers, so ``rst_core_n`` and
``rst_dl_n`` may be asserted and released at any time. Each reset must stay
low for at least two periods of its own clock. In test the tester drives both
clocks at 25 MHz in phase, with ``test_mode`` and ``scan_en`` high.

5 Port budgets
==============

The block is closed with the budgets below outside it, counted from the mean
clock arrival at the block's registers, with a ``sg13g2_buf_4`` driving each
input and 10 fF on each output.

=================  =====  ===========  ==============
Ports              Clock  Input (ns)   Output (ns)
=================  =====  ===========  ==============
``cor_*``          core   3.5
``win_*``          core                4.3
``dl_*``           dl     9.0          9.0
other ports        core   3.5          4.3
every port, shift  both   16.0         16.0
=================  =====  ===========  ==============
