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
     - 584847a
     - global route
     - -17.2 ps
     - -240.3 ps
     - -83.5 ps (SS), -81.6 ps (FF)
     - 0
     - -
     - -

   * - route_first (global route)
     - bec7248
     - global route
     - +10.0 ps
     - 0
     - -4.4 ps (SS), -6.5 ps (FF)
     - 0
     - -
     - -
   * - route_first (sign-off)
     - 80888c3
     - routed GDS, whole sign-off
     - -16.6 ps
     - -45.7 ps
     - -58.0 ps (SS), -30.2 ps (TT), -14.5 ps (FF)
     - 0
     - 0 router violations, DRC 255 markers (M6.W.2, V7.M7.EN.1)
     - 8,756 um2 routed (9,006 um2 with taps), 71,425 cells
   * - close_first (grid alone)
     - 1b53757
     - power grid, filled and streamed, ``drc`` only
     - -
     - -
     - -
     - -
     - 0 markers on two window sets
     - -
   * - close_first (global route)
     - 1b53757
     - global route
     - +9.3 ps
     - 0
     - +5.4 ps (SS), +5.0 ps (FF)
     - 0
     - -
     - 58,331 cells at the tree stage, 3,658 hold buffers
   * - close_first (routed, before the ECO)
     - 2c6c530
     - detailed route, sign-off ``slack``, ``clocks`` and ``electrical`` only
     - -2.2 ps
     - -4.0 ps
     - -7.8 ps (SS), -5.2 ps (TT), -11.9 ps (FF)
     - 0
     - 0 router violations
     - port registers 52.1 ps from the mean (over 47.1), 1 slew pin
   * - close_first (final, after the ECO stage)
     - 52d417e
     - routed GDS, whole sign-off (``clocks`` fails on clock pin slew)
     - passes (flow +10.6 ps)
     - 0
     - passes (SS, TT), -1.4 ps (FF, 1 endpoint)
     - 0
     - 0 router violations, LVS clean
     - 8,292 um2 of cells, 59,710 cells, 54.6% utilization
   * - close_first (second ECO round)
     - 03a14bc
     - routed GDS, sign-off ``slack``, ``clocks``, ``electrical``, ``routing``, ``lvs``
     - +10.6 ps
     - 0
     - +7.5 ps (FF), passes at every corner
     - 0
     - 0 router violations, LVS clean; ``drc`` not recorded
     - clock pin slew 159.5 ps on 37 pins

   * - clean_first
     - 268ef2f
     - sign-off (SIGNOFF PASS)
     - +10.8 ps
     - 0
     - +13.8 ps (SS), +4.0 ps (FF)
     - 0
     - none (258 rules)
     - 8,065.6 um2 (sign-off), 60,001 cells
   * - revisions_first
     - 4d97f3f to d4015b1
     - both revisions routed and signed off on the rebuilt base (SIGNOFF PASS each)
     - +10.7 ps (``pnc_eco1``), +5.4 ps (``pnc_eco2``)
     - 0
     - +4.0 ps (FF) each
     - 0
     - 0 router violations; DRC and LVS clean
     - 32 and 58 spare cells, 79 and 136 nets rerouted
   * - release_first
     - 0da0cbb
     - release 1.0: ``make signoff RELEASE=1`` from a clean checkout, SIGNOFF PASS at all three levels
     - +10.8, +10.7 and +5.4 ps (``pnc``, ``pnc_eco1``, ``pnc_eco2``)
     - 0
     - +4.0 ps (FF) at each level
     - 0
     - none (258 rules) at each level; XOR 0 of 33 layers per revision
     - 8,065.6 um2 (sign-off), 60,001 cells
   * - recover_first
     - 0817687 to ab14300
     - gated macro clocks and the balanced tree; ``pnc`` signed off (SIGNOFF PASS), both revisions
       routed on it (sign-off below in runs/recover_first.rst)
     - +11.9 ps (``pnc``)
     - 0
     - +14.5 ps (SS), +2.1 ps (FF)
     - 0
     - none (258 rules)
     - 7,848.7 um2 (sign-off), 57,530 cells; 61.14 mW
   * - recover_second
     - f71148b, 4c644d6
     - the base rebuilt with release 1.0's pins, both revisions on it, every level recorded by
       ``make signoff``; ``pnc_eco2``'s first route missed setup (-5.6 ps), fixed at 4c644d6
     - +21.8 ps at each level
     - 0
     - +17.9 ps (SS), +6.7 ps (FF)
     - 0
     - deck passed (258 rules on 126 of 630 windows; 47,969 markers in 18 rules that stock blocks
       break too are not judged)
     - 7,830.8 um2 (sign-off), 57,367 cells; 61.01 mW
   * - release_second
     - 99ba33c
     - release 1.1: ``make signoff RELEASE=1`` from a clean checkout, SIGNOFF PASS at all three levels
     - +21.8 ps at each level
     - 0
     - +6.7 ps (FF) at each level
     - 0
     - deck passed at each level (258 rules on 126 of 630 windows; 47,969 markers in 18 rules that
       stock blocks break too are not judged); XOR 0 of 33 layers per revision
     - 7,830.8 um2 (sign-off), 57,367 cells; 61.01 mW

   * - ports_first
     - 9fcc15e
     - five tree-stage trials of input-port hold sizing and macro gate placement on release 1.1's
       placement (runs/ports_first.rst)
     - +20.1 ps (tree stage)
     - 0
     - +16.1 ps (SS), +9.9 ps (FF), tree stage
     - -
     - -
     - 1,311 hold buffers at the tree stage (1,825 in release 1.1's)
   * - recover_third
     - 9fcc15e
     - the base rebuilt on ``ports_first``'s choices, both revisions on it, every level recorded by
       ``make signoff`` (SIGNOFF PASS at all three); not released
     - +21.1 ps at each level
     - 0
     - +20.9 ps (SS), +5.9 ps (FF)
     - 0
     - deck passed at each level; XOR 0 of 33 layers per revision
     - 7,824.8 um2 (sign-off), 57,239 cells; 60.86 mW; 2,331 hold buffers
   * - ports_second
     - 9fcc15e with flow/settings.tcl and flow/tree_balance.tcl as at 99ba33c
     - the base alone through routing in a clone, ``pnc`` signed off (SIGNOFF PASS, no record);
       skew 60.9 ps misses 50 (runs/recover_third.rst)
     - +21.1 ps
     - 0
     - +19.4 ps (SS), +8.8 ps (FF)
     - 0
     - deck passed
     - 7,805.5 um2 (sign-off), 57,029 cells; 60.87 mW; 2,119 hold buffers
   * - resets_first, build 1
     - b0838a5
     - final database and views; ``clk`` skew 65.4 ps at SS extracted, over 50, so not signed off
       (runs/resets_first.rst)
     - +24.7 ps
     - 0
     - +9.4 ps (SS), +3.9 ps (FF)
     - -
     - not run
     - 7,809.3 um2 without taps and fill (own count), 57,091 cells
   * - resets_first, build 2
     - cb12334
     - first ECO round: skew 54.5 ps routed; second round stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - resets_first, build 3
     - 02f87d2
     - second ECO round: skew 94.5 ps routed; stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - resets_first, build 4
     - 8e63979
     - second ECO round: skew 61.6 ps routed, hold -7.6 ps at FF; stopped before the clean-up
     - -
     - -
     - -
     - -
     - -
     - -
   * - resets_second
     - 8aeb800, 4ee2f0c
     - the base on the reset copies with a second ECO round that only delays what is early (skew
       47.4 ps at SS), both revisions on it, every level recorded by ``make signoff`` (SIGNOFF PASS
       at all three, ``pnc_eco2`` after its remapping)
     - +24.8 ps at each level
     - 0
     - +16.0 ps (SS), +5.1 ps (FF); ``pnc_eco2`` +4.8 ps (FF)
     - 0
     - deck passed at each level; XOR 0 of 33 layers per revision
     - 7,818.8 um2 (sign-off), 57,069 cells; 60.77 mW; 2,215 hold buffers

   * - release_third
     - 7c9ec81
     - release 1.2: ``make signoff RELEASE=1`` from a clean checkout, SIGNOFF PASS at ``pnc``,
       ``pnc_eco1`` and ``pnc_eco2`` (29, 30, 30 passed, ``record`` equal at each level)
     - +24.8 ps at each level
     - 0
     - +16.0 ps (SS), +5.1 ps (FF); ``pnc_eco2`` +4.8 ps (FF)
     - 0
     - deck passed at each level; XOR 0 of 33 layers per revision
     - equal to ``resets_second``
Records: ``synth_first.rst``, ``place_first.rst``, ``groute_first.rst``, ``route_first.rst``,
``close_first.rst``, ``clean_first.rst``, ``revisions_first.rst``, ``release_first.rst``, ``recover_first.rst``,
``recover_second.rst``, ``release_second.rst``, ``ports_first.rst``, ``recover_third.rst``,
``resets_first.rst``, ``resets_second.rst``, ``release_third.rst``.
