Run ``resets_second``: the base on the registered reset copies, signed off at every level
========================================================================================

Run ``resets_second`` is the recording sign-off of the base on the registered reset copies (RTL of
commit b0838a5) and of both metal-only revisions on it, at commit 8aeb800. ``make signoff`` ran
``signoff run --record`` at ``pnc``, ``pnc_eco1`` and ``pnc_eco2`` and answered **SIGNOFF PASS** at
each level; the figures are in runs/signoff.csv at the commit that adds this record.

How it ran
----------

The base's stages up to the first routed ECO round are those of run ``resets_first``'s fourth build:
commit 8aeb800 changes only the second round (flow/eco.tcl), and the first round's code and every
input of the stages before it are unchanged, so ``make`` took the working copy's databases up to
``7_eco`` as they stood (their content hashes recorded again by hand for the changed script) and
ran the second round, the routing clean-up, the final database, the GDS and the views. A clone at
8aeb800 with an empty build folder builds the whole base again for the release run, and its
databases are compared with these there (run ``release_third``).

The second round
----------------

On the first round's extracted wires the ``clk`` skew was 54.5 ps at SS, and the excess over the
mean at the early end was one gate tree: lane 0's read gate, 22.1 ps early against the mean of the
ungated registers, whose 17 leaves held the 17 earliest groups (338.3 to 341.3 ps; the next group
at 344.8 ps). With a BUFx2 ahead of that gate alone, the placement estimate on the first round's
database read 47.9 ps. The second round of ``resets_first``'s fourth build had also balanced the
subtrees again and upsized ten late gates, and its latest registers had come out later (392.8 to
404.7 ps routed, 61.6 ps of skew). The second round now skips the subtree balance and the gate
upsizing, and only delays gates and leaves more than 18 ps early. The flow's reports:

.. code-block:: text

   pnc: 7_eco2_before clk slow latency min 338.3 mean 362.1 max 392.8 ps, skew 54.5 ps
   pnc: 7_eco2 gate and leaf balance: 1 delay buffers, 0 late gates upsized, 0 dummy loads above late leaves made the smallest
   pnc: 7_eco2 89 cells added, 0 removed, 29 resized, 0 moved, 235 nets to reroute
   pnc: 7_eco2_repaired clk slow latency min 344.8 mean 363.7 max 392.8 ps, skew 47.9 ps
   pnc: 7_eco2 clk slow latency min 345.4 mean 363.3 max 392.8 ps, skew 47.4 ps
   pnc: 7_eco2 clk fast latency min 207.1 mean 224.8 max 261.1 ps, skew 54.0 ps
   pnc: 7_clean slow setup WNS 24.8 ps TNS 0.0 ps, hold WNS 18.5 ps
   pnc: 7_clean fast setup WNS 297.5 ps TNS 0.0 ps, hold WNS 5.1 ps
   pnc: 7_clean clk slow latency min 345.4 mean 363.3 max 392.8 ps, skew 47.4 ps

The skew at SS, 47.4 ps on the extracted wires, meets the specification's 50 ps; the 40 ps aimed at
is not reached. Sign-off's ``clock_skew_ns`` is the largest over its corners, 54.0 ps, which is the
fast corner's (the flow's FF figure above); the specification bounds the skew at SS only. The
latest registers are still lane 2's gather slots and the register block's counter gates (388 to
393 ps), the earliest the host output registers (344.8 ps).

.. image:: resets_second.png
   :alt: M2 to M7 of the base's final GDS in run resets_second

Sign-off
--------

``make signoff`` ran the base's sign-off beside the revisions' layouts, then the own checks and the
revisions' sign-off. ``pnc`` and ``pnc_eco1`` passed; ``pnc_eco2`` failed two items:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst spare_65_7/A 0.4019 ns (at most 0.32), u_regs/_1637_/A1 0.3758 ns (at most 0.32)
   fail setup/func/SS: -0.001907 ns (at least 0), u_axil/request_toggle$_SDFFE_PP0P_/QN to u_regs/response_data[7]$_DFFE_PP_/D
   SIGNOFF FAIL pnc_eco2 (not signed off): 27 passed; failed: slack, electrical

