Sign-off run from a clean checkout
==================================

Run ``clean_first`` built ``pnc`` from an empty build folder in a fresh clone of the repository,
and ``signoff run signoff/pnc.toml`` on its final layout answered **SIGNOFF PASS pnc** (27 checks
passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable).

How it ran
----------

The clone began at commit 9a0e26d with ``make route`` (synthesis to detailed route), went on with
``make final views`` at commit 75d7f81, and ended with ``make signoff`` at commit 268ef2f. Each
stage runs again when the content of its inputs changes, and none of the commits between them
touched an input of a stage that had already run: 75d7f81 changed the ECO stage, which had not run
yet, and 268ef2f added the routing clean-up stage between the second ECO round and the final
database. So every result is what ``make signoff`` builds from commit 268ef2f. The routed database
before the ECO stage equals that of ``close_first`` (same global route figures: setup +9.3 ps, hold
+5.4 and +5.0 ps).

``make signoff`` then runs flow/signoff.sh, which started the base's sign-off and then the metal-only
revisions. The revisions' routes were stopped by hand once the change-1 mapping was found to miss
setup (see below), so that script did not finish: the base's own checks were run by hand with the
same targets (``make scan-sim-final xcheck slvt-final check-final hold-report``), and the sign-off
run that the script started finished on its own. The clone had no locked limits beside it, so its
``lock`` check was not applicable; ``signoff run signoff/pnc.toml --only lock`` in the working copy,
with the same files, passed (2 of 2 items).

Stages (8 threads)
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 16 min
     - as ``close_first``
   * - clock trees, global route
     - 10 min
     - setup +9.3 ps, hold +5.4 ps (SS) and +5.0 ps (FF), 0 overflow
   * - detailed route
     - 36 min
     - 0 violations
   * - ECO round 1 (``7_eco``)
     - 36 min
     - 30 late port registers on 10 buffers of their own driven from above their branch buffer,
       2 or 3 delay stages each; 1,134 cells added, 2,126 nets rerouted, 0 violations; setup
       +10.7 ps, hold +5.8 ps (SS) and -7.0 ps (FF); port registers within 42.7 ps
   * - ECO round 2 (``7_eco2``)
     - 50 min
     - 12 port registers on 3 more buffers; 195 cells added, 378 nets rerouted; the router stopped
       once on a pin without access (DRT-1231) and its second pass ended with 8 violations
       (3 shorts) on 7 nets that 60 iterations did not take up; setup +10.8 ps, hold +4.0 ps (FF)
   * - routing clean-up (``7_clean``)
     - 26 min
     - the 7 nets rerouted, 0 violations
   * - final database, GDS, views
     - 6 min
     -

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, SS, func
     - +10.8 ps (``u_axil/request_write`` to ``u_regs/response_data[10]``)
   * - hold, SS, TT, FF
     - +13.8, +16.5 and +4.0 ps; FF: ``u_lane2/gen_slot[1].slot_data[5]`` to the SRAM's ``wd_in[25]``
   * - port registers from the ``clk`` mean, SS
     - 42.5 ps of 47.1 (``u_lane1/gen_slot[2].slot_data[2]``), 0 of 981 over
   * - clock pin slew, TT
     - 31.1 ps of 60 (a spare flop), 0 of 7,451 pins over
   * - worst data slew
     - 315.9 ps of 320 at ``u_regs/wire6973/A`` (SS)
   * - IR drop
     - VDD 1.59%, VSS 1.46% (at most 3%)
   * - power, TT, workload
     - 85.85 mW
   * - DRC
     - 258 rules of the kit's deck, no marker in the rules that sign-off judges (its deck runs on a
       sample of the die's windows, and leaves out markers in 18 rules that stock blocks break too);
       the GDS holds every wire, via, pin and cell of the database
   * - LVS, routing, placement, grid, equivalence, gate-level simulation, coverage, mutants
     - pass

Own checks on the final layout: scan shift through all 8 chains passes, the four-state reset
simulation passes, SLVT 0.9% (530 of 60,001 cells), and ``make check-final`` passes: die 341.28 x
170.64 um, utilization 54.6%, 106 spare groups with 211.7 um2 (2.61% of cell area), every core
point within 19.9 um of a spare group. ``make hold-report`` counts 5,222 hold buffers in 4,185
chains, 8.7% of the 60,001 standard cells: 497 before scan inputs, 1,479 before function data,
1,050 before ports, 2,196 before macro inputs and none before crossings.

Differences between the flow's report and sign-off
--------------------------------------------------

After the clean-up the flow's own report (and ``make sta-extracted``, one corner a session) gave
hold -8.3 ps at FF on 99 endpoints, the host inputs to ``u_host/north_stage``, where sign-off
reads +4.0 ps on this layout. The input ports' hold is timed from the register whose arrival lies
nearest the mean, and the two sessions chose different registers: the flow's choice, a register on
a gated slot tree, arrives 31 ps before the mean at FF. Which register is chosen moves with the last
picoseconds of the tree, so the input ports' hold margin is thinner than the figures show; a hold
guard on the input ports in the ECO stage is not written yet.

Metal-only revisions
--------------------

The revision scripts first ran on ``close_first``'s final layout. ``pnc_eco1`` used 70 spare cells,
rerouted 158 nets, and ended with 16 router violations and setup -63.8 ps at SS on
``u_interp1/phase[15]``: change 1 gates the phase logic behind the late ``advance`` net with a
spare NAND2 and a spare AND2 that drives 22 loads. A second mapping that forces the slope to zero
where it enters the accumulator passed sign-off's ``equiv`` (124 spare cells, unrouted), but 49 of
its gates lie over 20 um from their nets and a placement estimate put it at -97 ps through the 17
loads of one spare OR2, so it was not committed.

On this run's signed-off base, ``make eco2-layout`` built ``pnc_eco2`` (changes 1 and 2) at 8
threads in 50 min: 94 spare cells, 0 cells added, removed, resized or moved, 209 nets rerouted.
The router stopped once on a pin without access (DRT-1231) and ended its second pass with 8
violations. ``pnc_eco1`` was not built on this base. Sign-off was run on ``pnc_eco2`` with
``--only frozen,equiv,slack,routing``, not whole:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen`` (base layers, placement, clock tree, pins, pin order, outline against the base's
       final database)
     - pass, 11 of 11 items
   * - ``equiv`` (routed netlist against the synthesized patched RTL)
     - pass, 6 of 6 items
   * - ``slack``
     - setup -61.8 ps at SS on 17 endpoints (504 ps in all): the worst is change 2's flag
       ``spare_64_17/D`` from ``u_axil/request_write`` through the write-one-to-clear decode, then
       the change-1 phase paths (``u_interp1/phase[15]`` -52.9 ps); every other item passes, hold
       +6.7 ps
   * - ``routing``
     - pass, 5 of 5 items, although the router's own report lists 8 violations; the DRC deck,
       which would judge them, was not run on this revision

Own checks of ``pnc_eco2``: ``make eco2-scan`` shifts through all 8 chains (PASS), and ``make xor
REVISION=pnc_eco2`` finds 0 differences on each of the 33 layers below M1 (runs/pnc_eco2_xor.txt,
137 s). The flag of change 2 is ``spare_64_17`` on the ``clk`` leaf
``clknet_leaf_387_clk_trunk7466_regs``, 9.4 um from ``response_data[4]``.
