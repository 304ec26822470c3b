Release 1.0: sign-off of the three levels from a clean checkout
================================================================

Run ``release_first`` is release 1.0. A fresh clone of the repository with an empty build folder
built ``pnc`` to GDS and both metal-only revisions on its final database, and ``signoff run
--release`` answered **SIGNOFF PASS** at ``pnc``, ``pnc_eco1`` and ``pnc_eco2``.

How it ran
----------

The clone began at commit d193594 with ``make final views`` (synthesis to the hand-off views).
The kernel ended its second ECO round for want of memory while revision runs of the working copy
went on beside it (runs/revisions_first.rst); ``make final views`` ran again from the saved first
round. The clone then took the commits up to 0da0cbb, whose changes touch only flow/eco2.tcl,
flow/signoff.sh, flow/revisions.mk, the Makefile's ``signoff`` target, signoff/pending,
runs/signoff.csv and documents; ``make final views`` found nothing to do, so every base result is
what 0da0cbb builds. At 0da0cbb, ``make signoff RELEASE=1`` ran flow/signoff.sh: the base's
``signoff run --release`` beside the two revisions' layouts (one after the other, 8 threads each),
the revisions' patched synthesis, bench vectors and views, the own checks, the base-layer XOR of
each revision and its check on a damaged copy, and the revisions' ``signoff run --release`` side
by side. A release run compares its figures with the committed record (runs/signoff.csv), whose
rows come from run ``clean_first`` (``pnc``) and run ``revisions_first`` (both revisions); the
``record`` check passed at each level (17 of 17 figures). ``make handoff`` and ``make spare-map
SPARE_REVISIONS='pnc_eco1 pnc_eco2'`` then ran in the clone; the map equals the committed
doc/spare_map.rst.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup WNS (SS)
     - Hold WNS (SS, TT, FF)
     - Spare cells, nets rerouted, router violations
     - XOR below M1
     - Equivalence
   * - ``pnc``
     - SIGNOFF PASS, 29 passed
     - +10.8 ps
     - +13.8, +16.5, +4.0 ps
     - 0 used
     - (the base)
     - final netlist to the synthesized netlist: 6 of 6
   * - ``pnc_eco1``
     - SIGNOFF PASS, 30 passed
     - +10.7 ps
     - +13.8, +16.5, +4.0 ps
     - 32 in 6 groups, 79, 0
     - 0 differences on each of 33 layers
     - routed netlist to the synthesized patched RTL: 6 of 6
   * - ``pnc_eco2``
     - SIGNOFF PASS, 30 passed
     - +5.4 ps
     - +13.7, +16.5, +4.0 ps
     - 58 in 13 groups, 136, 0
     - 0 differences on each of 33 layers
     - routed netlist to the synthesized patched RTL: 6 of 6

Not applicable at every level: antenna (the kit has no antenna rules), rebuilt (no committed view
is listed), levels and faults (none listed); at ``pnc`` also frozen (the base freezes nothing).
Each revision's ``frozen`` check held the base layers, placement, clock tree, pins, pin order and
outline to the base's final database (11 of 11 items). The worst setup path of both revisions is
the base's register read (``u_axil/request_write`` to ``u_regs/response_data[11]``); change 2's
read decode loads the request nets of that path, which costs ``pnc_eco2`` 5.3 ps there.

Own checks (all passed)
-----------------------

- Base: scan shift through all 8 chains of the final netlist, four-state reset simulation, SLVT
  share 0.9% (530 of 60,001), ``check-final`` (54.6% utilization, 106 spare groups, 2.61% of
  standard-cell area, farthest core point 19.9 um from a group), hold-buffer report (5,222, 8.7%),
  flow extraction per mode and corner (its FF hold of -8.3 ps on 99 host inputs is the listed
  weakness of the README: sign-off reads +4.0 ps).
- Revisions: scan shift through all 8 chains of each; base-layer XOR 0 of 33 layers for each
  (runs/pnc_eco1_xor.txt, runs/pnc_eco2_xor.txt); the XOR fails on the base with one active shape
  moved, as it must.

Stages (8 threads)
------------------

Synthesis to the views took 100 minutes in the working copy's run and 110 in the clone
(detailed route 24 min, ECO rounds 18 and 24 min, routing clean-up 12 min); the revisions' routes
12 and 13 minutes; the base's sign-off 18 minutes; the revisions' sign-offs about 40 minutes side
by side. The base's stage figures equal those of run ``clean_first``.

Change 2 in this run takes the flag flop ``spare_80_17`` on the ``clk`` leaf
``clknet_leaf_99_clk_trunk7466_regs``, 18.2 um from the drivers of the hold and clear nets and
300.5 um from ``response_data[4]``, with three repeaters on the way.
