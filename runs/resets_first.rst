Run ``resets_first``: the base on the registered reset copies, and the ECO rounds' gate balance
==================================================================================================

Run ``resets_first`` rebuilt ``pnc`` from an empty build folder in the working copy after the RTL
change of commit b0838a5 (each synchronized reset drives a two-flop registered copy, which the
register block, the request handshake and the AXI side's SLVERR decision take). Synthesis,
floorplan, placement and the tree stage ran once; the routed ECO rounds ran in four builds, three of
them on new commits to the rounds' clock balance, because the ``clk`` skew after the rounds stayed
over the 50 ps target. No build reached sign-off, and nothing was recorded in runs/signoff.csv.

The RTL change
--------------

The locked bench passes on the changed RTL (14 of 14 runs, 925.22 samples per 1,000 cycles, 12
extra cycles), and so do coverage and mutants, with one surviving mutant: ``hist_pending`` set
instead of cleared in a core reset (rtl/pnc_smoother.sv). With it, the history macro is read during
a reset and once after it, and the answer finds no read waiting, because the register block leaves
reset two edges after the smoother and the AXI side issues only after that. Reading the RTL, no
sequence at the ports tells the mutant apart, so it is listed here and in the README and has no
test.

``make reset-timing`` gives each load pin of a synchronized reset its own delay, drawn within the
ports' 470 ps bound, in the synthesized netlist, and sweeps each reset's fall in 10 ps steps
across AXI4-Lite reads and writes (three delay seeds, 3,765 trials):

.. code-block:: text

   reset-timing: seed1 core_read: 251 trials, 119 SLVERR, 132 OKAY, 0 failed, 0 unknown outputs
   reset-timing: seed2 axi_tag: 251 trials, 63 kept the old value, 188 took the new, 0 failed, 0 unknown outputs
   reset-timing: PASS, 3765 trials in 15 runs, none failed

On the design before the change (``make reset-timing-bad``, the same sweep on a synthesis of the
RTL with tests/cases/reset_direct.patch applied), 106 of 3,765 trials fail, all with ``rst_n``
falling within about 460 ps before the ``aclk`` edge that issues or answers the request:

.. code-block:: text

   reset-timing: failed core_read offset 3390 ps (trial 113, ...): ID read answered 10 with 0x0000001a
   reset-timing: failed core_read offset 3520 ps (trial 117, ...): 2 R beats for one read
   reset-timing: failed core_write offset 3570 ps (trial 119, ...): 2 B beats for one write
   reset-timing: FAIL, 106 of 3765 trials failed, in seed1/core_read seed1/core_write ...

Its ``aresetn`` runs pass on both designs. In this model the registers behind one clock gate see
the gate's edge at once, so a write that lands in part cannot show; that half of the fault is shown
by reading the RTL alone.

Clock skew after the routed rounds
----------------------------------

The first build, with the ECO rounds as they stood (commit b0838a5), came out of the second round
with a ``clk`` skew of 65.4 ps at SS extracted, over the 50 ps target. The flow's own reports:

.. code-block:: text

   pnc: 5_cts clk slow latency min 329.9 mean 348.6 max 378.8 ps, skew 48.8 ps
   pnc: 6_route clk slow latency min 329.5 mean 362.2 max 412.4 ps, skew 82.8 ps
   pnc: 7_eco clk slow latency min 332.9 mean 364.1 max 402.4 ps, skew 69.4 ps
   pnc: 7_eco2 clk slow latency min 332.9 mean 364.8 max 398.3 ps, skew 65.4 ps

Grouped by the net that clocks them, the registers at both ends were whole gate trees and a few
leaves of the register tree (slow corner, extracted, second round's database):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Arrival
   * - lane 3's read-word gate tree
     - 17 leaves, about 250
     - 332.9 to 338.4 ps
   * - lane 0's read-word gate tree
     - 17 leaves, about 250
     - 339.9 to 343.0 ps
   * - gather-slot gate trees of lanes 0 to 3
     - 8 to 13 on each leaf
     - 381 to 398.3 ps
   * - leaves 106 to 113 of the register tree (host stage 1)
     - 10 to 15 each
     - 384.0 to 394.8 ps

The rounds' subtree balance changes only tree buffers above the gates, one step a round, and did
not reach these groups. Each round now measures the gate trees and the ungated register leaves once
on its extracted wires, and then puts a BUFx2 ahead of a gate or leaf that is more than 20 ps
early, upsizes a late gate (ICGx1 drives a whole subtree; on these wires ICGx2 takes about 13 ps
off and ICGx8DC about 24 ps), and makes the tree builder's dummy loads above a late leaf the
smallest. Tried by hand on the second round's database and rejected: a larger late leaf buffer
loads its parent and came out 9 ps later; moving a late leaf up a level cannot be timed before
routing; a 15 ps threshold for early leaves made their parents faster and gave 50.0 ps.

The second build (commit cb12334) reached 46.5 ps on the first round's estimates and 54.5 ps once
routed, and the second round estimated 66.5 ps, because it chose each gate's size from its gap
alone and took gates that the first round had made ICGx8DC back to ICGx2; it was stopped. Gates now
climb ICGx1, ICGx2, ICGx8DC and never down, and a late gate already at ICGx8DC takes its clock from
ahead of the tree stage's delay buffer above it: on the first round's database, lane 2's gather-slot
gates were 20 to 28 ps late on one such buffer whose net carries sixteen gates, most of them ICGx8DC,
and a larger driver for that net gained about 1 ps.

Build 4 (commit 8e63979) takes the move past the delay buffer out again: on the routed wires
the twelve moved gates came out at 440.2 ps, since the buffer's input net took their load and its
long wire, and the skew read 94.5 ps (their estimate had been 316 ps, with no wire on the moved
pins). Its first round equals build 2's; its second delays gates and leaves more than 18 ps early,
since the first round's routed database has its earliest groups at 338 to 341 ps against a mean
of 362 ps.

.. code-block:: text

   pnc: 7_eco gate and leaf balance: 11 delay buffers, 50 late gates upsized, 1 dummy loads above late leaves made the smallest
   pnc: 7_eco_repaired clk slow latency min 342.4 mean 362.2 max 388.9 ps, skew 46.5 ps
   pnc: 7_eco clk slow latency min 338.3 mean 362.1 max 392.8 ps, skew 54.5 ps
   pnc: 7_eco2 gate and leaf balance: 7 delay buffers, 10 late gates upsized, 0 dummy loads above late leaves made the smallest
   pnc: 7_eco2_repaired clk slow latency min 338.5 mean 364.1 max 408.6 ps, skew 70.1 ps
   pnc: 7_eco2 clk slow latency min 343.1 mean 363.7 max 404.7 ps, skew 61.6 ps
   pnc: 7_eco2 fast setup WNS 289.2 ps TNS 0.0 ps, hold WNS -7.6 ps

The second round's ten upsized gates are lane 2's remaining ICGx2 gather-slot gates on that same
sixteen-gate net; at ICGx8DC their clock pins load it further, and the gates already at ICGx8DC on
it came out later (404.7 ps). The build was stopped before the clean-up. In this run the first round
alone (54.5 ps) was the best reached; run ``resets_second`` keeps it and changes the second round.

That delay-buffer net is short: ``delaybuf_10_clk`` (BUFx12) stands at (207.3, 118.3) um and its
sixteen gates within x 207.6 to 215.7 um and y 113.9 to 134.7 um, on the first round's database.
The lateness lies below each gate. Slot 0's ICGx8DC at (211.0, 121.0) um drives one BUFx12 at
(209.1, 101.5) um, which drives two leaf buffers at y 93.4 to 94.0 um above the slot registers. The
rounds' subtree balance upsizes buffers only above the gates, and gate sizing ends at ICGx8DC.
Upsizing each late ICGx8DC gate's first subtree buffer to BUFx24, tried by hand on the first
round's database (swaps only, so the estimate holds), made slot 0 later still: 410.4 ps against
393.2, since the gate then drives a larger pin. What is left is to rebuild those subtrees, or to
build them at the tree stage for the routed wires. Moving the
gates past the delay buffer (build 3) put them on ``delaybuf_12_clk``'s net instead, whose driver
lies elsewhere, which explains 440.2 ps.

Two more second rounds were tried by hand on the first round's routed database, with estimates on
the new nets only, and not routed. With no upsizing and BUFx2 delays ahead of the gates and leaves
more than 18 ps early, the measure stays at 54.6 ps: each delayed leaf unloads its parent, and a
sibling leaf (``clknet_leaf_101``, the buffer control) takes the minimum at 338.5 ps. With a BUFx4
placed after each early leaf instead, so that its parent keeps its load, that leaf's registers came
out about 57 ps later and the measure read 55.8 ps.


The first build's final database
--------------------------------

.. image:: resets_first.png
   :alt: Build 1's final database drawn by make picture: standard cells, spare groups in red, macros in grey


Build 1 ran through the routing clean-up, the final database and the views. ``make sta-extracted``
on its final database and SPEF, function mode (the macro figures rest on the typical SRAM model
with the 0.90 and 1.10 derate, so they are estimates):

.. code-block:: text

   pnc: extracted pnc_func SS setup WNS 24.7 ps (0 endpoints below 0), hold WNS 9.4 ps (0 endpoints below 0)
   pnc: extracted pnc_func SS macro paths (typical model, derated): in_setup 207.6, in_hold 91.7, out_setup 617.3, out_hold 33.4 ps
   pnc: extracted pnc_func TT setup WNS 205.3 ps (0 endpoints below 0), hold WNS 9.1 ps (0 endpoints below 0)
   pnc: extracted pnc_func FF setup WNS 273.1 ps (0 endpoints below 0), hold WNS 3.9 ps (0 endpoints below 0)
   pnc: extracted pnc_func FF macro paths (typical model, derated): in_setup 499.7, in_hold 29.8, out_setup 649.8, out_hold 86.5 ps
   pnc: 7_clean clk slow latency min 332.9 mean 364.8 max 398.3 ps, skew 65.4 ps

Hold after the macro outputs is +86.5 ps at FF against +3.9 ps for the block. The shift mode and
the other own checks were not run on it, and sign-off was not run, since its skew fails.

Hold cells after the macros
---------------------------

Run ``recover_third``'s record counts 253 hold cells after macro outputs, by a script run by hand on
its final database, which is gone. On build 1's final database, with the same macro gate placement
(a target of 20 ps of macro input hold), each hold cell's input was followed back through buffers
and hold cells to its source (a script run by hand, not in the tree):

.. code-block:: text

   sources of hold cells: port-or-none 653 logic 1578

None comes from a macro. A tree-stage trial that steps a macro gate back down when its read path's
hold at FF falls below 10 ps (a worktree at 38c21b1 with that change to flow/tree_balance.tcl, from
this run's 4_place.odb) moved no gate and wrote a database equal to the base's, and reported the
read paths' hold at FF:

.. code-block:: text

   pnc: u_lane0/u_sram_hi/u_macro clock gate on delaynet_21_clk (3 levels above the unit gate's clock net), macro input hold at FF 29.2 ps, read hold at FF 117.6 ps, setup at SS 483.8 ps
   pnc: u_lane2/u_sram_hi/u_macro clock gate on delaynet_11_clk (2 levels above the unit gate's clock net), macro input hold at FF 60.0 ps, read hold at FF 92.5 ps, setup at SS 452.9 ps
   pnc: u_smoother/u_history/u_macro clock gate on u_smoother/u_clock_gate/net7622 (0 levels above the unit gate's clock net), macro input hold at FF 46.6 ps, read hold at FF 116.4 ps, setup at SS 165.2 ps

The read paths keep 92.5 to 135.7 ps there, so the 253 cells of ``recover_third`` are not confirmed
and the change was not taken.

Not run, and open
-----------------

- Sign-off of any level, the revisions' layouts, the own checks on a final database other than
  build 1's extracted timing, and the picture: no build met the skew target.
- ``make reset-timing`` fails on the design before the change only in its ``rst_n`` runs.
- One mutant survives, and the ``aresetn`` half of the fault is shown by reading the RTL only (see
  above).
