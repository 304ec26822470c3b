Integration notes
=================

The radio-unit chip carries two ``pnc`` blocks, one per polarization. Each is a hard macro with the
GDS that ``make final`` streams and the views that ``make views`` writes: LEF, Liberty for the slow
and fast corners, the final netlist, SPEF and the SDC of each mode. The Liberty views are written
from the functional constraints without their driving cell, one corner a session. The ports, registers and resets are in the interface
description.

Placement
---------

Place the block with its west edge towards the DDC and its east edge towards the FFTs. The sample
inputs, the AXI4-Lite port, resets and test ports lie on the west edge, the sample outputs and
the PTRS link on the east edge. The 384-bit host bus enters on the north edge and leaves on the
south edge at the same x positions, over the middle of the block, so the precoder bus can pass the
block in a straight line. ``clk`` and ``aclk`` enter side by side on the north edge in the middle of
the host bus, right above the block's clock root, so the chip's core clock and its divided clock
arrive at one point.

Clocks
------

``aclk`` must be ``clk`` divided by two at the chip top, with rising edges aligned within the clock
uncertainty. The block times the two clocks as synchronous, and its ``clk`` to ``aclk`` paths have
one ``clk`` period. Balance the two roots at the block's pins, and give the block the insertion delay
that its Liberty reports for each clock. In scan shift both ports carry the 100 MHz test clock.

Port timing
-----------

The port budgets of the interface description hold at the block's pins, counted from the mean clock
arrival at the registers behind them. Each port was timed with a BUFx4 driver and a 5 fF load
(10 fF on ``host_out``). Keep the chip-level wires to each neighbour within those figures.

Resets
------

``rst_n`` and ``aresetn`` may be asserted asynchronously and in any order. Hold each for at least its
minimum length (8 ``clk`` cycles, 4 ``aclk`` cycles) with its clock running. Tie ``test_mode`` and
``scan_en`` low in function.

Power
-----

The block's supply pins lie on the top mesh (M8 and M9). The static IR drop inside the block is
within 3% of the supply with the specification's macro powers. The drop of the chip grid adds to it,
so give the chip grid its own share of the chip's budget on top of the block's 3%.

Test
----

Eight scan chains, chains 0 to 6 on ``clk`` and chain 7 on ``aclk``, with ``scan_in[7:0]`` and
``scan_out[7:0]`` on the west edge. Chains 0 to 6 hold 1,050 flops each and chain 7 holds 77. Each scan flop passes
its inverted output on, because the kit's scan flop has no true output, so chain 7 inverts the shifted
data and the even-length chains do not. ``test_mode`` bypasses the reset synchronizers so that the reset ports reach every
register in test.

Metal-only revisions
--------------------

The spare-cell map, with each spare group's cells and position, is not written yet.
A metal-only revision changes only M1 and above, so the chip's base layers stay the same.
