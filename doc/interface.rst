Pinnerel-PNC interface
======================

This document gives what you see at the ports and registers of ``pnc``, fully enough to verify the
block from it. The function behind the ports is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 941.18 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``aclk``
     - in
     - 1
     -
     - north
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``aresetn``
     - in
     - 1
     - async
     - west
     - AXI4-Lite reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - input beat
   * - ``s_axis_tuser``
     - in
     - 2
     - clk
     - west
     - bit 0 symbol start, bit 1 long prefix (with bit 0, ignored without it; the specification's
       "Input framing")
   * - ``s_axis_tdata``
     - in
     - 80
     - clk
     - west
     - lane ``s`` in bits ``20s+19 : 20s``, I in the low 10 bits, Q in the high 10 bits,
       two's complement
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - east
     - output beat
   * - ``m_axis_tuser``
     - out
     - 2
     - clk
     - east
     - marks of the output sample, as on the input
   * - ``m_axis_tdata``
     - out
     - 96
     - clk
     - east
     - lane ``s`` in bits ``24s+23 : 24s``, I in the low 12 bits, Q in the high 12 bits,
       two's complement with one fraction bit
   * - ``ptrs_valid``
     - in
     - 1
     - clk
     - east
     - one measurement
   * - ``ptrs_phase``
     - in
     - 16
     - clk
     - east
     - phase in turns, two's complement, LSB 2^-16 turn
   * - ``ptrs_quality``
     - in
     - 1
     - clk
     - east
     - 1 when the measurement is good
   * - ``ptrs_subarray``
     - in
     - 2
     - clk
     - east
     - subarray (lane) index
   * - ``host_in``
     - in
     - 384
     - clk
     - north
     - transmit precoder bus
   * - ``host_out``
     - out
     - 384
     - clk
     - south
     - ``host_in`` two ``clk`` cycles later
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
     - in, out, in
     -
     - aclk
     - west
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - aclk
     - west
     - write data and byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - aclk
     - west
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
     - in, out, in
     -
     - aclk
     - west
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - aclk
     - west
     - read data and response
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 0 in function; 1 in test bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable, test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     - shift
     - west
     - chain inputs, 0 to 6 on ``clk``, 7 on ``aclk``
   * - ``scan_out``
     - out
     - 8
     - shift
     - west
     - chain outputs, tied low in the RTL and connected by the scan stage of the flow

The AXI4-Lite port has no ``awprot`` or ``arprot``, since the block does not use them.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. The uncertainty is 28 ps for setup and
8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Left inside one core cycle
   * - Samples in
     - input 350 ps
     - 563 ps
   * - Samples out
     - output 350 ps
     - 563 ps
   * - PTRS in
     - input 470 ps
     - 443 ps
   * - Host bus in and out
     - 420 ps each
     - 493 ps each
   * - AXI4-Lite
     - 1,000 ps each way
     - 854 ps of the ``aclk`` cycle
   * - Scan
     - 4 ns each way
     - 6 ns of the shift cycle

Samples
-------

The sample ports follow AXI4-Stream without ``tready``: the block takes every beat. The framing, the
first accepted beat after reset and the delay are specified in the specification ("Sample stream").
In short, input sample ``m`` leaves exactly D cycles after the beat that carries input sample
``m + 5480``, with ``m_axis_tuser`` equal to the input's marks of sample ``m``. D is constant and at
most 24.

PTRS measurements
-----------------

One cycle with ``ptrs_valid`` high is one measurement. Measurements may arrive in any cycles,
consecutive ones included, and in any order of subarrays. Tagging, late and duplicate measurements
and the processing deadline are specified in the specification ("Tracking").

Host bus
--------

``host_out`` equals ``host_in`` two ``clk`` cycles earlier. The stages have no reset and no enable,
so neither reset affects them.

AXI4-Lite
---------

The slave holds at most one write address, one write data word and one read address.
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are high whenever their holding register
is empty and the ``aclk`` domain is out of reset. A write is issued once both its address and its data
are held, and a read once its address is held. Issued requests are served one at a time. When a
write and a read are ready in the same ``aclk`` cycle, the write goes first, so a read of the same
register then returns the new value. A holding register empties when its response handshake completes
(``bvalid`` and ``bready``, or ``rvalid`` and ``rready``). ``bvalid`` and ``rvalid`` stay high until
their ready is seen.

Addresses are byte addresses. Bits 1:0 are ignored. ``s_axil_wstrb`` selects the bytes that a write
changes. Reads of unmapped addresses return 0 with OKAY. Writes to unmapped addresses and to
read-only registers are ignored and answered with OKAY. Register reads answer within 8 ``aclk``
cycles of being issued. Writes answer within 8 ``aclk`` cycles of being issued, or of the answer of
a history read served ahead of them. History reads answer within 400 ``clk`` cycles, because the ingest and the
smoother have priority on the history macro.

