First closure pass
==================

This pass rebuilt ``pnc`` from the floorplan with the changes that the sign-off misses of
``route_first`` called for. It ran in ``build/close1`` on the flow of commit 1b53757 and the guard
against a tree buffer without an output net, which the commit of this record adds to the tree stage.
Stage figures are the flow's own, at SS with OCV unless FF is named.

Causes and changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Miss in ``route_first``
     - Change in this pass
   * - DRC, 227 ``M6.W.2`` and 28 ``V7.M7.EN.1`` at the M5 to M8 via stacks
     - M7 straps of 0.544 um at 21.6 um, and stacks that climb M5-M6-M7-M8 one layer at a time
   * - ``aclk`` 114 ps after the ``clk`` mean, because the delay chain was sized on estimates 135 ps
       above extraction
     - clock pins on the north edge above the root, so the west feed is gone, and a wire model
       fitted to the extraction of ``route_first``
   * - register tree skew 96 ps and 17,055 hold buffers
     - tree buffers moved off macros and spare columns towards their loads, scan chains reordered
       by clock leaf, and the kit's HB cells allowed for hold repair
   * - hold on the head of chain 1, no port buffer on ``scan_in[1]``
     - a port buffer on every scan input, and each chain starts at the flop nearest its port
   * - setup on ``u_axil/request_write`` to ``u_regs/response_data`` and four slew pins on the
       response wires
     - the 32 response data registers and their D-pin gates placed beside ``u_axil``
   * - spare area 1.94%
     - a third spare row in each band, 106 groups

Wire model
----------

``make calibrate-rc`` compares the placement estimate of every net of the ``route_first`` final
database with its extracted SPEF. The clock wires carry 84% of the estimated capacitance and the
signal wires 88%. With the extracted capacitance ratio alone the estimate still put the ``clk``
mean at 517 ps, so the clock capacitance per micron was fitted to the mean arrival (0.115 fF/um
against 0.172 fF/um of the M5 model). The signal model keeps the platform's resistance and takes
the extracted capacitance ratio (0.153 fF/um).

.. code-block:: text

   pnc: clock wires: estimated 3.2 pF over 18709 um, extracted 2.7 pF and 984.6 kohm
   pnc: signal wires: estimated 58.0 pF over 334787 um, extracted 51.3 pF and 18656.7 kohm
   pnc: model clk mean arrival 492.1 ps slow, 310.8 ps fast
   pnc: extracted clk mean arrival 490.7 ps slow, 308.7 ps fast
   pnc: model slow setup WNS 26.5 ps, hold WNS -54.3 ps
   pnc: extracted slow setup WNS -16.6 ps, hold WNS -61.3 ps

The old model put the ``clk`` mean at 556 ps on the same database. Setup on the worst path stays
43 ps optimistic under the fitted model, because that path is the 290 um response wire, which this
pass removes. The flow's extracted report on the same layout (``make sta-extracted``, one session
per mode and corner) gives -16.6 ps setup and -55.0, -30.2 and -14.1 ps hold at SS, TT and FF,
against sign-off's -16.6, -58.0, -30.2 and -14.5 ps, so the hold margin of 10 ps at the tree and 5 ps
at global route covers the gap of 3 ps.

Power grid
----------

``make grid-check`` fills the rows of the grid stage's database, streams it and runs the kit's deck
through ``signoff run --only drc``. The first run failed only because the two grid rules' pending
rows had nothing left under them, and the rows were removed. Two windows sets were checked:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 708 s      (default windows)
   PASS  drc          3 of 3 items passed, 680 s      (--seed 2)

Placement and clock tree
------------------------

The floorplan measures 52.1% utilization in the fixed outline (6,877.8 um2 of cells with scan,
22,705.2 um2 of macros). Global placement read -498 ps, because the response registers had just
been moved 290 um from their read select, and repair brought it to +20.3 ps. Detailed placement
ended at +16.6 ps with 53,323 cells and 0.1% SLVT.

.. code-block:: text

   pnc: 35 tree buffers moved off the macros and spare columns
   pnc: 9 delay buffers ahead of 60 clock gates, gaps now -40.7 to 13.4 ps
   pnc: aclk delayed by 7 buffers of 24.0 ps, 2.5 ps behind clk at the slow corner (170.9 before)
   pnc: 5_cts_tree clk slow latency min 312.6 mean 334.8 max 412.3 ps, skew 99.7 ps, 981 port registers within 46.1 ps (4.9% of the period, ...)
   pnc: 6716 of 7439 scan hops on one leaf net, 19550 um of scan wire in all, 2 idle buffers removed
   [INFO RSZ-0032] Inserted 3658 hold buffers.
   pnc: 5_cts slow setup WNS 19.4 ps TNS 0.0 ps, hold WNS 10.6 ps
   pnc: 5_cts fast setup WNS 235.9 ps TNS 0.0 ps, hold WNS 10.0 ps

