Runs
====

Each row is one run of the flow that decided something. Figures are at SS with OCV derates and the
uncertainty. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - synth_first
     - ac40abd
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 6,349 um2, 50,262 cells
   * - place_first (unstitched)
     - f7380ad
     - detailed placement
     - +15.9 ps
     - 0
     - -
     - -
     - -
     - 6,878 um2 at floorplan, 52,398 cells
   * - place_first (stitched)
     - 1d5d807
     - detailed placement
     - +3.1 ps
     - 0
     - not judged (ideal clocks)
     - -
     - -
     - 7,367 um2 placed, 52,451 cells

   * - groute_first
     - this record's commit
     - global route
     - -17.2 ps
     - -240.3 ps
     - -83.5 ps (SS), -81.6 ps (FF)
     - 0
     - -
     - -

Records: ``synth_first.rst``, ``place_first.rst``, ``groute_first.rst``.