.. list-table:: Responses
   :header-rows: 1

   * - Code
     - Meaning
   * - ``00`` OKAY
     - the access took effect
   * - ``10`` SLVERR
     - the ``clk`` domain was in reset, and the access had no effect. A read returns 0

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504E4301
     - block identifier and revision 1
   * - 0x004
     - ``WINDOW_ADVANCE``
     - RW
     - 0
     - [6:0] window advance A in samples. Bits above 6 are ignored, and a value of more than 72 in
       [6:0] stores 72. The lanes load it at the first sample of each output symbol, all four in the
       same cycle
   * - 0x008
     - ``TAG_OFFSET``
     - RW
     - 0
     - [9:0] tagging offset in samples, 0 to 1,023. Loaded at the first sample of each input symbol
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0
     - sticky flags, each cleared by writing 1: [0] late measurement, [1] duplicate measurement,
       [2] missing measurement, [3] low-quality measurement, [4] late phase, set when a lane
       reaches a centre with its entry missing (revision ``pnc_eco2``, reserved and read as 0 in
       ``pnc`` and ``pnc_eco1``); where a set and a write that clears a flag meet in one cycle, the
       set wins and the flag stays set
   * - 0x010
     - ``LATE_COUNT``
     - RO
     - 0
     - [15:0] late measurements, saturating
   * - 0x014
     - ``DUPLICATE_COUNT``
     - RO
     - 0
     - [15:0] duplicate measurements, saturating
   * - 0x018
     - ``MISSING_COUNT``
     - RO
     - 0
     - [15:0] predictions run for a missing measurement (one per symbol and subarray), saturating
   * - 0x01C
     - ``LOW_QUALITY_COUNT``
     - RO
     - 0
     - [15:0] accepted measurements with the quality bit low, saturating
   * - 0x020
     - ``SLOPE_QUALITY``
     - RO
     - 0
     - [2s] and [2s+1] quality bits of symbols ``k`` and ``k+1`` of the last entry that lane ``s``
       loaded; [8] quality bit of the last forward update. The smoother updates the subarrays of a
       symbol in order 0 to 3
   * - 0x400 to 0x7FC
     - ``HISTORY``
     - RO
     - none
     - history macro word ``w`` (0 to 127): bits [31:0] at 0x400 + 8w, bits [63:32] at
       0x404 + 8w

Fields not listed read as zero. The counters and ``STATUS`` are cleared only by the core reset.

When an event sets a ``STATUS`` flag in the same ``clk`` cycle as a write clears it, the flag stays
set. When a write to ``WINDOW_ADVANCE`` or ``TAG_OFFSET`` lands in the cycle in which a shadow loads,
the shadow takes the old value. A write never changes a shadow inside a symbol.

History words
~~~~~~~~~~~~~

History word ``w`` has symbol slot ``w[6:3]`` (symbol number mod 16), subarray ``w[2:1]`` and kind
``w[0]``. The history macro is not cleared by reset, so words that the current run has not written
read whatever they held.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Content
   * - 0, measurement
     - [15:0]
     - ``ptrs_phase`` of the accepted measurement
   * -
     - [16]
     - ``ptrs_quality``
   * -
     - [63:17]
     - zero
   * - 1, forward state
     - [23:0]
     - phase ``t`` (LSB 2^-24 turn)
   * -
     - [47:24]
     - rate ``w`` (LSB 2^-24 turn per symbol)
   * -
     - [48]
     - quality bit of the measurement, 1 for a prediction
   * -
     - [49]
     - a measurement was used
   * -
     - [50]
     - the subarray's state is initialised after this update
   * -
     - [63:51]
     - zero

Resets
------

Both resets are asserted asynchronously and released synchronously. The configuration and status
registers and the request handshake take each reset two of its clock edges after the rest of its
domain (the specification's "Clocks, resets and test").

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Restarts the buffer, the smoother and the lanes, returns the registers to their reset values,
       drops input beats and measurements, and holds ``m_axis_tvalid`` low. ``m_axis_tvalid`` is low
       from the first rising edge of ``clk`` after ``rst_n`` falls (from the second when ``rst_n``
       falls less than 470 ps before the first), and the beat of the cycle that ends at that edge is
       still valid. AXI accesses issued while the core is in reset complete with SLVERR and no
       effect. A read or write waiting for the core when it enters reset completes once, with SLVERR
       (a read returns 0) or, when the core answered it before its registers entered reset, normally.
       Either way the registers then hold their reset values. The ``aclk`` domain is not reset
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - Clears only the AXI4-Lite protocol logic and holds the three ready outputs, ``bvalid`` and
       ``rvalid`` low. They are low from the first rising edge of ``aclk`` after ``aresetn`` falls
       (from the second when ``aresetn`` falls less than 470 ps before the first), and the master
       holds its valids low while ``aresetn`` is low. Streams, measurements and registers are
       untouched. A read that the core has not answered yet is dropped, and a response that arrives
       with no read outstanding is discarded. A write that reached the registers before the reset
       did takes effect, and one that had not does not. A write never takes effect in part

The core leaves reset at the latest at the fourth rising edge of ``clk`` at which ``rst_n`` is
sampled high. A beat or measurement presented in the cycle that ends at that edge is accepted. Beats
presented at the second or third such edge may be accepted or dropped, and beats at earlier edges are
dropped.

The AXI side is ready at the latest at the fourth rising edge of ``aclk`` at which ``aresetn`` is
sampled high, so a request presented in the cycle that ends at that edge completes its handshake.
After a core reset, an access issued four ``aclk`` cycles or more after ``rst_n`` rises is served
normally. One issued earlier, but after ``rst_n`` rises, may complete either with SLVERR and no
effect or normally.

With both resets together the block starts as from power-up. The host bus is never reset.
