Release 1.2: sign-off of the three levels from a clean checkout
================================================================

Run ``release_third`` is release 1.2. A fresh clone of the repository with an empty build folder
built ``pnc`` to GDS and both metal-only revisions on its final database, and ``signoff run
--release`` answered **SIGNOFF PASS** at ``pnc``, ``pnc_eco1`` and ``pnc_eco2``.

How it ran
----------

The clone began at commit 8aeb800 with ``make build/pnc/6_final.gds views`` (synthesis to the
hand-off views, 8 threads), beside the recording run ``resets_second`` in the working copy. Its
first attempt at the first ECO round was stopped by the kernel for want of memory while the
recording run's revisions were signed off, and ``make`` ran the round again. The clone then took
the commits up to 7c9ec81, whose changes touch only flow/eco2.tcl (the revision's own mapping,
which no base stage reads), runs/ and documents; make found no base stage to redo. At 7c9ec81,
``make signoff RELEASE=1`` ran flow/signoff.sh: the base's ``signoff run --release`` beside the two
revisions' layouts, the revisions' patched synthesis, bench vectors and views, the own checks, the
base-layer XOR of each revision and its check on a damaged copy, and the revisions' ``signoff run
--release`` side by side. The release compared its figures with the record that run
``resets_second`` committed at 7c9ec81.

The clone's base databases (``7_eco``, ``7_eco2``, ``6_final``), Liberty views, netlist and LEF
view equal those of run ``resets_second`` byte for byte (SHA-256), and its GDS differs only in the
date fields of its library and structure headers (compared record by record). The revisions' final databases and netlists equal the recording run's too, and ``make spare-map
SPARE_REVISIONS='pnc_eco1 pnc_eco2'`` and ``make handoff`` (30 files in its manifest) ran in the
clone afterwards; the map equals the committed doc/spare_map.rst. ``make signoff RELEASE=1`` took
100 minutes (5,992 s) beside the working copy's other runs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup WNS (SS, TT, FF)
     - Hold WNS (SS, TT, FF)
     - Spare cells, nets rerouted, router violations
     - XOR below M1
   * - ``pnc``
     - SIGNOFF PASS, 29 passed
     - +24.8, +246.5, +319.8 ps
     - +16.0, +11.7, +5.1 ps
     - 0 used
     - (the base)
   * - ``pnc_eco1``
     - SIGNOFF PASS, 30 passed
     - +24.8, +249.7, +320.1 ps
     - +13.1, +13.3, +5.1 ps
     - 32 in 7 groups, 80, 0
     - 0 differences on each of 33 layers
   * - ``pnc_eco2``
     - SIGNOFF PASS, 30 passed
     - +24.8, +252.9, +319.4 ps
     - +12.5, +13.2, +4.8 ps
     - 62 in 16 groups, 142, 0
     - 0 differences on each of 33 layers

Setup and hold are the worst of both modes, with the macro paths estimated on the typical SRAM
model, and equal the recording run's. The ``record`` check passed 17 of 17 figures at each level.
N/A at each level, with sign-off's reasons: antenna ("the kit has no antenna rules"), rebuilt,
levels and faults; at ``pnc`` also frozen ("the configuration freezes nothing"). Sign-off's
``clock_skew_ns``, the worst corner, reads 54.0 ps at ``pnc`` and 53.8 ps at each revision; the flow
reads 47.4 ps at SS.

The own checks of flow/signoff.sh passed in the clone:

.. code-block:: text

   scan: PASS, 8 chains
   xcheck: PASS
   reset-timing: PASS, 3765 trials in 15 runs, none failed
   slvt: PASS
   pnc: layout check passed
   pins: PASS
   pnc: the pin check failed on the moved clk pin, as it must
   scan: PASS, 8 chains
   scan: PASS, 8 chains
   gds_xor: PASS, 0 of 33 layers differ, 101 s
   gds_xor: PASS, 0 of 33 layers differ, 104 s
   pnc: the XOR failed on a moved active shape, as it must
   SIGNOFF PASS pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pnc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clone ran the reset assertion check as it stood at 7c9ec81, before its gate-enable window
(commit c73ecbd, runs/resets_second.rst).
