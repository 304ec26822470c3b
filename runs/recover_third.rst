Recording run after release 1.1: input-port hold sizing and macro gates
=======================================================================

Run ``recover_third`` rebuilt ``pnc`` in the working copy at commit 9fcc15e (the tree-stage
choices of run ``ports_first``, runs/ports_first.rst: each input port's hold taken by its input
buffer sized as a delay cell and one hold cell at most; macro clock gates read again on each pass
of their placement, with a target of 20 ps of macro input hold at FF), then ran ``make signoff``,
which recorded the figures of all three levels in runs/signoff.csv (``signoff run --record``).
Synthesis, floorplan and placement equal release 1.1's (4_place.odb byte for byte); the tree stage
equals trial 5 of ``ports_first``. This run is recorded, not released: release 1.1 stays commit
99ba33c (run ``release_second``).

.. image:: recover_third.png
   :alt: M2 to M7 of the final GDS of run recover_third, drawn by make picture-gds

The base, from the flow's own reports
-------------------------------------

.. code-block:: text

   pnc: 5_cts input ports by hold sizing: met 4 {input buffer} 24 {hold cell} 381 short 84 skipped 67
   [INFO RSZ-0032] Inserted 846 hold buffers.
   pnc: 5_cts clk slow latency min 339.6 mean 357.8 max 388.2 ps, skew 48.5 ps
   pnc: 6_route clk slow latency min 335.0 mean 362.0 max 411.9 ps, skew 76.9 ps
   pnc: 7_eco input ports by hold sizing: met 224 {input buffer} 15 {hold cell} 179 short 75 skipped 67
   pnc: 7_eco 614 cells added, 0 removed, 222 resized, 0 moved, 1642 nets to reroute
   pnc: 7_eco2 120 cells added, 0 removed, 12 resized, 0 moved, 233 nets to reroute
   pnc: 7_clean slow setup WNS 21.1 ps TNS 0.0 ps, hold WNS 20.9 ps
   pnc: 7_clean fast setup WNS 288.0 ps TNS 0.0 ps, hold WNS 5.9 ps
   pnc: 7_clean clk slow latency min 348.8 mean 366.5 max 397.5 ps, skew 48.7 ps, 984 port registers within 13.5 ps
   pnc: 7_clean clk fast latency min 210.3 mean 226.3 max 248.2 ps, skew 37.9 ps

``make hold-report`` on the final database:

.. code-block:: text

   pnc: 2331 hold buffers in 2267 chains, 4.1% of 57239 standard cells
   pnc: hold buffers before scan input: 388
   pnc: hold buffers before function data: 1228
   pnc: hold buffers before port: 715
   pnc: hold buffers before macro input: 0
   pnc: input ports by hold cells before their register: 21 with 0, 295 with 1, 175 with 2, 2 with 3; 67 ports fan out or end elsewhere than at a register and are not counted
   pnc: input buffers sized as delay cells: 485

Against release 1.1 (2,453: port 1,082, function 905, scan 374, macro input 92; ports 2 with 0,
25 with 1, 408 with 2, 58 with 3), the ports took 367 cells fewer and the macro inputs none, but
function data took 323 more. Each hold cell's net, followed back through buffers to its source,
shows where they went (a script run by hand on both final databases):

.. code-block:: text

   recover_third:  port 687  register 1332  logic 59  macro 253
   release 1.1:    port 1052 register 1347  logic 54

253 hold cells now stand after macro outputs: with their gates climbed two or three levels, the
macros of lanes 0, 1 and 3 are clocked 20 to 40 ps earlier, their read data reach the lanes' read
registers that much earlier, and the ECO rounds pad those paths on the extracted wires. The tree
stage did not show it (function data 444 there). The gate placement reads only the macro's input
hold and its setup; a placement that also reads the read path's hold at FF is the next step, and
until then the 20 ps target trades 92 input buffers for 253 output ones.

Of the 2 ports with three hold cells and 175 with two, the second cell came from the ECO rounds:
75 ports were short at 7_eco after their cells had climbed the ladder, and the repair, which has
only the plain buffers there (the HB cells stay under the dont-use bar in the ECO), added a BUFx2.

Sign-off of the base
--------------------

``signoff run signoff/pnc.toml --record``: **SIGNOFF PASS**, 28 passed (N/A: frozen, antenna,
rebuilt, levels, faults, and record, which wrote the figures).

.. code-block:: text

   figures: cell_area_um2=7824.8 power_mw=60.858 setup_slack_ns=0.021084 hold_slack_ns=0.005891
   clock_power_mw 6.81  sequential_power_mw 8.59  combinational_power_mw 6.12  macro_power_mw 39.35  leakage_power_mw 1.24
   clock_skew_ns 0.048693  clock_latency_ns 0.36652  port_skew_ns 0.020327  clock_slew_ps 30.736  placed_cells 57239
   setup SS/TT/FF 21.1/235.5/291.9 ps; hold SS/TT/FF 20.9/15.3/5.9 ps
   ir: VDD worst 8.31 mV (1.19 %), VSS worst 7.00 mV (1.00 %)

