First placement on the full design
==================================

The flow ran from synthesis through detailed placement on the RTL of commit 4613661 with the flow
of commit f7380ad, then again with the scan chains stitched after global placement (this commit).
Timing is at SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV derates (10% on the SRAMs),
28 ps of setup uncertainty and ideal clocks.

.. image:: place_first.png

Floorplan
---------

.. code-block:: text

   pnc: cells 6877.8 um2 with scan, macros 22705.2 um2, core 336.96 x 168.48 um, utilization 52.1%
   pnc: pin channels 14.00 um, end columns 4.48 um
   pnc: 86 spare groups, 171.8 um2, 2.44% of 7049.5 um2 of standard cells

The die is 341.28 x 170.64 um. The standard-cell area with scan flops is 6,878 um2, about 15% above
the plan's 6,000 um2, so the spare grid needed 86 groups of 2.0 um2 instead of the planned 75 of
about 1.6 um2. The farthest core point from a group is 19.9 um.

Scan
----

.. code-block:: text

   pnc: 7350 scan flops on clk (86 spares), 77 on aclk
   pnc: chain 0 on clk, 1050 flops, spare_44_17 to u_lane1/gen_slot\[1\].slot_data\[10\]$_DFF_P_, 2519 um of scan wire
   pnc: chain 7 on aclk, 77 flops, u_axil/s_axil_arready$_SDFF_PP0_ to u_axil/request_data\[2\]$_DFFE_PP_, 177 um of scan wire
   pnc: 4_stitch worst setup slack -14.3 ps, total -14.3 ps

Stitching put an extra SI load on each flop's QN, which cost one derotator path 30 ps. The stitch
stage now runs before timing repair, which recovers it.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - Total negative slack
   * - 4_global
     - +18.3 ps
     - 0
   * - 4_stitch
     - -14.3 ps
     - -14.3 ps
   * - 4_repair
     - +20.3 ps
     - 0
   * - 4_place
     - +3.1 ps (``scan_in[0]`` to the first flop of chain 0, ``spare_44_17``)
     - 0

These are the figures after the scan ports were given the sample ports' budget in ``func``
(commit 1d5d807). The worst path is the unbuffered scan input of chain 0, which runs from the west
edge to a spare flop, and the next are the host bus inputs at +11.0 ps (``host_in[102]`` to
``u_host/north_stage[102]``). The worst register paths are the first multiply stage of each derotator, from a table register
(``u_table1/cosine[5]``) through a fanout of 20 to 40 to the partial-product adders, at +19.9 ps.
Detailed placement first failed with DPL-0036 on five repeaters that repair had put on long scan
nets across the macro row, up to 42 um from the nearest row. Its vertical reach is now 200 rows.

What is open
------------

* The placer pulls the tables, interpolators and derotators of all four lanes into the east halves
  of the two bands, while the plan keeps each lane beside its channel. A region per lane made the
  placer put cells over the macros (-454 ps), so it was dropped. Global routing must show whether
  the east clusters overflow.
* Hold is not judged before the clock tree. With ideal clocks, ``scan_in[7]`` reaches its first flop
  6.6 ps inside the hold window, since the scan inputs got no port buffer (port buffering runs before
  stitching gives them loads). ``test_mode`` and ``scan_en`` have no port buffer yet,
  because ``buffer_ports`` skips inputs under case analysis.
* The spare reach margin is only 0.1 um.
