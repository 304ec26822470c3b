Pinnerel-PNC specification
==========================

The block removes the common phase error of four receive subarrays from their time-domain samples
before the FFT. Samples arrive on the west edge, one complex 10-bit sample per subarray per core
cycle with 92.5% of cycles valid. Each subarray's samples are held for exactly five nominal OFDM
symbols (5,480 samples) in a pair of SRAMs. While they wait, the PTRS estimator returns one phase
measurement per symbol and subarray on the east edge. A fixed-lag smoother shared by the four
subarrays turns the measurements into smoothed phases at the symbol centres. Each lane interpolates a
phase for every sample, looks up cos and sin in its quarter-wave table and rotates the delayed sample
by one complex multiply, rounded once to 12-bit I/Q. The results leave on the east edge towards the
FFTs. Two register stages carry the transmit precoder's 384-bit bus from the north edge to the south
edge, across the sample flow.

The ports and registers are specified in the interface description. This document gives the
function, the arithmetic, the clocking and the floorplan that the implementation follows.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core clock ``clk``
     - 1.0625 GHz, period 941.18 ps
   * - AXI4-Lite clock ``aclk``
     - 531.25 MHz, period 1,882.36 ps, ``clk`` divided by two at the chip top, rising edges aligned
   * - Scan shift clock
     - 100 MHz on both clock ports
   * - Sample rate
     - 983.04 Msps per subarray, 92.52% of core cycles, 1,184.6 cycles per nominal symbol
   * - Symbol
     - 1,096 samples (72 of cyclic prefix, then 1,024), or 1,608 with the long prefix of 584
       samples that starts each half subframe
   * - Buffer
     - 512 words of 12 samples (6,144 samples) per subarray, in two 256x256 macros
   * - Delay
     - 5,480 samples plus D cycles, D fixed and at most 24
   * - ``TABLE_DEPTH``
     - quarter-wave entries per table: 128, 256 or 512 (256 planned)
   * - History
     - one 128x64 macro: 16 symbols x 4 subarrays x 2 words

Symbols are numbered from 0 at the first symbol start accepted after a core reset. Sample indices
count accepted input beats from 0 at that same beat. ``S(j)`` is the index of the first sample of
input symbol ``j`` and ``P(j)`` its prefix length, 584 when the symbol has the long prefix and 72
otherwise.

Sample stream
-------------

Input framing
~~~~~~~~~~~~~

A beat is a cycle with ``s_axis_tvalid`` high. Beats with ``s_axis_tvalid`` low carry nothing and
are ignored. ``s_axis_tuser[0]`` marks the first sample of a symbol (the first prefix sample) and
``s_axis_tuser[1]``, valid only together with ``s_axis_tuser[0]``, marks a symbol with the long
prefix. The block ignores bit 1 on a beat without bit 0, and ``m_axis_tuser[1]`` is 0 for that
sample. After a core reset the block drops every beat until the first beat that has
``s_axis_tuser[0]`` set. That beat is sample 0 of symbol 0, and from then on every beat is accepted.

The block follows the start marks as given. It does not check symbol lengths, so the source must
mark starts exactly 1,096 or 1,608 samples apart. Note that the tagging window and the centre of a
symbol assume those lengths.

Delay
~~~~~

Input sample ``m`` leaves the block exactly D cycles after the beat that carries input sample
``m + 5480``. The output therefore repeats the input's valid pattern D cycles later, and the first
output beat, sample 0, follows the beat of input sample 5,480. ``m_axis_tvalid`` is low until then and
low while the core is in reset. ``m_axis_tuser`` carries the start and long-prefix marks of the
output sample. The output has no back-pressure.

The latency from a sample's input to its output is five nominal symbol periods plus D cycles when the
input runs at the nominal rate, because the delay counts samples. D is the same for every sample and
every lane, and the testbench's workload run measures it.

Buffer schedule
~~~~~~~~~~~~~~~

Each lane gathers 12 samples into one 256-bit word. Input sample ``n`` belongs to word
``(n div 12) mod 512`` and slot ``n mod 12``. Words 0 to 255 lie in the low macro of the lane and
words 256 to 511 in the high macro. The four lanes are sample-aligned, so one word address serves all
eight buffer macros.

