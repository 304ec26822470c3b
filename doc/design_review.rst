Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and
who worked concrete cases through it. A second reading of the plan added R14 to R16. Each finding
below was shown by a failing case. The fix is now in the specification, and the last column names the
bench run or flow run that covers it. Bench runs are the ``+test=`` runs of ``tb/pnc_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A long-prefix symbol (1,608 samples) among ``k+1`` to ``k+3`` moved the centres, the slope
       divisor and the estimator deadline, and the plan used 1,096 for all three
     - serious
     - ``s_axis_tuser[1]`` marks the long prefix, the marks travel in the buffer word, the centre
       lies at prefix + 512 - A, the slope uses 1/1,096 or 1/1,608 by the next symbol's length, and
       the specification states the estimator latency for each case
     - bench run ``long_prefix``
   * - R2
     - Change 1 needs the quality bits of the two symbols that a slope spans, which were already
       overwritten when the slope was formed
     - serious
     - each forward-state word stores its measurement's quality bit, and each lane registers the two
       bits beside its slope load (``SLOPE_QUALITY``)
     - bench runs ``measurements`` and ``history`` (stored bits and ``SLOPE_QUALITY``), and the
       ``quality`` run on the patched RTL of ``pnc_eco1`` (``make eco1-bench``, in CI); on the routed
       revisions of run ``revisions_first`` (flow/eco1.tcl and flow/eco2.tcl on the rebuilt base),
       sign-off's ``equiv`` proved ``pnc_eco1`` (change 1 alone, 32 spare cells) and ``pnc_eco2``
       (changes 1 and 2) equal to their patched RTL, 6 of 6 items each, and the whole sign-off of
       each passed (SIGNOFF PASS); the release run repeats both (runs/release_first.rst)
   * - R3
     - A status bit set on "next phase not ready" fires in normal operation whenever a measurement
       is still on its way
     - serious
     - change 2 taps each lane's hold net (a centre reached with its entry missing), which is a net
       of its own in the base
     - base: the hold net is kept in synthesis; the ``late_phase`` run on the patched RTL of
       ``pnc_eco2`` (``make eco2-bench``, in CI), with a late measurement that sets the bit and an
       on-time one at the latest legal time that leaves it clear; the routed ``pnc_eco2``, which
       sets the flag from ``hold[3:0]``, is proven equal to that RTL and signed off (see R2)
   * - R4
     - A synchronous reset gave no clock edge to registers behind a closed clock gate
     - serious
     - every gate's enable is its function enable OR the domain's synchronized reset
     - bench run ``reset_both`` from a random state; the sign-off gate-level runs from random starts
   * - R5
     - A window-advance write inside a symbol skipped or doubled that symbol's centre
     - serious
     - the lanes read the window advance and the ingest reads ``TAG_OFFSET`` through shadows loaded
       at a symbol start; an AXI reset leaves configuration alone
     - bench run ``config``
   * - R6
     - A history read waiting across a reset never answered, or answered a later read with stale
       data
     - serious
     - either reset drops a waiting read, a core reset answers it with SLVERR, and a response with no
       read outstanding is discarded
     - bench run ``reset_transfer``
   * - R7
     - Points inside the macro row lay up to 42 um from any standard-cell row, beyond the 20 um spare
       reach
     - serious
     - a spare column about 2 um wide at each seam between pairs and at both row ends
     - the floorplan check script over the placed database
   * - R8
     - At 6,000 um2 of cells the 52% core was too narrow for the macro row with wide channels
     - serious
     - the specification states the row width (324 um at 12 um channels) and the least cell area
       (4,590 um2), checked at the first synthesis
     - the first synthesis's area record in runs/
   * - R9
     - Tagging by "arrives during the next symbol" left the FFT and estimator about 77 cycles
     - serious
     - tagging is offset by the ``TAG_OFFSET`` register, 0 to 1,023 samples
     - bench runs ``workload`` (offset 256) and ``config``
   * - R10
     - At 100% valid input a read at residue 11 delivered the word one cycle after its first sample
       was due
     - minor
     - the read is issued two beats ahead, at write-pointer residue 6, into a read word register
       that the serializer takes whole
     - bench run ``full_valid``
   * - R11
     - Spare groups of 1 um2 gave only 0.8% of cell area, and the kit has no 2-to-1 mux
     - minor
     - about 75 groups of about 1.6 um2, with AO22 in place of the mux
     - the spare-cell stage's area figure
   * - R12
     - A change-2 flop on an ``aclk`` leaf misses one-cycle ``clk`` events
     - minor
     - each spare group's flop sits on a ``clk`` leaf in a ``clk`` chain, and a set wins over a clear
     - the floorplan check script (spare flop clocks) and the ``late_phase`` run of ``pnc_eco2``, whose
       set and clear in one cycle leave the bit set; on the respin, flow/eco2.tcl takes only a
       spare flop whose clock comes from the ``clk`` port through buffers alone, nearest the hold
       and clear drivers, and chose ``spare_80_17`` on the leaf ``clknet_leaf_99_clk_trunk7466_regs``
       in run ``revisions_first``; sign-off's ``frozen`` check of that routed ``pnc_eco2`` holds the
       clock tree to the base's (11 of 11 items), its ``clocks`` check passes (16 of 16), and
       ``make eco2-scan`` shifts through all 8 chains of that revision
   * - R13
     - The core centre, planned as the clock root, lies inside a buffer macro
     - minor
     - the root sits in the north band right below the ``clk`` and ``aclk`` pins, which stand on the
       north edge above the middle spare column
     - the clock tree stage's report and the sign-off ``clocks`` check of run ``close_first``
   * - R14
     - With the window advance at 0 and ``TAG_OFFSET`` at 600, a missing measurement of ``k+3`` was
       noticed only at its window close (sample 6,080 from the start of ``k``), after output centre
       ``k`` (6,064), so the lane held a stale slope for a whole symbol
     - serious
     - a deadline at position ``c(k) - 200`` of output symbol ``k`` processes symbol ``k+3`` with
       predictions, and later measurements are dropped as late
     - bench run ``measurements``
   * - R15
     - All four measurements of a symbol arriving in consecutive cycles while the smoother owned the
       single-port history macro overwrote each other in the capture register
     - serious
     - the ingest has the first claim on the macro and writes each arrival at once, and the smoother
       stalls for it within its 160-cycle budget
     - bench run ``measurements``
   * - R16
     - With a 300-sample estimator latency, entry ``k`` arrived before centre ``k-1`` had used its own
       entry and replaced it, so every symbol was rotated with the next symbol's phase
     - serious
     - each lane keeps two entries chosen by bit 0 of the symbol number and loads at centre ``k`` only
       the entry that carries ``k``
     - bench runs ``full_valid`` and ``long_prefix`` (short estimator latency)

