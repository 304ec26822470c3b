Recording run of release 1.1: the rebuilt base, and change 2's taps
===================================================================

Run ``recover_second`` rebuilt ``pnc`` in the working copy at the design of commit f71148b (pins
placed from release 1.0's pin file, 65 ps of extra setup margin on the ``aclk`` to ``clk`` paths in
the ECO rounds), then ran ``make signoff``, which recorded each level's figures in
runs/signoff.csv with ``signoff run --record``. It found one miss in ``pnc_eco2``, whose cause is
below; commit 4c644d6 fixes it in the revision's own script, and ``pnc_eco2`` was routed again on
the same base and recorded alone. The base, ``pnc_eco1`` and the fixed ``pnc_eco2`` are the
design of release 1.1.

The base
--------

The tree stage and the two ECO rounds, from the flow's own reports at SS (7_clean on the
extracted wires):

.. code-block:: text

   pnc: 5_cts_built clk slow registers 7372, latency min 288.0 mean 350.7 max 388.2 ps, skew 100.2 ps
   pnc: 5_cts_leaves clk slow registers 7372, latency min 339.6 mean 354.7 max 374.9 ps, skew 35.3 ps
   pnc: 5_cts_tree slow macro clock pins -108.0 to -56.4 ps from the register mean 357.3 ps
   [INFO RSZ-0032] Inserted 1825 hold buffers.
   pnc: 6_route clk slow latency min 334.7 mean 361.3 max 407.7 ps, skew 73.1 ps
   pnc: 7_eco_repaired clk slow latency min 337.7 mean 365.1 max 400.5 ps, skew 62.7 ps
   pnc: 7_clean slow setup WNS 21.8 ps TNS 0.0 ps, hold WNS 17.9 ps
   pnc: 7_clean fast setup WNS 316.8 ps TNS 0.0 ps, hold WNS 6.7 ps
   pnc: 7_clean clk slow latency min 344.9 mean 365.0 max 393.1 ps, skew 48.2 ps, 984 port registers within 12.4 ps
   pnc: 7_clean aclk slow latency min 353.1 mean 354.1 max 355.0 ps, skew 1.8 ps

Sign-off of the base (``signoff run --record``): **SIGNOFF PASS**, 28 checks passed (N/A: frozen,
antenna, rebuilt, levels, faults, and record, which wrote the figures).

.. code-block:: text

   power total pass 61.01 mW on the run test=workload, mode func, corner TT
   slack setup/func/SS 0.021804 ns (at least 0), u_interp3/delay_data[0][58]$_DFF_P_/QN to u_derot3/qc_high[16]$_DFF_P_/D
   slack hold/func/FF 0.006699 ns (at least 0), u_lane1/gen_slot[8].slot_data[2]$_DFF_P_/QN to spare_87_17/SI
   clocks port_skew/func/SS/clk pass 0.012436 ns (at most 0.047059), u_host/host_out[221]$_DFF_P_/CLK at 0.3775, mean 0.365
   clocks slew/func/TT pass 31.204 ps (at most 60), u_ptrs_ingest/meas_data[16]$_DFF_P_/CLK; 0 of 7451 pins over
   electrical slew/func/SS pass 0 pins over; worst u_lane3/place6381/A 0.287 ns (at most 0.32)
   ir drop/VDD pass 0.83529 % (at most 3), 5.85 mV at delaybuf_22_clk (135.81, 112.59)
   ir drop/VSS pass 0.89986 % (at most 3), 6.3 mV at clkbuf_0_clk_trunk7578 (205.47, 112.32)
   figures: clock_skew_ns 0.048175, cell_area_um2 7830.8, placed_cells 57367, macro_power_mw 39.346

