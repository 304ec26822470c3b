First clock tree and global route
=================================

The clock tree stage (``flow/cts.tcl``) and global route (``flow/route.tcl``) ran on the placed
database of commit 1d5d807. Figures are from the stage scripts' own reports with estimated
parasitics, at SS and FF with the OCV derates and the uncertainty.

Clock tree
----------

The nine SRAM clock pins were taken off the net before the tree was built and hung one buffer level
above the nearest leaf of the ungated register tree afterwards. The root buffer stands in the north
band above the spare column between lanes 1 and 2. The ``clk`` port sits on the west edge of the
south band, so three BUFx16f repeaters carry the clock east and one long hop takes it north over the
macro row, which costs about 110 ps of insertion.

.. code-block:: text

   pnc: 57 delay buffers ahead of 60 clock gates
   pnc: aclk delayed by 22 buffers of 23.8 ps, 2.3 ps behind clk at the slow corner (532.9 before)
   pnc: 5_cts clk slow latency min 585.3 mean 602.6 max 657.2 ps, skew 71.9 ps, 983 port registers within 40.5 ps (4.3% of the period, ...)
   pnc: hold repair stopped: RSZ-0060
   pnc: 5_cts slow setup WNS 20.2 ps TNS 0.0 ps, hold WNS -87.6 ps

Without the buffers ahead of the clock gates the gated registers arrived about 100 ps early, and the
skew was 134 ps with the port registers 6.2% of the period from their mean. The buffers brought these
to 72 ps and 4.3%.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              936584        181674           19.40%             0 /  0 /  0
   M3             1213742        198175           16.33%             0 /  0 /  0
   M4              940453        104615           11.12%             0 /  0 /  0
   M5             1142164         85845            7.52%             0 /  0 /  0
   M6              929434         15541            1.67%             0 /  0 /  0
   M7             1070726           396            0.04%             0 /  0 /  0
   pnc: 6_groute slow setup WNS -17.2 ps TNS -240.3 ps, hold WNS -83.5 ps
   pnc: 6_groute fast setup WNS 234.0 ps TNS 0.0 ps, hold WNS -81.6 ps

.. image:: groute_first_congestion.png

Global routing has no overflow on any layer. Demand sits in the east halves of the two bands and in
the pin channels, where the placer put the lanes' logic, but it stays well inside the resources.

Diagnosis and next fixes
------------------------

* Hold fails by about 80 ps at both corners. Of 5,283 failing endpoints most are scan inputs, where
  a QN drives the next SI with almost no logic delay against about 70 ps of skew in the register
  tree. Hold repair stopped at its 10% buffer cap after 6,269 buffers, and an uncapped trial used
  about 12,500 and still failed. The skew must come down first: tighter leaf clustering, and the
  tree buffers that legalization pushed up to 36 um out of the macro row.
* The ``clk`` port should move to the north edge over the middle of the die, beside the root, to
  remove the 110 ps feed.
* ``scan_en`` drives 7,488 scan enables with no buffer tree.
* Setup misses by 17.2 ps at SS on ``u_axil/request_write`` to the clock gate of ``STATUS``, an
  ``aclk`` to ``clk`` path into a gate enable that the delay buffers ahead of the gate made tighter,
  then on interpolator to derotator paths at -12 to -15 ps.
* Detailed routing, antenna repair, fill and GDS were not started, because hold is not near closure.