Review of the changed plan
--------------------------

The closure work changed the pin plan, the clock structure, the power grid and the placement of the
AXI4-Lite response registers. The changed plan and its scripts were reviewed in the same way by a
reader who had no part in them. It found the faults below and no fault in the fixed outline, the pin
positions, the grid's via stacks and strap widths, the scan reordering, the hold cells and the spare
rows.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The step that moves tree buffers off the macros chose the macro again by x alone, and the
       history macro shares x with the lane 3 east macro, so a buffer over the lane 3 macro with its
       loads near y = 20 um could go to the north band (94 um more wire, about 21 ps)
     - serious
     - the move keeps the obstacle that the buffer overlaps
     - the clock tree stage of run ``close_first`` (moved buffers and skew)
   * - R18
     - A tree buffer in a fenced spare column overlapped no macro, so it was left for the legalizer,
       which moves it up to 44 um; moved buffers only went up or down
     - minor
     - spare columns count as obstacles, and each buffer goes to whichever band edge or free row
       beside the obstacle lies nearest the centre of its loads
     - the clock tree stage of run ``close_first``
   * - R19
     - The documents called the clock pins side by side (a host pin stands between them), gave 2 um
       end columns (4.5 um in the fixed outline), and placed the register block at the west end
     - minor
     - the specification and integration notes now give the pin positions, column widths and the
       placement of ``u_regs`` and its response registers
     - the floorplan stage's pin report and ``make check-layout``

Review of the gated macro clocks and the balanced tree
------------------------------------------------------