.. list-table:: Buffer word
   :header-rows: 1

   * - Bits
     - Content
   * - ``20i+9 : 20i``
     - I of slot ``i`` (0 to 11)
   * - ``20i+19 : 20i+10``
     - Q of slot ``i``
   * - ``240+i``
     - slot ``i`` starts a symbol
   * - 252
     - the symbol that starts in this word has the long prefix
   * - 255 : 253
     - zero

A word is written in the beat of the first sample of the next word, that is the beat of sample
``n`` with ``n mod 12 = 0``, and it holds the 12 samples before it. The word that holds output samples
``12r`` to ``12r+11`` is read in the beat of input sample ``n = 12r + 5478``, two beats before the
first of its samples is due at the read side. Since 5,478 mod 12 = 6, writes happen at beats with
``n mod 12 = 0`` and reads at beats with ``n mod 12 = 6``, so a single-port macro never sees two
accesses in one cycle, whatever the valid pattern. A word is read 5,466 samples after it is written
and overwritten 6,144 samples after, so every read finds the data it expects.

The macro's data appears in the cycle after its address. It is captured in the read word register,
and the serializer takes the whole word when the word's first sample is due. This two-register
scheme keeps the schedule fixed for any gap between beats.

Tracking
--------

Measurements
~~~~~~~~~~~~

A PTRS measurement is one cycle with ``ptrs_valid`` high. It carries the phase of the subarray's
common phase error in turns (``ptrs_phase``, two's complement, LSB 2^-16 turn), a quality bit and the
subarray index. It has no symbol number, so the block tags it by its arrival time.

The tag boundary ``b(j)`` is the beat of input sample ``S(j+1) + TAG_OFFSET``, where ``TAG_OFFSET``
is the value loaded into its shadow at the beat of ``S(j+1)``. A measurement that arrives after
``b(j)`` and up to ``b(j+1)`` belongs to symbol ``j``. A measurement that arrives within two cycles of
a boundary may be tagged with either symbol. The estimator latency E counts samples from ``S(j+1)``,
so the measurement of symbol ``j`` arrives at the beat of sample ``S(j+1) + E``. ``TAG_OFFSET`` is
set at least three samples below the estimator's shortest latency, from 0 to 1,023 samples.

A measurement is dropped and counted in ``LATE_COUNT`` when it arrives before ``b(0)`` or when its
symbol has already been processed. A second measurement for the same symbol and subarray is dropped
and counted in ``DUPLICATE_COUNT``. Every accepted measurement with its quality bit low is counted in
``LOW_QUALITY_COUNT``, and in this revision it is used like any other.

Accepted measurements are written to the history macro at once. The ingest has the first claim on
the macro, so each arrival takes one write cycle and none can be lost, even with all four subarrays
arriving in consecutive cycles.

Processing order
~~~~~~~~~~~~~~~~

Symbols are processed strictly in order. The next symbol ``p`` is processed at the earliest of:

1. the measurements of all four subarrays for ``p`` are accepted;
2. its window closes at ``b(p+1)``;
3. its deadline: the read side reaches position ``c(p-3) - 200`` of output symbol ``p-3`` (for
   ``p`` at least 3), where ``c`` is the centre position defined below.

At the ports, the deadline of output symbol ``k`` is the beat of input sample
``S(k) + 5,480 + c(k) - 200``. A measurement that arrives up to three cycles after that beat is
used, and one that arrives later is late.

On the deadline of output symbol ``k``, every symbol up to ``k+3`` that has not yet been processed is
processed in turn. A symbol is closed at the first of these events, even while the smoother is still
busy with an earlier symbol, and a measurement that arrives for it later is late, a repeat included.
After the fourth measurement this holds from the second cycle on, and a repeat in the next cycle is
a duplicate. Each subarray without a measurement is run as a prediction and counted in
``MISSING_COUNT``.

The smoother finishes all four subarrays of one symbol within 160 cycles of its start, stalls for the
ingest included. The deadline therefore delivers every centre's phase and slope before the centre is
read, even at 100% valid input, and a missing measurement is replaced by its prediction instead of
holding a stale slope.

For the measurement of symbol ``k+3`` to be used by output centre ``k``, it must arrive before the
deadline. With the estimator latency E (see "Measurements") and the window advance A, that holds
when E is at most 1,480 - A samples, or 968 - A samples when a long-prefix symbol lies among ``k+1``
to ``k+3``. ``TAG_OFFSET`` must be at least three below E.

Forward filter
~~~~~~~~~~~~~~

Phases are 24-bit two's complement words in turns (LSB 2^-24 turn), so wrapping is free. The rate
``w`` is in turns per symbol with the same LSB. Each subarray has a forward state ``(t, w)``, which a
steady-state alpha-beta filter updates once per symbol:

::

   z    = ptrs_phase * 2^8
   tp   = t + w
   e    = z - tp                            (24-bit wrap)
   t'   = tp + rnd(e, 2)                    (alpha = 1/4)
   w'   = w  + rnd(e, 5)                    (beta = 1/32)

   rnd(x, s) = floor((x + 2^(s-1)) / 2^s)

Without a measurement, ``t' = tp`` and ``w' = w``. A subarray's state is uninitialised after reset.
Its first measurement sets ``t = z`` and ``w = 0`` directly. Until then a prediction leaves the state
at zero.

The gains are the steady-state Kalman gains of a phase random walk plus a rate random walk, the usual
model of oscillator phase noise. With the measurement noise as unit, the process noise is
``Q = diag(5/480, 1/768)`` and the prior covariance is ``[[1/3, 1/24], [1/24, 3/256]]``, which gives
exactly alpha = 1/4 and beta = 1/32. The loop matrix ``[[3/4, 3/4], [-1/32, 31/32]]`` has its poles
at radius 0.866.

Each forward state is stored in the history macro with the measurement's quality bit (1 for a
prediction) and whether a measurement was used.