Hold repair inserted 3,658 buffers, all HB4xp67, against 15,737 in ``route_first``. The mean
``clk`` arrival fell from 583 to 335 ps by the same model family, since the feed along the south
band is gone. The skew did not improve: 99.7 ps against 109.9 ps. A trace of every register's
arrival shows the bulk between 310 and 350 ps and a tail of about 90 registers beyond 380 ps: spare
flops in the spare columns and pin channels, the history read registers of the smoother, and the
gather slots of lanes 1 and 2, whose gated trees arrive 20 to 40 ps after the ungated mean and
cannot be balanced by adding delay ahead of their gates. The port registers spread to 46.1 ps, just
inside the 5% of the period (47 ps).

.. code-block:: text

   pnc: 3658 hold buffers in 3591 chains, 6.3% of 58331 standard cells
   pnc: hold buffers before scan input: 303
   pnc: hold buffers before function data: 2324
   pnc: hold buffers before crossing: 0
   pnc: hold buffers before port: 1031
   pnc: hold buffers before macro input: 0

Global route
------------

.. code-block:: text

   Total          6192000        629231           10.16%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 281 hold buffers.
   pnc: 6_groute slow setup WNS 9.3 ps TNS 0.0 ps, hold WNS 5.4 ps
   pnc: 6_groute fast setup WNS 214.8 ps TNS 0.0 ps, hold WNS 5.0 ps
   pnc: 6_groute clk slow latency min 354.3 mean 381.8 max 461.2 ps, skew 106.9 ps, 983 port registers within 54.7 ps (5.8% of the period, ...)
   pnc: 6_groute aclk slow latency min 377.3 mean 378.6 max 380.8 ps, skew 3.5 ps, ...

No layer overflowed. The global route's estimate uses the platform's layer values, which are not
fitted, and puts the port registers at 5.8% of the period.

Detailed route
--------------

Detailed routing took 48 minutes on 8 threads and ended with no violation. The stage's own report
reads the written SPEF back:

.. code-block:: text

   pnc: 6_route 0 router violations
   pnc: 6_route slow setup WNS -2.2 ps TNS -4.0 ps, hold WNS -7.8 ps
   pnc: 6_route fast setup WNS 245.3 ps TNS 0.0 ps, hold WNS -11.9 ps
   pnc: 6_route clk slow latency min 316.6 mean 343.3 max 425.2 ps, skew 108.6 ps, 983 port registers within 52.1 ps (5.5% of the period, worst u_host/host_out[262]$_DFF_P_/CLK)
   pnc: 6_route aclk slow latency min 332.1 mean 333.5 max 336.0 ps, skew 4.0 ps, ...

The routed database, without the ECO stage, went through ``signoff run --only
slack,clocks,electrical``. Its figures equal the stage's own to the tenth of a picosecond, so the
flow's extraction now stands in for sign-off's:

.. code-block:: text

   fail setup/func/SS: -0.002171 ns (at least 0), u_axil/request_write$_DFFE_PP_/QN to u_regs/response_data[10]$_DFFE_PP_/D; 2 of 17015 endpoints miss
   fail hold/func/SS: -0.007805 ns (at least 0), spare_26_17/QN to u_lane1/read_data[107]$_DFF_P_/SI; 5 of 17013 endpoints miss
   fail hold/func/TT: -0.005181 ns (at least 0), ... 3 of 17013 endpoints miss
   fail hold/func/FF: -0.011885 ns (at least 0), spare_30_17/QN to u_lane1/gen_slot[10].slot_data[17]$_DFF_P_/SI; 167 of 17013 endpoints miss
   fail port_skew/func/SS/clk: 0.052063 ns (at most 0.047059), u_host/host_out[262]$_DFF_P_/CLK at 0.3954, mean 0.3433; 24 of 981 port registers over
   fail port_skew/func/TT/clk: 0.047878 ns (at most 0.047059), ... 8 of 981 port registers over
   fail slew/func/SS: 1 pins over; worst u_axil/place5735/A 0.4059 ns (at most 0.32)
   pass port_buffers