Gating the macro clocks and balancing the tree across the gates changed the clocking, floorplan and
power parts of the plan, so the changed plan was reviewed again by a reader who had no part in it,
with the requirements, the specification's changed sections and the scripts. The reader worked
each case on the tree-stage and routed databases of run ``recover_first``. Cases that showed no
fault are the gate enable's setup at SS (481.6 ps lanes, 140.5 ps history macro, routed) and hold at
FF (82.8 ps), glitches on the enable (it changes only while the gate's latch is closed), lost or
doubled accesses (the enable is the ``ce_in`` net), macro input setup (558.9 ps) and the read path
(586.3 ps setup, 101.3 ps hold), the held macro output (every reader captures once, the cycle after
its read), scan (``scan_en`` opens the gates and no macro output reaches a chain in shift), the
spare flops (all on ungated ``clk`` leaves, so change 2 still finds its flop), the reference
register (the flow's choice is within 1.43 ps of sign-off's) and the power figures (1.8 mW of macro
clock power gated).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - A macro's ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in[252]`` come from the lane's ungated
       address, write, read and long-mark registers, not from the gather slots, and on the routed
       wires the macro clock led ``u_lane3/local_address[8]`` by only 4.4 ps, so four macros missed
       input hold at FF by up to 1.5 ps where the tree stage had shown 10.7 ps or more
     - serious
     - the ECO rounds repair them on the extracted wires (26 hold buffers before macro inputs in run
       ``recover_first`` and 92 in run ``recover_second``, from 2,196 in release 1.0). Run
       ``recover_third`` reads each gate again on every pass and raises its target to 20 ps: no
       buffer before a macro input. Its record counts 253 hold cells after macro outputs by a
       script run by hand; on the first build of run ``resets_first``, with the same placement of
       the gates, no hold cell is fed by a macro and the read paths keep +86.5 ps of hold at FF
       (92.5 to 135.7 ps at the tree stage), so that count is not confirmed
     - ``make hold-report`` on the final databases of runs ``recover_first``, ``recover_second``
       and ``recover_third`` (runs/recover_third.rst); the hold cells traced by hand and
       ``make sta-extracted`` in run ``resets_first`` (runs/resets_first.rst); sign-off's hold
       check
   * - R21
     - The tree stage measured 36.6 ps of skew on placement estimates, but the sparse gate trees came
       out late on their routed wires (lane 2's slots 54 ps after the mean) and the skew read
       82.3 ps at SS extracted, with nothing after the tree stage to balance it
     - serious
     - the first ECO round balances subtrees again on the extracted wires with the gated registers
       counted (both rounds did up to run ``resets_first``); the skew fell to 67.2 and 53.8 ps in run ``recover_first``, and to 62.7 and 48.2 ps
       in run ``recover_second`` (within the 50 ps, not the 40 ps aimed at). On the base with the
       reset copies the first round also balances the gate trees and register leaves (54.5 ps in
       run ``resets_first``), and the second only delays what is early: 47.4 ps at SS in run
       ``resets_second``, 54.0 ps at FF
     - the ECO rounds of runs ``recover_first``, ``recover_second``, ``resets_first`` and
       ``resets_second`` (runs/recover_first.rst, runs/recover_second.rst, runs/resets_first.rst,
       runs/resets_second.rst); sign-off's ``clock_skew_ns`` (the worst corner); the 40 ps aimed at
       is open
   * - R22
     - R4's rule that every gate's enable includes the synchronized reset does not hold for the macro
       gates, which need no reset since every access source is reset
     - minor
     - the specification states the macro gates' enable as the access enable alone
     - bench run ``reset_core`` on the changed RTL

Reset assertion across the clock domains
----------------------------------------

R23 was found by reading the RTL against the interface description's "Resets" with each reset
falling at every phase of the other clock. Its failing case is repeated on the design before the
fix by ``make reset-timing-bad``: with ``rst_n`` falling within about 460 ps before the ``aclk``
edge that issues or answers a request, the read is answered twice or with the previous read's
data.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - Each synchronized reset is asserted asynchronously, and the ``clk`` domain's reset reached
       ``aclk`` registers of the AXI4-Lite side (``rvalid``, the response code and data, ``busy``,
       the request toggle) and the ``aclk`` domain's reset reached ``clk`` registers and gate
       enables of the register block, with nothing timing the phase at which it met the other
       clock: a read waiting when ``rst_n`` fell could be answered OKAY with stale data or twice,
       and an AXI reset could land a ``TAG_OFFSET`` write in part
     - serious
     - each synchronized reset drives a two-flop registered copy in its own domain, which the
       register block, both ends of the request handshake and the AXI side's SLVERR decision take
       on timed paths; the direct resets reach only registers of their own domain that they clear,
       and the clock gates in front of registers without reset
     - ``make reset-timing`` (each reset's loads on delays within its 470 ps bound, falls swept in
       10 ps steps, each register-block gate enable held to the ICGx1's 50 ps setup before a
       ``clk`` edge), which fails on the design before the change in its ``rst_n`` runs and, by
       the enable check alone, in its ``aresetn`` runs (``make reset-timing-bad``: 283 of 3,765
       trials, 15 of them ``aresetn``); bench runs ``reset_core``, ``reset_axi`` and ``reset_transfer``; sign-off of
       the three levels on the changed RTL in run ``resets_second`` (crossings, constraints, bench
       on the netlists)