Backward pass and slope
~~~~~~~~~~~~~~~~~~~~~~~

The smoothed phase of symbol ``k`` uses the forward states ``x0``, ``x1`` and ``x2`` of ``k``,
``k+1`` and ``k+2``, with the fixed steady-state smoother gain ``G`` in Q12:

::

   G    = [[3763, -2458], [102, 3277]] / 4096
   d1t  = x2.t - x1.t - x1.w               d1w = x2.w - x1.w
   s1t  = x1.t + rnd(G11*d1t + G12*d1w, 12)
   s1w  = x1.w + rnd(G21*d1t + G22*d1w, 12)
   d0t  = s1t - x0.t - x0.w                d0w = s1w - x0.w
   PHI(k) = x0.t + rnd(G11*d0t + G12*d0w, 12)

All differences wrap to 24-bit two's complement before they are multiplied. The exact gain is
``[[0.91875, -0.6], [0.025, 0.8]]``, and the quantised ``G`` defines the filter that the block
implements.

The processing of symbol ``j`` updates the forward state of ``j``, forms ``PHI(j-2)`` (for ``j`` at
least 2), and then the slope of centre ``k = j-3`` (for ``j`` at least 3):

::

   dphi     = PHI(k+1) - PHI(k)             (24-bit wrap)
   slope(k) = rnd(dphi * R, 24)             R = 15308 (2^24/1096) or 10434 (2^24/1608)

``R`` follows the length of symbol ``k+1``, which is the distance between the centres of ``k`` and
``k+1``. The slope is a 16-bit two's complement word with an LSB of 2^-24 turn per sample. Since
``dphi`` is at most 2^23 in magnitude, the slope never exceeds 7,654 and needs no saturation.
The smoother then sends the lane of that subarray an entry with the symbol number ``k mod 16``, the
phase ``PHI(k)``, ``slope(k)`` and the quality bits of symbols ``k`` and ``k+1``.

Word lengths
~~~~~~~~~~~~

The word lengths follow the worst-case error analysis of "Towards Arithmetic-Centered Filter
Design" (section II, the error model of its Fig. 4 and the worst-case peak gain) and of the slides
"Hardware LTI filters computing just right" (the worst-case peak gain definition). Each ``rnd`` adds
an error of at most half an LSB. The two forward roundings are fed back through the loop matrix, and
the worst-case peak gain from them to ``PHI`` through the forward loop and the backward combination is
4.86 and 15.32. The two backward roundings reach ``PHI`` through the first row of ``G``
(0.919 + 0.600), and the last rounding reaches it directly. The bound is therefore