Against ``route_first`` the setup miss fell from -16.6 to -2.2 ps and hold from -58.0 to -11.9 ps,
and the scan input has its buffer. ``aclk`` now arrives 9.8 ps before the ``clk`` mean instead of
114 ps after it. Two new misses appeared: 24 port registers in the north-east corner (the PTRS
capture registers) and above lane 2 (host output bits 253 to 273) arrive up to 52 ps after the
mean, beyond the 5% band, and one of the ``u_regs`` outputs that stayed with ``u_regs`` reaches
``u_axil`` through a 215 um wire between two repair buffers (``u_axil/place5736`` at (209.5, 121.0)
to ``u_axil/place5735`` at (75.5, 40.0)), with a 0.41 ns slew at its end.

Timing ECO on the routed database
---------------------------------

The ECO stage (``make eco``, flow/eco.tcl with the round of flow/eco_common.tcl) reads the routed
database with its SPEF at both corners, removes the fill, and repairs on the extracted wires. The
``aclk`` chain was left alone, since ``aclk`` is early by less than half a buffer. The 30 port
registers more than 35 ps after the mean had their clock pins moved from the leaf net to the net
that drives the leaf buffer (flow/port_skew.tcl). Then ``repair_design``, setup and hold repair ran
with scan_en free, the new cells were legalized with every other cell locked, the wires of the
changed nets were destroyed, and the incremental global route and a detailed route of 25 minutes
followed, with fill and extraction.

.. code-block:: text

   pnc: 7_eco aclk delay chain of 7 buffers kept, aclk -9.8 ps behind clk at the slow corner
   pnc: port registers beyond 35 ps of the clk mean 343.3 ps: 30 moved up one tree level, 0 delayed
   pnc: 7_eco 1038 cells added, 0 removed, 4 resized, 0 moved, 1960 nets to reroute
   pnc: 7_eco 0 router violations
   pnc: 7_eco slow setup WNS 10.6 ps TNS 0.0 ps, hold WNS 12.3 ps
   pnc: 7_eco fast setup WNS 244.6 ps TNS 0.0 ps, hold WNS -1.4 ps
   pnc: 7_eco clk slow latency min 316.6 mean 343.6 max 425.3 ps, skew 108.7 ps, 983 port registers within 35.5 ps (3.8% of the period, ...)

The repair estimated the changed nets from placement, so hold at FF came out 1.4 ps short once
they were routed and extracted. A second round on the first round's SPEF (``make eco2``) repairs
what is left.

Sign-off of the final layout
----------------------------

``signoff run signoff/pnc.toml -D flow=build/close1`` ran on the final database and GDS of the ECO
stage (flow of commit 52d417e; the ECO round ran before its scripts took the round name as a
variable, with the same steps). The checks that had ended when this record was written:

.. code-block:: text

   PASS  size, structure, design, bench, coverage, crossings, equiv, gatesim
   PASS  lvs          7 of 7 items passed, 922 s
   PASS  placement    4 of 4 items passed, 1216 s
   FAIL  electrical   13 of 14 items passed, 1230 s
           fail pending/slew/*: nothing fails under the pending row pnc:electrical:slew/*: remove the row
   PASS  parasitics, corners
   FAIL  slack        40 of 43 items passed, 1242 s
           fail pending/setup/func/SS: nothing fails under the pending row pnc:slack:setup/func/SS: remove the row
           fail hold/func/FF: -0.001439 ns (at least 0), transport_long[0]$_DFF_P_/QN to u_lane2/local_long$_DFF_P_/D; 1 of 17013 endpoints miss
           fail hold/shift/FF: -0.001439 ns (at least 0), the same path
   PASS  grid         7 of 7 items passed, 1464 s
   PASS  power        4 of 4 items passed, 1598 s

The run then ended as follows, and ``drc`` ran twice more in runs of its own with ``--seed 2`` and
``--seed 3``:

.. code-block:: text

   PASS  rtl, mutants, macros, exceptions, constrained, sdc
   FAIL  clocks       14 of 16 items passed, 2174 s
           fail slew/func/TT: 159.41 ps (at most 60), u_ptrs_ingest/ptrs_stage_phase[0][12]$_DFF_P_/CLK; 29 of 7451 pins over
           fail slew/shift/TT: 159.41 ps (at most 60), the same pins
   PASS  ir           2 of 2 items passed, 2220 s
   PASS  drc          (--seed 2: 1 passed; --seed 3: 1 passed)

The port registers now lie within the 5% band, but the 30 registers that the ECO stage moved up one
tree level hang on nets built to drive buffers, and 29 of their clock pins see up to 159 ps of slew
at TT against 60 ps. The hold miss at FF and this slew miss are the rows of signoff/pending. The
main ``drc`` item of the whole run had not printed when this record was written; the two seeded
runs of the same GDS passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_first`` (sign-off)
     - ``close_first`` (sign-off, or flow extraction where marked)
   * - setup, SS
     - -16.6 ps
     - passes (flow: +10.6 ps)
   * - hold, SS / TT / FF
     - -58.0 / -30.2 / -14.5 ps
     - passes / passes / -1.4 ps on 1 endpoint (flow: +12.3 / +12.0 / -2.3 ps)
   * - slew pins, port buffers
     - 4 pins, ``scan_in[1]`` unbuffered
     - none, every port buffered
   * - port registers from the mean, SS
     - 28.6 ps
     - flow: 35.5 ps (52.1 ps before the ECO stage)
   * - register skew and mean arrival, SS
     - 96.2 ps, ``clk`` 491 ps, ``aclk`` 605 ps
     - flow: 108.7 ps, ``clk`` 343.6 ps, ``aclk`` 333.4 ps
   * - hold buffers
     - 9,519 (13% of the cells)
     - 4,975 (8.3% of 59,710): 477 scan input, 1,432 function data, 1,049 port, 2,017 macro input, 0 crossing
   * - utilization, final
     - 55.9%
     - 54.6%
   * - spare cells
     - 1.94%
     - 2.62%, reach 19.9 um
   * - SLVT share
     - 0.8%
     - 0.9%

What is open
------------

* Hold at FF, -1.4 ps on one path. A second ECO round that repairs on the first round's SPEF was
  written and stopped before it ran, for time.
* Clock pin slew on the 29 moved port registers. A dedicated buffer for them on the parent net,
  placed among them, would keep the gain in arrival without the slew; it needs another ECO round.
* The register skew stays near 100 ps, against the 40 ps aimed at, and hold buffers are 8.3% of the
  cells against 5%. The late sinks are the gated gather slots of lanes 1 and 2 and the spare flops in
  the spare columns; neither the move of tree buffers off the macros nor the calibrated model
  touched them. The port register band was met only by moving 30 registers up one tree level in
  the ECO stage.
* The estimate of the global-route stage uses the platform's layer values, which are not fitted,
  and put the port registers at 5.8% of the period against 5.5% extracted.

Second ECO round
----------------

``make eco2`` ran on the first round's database and SPEF (flow of commit 03a14bc). It put a leaf
buffer (BUFx12f) between each of 3 tree branch nets and the registers that the first round had hung
on them, moved 8 port registers that were again beyond 35 ps up one level, repaired hold on the
extracted wires and routed 296 nets with no violation. A variant that moved no register (band
46 ps) was routed beside it and not judged further.

.. code-block:: text

   pnc: 3 leaf buffers put between branch nets and the registers on them
   pnc: port registers beyond 35 ps of the clk mean 343.6 ps: 8 moved up one tree level, 0 delayed
   pnc: 7_eco2 149 cells added, 0 removed, 0 resized, 0 moved, 296 nets to reroute
   pnc: 7_eco2 0 router violations
   pnc: 7_eco2 slow setup WNS 10.6 ps TNS 0.0 ps, hold WNS 12.3 ps
   pnc: 7_eco2 fast setup WNS 245.3 ps TNS 0.0 ps, hold WNS 7.5 ps
   pnc: 7_eco2 clk slow latency ... 983 port registers within 38.7 ps (4.1% of the period, ...)

Sign-off of the new final layout, ``--only slack,clocks,electrical`` and ``--only
routing,lvs,drc,ir``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 480 s
   FAIL  slack        42 of 44 items passed, 481 s
           fail pending/hold/func/FF: nothing fails under the pending row pnc:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row pnc:slack:hold/shift/FF: remove the row
   OPEN  clocks       14 of 16 items passed, 989 s
           fail slew/func/TT: 159.47 ps (at most 60), u_ptrs_ingest/ptrs_stage_phase[0][12]$_DFF_P_/CLK; 37 of 7451 pins over
   figures: period_ns=0.94118 setup_slack_ns=0.010614 hold_slack_ns=0.007499
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  routing      5 of 5 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 1449 s

Setup (+10.6 ps) and hold (+7.5 ps) now pass in every mode and corner, and the hold rows left
signoff/pending. The clock pin slew is unchanged at the worst pin and now covers 37 pins, so the
leaf buffers did not reach its cause, which is not found yet. ``drc`` of this layout had not ended when
this record was written; the first round's layout passed it on two window sets.
