Power and area recovery: gated macro clocks and the balanced clk tree
=====================================================================

Run ``recover_first`` rebuilt ``pnc`` from synthesis with the macro clocks gated (commit 0817687)
and the tree balanced again on the extracted wires in each ECO round (commit ab14300), in the
working copy. It decided the release 1.1 methods. Figures are the flow's own at SS on its
extraction unless a line names sign-off.

Causes and fixes
----------------

Release 1.0 spent 25.7 mW of its 85.85 mW (run ``release_first``) in the macros' clock pins, whose
Liberty charges 1.345 pJ on every edge whether ``ce_in`` is high or not. Each SRAM wrapper now gates
its macro's clock with the access enable. The tree stage upsizes each macro gate to ICGx8DC, places
it at the macro's clock pin and hooks it on the clock input of the nearest gather-slot gate of its
lane, so that the macro leads the slots that write it.

The register tree's late tail in release 1.0 came from spare flops clustered on their own, gated
trees left late by the builder, and loaded branches. The tree stage now hangs the spare flops on
their nearest ungated leaf, upsizes late subtrees and delays early ones from the port down, moves
late gates one tree level up and delays early ones.

.. code-block:: text

   pnc: 5_cts_built clk slow registers 7372, latency min 309.5 mean 352.8 max 393.2 ps, skew 83.8 ps
   pnc: subtree balance round 3: offsets -38.4 to 32.1 ps of the mean 347.8 ps, 38 buffers upsized, 0 delay buffers
   pnc: 55 delay buffers ahead of 60 clock gates, gaps now -19.0 to 13.8 ps
   pnc: 5_cts_leaves clk slow registers 7372, latency min 339.7 mean 354.7 max 374.8 ps, skew 35.2 ps
   pnc: 5_cts clk slow latency min 339.7 mean 356.7 max 376.3 ps, skew 36.6 ps, 983 port registers within 16.4 ps
   [INFO RSZ-0032] Inserted 1843 hold buffers.

Two other ways were tried on the same placed database before this one. Hanging the late registers
of each leaf on a buffer of their own from above the branch (as the port registers had been in
release 1.0) gave 50.2 ps at the tree stage, because each such buffer loaded the net above it and
made new late leaves (721 registers still late after two rounds). The gate rounds alone gave
55.8 ps.

Detailed routing then showed what the placement estimates had hidden: the sparse gate trees came out
late on their long wires, lane 2's gathered slots 54 ps after the mean, and the skew read 82.3 ps.
Each ECO round now balances subtrees again on the extracted wires, with the gated registers counted.

.. code-block:: text

   pnc: 6_route clk slow latency min 338.8 mean 366.7 max 421.1 ps, skew 82.3 ps
   pnc: subtree balance round 1: offsets -27.9 to 54.4 ps of the mean 366.7 ps, 7 buffers upsized, 58 delay buffers
   pnc: 7_eco clk slow latency min 341.9 mean 367.9 max 409.1 ps, skew 67.2 ps
   pnc: 7_eco2 clk slow latency min 348.2 mean 370.7 max 402.1 ps, skew 53.8 ps, 983 port registers within 22.4 ps
   pnc: 7_clean slow setup WNS 11.9 ps TNS 0.0 ps, hold WNS 14.5 ps
   pnc: 7_clean fast setup WNS 281.7 ps TNS 0.0 ps, hold WNS 2.1 ps

A trial of both revisions' mappings on this run's global route (``make eco1-trial``, ``make
eco2-trial``) gave change 1 +11.3 ps and change 2 -20.1 ps, on ``u_axil/request_write`` to
``u_regs/response_data[4]``: the read decode's OR2 adds 46 ps behind weak buffers that carry the
request to ``u_regs`` with 100 ps edges. The ECO rounds therefore repair the paths from ``aclk``
into ``clk`` with 50 ps more setup uncertainty.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (flow, SS extracted)
     - Release 1.0 (``release_first``)
     - ``recover_first``
   * - ``clk`` register skew
     - 114.1 ps
     - 53.8 ps
   * - Port registers from the mean
     - 42.5 ps (sign-off)
     - 22.4 ps
   * - Hold buffers (``make hold-report``)
     - 5,222, 8.7% of 60,001
     - 2,584, 4.5% of 57,530
   * - of which before macro inputs, function data, ports, scan inputs
     - 2,196, 1,479, 1,050, 497
     - 26, 1,009, 1,160, 389