::

   |PHI error| <= (4.86 + 15.32 + 0.919 + 0.600 + 1) * 2^-25 turn = 22.70 * 2^-25 turn = 2^-20.50 turn

The bound assumes a measurement in every symbol. A prediction adds the rate's error, whose
worst-case peak gain is 9.70, to the phase without damping, so each prediction in a row raises the
bound by up to 9.70 x 2^-25 turn, and 2^-17 turn holds for up to 24 in a row.

The measurement's own resolution is 2^-16 turn. A bound of half its LSB (2^-17 turn) needs an LSB of
2^-21, and the block uses 2^-24 so that the smoother's words equal the phase accumulator's with no
conversion, leaving 3.50 bits of margin. The reference model recomputes these gains from the
impulse responses and prints them.

Interpolation
~~~~~~~~~~~~~

Each lane counts the position ``q`` of its output samples from 0 at each symbol start. The centre of
output symbol ``k`` lies at ``c(k) = P(k) + 512 - A``, where ``A`` is the window advance (0 to 72)
loaded into the lane's shadow at the symbol's first sample. Adjacent centres are therefore 1,024 plus
the next symbol's prefix apart.

Each lane keeps two entries from the smoother, chosen by bit 0 of the symbol number, since at most
the entries of two consecutive centres are waiting. A new entry replaces an older one with the same
bit 0. At every output beat the lane updates its 24-bit phase accumulator:

.. list-table::
   :header-rows: 1

   * - Beat
     - Accumulator
     - Slope
   * - centre of ``k``, entry ``k`` present
     - ``PHI(k)``
     - ``slope(k)``, and the entry is freed
   * - centre of ``k``, entry missing (hold)
     - accumulator + slope
     - unchanged
   * - any other
     - accumulator + slope
     - unchanged

The beat uses the accumulator's new value. After reset the accumulator and the slope are zero, so
the samples of output symbol 0 ahead of its centre are rotated by a phase of zero. The hold condition
(a centre with its entry missing) is a net of its own in every lane. With the deadline above it does
not occur in normal operation.

The lane also registers the two quality bits of its last loaded entry, which the ``SLOPE_QUALITY``
register reports. The read side of lane 0 signals the deadline of each output symbol at position
``c(k) - 200``.

Rotation
~~~~~~~~

The top two accumulator bits are the quadrant ``u``, and the next log2(``TABLE_DEPTH``) bits are the
index ``i``. The table of each lane stores 12-bit unsigned magnitudes at the middle of each step,

::

   C[i] = floor(4095 * cos(2 pi (i + 0.5) / (4 * TABLE_DEPTH)) + 0.5)
   S[i] = floor(4095 * sin(2 pi (i + 0.5) / (4 * TABLE_DEPTH)) + 0.5)

and the quadrant sets signs and swaps:

.. list-table::
   :header-rows: 1

   * - ``u``
     - cos value ``c``
     - sin value ``s``
   * - 0
     - ``C[i]``
     - ``S[i]``
   * - 1
     - ``-S[i]``
     - ``C[i]``
   * - 2
     - ``-C[i]``
     - ``-S[i]``
   * - 3
     - ``S[i]``
     - ``-C[i]``

The derotator multiplies the sample by ``exp(-j 2 pi phase)``. It forms the four products exactly,
adds them exactly and rounds once:

::

   I_out = rnd(I * c + Q * s, 11)
   Q_out = rnd(Q * c - I * s, 11)

The output is 12-bit two's complement with one fraction bit, so its LSB is half an input LSB. A
10-bit input has a magnitude of at most 724.1 input LSB, and the result stays below 1,449 output
LSB, so it never overflows.

Error budget of the output
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst-case error of one output component against an exact rotation by the accumulator's phase,
in output LSB, for a full-scale input (724.1 input LSB):

