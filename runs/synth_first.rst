First synthesis at TABLE_DEPTH 256
==================================

The first full synthesis of ``pnc`` ran in OpenROAD-flow-scripts with the settings of
``flow/config.mk`` (hierarchy kept, SS corner, LVT first with SLVT allowed, DFFHQx4 barred, empty
adder map, ``-noabc``), at commit ac40abd. It took 10 minutes on four threads.

.. code-block:: text

   Chip area for top module '\pnc': 28708.945180
     of which used for sequential elements: 2142.151920 (7.46%)
       50262 2.87E+04 cells
           8  2.2E+04   fakeram7_256x256
           1  343.985   fakeram7_128x64

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, macros and clock gates included
     - 50,262
   * - Flip-flops (DFFHQNx1, all with a scan twin)
     - 7,341, and 4 reset synchronizer flops (DFFASRHQNx1)
   * - Clock gates (ICGx1)
     - 60
   * - SLVT cells
     - 10,883 (21.7%)
   * - Standard-cell area
     - 6,349 um2
   * - Macro area
     - 22,344 um2

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
   * - ``pnc_derotator``, each of 4
     - 4,250
   * - ``pnc_buffer_lane``, each of 4
     - 2,969
   * - ``pnc_smoother``
     - 7,000
   * - ``pnc_rotation_table``, each of 4
     - 1,242
   * - ``pnc_interpolator``, each of 4
     - 1,075 to 1,148
   * - ``pnc_host_stages``
     - 1,536
   * - ``pnc_ptrs_ingest``
     - 1,153
   * - ``pnc_regs``
     - 917

The count at 256 entries is 50,262, 0.5% above the planned 50,000. Since a table of 128 or 512
entries moves the count by about 2,500 to 5,000 cells, 256 comes nearest and ``TABLE_DEPTH`` stays
at 256. The 128 and 512 entry variants were not synthesized.

The standard-cell area of 6,349 um2 exceeds the floorplan's minimum of 4,590 um2, so the macro row
fits a 52% core: (6,349 + 22,344) / 0.52 = 55,179 um2, or about 332 x 166 um at 2:1 before scan.