The static drop rose from 0.84% and 0.90% (release 1.1) at the same spot, ``delaybuf_22_clk`` at
(135.8, 112.6) um, whose net now also drives the clock gates of lane 0's two macros.

The revisions and the own checks
--------------------------------

Both revisions were laid anew on this base by ``make signoff`` (flow/eco1.tcl, flow/eco2.tcl
unchanged) and recorded with ``--record``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Power at TT
     - Spares, nets, router violations
     - XOR below M1, scan shift
   * - ``pnc``
     - SIGNOFF PASS, 28 passed
     - +21.1 / +235.5 / +291.9 ps
     - +20.9 / +15.3 / +5.9 ps
     - 60.86 mW
     - 0
     - -, 8 of 8 chains
   * - ``pnc_eco1``
     - SIGNOFF PASS, 29 passed
     - +21.1 / +234.7 / +290.6 ps
     - +20.9 / +15.3 / +5.9 ps
     - 60.85 mW
     - 33, 82, 0
     - 0 of 33 layers, 8 of 8 chains
   * - ``pnc_eco2``
     - SIGNOFF PASS, 29 passed
     - +21.1 / +235.1 / +292.1 ps
     - +21.0 / +15.4 / +6.0 ps
     - 60.85 mW
     - 60, 138, 0
     - 0 of 33 layers, 8 of 8 chains

N/A at each level: antenna, rebuilt, levels, faults, and record (which wrote the figures); the
base also frozen. The revisions' equiv (6 of 6), frozen (11 of 11), LVS (7 of 7) and DRC (3 of 3)
passed. The base's own checks in ``make signoff`` passed: scan shift 8 chains, xcheck, SLVT share,
check-final (utilization 54.2%, spare area 2.69%, farthest point from a spare group 19.9 um),
pins-check (and pins-check-bad failing as it must), sta-extracted (every mode and corner at or
above 0; FF hold +5.9 ps in the flow's own report, equal to sign-off's) and hold-report; the XOR of
a damaged copy failed as it must. ``make spare-map`` gives the same spare use as release 1.1 (33
and 60 cells); only the standard-cell area in doc/spare_map.rst moved.

Against release 1.1
-------------------

Standard-cell area 7,830.8 to 7,824.8 um2, cells 57,367 to 57,239, power 61.01 to 60.86 mW, hold
buffers 2,453 to 2,331 (4.3% to 4.1%), skew 48.2 to 48.7 ps, setup +21.8 to +21.1 ps and FF hold
+6.7 to +5.9 ps. The input ports gained what the tree stage showed; the macro gates gave back most
of it after their outputs. The record moved by far less than the release's 2% bars. The slow
timing view's input capacitance (first cell and routed wire) moved by -0.6 to +1.4 fF on the data
ports and by up to 8.4 fF on the scan inputs (``scan_in[2]`` 15.5 to 7.1 fF), compared by hand
between the two runs' views; the integration notes of a next release must state it.

Comparison run ``ports_second``: port sizing without the macro gate change
--------------------------------------------------------------------------

To split the two changes, the base was built once more in a clone at commit 9fcc15e with
flow/settings.tcl and flow/tree_balance.tcl taken back to their content at 99ba33c (macro gate
target 10 ps, settled once met), from release 1.1's placement through routing, and signed off
alone (``signoff run signoff/pnc.toml``, no ``--record``, no revisions): **SIGNOFF PASS**, 28
passed.

.. code-block:: text

   pnc: 7_clean slow setup WNS 21.1 ps TNS 0.0 ps, hold WNS 19.4 ps
   pnc: 7_clean fast setup WNS 287.9 ps TNS 0.0 ps, hold WNS 8.8 ps
   pnc: 7_clean clk slow latency min 333.0 mean 365.1 max 393.9 ps, skew 60.9 ps, 984 port registers within 31.9 ps (worst m_axis_tdata[84]$_DFF_P_/CLK)
   pnc: 2119 hold buffers in 2063 chains, 3.7% of 57029 standard cells
   pnc: hold buffers before scan input 385, function data 923, port 725, macro input 86
   pnc: input ports by hold cells before their register: 21 with 0, 284 with 1, 187 with 2, 1 with 3
   sign-off: cell_area_um2 7805.5, power_mw 60.866, setup_slack_ns 0.021101, hold_slack_ns 0.008842,
             clock_skew_ns 0.060897, port_skew_ns 0.031939, ir_drop_pct 0.904

Without the macro change the hold buffers fall to 2,119 and the area to 7,805.5 um2, but the
``clk`` skew reads 60.9 ps, over the 50 ps target that release 1.1 and ``recover_third`` meet: the
ECO rounds left a port register 31.9 ps before the mean (inside sign-off's 47 ps port band, and
beyond the reach of their tree balance). So neither variant is the next release as it stands: the
macro gates must read their read paths' hold, and the skew depends on the ECO rounds' balance on
each new placement (design review R21).