.. list-table::
   :header-rows: 1

   * - Source
     - 128 entries
     - 256 entries
     - 512 entries
   * - Phase step of the table (half a step, midpoint entries)
     - 8.89
     - 4.44
     - 2.22
   * - Rounding of the table entries (1/2 in 4095)
     - 0.25
     - 0.25
     - 0.25
   * - Table scale 4095/4096
     - 0.35
     - 0.35
     - 0.35
   * - Smoother rounding and slope accumulation over 1,608 samples
     - 0.44
     - 0.44
     - 0.44
   * - Output rounding
     - 0.50
     - 0.50
     - 0.50
   * - Total
     - 10.43
     - 5.99
     - 3.77

The smoother row assumes a measurement in every symbol, like the ``PHI`` bound in "Word lengths",
and grows with predictions in a row as given there. The rounding of the slope constants ``R`` is
left out of the table. It adds at most 0.18 output LSB,
and only at phase steps near half a turn per symbol, far beyond any phase noise. The table step
dominates, which is why the table depth sets the size of the block. The reference
model prints this table for the configured depth.

Pipeline
--------

The lanes are pipelined for the 941.18 ps core clock. The per-lane phase accumulator is a one-cycle
loop of a 24-bit add and a load select. It drives only itself and a copy register, and the copy
feeds the table. The table and the multiply take two cycles each. Lanes whose channel is far from
the west or east edge get pipeline registers on the way, and every lane gets the same depth, so D is
the same for all four lanes. The implementation's D is measured by the testbench's workload run.

Clocks, resets and test
-----------------------

``clk`` and ``aclk`` are both ports and are timed as synchronous clocks. The ``aclk`` domain holds
only the AXI4-Lite protocol logic and its holding registers. Configuration, status, counters and the
history read path live in the ``clk`` domain. Requests cross from ``aclk`` to ``clk`` and responses
back by toggle handshakes on timed paths. The datapath reads the window advance and ``TAG_OFFSET``
through shadow registers that load at a symbol boundary, so a write never takes effect inside a
symbol.

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each is asserted
asynchronously and released through a two-stage synchronizer of asynchronous-clear flops in its own
domain. Every other register uses a synchronized reset synchronously, because the kit's scan flops
have no asynchronous reset. A synchronized reset rises at no fixed phase of its clock, so it is
taken as it stands only by registers of its own domain that it clears, and an edge that misses it
clears them at the next. Each synchronized reset also drives a registered copy, two flops in its own
domain that change only at its clock edges. The copies reset the configuration and status registers
and both ends of the request and response handshake, and the AXI4-Lite side takes the core reset's
copy to answer SLVERR, so every register of the other domain sees a reset at clock edges on timed
paths. The configuration and status registers and the handshake therefore enter and leave reset two
edges after the rest of their domain. Every register clock gate's enable is its function enable OR
the reset that clears its registers, so that a reset reaches registers behind a closed gate. The
gates of the gather slots, the read word and the smoother's datapath open on the direct reset
although their registers have none, because what those registers take in reset is overwritten before
it is read. A macro's gate opens on its access enable alone, since a macro holds no reset state and
every access source is reset. The behaviour of each reset alone, its minimum length and the first
accesses after it are given in the interface description.

The block has full scan. ``test_mode`` is static and bypasses both reset synchronizers and their
copies, so that the reset ports drive the synchronized resets directly in test. ``scan_en`` selects
shift and is the test enable of every clock gate. Scan flops replace every flop except the four
reset synchronizer flops. Chains 0 to 6 hold ``clk`` flops and chain 7 the ``aclk`` flops.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Fixed
   * - ``func``
     - ``clk`` 941.18 ps, ``aclk`` 1,882.36 ps
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - both ports at 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

Clock gates are the kit's ICG cells behind ``pnc_clock_gate``. They gate each gather slot, the read
word register, the smoother, the configuration and status registers, and the clock of each of the
nine macros. The host stages and the lane datapaths run ungated.

