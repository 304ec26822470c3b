Integration notes
=================

The radio-unit chip carries two ``pnc`` blocks, one per polarization. Each is a hard macro with the
GDS that ``make final`` streams and the views that ``make views`` writes: LEF, Liberty for the slow
and fast corners, the final netlist, SPEF and the SDC of each mode. The Liberty views are written
from the functional constraints without their driving cell, one corner a session. The ports,
registers and resets are in the interface description.

The kit has only a typical Liberty for each of the nine SRAMs (tt, 0.7 V, 25 C), and the block reads
it at both corners with twice the standard-cell derate (0.90 early, 1.10 late). Every macro arc in
the slow and fast views is that model's, so the timing of paths that start or end at a macro pin is
an estimate: setup and hold into the macro inputs at SS and FF, and hold after the macro outputs at
FF. The block's setup and hold figures below and in the README include those paths.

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
within 3% of the supply with the specification's macro powers: sign-off read 0.84% on VDD and 0.90%
on VSS at 61.01 mW (TT, workload) in run ``recover_second`` (release 1.0: 1.59% and 1.46% at
85.85 mW, run ``release_first``), with ideal supplies at the M9 pins. The drop of the chip grid adds
to it, so give the chip grid its own share of the chip's budget on top of the block's 3%.

Test
----

Eight scan chains, chains 0 to 6 on ``clk`` and chain 7 on ``aclk``, with ``scan_in[7:0]`` and
``scan_out[7:0]`` on the west edge. Chains 0 to 5 hold 1,053 flops each, chain 6 holds 1,054 and
chain 7 holds 79 (the stitch report of the base flow, and the shift simulation of each level). Each
scan flop passes its inverted output on, because the kit's scan flop has no true output, so the
chains of odd length (0 to 5 and 7) invert the shifted data and chain 6 does not. ``test_mode`` bypasses
the reset synchronizers so that the reset ports reach every register in test.

Release 1.1 at the chip top
---------------------------

Release 1.1 (commit 99ba33c, run ``release_second``, whose final databases and views equal those of
run ``recover_second``) takes the place of release 1.0 without a change at the chip top's pins: the outline
(341.28 x 170.64 um), every pin's name, layer and position (``make pins-check`` compares all 1,098
signal pins of the LEF view with release 1.0's and finds them equal), both SDC files and the
function are those of release 1.0. What changes for the chip top:

- Clock insertion delay. Each macro's clock is now gated inside the block, and the register tree
  is balanced across the gates. The Liberty views of run ``recover_second`` give ``clk`` a
  clock-tree path of 217.0 to 386.1 ps at SS and 142.9 to 251.0 ps at FF (the short end is the
  macros' clock pins, which lead the registers by design), and ``aclk`` 344.0 to 354.9 ps at SS and
  219.3 to 226.1 ps at FF. Release 1.0 gave ``clk`` 285.7 to 423.4 ps and ``aclk`` 322.8 to
  335.7 ps at SS. The mean register arrival at SS is 365.0 ps on ``clk`` and 354.1 ps on ``aclk``
  (343.9 and 333.4 ps in release 1.0), so balance the chip's two roots to the new views. The
  insertion delays are standard-cell paths; the macros' own clock arcs behind their clock pins,
  and so the timing of paths at the macro pins, are estimates on the typical model (see above).
- Power. Sign-off reads 61.01 mW at TT on the workload (release 1.0: 85.85 mW): macros 39.35 mW
  (the specification's 37.0 mW, the macros' leakage and 1.2 mW of macro clock), clock 6.82,
  sequential 8.59 and combinational 6.25 mW, of which 1.24 mW is the standard cells' leakage.
- IR drop. 0.84% on VDD and 0.90% on VSS inside the block (release 1.0: 1.59% and 1.46%).

Release 1.2 at the chip top
---------------------------

Release 1.2 (commit 7c9ec81, run ``release_third``, whose final databases and views equal those of
run ``resets_second``, the source of the figures below) takes the place of release 1.1 without a
change at the chip top's pins: the outline, every pin's name, layer and
position (``make pins-check``: 1,098 of 1,098 signal pins equal to release 1.0's), both SDC files
and the function at the ports in operation are those of release 1.1. What changes:

- Resets. Each synchronized reset also drives a registered copy in its own clock domain, which the
  register block and the AXI4-Lite side's request and SLVERR logic take, so the register block
  enters and leaves reset two edges after the rest of its domain. The interface description,
  "Resets", gives the outcomes at the ports; the minimum reset lengths are unchanged.
- Clock insertion delay. The slow view gives ``clk`` a clock-tree path of 195.1 to 392.2 ps and
  ``aclk`` 337.6 to 349.9 ps; the fast view ``clk`` 118.6 to 260.7 ps and ``aclk`` 213.8 to
  221.8 ps (the short end of ``clk`` is the macros' clock pins, which lead the registers by
  design). The mean register arrival at SS is 363.3 ps on ``clk`` and 348.5 ps on ``aclk``
  (release 1.1: 365.0 and 354.1 ps), so balance the chip's two roots to the new views.
- Input capacitance. Each input port's first cell and wire changed with the rebuilt layout. The
  slow view gives 0.6 to 2.0 fF on ``host_in``, 0.8 to 4.5 fF on ``s_axis_tdata``, 1.0 to 3.0 fF on
  ``ptrs_phase``, at most 1.6 fF on the AXI4-Lite inputs (0 on the address and data bits that the
  block does not read), 0.8 to 16.5 fF on ``scan_in``, 16.2 fF on ``scan_en``, 8.1 fF on
  ``test_mode``, 5.7 fF on ``clk`` and 0.9 fF on ``aclk``. Take the values from the Liberty views.
- Power and IR drop. Sign-off reads 60.77 mW at TT on the workload (release 1.1: 61.01 mW): macros
  39.35 mW, clock 6.70, sequential 8.59 and combinational 6.14 mW, of which 1.24 mW is the
  standard cells' leakage; the static IR drop inside the block is 1.24% on VDD and 1.01% on VSS.

Metal-only revisions
--------------------

Three revisions share one set of base layers: ``pnc`` (the base), ``pnc_eco1`` (change 1, the
low-quality skip) and ``pnc_eco2`` (changes 1 and 2, the late-phase bit in ``STATUS`` bit 4). The
specification, "Metal-only revisions", gives their behaviour, and the spare-cell map (the
integration companion page "Spare-cell map", generated by ``make spare-map`` from the base's final
database) lists every spare group with its position, its cells and the cells that each revision
uses.

A revision is built by its own script on the base's final database (``make eco1-layout`` and
``make eco2-layout``, flow/eco1.tcl and flow/eco2.tcl):

1. The base's final database is read with its extracted wires (extracted in a session of its own),
   and the fill cells are taken out.
2. The incremental global route starts, so that the router sees every net whose pins change.
3. The change is mapped by hand onto free spare cells, the nearest within reach of the nets that
   they join. A spare cell is free while its inputs sit on its group's tie nets and its output
   drives nothing. Its inputs are moved from the tie nets to the change's nets and its output to a
   net of its own; no cell is added, removed, resized or moved, which the script checks before it
   routes (it stops on any such change).
4. The changed nets lose their wires, the incremental global route ends, and the detailed router
   routes them on the layers that the base uses for signals (M2 to M7). Where it stops on a pin
   without access (DRT-1231), those nets lose their wires too and it runs again.
5. Fill goes back into every row, and the revision is saved, streamed and extracted.

Change 1 is mapped onto the interpolators' phase logic without touching the late nets that reach
it. In the base, ``advance = rd_valid & ~load``; the revision holds the phase with the term
``H = ~load & quality_low``, taken from the net that synthesis ANDs with ``rd_valid`` into
``advance`` (in one lane that net does not exist and one spare NAND2 builds it). Nets that equal
``~load`` or ``load`` keep their drivers, and each other net that carries ``rd_valid`` into the
phase logic takes ``H`` through one AO21 or AOI21, so that the late ``load`` term passes a single
gate. The smoother's update enable is gated by the registered quality bit. This takes about 32
spare cells.

Change 2's flag is the free spare flop nearest the drivers of the four lanes' ``hold`` nets and of
the ``STATUS`` bit-4 clear decode, whose clock is a ``clk`` leaf of the base's tree. Those nets
arrive late and have no load in the base, so the clear passes one AOI22 to the flag's D input,
and the flag's own output, which has most of a cycle, travels through a spare buffer to the
register read, where one OR2 joins it to ``response_data[4]``. The new load on the reset net taps
the buffer leaf nearest to the flag. The read decode's loads on the request nets tap, in each net's
buffer tree, the copy whose new route is shortest (its half-perimeter plus the way to the read
register), because every tapped net is routed anew: the request nets run as long trunks past the
read register, and a trunk routed anew came out slower. The request and response toggles are compared
beside their own drivers, in the middle of the block, and the difference travels to the read
register through a spare buffer and a repeater every 80 um, so that neither toggle net gains a long
new route. The flop is already in a scan chain, so only its D
input and its output are rewired, and the chains of the base shift unchanged through every
revision (``make eco2-scan``).

Each revision is signed off at the base's limits by its own configuration
(signoff/pnc_eco1.toml, signoff/pnc_eco2.toml). Their ``frozen`` check holds the base layers,
the placement, the clock tree, the pins, the pin order and the outline to the base's final database,
and their ``equiv`` check proves the routed netlist equal to the synthesized patched RTL, which
``make eco1-synth`` and ``make eco2-synth`` build from the patches in eco/. ``make xor`` compares
every GDS layer below M1 of a revision with the base and reports the count of differences per
layer; ``make xor-bad`` shows that it fails on a copy of the base with one active shape moved.

A further change follows the same steps: write the change as a patch in eco/ with its bench runs,
map it in a script beside flow/eco1.tcl (the helpers there build AND, OR, NAND, NOR, XOR, AO21,
AOI21, AO22 and AOI22 functions and inverters from the kit's spare gates, two cells where one is
out of reach), judge the mapping first with ``make eco1-trial`` (or ``eco2-trial``), which maps it
on the base's global route (``TRIAL_DB``) and reports its timing with placement parasitics in a
folder of its own, where sign-off's ``equiv`` check can read it, add its configuration and targets
as for the two revisions above, and sign it off.
The spare-cell map shows what is left free after both revisions.

Hand-off
--------

``make handoff`` writes one folder, build/handoff, and commits nothing. It holds, for ``pnc``,
``pnc_eco1`` and ``pnc_eco2`` each: the final database and GDS, and the views (LEF abstract,
Liberty at SS and FF, the final netlist, SPEF, and the SDC of each mode), then each revision's
base-layer XOR report, the spare-cell map with both revisions, and a SHA-256 manifest of every
file. The views of each level are written from its own final database, one corner a session.