Change 2's read decode stands beside ``response_data[4]``, and on this base the register block's
request logic (the toggle inverter ``u_axil/_310_``, an INVx1, and the compare ``u_regs/_0961_``)
lies near x = 213 um, some 200 um away. Tapping each toggle from the decode gave its net 241.5 um
(``request_toggle``) and 205.6 um (``response_toggle``'s copy) of new route; the INVx1 then drove
34.1 fF at 375 ps of slew, which the register block's own read path to ``response_data[7]`` also
passes. Commit 4ee2f0c compares the toggles beside their drivers (36.8 and 16.0 um of new route)
and drives the difference over 212.7 um through a spare buffer and two repeaters. ``pnc_eco2`` was
then routed again (62 spare cells, 142 nets, 0 router violations; setup +24.8 ps at SS in the
flow's report), and its views, scan shift, XOR and ``signoff run --record`` ran again alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup WNS (SS, TT, FF)
     - Hold WNS (SS, TT, FF)
     - Spare cells, nets rerouted, router violations
     - XOR below M1
   * - ``pnc``
     - SIGNOFF PASS, 28 passed
     - +24.8, +246.5, +319.8 ps
     - +16.0, +11.7, +5.1 ps
     - 0 used
     - (the base)
   * - ``pnc_eco1``
     - SIGNOFF PASS, 29 passed
     - +24.8, +249.7, +320.1 ps
     - +13.1, +13.3, +5.1 ps
     - 32 in 7 groups, 80, 0
     - 0 differences on each of 33 layers
   * - ``pnc_eco2``
     - SIGNOFF PASS, 29 passed
     - +24.8, +252.9, +319.4 ps
     - +12.5, +13.2, +4.8 ps
     - 62 in 16 groups, 142, 0
     - 0 differences on each of 33 layers

Setup and hold are the worst of both modes, with the macro paths estimated on the typical SRAM
model. N/A at each level, with sign-off's reasons: antenna ("the kit has no antenna rules"), rebuilt,
levels, faults and record (a recording run writes its figures and compares none); at ``pnc`` also
frozen. Other figures of the base from sign-off: 60.77 mW at TT on the workload (macros 39.35, clock
6.70, sequential 8.59, combinational 6.14 mW), IR drop 1.24% on VDD and 1.01% on VSS, standard-cell
area 7,818.8 um2 with 57,069 placed cells, worst slew 285.4 of 320 ps, clock pin slew 28.1 ps at TT,
port registers within 24.6, 31.3 and 36.3 ps of the mean at SS, TT and FF, ``clock_skew_ns``
54.0 ps (the worst corner), DRC passed (258 rules on 126 of 630 windows; 48,148 markers in 17 rules
that stock blocks break too, not judged).

Own checks
----------

Run by flow/signoff.sh on the base's final database, each passed:

.. code-block:: text

   scan: PASS, 8 chains
   xcheck: PASS
   reset-timing: PASS, 3765 trials in 15 runs, none failed
   slvt: SLVT share 1.1%, limit 35%
   slvt: PASS
   pnc: utilization 54.2% (cells 8069.4 um2, macros 22705.2 um2)
   pnc: 106 spare groups, 211.7 um2, 2.69% of standard-cell area
   pnc: farthest core point from a spare group is 19.9 um, at (316.2, 71.1)
   pins: 1098 pins compared with flow/pins.tcl, 0 differ, 0 expected but missing
   pnc: the pin check failed on the moved clk pin, as it must
   pnc: extracted pnc_func SS setup WNS 24.8 ps (0 endpoints below 0), hold WNS 16.2 ps (0 endpoints below 0)
   pnc: extracted pnc_func FF setup WNS 282.8 ps (0 endpoints below 0), hold WNS 3.4 ps (0 endpoints below 0)
   pnc: extracted pnc_func FF macro paths (typical model, derated): in_setup 505.2, in_hold 30.0, out_setup 650.2, out_hold 90.4 ps
   pnc: hold buffers before scan input: 385
   pnc: hold buffers before function data: 1188
   pnc: hold buffers before port: 642
   pnc: hold buffers before macro input: 0
   pnc: input ports by hold cells before their register: 26 with 0, 347 with 1, 120 with 2; 67 ports fan out or end elsewhere than at a register and are not counted
   gds_xor: PASS, 0 of 33 layers differ, 85 s
   gds_xor: PASS, 0 of 33 layers differ, 93 s
   pnc: the XOR failed on a moved active shape, as it must

The flow's extracted report reads FF hold +3.4 ps where sign-off reads +5.1 ps; the flow's figure
is the thinner one. ``make spare-map`` regenerated doc/spare_map.rst from these databases.

The reset assertion check, with a gate-enable window
----------------------------------------------------

``make reset-timing`` as run by ``make signoff`` above passed on this design, and on the design
before the change it failed only in its ``rst_n`` runs (run ``resets_first``): in its model the
registers behind one clock gate see the gate's edge at once, so a write that lands in part could
not show. The bench now also fails a trial when the enable of the register block's ``TAG_OFFSET``,
window or status gate changes less than 50 ps before a ``clk`` edge (the kit's ICGx1 needs 40 to
55 ps of ENA setup at SS), where the gate's latch can pass a runt pulse. Run afterwards in the
working copy on this run's synthesized netlist and on the design before the change:

.. code-block:: text

   reset-timing: PASS, 3765 trials in 15 runs, none failed
   reset-timing: failed axi_tag offset 4590 ps (trial 153, 4852253 ps): the enable of u_tag_gate changed 37.9 ps before a clk edge
   reset-timing: failed axi_window offset 4620 ps (trial 154, 4886136 ps): the enable of u_window_gate changed 7.9 ps before a clk edge
   reset-timing: FAIL, 283 of 3765 trials failed, in seed1/core_read seed1/core_write seed1/axi_tag seed1/axi_window seed1/axi_status seed2/core_read seed2/core_write seed2/axi_tag seed2/axi_window seed2/axi_status seed3/core_read seed3/core_write seed3/axi_tag seed3/axi_window seed3/axi_status
   pnc: the reset timing test failed on the design with direct reset crossings, as it must

Of the 283 failed trials, 15 are in the ``aresetn`` runs (``axi_tag``, ``axi_window`` and
``axi_status``, one or two in each), all by the enable check; the ``rst_n`` runs fail by their
outcomes and by the enable check, since the core's reset also reached those gates directly.

Not run, and open
-----------------

- The release run from a clean checkout (``make signoff RELEASE=1``) is run ``release_third``.
- The ``clk`` skew at FF, 54.0 ps, is over 50 ps; the specification's bound is at SS.
- One mutant survives (run ``resets_first``).