Each macro's gate stands inside its SRAM wrapper (``pnc_sram_256x256``, ``pnc_sram_128x64``) and
opens on the macro's access enable, the same signal that drives ``ce_in``, with ``scan_en`` as its
test enable like every other gate. The macros' Liberty charges 1.345 pJ on every clock edge whether
``ce_in`` is high or not, and a buffer macro is enabled about one cycle in thirteen (a write and a
read per twelve samples, on one macro of its pair), so an ungated macro clock cost 25.7 mW of the
85.85 mW of release 1.0 (run ``release_first``). With the gate, a macro sees a clock edge only when
it is accessed. The function is unchanged: a macro's output is read only in the cycle after its
read, and between accesses the gated macro holds its output where the ungated one drove it unknown.
This change was made after RTL freeze, for the power report's reason, and the locked bench passes
on it unchanged.

Units
-----

One module per file. Synthesis keeps one level of hierarchy so that lanes keep their names.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Copies
   * - ``pnc``
     - ports, reset synchronizers, port registers, lane transport, wiring
     - 1
   * - ``pnc_ingest``
     - input register, symbol framing, drop until the first start
     - 1
   * - ``pnc_buffer_ctrl``
     - write and read word addresses, slot counts, output start
     - 1
   * - ``pnc_buffer_lane``
     - gather register, two 256x256 macros, read word register, serializer
     - 4
   * - ``pnc_ptrs_ingest``
     - measurement capture, tagging, presence, processing order
     - 1
   * - ``pnc_smoother``
     - forward update, backward pass, slope, history macro and its arbiter
     - 1
   * - ``pnc_interpolator``
     - position, centre, entries, phase accumulator, deadline
     - 4
   * - ``pnc_rotation_table``
     - quarter-wave cos and sin, quadrant signs
     - 4
   * - ``pnc_derotator``
     - complex multiply, one rounding, output register
     - 4
   * - ``pnc_host_stages``
     - two 384-bit register stages, no reset and no enable
     - 1
   * - ``pnc_axil``
     - AXI4-Lite protocol, holding registers (``aclk``)
     - 1
   * - ``pnc_regs``
     - configuration, status, counters, history read requests
     - 1
   * - ``pnc_sram_256x256``, ``pnc_sram_128x64``, ``pnc_clock_gate``, ``pnc_reset_sync``,
       ``pnc_reset_copy``
     - wrappers of the macros, the ICG cell, the synchronizer and the reset's registered copy
     -

Size
----

The tables and the multipliers hold most of the cells. The first synthesis counts cells at
``TABLE_DEPTH`` 256, and the depth is then set to whichever of 128, 256 or 512 comes nearest 50,000
cells. The counts are recorded in the run records.

Floorplan
---------

The outline is a 2:1 rectangle with the long side east-west, sized for 52% utilization of standard
cells with scan and macros over the core area by the first synthesis. It was fixed at RTL freeze at a
die of 341.28 x 170.64 um and a core of 336.96 x 168.48 um, so utilization is now a measured figure. The eight buffer macros (33.25 x 84 um) form one row
across the middle of the core, as four facing pairs from lane 0 in the west to lane 3 in the east.
In each pair the west macro is mirrored (MY) so that its pins face east, the east macro is R0 with
its pins facing west, and a pin channel of 12 to 14 um lies between them. Each bit's gather flop and
read select then sit between its two pins. The channel holds the lane's gather register, read word
register, serializer and the macro hold buffers. A spare column 2 um wide lies between back-to-back
pairs, and one of about 4.5 um between each end macro and the core edge, for spare groups and taps.
In the fixed outline the channels take their largest width, 14 um.

The row needs ``266 + 4c + 5s`` um of core width for channels of ``c`` um and columns of ``s`` um,
324 um at ``c = 12`` and ``s = 2``. At 52% utilization that needs at least 4,590 um2 of standard
cells, which the first synthesis checks before the outline is fixed.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Pin channel of pair ``s``
     - gather register, read word register, serializer, address and control registers of lane ``s``
   * - North band
     - host stage 1 along the north edge, tables, interpolators and derotators of lanes 0 and 1,
       the configuration and status registers
   * - South band
     - host stage 2 along the south edge, lanes 2 and 3 likewise, the AXI4-Lite logic and the
       response data registers at the west end
   * - East end of a band
     - smoother, the 128x64 macro with its pins facing the smoother, PTRS ingest, output registers
   * - West end of a band
     - input register, framing, write controller