Open after this run
-------------------

The skew misses its 50 ps by 3.8 ps, since the first ECO round's balance is placed on estimates and
its delay buffers came out later once routed. The macro inputs still need 26 hold buffers: the
lane's address, write and read registers that drive ``ce_in``, ``we_in`` and ``addr_in`` are
ungated and hang on the register tree, so the gate's lead over them is a few ps only (design review
R20). The port registers need 1,160 hold buffers for 983 registers.

Sign-off
--------

``make signoff`` ran flow/signoff.sh at ab14300's base: the base's ``signoff run --record`` beside
the two revisions' layouts, then the revisions' synthesis and views, the own checks, the XORs and
the revisions' sign-off. The base answered **SIGNOFF PASS** with 28 checks passed (N/A: frozen,
antenna, rebuilt, levels, faults, record, whose figures went to runs/signoff.csv).

.. code-block:: text

   pass total : 61.14 mW on the run test=workload, mode func, corner TT
   pass setup/func/SS : 0.011901 ns (at least 0), u_table1/cosine[4]$_DFF_P_/QN to u_derot1/ic_low[16]$_DFF_P_/D
   pass hold/func/FF : 0.002068 ns (at least 0), u_lane0/read_data[77]$_DFF_P_/QN to u_lane0/serial_data[2][17]$_DFFE_PP_/D
   pass port_skew/func/SS/clk : 0.022393 ns (at most 0.047059), u_host/host_out[349]$_DFF_P_/CLK at 0.3483, mean 0.3707
   pass slew/func/TT : 55.068 ps (at most 60), u_lane1/rd_start$_DFF_P_/CLK; 0 of 7451 pins over
   pass slew/func/SS : 0 pins over; worst u_table0/_1600_/B 0.2852 ns (at most 0.32)
   pass drop/VDD : 0.90843 % (at most 3)
   fig clock_skew_ns 0.053843, macro_power_mw 39.346, cell_area_um2 7848.7

The macros' own Liberty power is 1.17 mW of internal power on their clock pins, 0.01 mW on their
other pins and 1.16 mW of leakage, beside the specification's 37.0 mW. The revisions were routed on
this base with 0 router violations each: ``pnc_eco1`` on 33 spare cells with 82 nets rerouted and
+11.9 ps of setup (flow), ``pnc_eco2`` on 61 spare cells with 139 nets and +1.3 ps. Both XORs show
no difference on any of the 33 layers, and the scan shift passes 8 of 8 chains at each level.

Unchecked or run by hand: the base stages were stale for make by then (the pin file of 430668f had
changed the floorplan's inputs), so ``scan-sim-final``, ``slvt-final`` and ``check-final`` failed
inside flow/signoff.sh at the first stage they tried to redo, and were run by hand on this run's
final database with ``make -o build/pnc/6_final.odb``: scan shift 8 of 8 chains, SLVT 1.3%, layout
check passed (utilization 54.3%, spare cells 2.68%, farthest point 19.9 um). For the same reason
``pnc_eco2``'s layout was routed a second time inside ``make eco2-scan``, from inputs that differ
only in a procedure that the revision does not call.

Both revisions then answered **SIGNOFF PASS** with 29 checks passed each (N/A: antenna, rebuilt,
levels, faults, record): ``pnc_eco1`` with +11.9 ps of setup and hold +14.6, +14.0 and +2.1 ps at
SS, TT and FF; ``pnc_eco2`` with +1.3 ps of setup on ``u_axil/request_write`` to
``u_regs/response_data[4]`` and hold +14.5, +12.2 and +0.8 ps. Both passed ``equiv`` (6 of 6),
``frozen`` (11 of 11), DRC (258 rules on 126 of 630 windows, no marker in the judged rules) and LVS. ``pnc_eco2`` keeps less setup than the
base, against the target of release 1.1 (runs/recover_first.rst, causes above).