Power parts at TT: clock 6.82 mW, sequential 8.59, combinational 6.25, macros 39.35 (the
specification's 37.0, the macros' leakage 1.16 and their clock 1.19); the standard cells' leakage, 1.24 mW, is part of the first three.
The own checks inside ``make signoff`` passed: scan shift 8 of 8 chains, four-state simulation,
SLVT share, layout check (utilization 54.2%, spare cells 2.69%, farthest point 19.9 um), the pin
check (1,098 of 1,098 pins equal to release 1.0's) and its bad input, the flow's extracted timing
(setup +21.8 ps at SS, hold +6.7 ps at FF, no endpoint below 0 in either mode or with ``scan_en``
free) and the hold buffer report:

.. code-block:: text

   pnc: 2453 hold buffers in 2325 chains, 4.3% of 57367 standard cells
   pnc: hold buffers before scan input: 374
   pnc: hold buffers before function data: 905
   pnc: hold buffers before crossing: 0
   pnc: hold buffers before port: 1082
   pnc: hold buffers before macro input: 92

``pnc_eco1``
------------

Routed on the base with 33 spare cells in 7 groups, 82 nets rerouted, 0 router violations. Sign-off
(``--record``): **SIGNOFF PASS**, 29 checks passed (N/A: antenna, rebuilt, levels, faults,
record); setup +21.8 ps at SS, hold +18.2, +15.2 and +6.7 ps at SS, TT and FF. XOR: 0 of 33 layers
differ. Scan shift: 8 of 8 chains.

``pnc_eco2``: the miss and its fix
----------------------------------

The first route of ``pnc_eco2`` on this base (60 spare cells, 138 nets, 0 router violations) read
-5.6 ps of setup at SS in the flow's report, on the path that had bound it before:

.. code-block:: text

   Startpoint: u_axil/request_write$_DFFE_PP_ (aclk)   Endpoint: u_regs/response_data[4]$_DFFE_PP_ (clk)
                 185.21   60.97  635.84 v u_regs/place4242/A (BUFx3_ASAP7_75t_SL)
     2   23.09   76.30   53.97  689.80 v u_regs/place4242/Y (BUFx3_ASAP7_75t_SL)
     ...
     1    5.72   58.52   58.96 1194.44 v u_regs/_1521_/Y (AO32x1_ASAP7_75t_L)
     1    3.67   25.98   42.34 1239.82 v spare_21_6/Y (OR2x2_ASAP7_75t_L)
                                 -5.64   slack (VIOLATED)

In the base the same path has +97.9 ps, and ``u_regs/place4242/A`` sees a 76.6 ps edge after
21.0 ps of wire. The revision's read decode had tapped ``u_regs/net4243``, the 140 um trunk of
``request_address[0]`` that passes the read register, because its driver lay nearest and had the
most slack. Every tapped net loses its wires and is routed anew, and this trunk came back with
61.0 ps of wire delay and a 185.2 ps edge at the next trunk buffer: 53 ps later at the decode, on
top of the 45 ps that the read OR2 and its load add. The sign-off run of this first route was
stopped before its end.

Commit 4c644d6 makes change 2's read decode tap, in each request net's buffer tree, the copy whose
new route is shortest: its own half-perimeter plus the way from its pins to the read register. The
decode now taps the short nets between the request logic and the first trunk buffer (13 to 77 um
of new route; ``request_address[5]`` and ``response_toggle`` keep short buffered copies). Routed
again on the same base (60 spare cells in 13 groups, 138 nets, 0 router violations, 1,002 s):

.. code-block:: text

   pnc: pnc_eco2 slow setup WNS 21.8 ps TNS 0.0 ps, hold WNS 18.3 ps
   pnc: pnc_eco2 fast setup WNS 311.3 ps TNS 0.0 ps, hold WNS 6.7 ps

XOR: 0 of 33 layers differ. Scan shift: 8 of 8 chains.

Sign-off of the fixed ``pnc_eco2`` (``--record``): **SIGNOFF PASS**, 29 checks passed (N/A: antenna,
rebuilt, levels, faults, record); setup +21.8 ps at SS (the base's worst path, in
``u_derot3``), hold +18.3, +15.2 and +6.7 ps at SS, TT and FF. The read path of change 2 is now
the worst path at TT alone, with 238.6 ps to spare:

.. code-block:: text

   slack setup/func/SS 0.021804 ns (at least 0), u_interp3/delay_data[0][58]$_DFF_P_/QN to u_derot3/qc_high[16]$_DFF_P_/D
   slack setup/func/TT 0.23855 ns (at least 0), u_axil/request_write$_DFFE_PP_/QN to u_regs/response_data[4]$_DFFE_PP_/D
   slack hold/func/FF 0.006693 ns (at least 0), u_lane1/gen_slot[8].slot_data[2]$_DFF_P_/QN to spare_87_17/SI