The host bus pins lie at matching positions on the north and south edges over the middle of the die.
Each bit runs straight down over the macro row on M5 and M7, which the macros leave free, with
repeaters only in the bands. Lane streams cross the bands east-west on M4 and M6.

The power grid uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps of 0.544 um and
a top mesh of 1.6 um straps on M8 and M9 that carries the block's supply pins, all three at a
21.6 um pitch. Each via stack climbs one strap layer at a time, so every cut lands inside a strap
of legal width. M5 straps cross every macro and drop to its M4 supply pins. Signals use M1 to M7.
The static IR drop must stay at or under 3% per rail with 4.5 mW for each 256x256 macro and 1.0 mW
for the 128x64. The block's power at TT on the workload is at most 65 mW, of which the macros'
clock power from their Liberty (beside those 37.0 mW and the macros' leakage) is at most 3 mW;
repair keeps every slew and capacitance at least 5% inside its limit, and hold repair adds under 5%
of the standard cells. At the chip level the drop of the block and that of the chip grid add, so the chip
budget must leave the block its 3%.

The ``clk`` and ``aclk`` pins stand on the north edge in the middle of the host bus, one host pin
apart, and the ``clk`` tree starts from a root in the north band right below them, because the centre
of the core lies in the middle spare column between two macros. Its trunk reaches both bands and every pin channel, so that the registers at the
ports arrive within 5% of the period of the mean. Tree buffers that the builder puts over a macro are
moved to whichever band edge or free row beside the obstacle lies nearest the centre of their loads,
and tree buffers in a spare column likewise.

The register tree of ``clk`` is balanced over every register clock pin, gated trees and spare flops
included, to a skew of at most 50 ps at SS extracted (40 ps aimed at), and the macro clock pins are
reported on their own. The builder's tree is balanced subtree by subtree from the port down, at
the tree stage and on measured arrivals: a buffer whose registers arrive late on average is
upsized a step, one whose registers arrive early gets a delay buffer ahead of it, as long as none
of its registers leaves the band. Each clock gate then joins the balance: an early gate gets delay
buffers ahead of its clock input, and a late one takes its clock from one tree level higher. The
spare flops hang on the nearest ungated register leaf instead of forming clusters of their own in
the spare columns. On the routed database the first timing ECO round balances the subtrees again on
the extracted wires, with the gated registers counted, gives a delay buffer to each gate or
register leaf more than 20 ps early and upsizes each gate more than 9 ps late; the second round
only delays what is more than 18 ps early, since a larger cell loads the net above it, which
several gates share.

Each macro's clock gate is the kit's strongest (ICGx8DC), since it drives the macro's 25 fF clock
pin, and stands at that pin. It takes its clock from the clock input of the nearest gather-slot gate
of its lane (the smoother's gate for the history macro). The gather slots that write the data word
sit behind their own gates and a two-level subtree, so the macro's clock leads them by that subtree
at every corner, and their 50 ps of hold at the macro needs no delay cells. The macro's enable,
write, address and long-mark inputs come from the lane's ungated registers on the register tree,
whose lead over the macro is only a few ps on the routed wires, so those inputs take the few hold
buffers that repair adds. A gate whose macro's inputs lack hold at FF on the estimates climbs the
tree a level at a time, as long as the macro's read and write paths keep their setup at SS. The ``aclk`` wire from the north edge to the AXI4-Lite logic at the west
end of the south band, and a delay chain at its pin, bring ``aclk`` to the ``clk`` mean at the
crossing registers. The register block ``u_regs`` sits where the placer puts it, near the smoother
and the status sources in the north band, but its 32 response data registers (``clk``) and the gates
that feed only them are placed beside the AXI4-Lite logic, so that the crossing paths stay short and
the long wire is a ``clk`` to ``clk`` path.

After the tree is built, each scan chain keeps its flops but is reordered by clock leaf and location,
starting at the flop nearest its scan input and ending on the flop that stitching chose, which is
never a synchronizer's first stage. Every scan input has a port buffer.

Spare-cell groups fill at least 2% of standard-cell area, and every point of the core, macro
interiors included, lies within 20 um of a group. The flow places 106 groups of about 2 um2, in three
rows across each band and in columns down each pin channel and spare column, so that the share
stays above 2% after the tree and hold repair have added their cells. The groups in the pin channels stand against the macro edges so that they
reach the macro interiors. A group holds NAND2, NOR2, AND2, OR2, XOR2, AOI22 and AO22
gates (the kit has no 2-to-1 mux), inverters, a buffer, tie cells and one scan flop on a live ``clk``
leaf in a ``clk`` chain. Groups near the smoother and near the status registers must together offer at
least 30 and 10 gates within 20 um.

LVT is the default flavour. SLVT is used only by timing repair and stays at or under 35% of cells.
Spare cells are LVT.

Metal-only revisions
--------------------

Two revisions follow the base with changes in metal only. The base revision ``pnc`` ships without
either change, ``pnc_eco1`` carries change 1, and ``pnc_eco2`` carries changes 1 and 2. Everything
else in this document holds for all three.

.. list-table::
   :header-rows: 1

   * - Revision
     - Low-quality measurement
     - ``STATUS`` bit 4
   * - ``pnc``
     - used like any other
     - reserved, reads as zero
   * - ``pnc_eco1``
     - skipped, slopes across it held at zero
     - reserved, reads as zero
   * - ``pnc_eco2``
     - skipped, slopes across it held at zero
     - late phase

The base carries what each change taps. Each forward-state word stores its measurement's quality
bit, the forward update registers the current measurement's bit beside its single update enable,
and each lane registers the two quality bits of its slope beside the slope load. Each lane's
accumulator advance has a single enable net, and each lane's hold condition is a net of its own.
Bit 4 of ``STATUS`` has its write-one-to-clear decode in the base.

Low-quality skip (change 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted measurement with its quality bit low is skipped by the forward filter. Its subarray's
state is updated as for a missing measurement (``t' = t + w`` and ``w' = w``), and a subarray that
has no state yet stays uninitialised. The forward-state word still stores the quality bit as 0, with
"a measurement was used" at 0. The measurement is written to the history, counted in
``LOW_QUALITY_COUNT`` and flagged in ``STATUS`` bit 3 as in the base, and it is not counted as
missing. A prediction for a missing measurement keeps its quality bit at 1.

The interpolation holds the phase still across a slope that spans a skipped measurement. From the
centre of ``k`` to the centre of ``k+1`` the accumulator advances only when both quality bits of the
loaded entry, those of symbols ``k`` and ``k+1``, are 1. Otherwise every sample of that stretch is
rotated by ``PHI(k)``, which is a slope of zero. The load at a centre is the same as in the base, and
at a centre with its entry missing the accumulator goes on with the old slope only when both of the
old entry's bits are 1. ``SLOPE_QUALITY`` reports the bits that make this choice. After reset the
bits are 0, and the accumulator stays at zero until the first load as in the base.

The change gates the update enable with the registered quality bit and each lane's advance enable
with its two slope bits. Mapped onto the spare cells of the layout, where each lane's phase logic
takes the hold term on every net that carries ``rd_valid`` into it, it takes 32 spare cells (run
``revisions_first``).

Late-phase flag (change 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 4 is set when any lane reaches a centre with that symbol's entry missing, which is
the hold condition of the interpolation. Within the framing and latency rules of
this document the flag stays clear, also when every measurement arrives at the latest time that the
deadline allows. It is set when a phase comes too late or is lost, for example when start marks come
so close together that a newer entry replaces the one of a centre before the centre is reached.

The flag is sticky. A write with bit 4 set clears it, and a core reset clears it. When a hold and a
write that clears the flag fall in the same ``clk`` cycle, the set wins and the flag stays set. The
flag has no counter. It is a spare flop on a ``clk`` leaf, outside the clock gate of the other status
flags, with gates for the OR of the four hold nets, the clear and the read: 30 spare cells in the
layout of run ``resets_second``, the buffers on the flag's way to the register read and on the
request toggles' difference included (26 in run ``revisions_first``).

The testbench of each revision runs the base runs with vectors from the revision's model, and adds
the run ``quality`` (both revisions) and the run ``late_phase`` (``pnc_eco2``). The run
``late_phase`` breaks the framing rule on purpose with symbols of 601 samples to make the lanes lose
their entries.
