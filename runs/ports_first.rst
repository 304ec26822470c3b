Tree-stage trials of input-port and macro-input hold
====================================================

Run ``ports_first`` is five runs of the tree stage alone (flow/cts.tcl) on the placed database of
release 1.1's base (run ``recover_second``, 4_place.odb), each judged by the stage's own report
and by ``make hold-report`` on its 5_cts.odb. The change that they decided is commit 9fcc15e;
run ``recover_third`` then built the base through routing on it.

What the release's reports showed
---------------------------------

``make hold-report`` counted release 1.1's 1,082 port hold buffers in chains, and a chain ends at
the port's input buffer, so that count (930 chains of one cell, 70 of two, 4 of three) hid that
most input ports carry two chains. Each input port's way from the port to its register, followed
cell by cell (the report does so since 9fcc15e), gives on the final database of ``recover_second``:

.. code-block:: text

   pnc: input ports by hold cells before their register: 2 with 0, 25 with 1, 408 with 2, 58 with 3;
        67 ports fan out or end elsewhere than at a register and are not counted

and at the tree stage of the same run, before the ECO rounds: 4 with 0, 42 with 1, 447 with 2. Each
of those cells was an HB4xp67, the one size that ``repair_timing -hold`` inserted.

The cause, read on one path
---------------------------

Tree stage of ``recover_second``, both corners with placement estimates, constraints read after
the tree (as the flow's repair has them), fast corner, with its two repair cells:

.. code-block:: text

   Startpoint: host_in[0] (input port clocked by clk)   Endpoint: u_host/north_stage[0]$_DFF_P_
                   11.29    1.26  203.70 ^ m_axis_tdata[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            0.00  203.70 ^ input external delay
        1    0.75    6.13    0.60  204.30 ^ host_in[0] (in)
        1    0.57   12.00   28.44  232.74 ^ hold8187/Y (HB4xp67_ASAP7_75t_L)
        1    0.81    5.35   11.06  243.80 ^ input2/Y (BUFx2_ASAP7_75t_L)
        1    0.78   13.70   29.42  273.22 ^ hold8188/Y (HB4xp67_ASAP7_75t_L)
                   14.10    1.70  235.47 ^ u_host/north_stage[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.00  243.47   clock uncertainty
                           -4.95  238.52   library hold time
                                   34.75   slack (MET)

The reference register of the input delay, ``m_axis_tdata[30]``, is the one nearest the mean
clock arrival at both corners (0.0 ps off each on this database, read by the constraints' own
``at_mean_arrival`` measure). The hold check takes its early arrival, 203.70 ps, and the port
register's late one, 235.47 ps: the constraints' 5% derates on about 220 ps of tree open 31.8 ps
between two registers that sit at the mean. With the uncertainty, the register's hold time (up to
+4.6 ps on a falling input) and the flow's 10 ps margin, less the port's own 12 ps, an input port
at the mean needs about 42 ps at FF, and a port register late by up to 20 ps (the tree's port
band at FF) up to about 60. The kit's largest LVT delay cell gives 28 to 34 ps at these loads
(HB4xp67 in the FF Liberty), so a single cell cannot cover it; the repair then added a second
HB4xp67, and most ports kept 20 to 30 ps above the margin (34.75 here).

An earlier reading of a routed path (runs/release_second.rst) put the gap on a reference register
chosen at the slow corner. That was wrong: with the parasitics read before the constraints, the
chosen register lies within 0.7 ps of each corner's mean; the 15 to 18 ps that it arrives before
the fast mean is the early derate, which sign-off applies in the same way.

The trials
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result (tree stage)
   * - 1
     - Input buffer climbs BUFx2, HB1 to HB4xp67; one hold cell added and sized the same way;
       slack read by ``find_timing_paths`` at each corner after each step
     - 1,416 hold buffers (port 591); 114 ports short. The added cells' nets had no parasitics
       while they were sized, so they read fast. 13 minutes for the pass.
   * - 2
     - As 1, with ``estimate_parasitics`` between adding and sizing the hold cells, and slack read
       from the pins' slack property
     - Hold repair stopped at once with EST-0104 (inconsistent parasitics state) and left -37 ps.
   * - 3
     - As 2, with ``estimate_parasitics`` again before the repair
     - The pass read every port met, and the repair then added 938 port cells: a pin's slack
       property reads one corner only, not the fast one.
   * - 4
     - As 3, slack read by ``find_timing_paths -to`` the register pin, fast corner first; ports
       whose way ends at a gate are left out (``u_ptrs_ingest/_1403_/B`` stopped the pass)
     - 1,427 hold buffers (port 602, macro input 71); ports by hold cells 27 with 0, 394 with 1,
       72 with 2; 485 input buffers sized. 6 minutes for the stage.
   * - 5
     - As 4, and each macro clock gate read again on every pass of place_macro_gates, with its
       target raised from 10 to 20 ps
     - 1,311 hold buffers (port 582, macro input 0, function 444, scan 285); ports by hold cells
       28 with 0, 412 with 1, 53 with 2; ``clk`` skew at SS 48.5 ps (46.6 before)

Trial 5 is commit 9fcc15e. Its macro gates, from the stage's report:

.. code-block:: text

   pnc: u_lane0/u_sram_lo/u_macro clock gate on delaynet_22_clk (3 levels above the unit gate's clock net), macro input hold at FF 39.4 ps, setup at SS 458.7 ps
   pnc: u_lane1/u_sram_lo/u_macro clock gate on clknet_1_0_0_clk_trunk7578 (2 levels above the unit gate's clock net), macro input hold at FF 40.5 ps, setup at SS 478.1 ps
   pnc: u_lane2/u_sram_lo/u_macro clock gate on delaynet_8_clk (1 levels above the unit gate's clock net), macro input hold at FF 20.1 ps, setup at SS 512.3 ps

In ``recover_second`` the same gates had stopped at 4.5, -2.7 and 20.1 ps: each gate was settled
once it met its target, and a later gate's move onto the same net slowed that net and took lane
1's low macro back below it.

The same host port in trial 5, at FF:

.. code-block:: text

        1    0.76    6.38    0.60  205.61 v host_in[0] (in)
        1    0.92   14.66   35.43  241.04 v input2/Y (HB4xp67_ASAP7_75t_L)
        1    0.66   10.93   27.47  268.51 v hold7642/Y (HB3xp67_ASAP7_75t_L)
                                   19.96   slack (MET)

What stays open
---------------

- One sized delay cell per port, as the release's plan asked, is not reached: 412 ports take the
  input buffer sized as a delay cell and one hold cell, and 53 take two hold cells. The need at
  FF (about 42 ps at the mean, up to 60) is above what one LVT delay cell gives; the kit's RVT
  HB4xp67 gives 34 to 48 ps, which would cover most ports with one cell but adds a flavour that
  the specification's Vt plan does not have. Not tried.
- The skew at the tree stage rose by 1.9 ps with the macro gates higher in the tree.
- Built through routing (run ``recover_third``, runs/recover_third.rst), the macro gates' higher
  places cost 253 hold cells after the macro outputs, which the tree stage did not show, and the
  ECO rounds gave 175 ports a second hold cell; the final database holds 2,331 hold buffers against
  release 1.1's 2,453.
