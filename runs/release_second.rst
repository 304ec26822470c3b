Release 1.1: sign-off of the three levels from a clean checkout
================================================================

Run ``release_second`` is release 1.1. A fresh clone of the repository with an empty build folder
built ``pnc`` to GDS and both metal-only revisions on its final database, and ``signoff run
--release`` answered **SIGNOFF PASS** at ``pnc``, ``pnc_eco1`` and ``pnc_eco2``.

How it ran
----------

The clone began at commit f71148b with ``make build/pnc/6_final.gds views`` (synthesis to the
hand-off views, 8 threads), beside the recording run ``recover_second`` in the working copy. It
then took the commits up to 99ba33c, whose changes touch only flow/eco2.tcl (the revision's own
mapping, which no base stage reads), runs/ and documents; make found no base stage to redo, so
every base result is what 99ba33c builds. At 99ba33c, ``make signoff RELEASE=1`` ran
flow/signoff.sh: the base's ``signoff run --release`` beside the two revisions' layouts (one after
the other, 8 threads each), the revisions' patched synthesis, bench vectors and views, the own
checks, the base-layer XOR of each revision and its check on a damaged copy, and the revisions'
``signoff run --release`` side by side. The release compared its figures with the record that run
``recover_second`` committed at 99ba33c; the ``record`` check passed at each level (17 of 17
figures at ``pnc``). ``make handoff`` and ``make spare-map SPARE_REVISIONS='pnc_eco1 pnc_eco2'``
then ran in the clone; the map equals the committed doc/spare_map.rst.

The clone's final databases, Liberty views, netlists and LEF views equal those of run
``recover_second`` byte for byte at each level (SHA-256), and its SPEF differs only in its date
line; the base-layer XOR reports are committed as runs/pnc_eco1_xor.txt and runs/pnc_eco2_xor.txt.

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
     - +21.8, +258.6, +314.3 ps
     - +17.9, +15.2, +6.7 ps
     - 0 used
     - (the base)
   * - ``pnc_eco1``
     - SIGNOFF PASS, 30 passed
     - +21.8, +258.7, +313.4 ps
     - +18.2, +15.2, +6.7 ps
     - 33 in 7 groups, 82, 0
     - 0 differences on each of 33 layers
   * - ``pnc_eco2``
     - SIGNOFF PASS, 30 passed
     - +21.8, +238.5, +313.2 ps
     - +18.3, +15.2, +6.7 ps
     - 60 in 13 groups, 138, 0
     - 0 differences on each of 33 layers

N/A at each level, with sign-off's reasons: antenna ("the kit has no antenna rules"), rebuilt ("no
[[rebuilt]] view is listed"), levels ("no macro is a hardened block with a gds and no netlist") and
faults ("no [[fault]] is listed for this run"); at ``pnc`` also frozen ("the configuration freezes
nothing").

Figures of the base
-------------------

.. code-block:: text

   power total pass 61.01 mW on the run test=workload, mode func, corner TT
   ir drop/VDD pass 0.83529 % (at most 3), 5.85 mV at delaybuf_22_clk (135.81, 112.59)
   ir drop/VSS pass 0.89986 % (at most 3), 6.3 mV at clkbuf_0_clk_trunk7578 (205.47, 112.32)
   figures: clock_skew_ns 0.048175, cell_area_um2 7830.8, placed_cells 57367, clock_slew_ps 31.2
   power parts, mW: clock 6.82, sequential 8.59, combinational 6.25, macros 39.35, standard-cell leakage 1.24 (inside the first three)

Own checks of the base, in flow/signoff.sh:

.. code-block:: text

   scan: PASS, 8 chains
   xcheck: PASS
   slvt: PASS
   pnc: utilization 54.2% (cells 8081.4 um2, macros 22705.2 um2)
   pnc: 106 spare groups, 211.7 um2, 2.69% of standard-cell area
   pnc: farthest core point from a spare group is 19.9 um, at (316.2, 71.1)
   pnc: layout check passed
   pins: PASS
   pnc: the pin check failed on the moved clk pin, as it must
   pnc: extracted pnc_func SS setup WNS 21.8 ps (0 endpoints below 0), hold WNS 17.9 ps (0 endpoints below 0)
   pnc: extracted pnc_func FF setup WNS 316.0 ps (0 endpoints below 0), hold WNS 6.7 ps (0 endpoints below 0)
   pnc: extracted pnc_func_scan_free FF hold WNS 6.7 ps (0 endpoints below 0)
   pnc: 2453 hold buffers in 2325 chains, 4.3% of 57367 standard cells
   pnc: xor of the damaged copy done in 161 s
   pnc: the XOR failed on a moved active shape, as it must

Found after the run
-------------------

The working copy's hand-off views of ``pnc_eco2`` were those of its first route: a revision's views
are made with its final database taken as it stands (``make -o``), and make then never remade them
once the revision was routed again. The release clone built them once, from the final routes, so
the release's views are right; the views now follow the hash of the final database.

Port hold chains
----------------

``make hold-report`` (commit 6f8520f) counts the 1,082 port hold buffers of this database in 930
chains of one cell, 70 of two and 4 of three. A path read by hand at FF on the release database,
with both corners loaded as the flow's repair has them, shows why a chain of three stands where one
cell would do:

.. code-block:: text

   Startpoint: s_axis_tdata[78] (input port clocked by clk)   Endpoint: u_ingest/port_data[78]$_DFF_P_
                                207.12 ^ u_lane0/gen_slot[2].slot_data[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   0.00  207.12 v input external delay
   0.84    5.02   10.38  218.41 v hold9716/Y (BUFx2_ASAP7_75t_L)
   0.60   12.48   33.70  252.12 v hold8559/Y (HB4xp67_ASAP7_75t_L)
   0.56    4.67   11.50  263.62 v hold9717/Y (BUFx2_ASAP7_75t_L)
   1.97    7.92   11.17  274.79 v input519/Y (BUFx2_ASAP7_75t_L)
          10.84    0.55  240.51 ^ u_ingest/port_data[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          22.20   slack (MET)

The input delay counts from the reference register that the constraints take at the mean clock
arrival; in a session with both corners, that register is chosen at the slow corner, and at FF it
arrives 18 ps before the fast corner's mean (225.5 ps) and 33 ps before this port register. The
repair pads that gap with the flow's hold margin of 10 ps (flow/settings.tcl); the kit's largest
delay cell, HB4xp67, gives 33.7 ps here, so 33 ps and the margin take it and two BUFx2, 55 ps in
all. That accounts for 10 ps of the 22 ps that the chain keeps; the rest was not traced further
(the ECO rounds' tree balance, which moves clock arrivals after the repair, is one candidate). Sign-off, one corner a session, reads its worst hold at FF as +6.7 ps, on a scan
input.
Repairing port hold against each corner's own mean, or taking the chains down by the slack that
they keep, is open; both change the base and need a new release.

Corrected after the run (runs/ports_first.rst): the reading above is wrong on two counts. The
chain count splits each port's cells at its input buffer; followed port by port, 408 of 493 input
ports carry two hold cells and 58 carry three. And the reference register is not chosen at the
slow corner: with the parasitics read before the constraints, the chosen register lies within
0.7 ps of each corner's mean, and the 18 ps above is its early arrival under the constraints'
5% derate, which sign-off applies in the same way. The need at FF is the derate gap between the
reference's early and the port register's late arrival (about 32 ps), the uncertainty, the hold
time and the margin, less the port's own path: about 42 ps, more than one HB4xp67 gives.
