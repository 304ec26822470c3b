// Reset assertion timing testbench
`timescale 1ps/10fs

module reset_timing_tb;

  localparam real CLK_HALF_PERIOD = 470.59;
  localparam real CLK_PERIOD = 2 * CLK_HALF_PERIOD;
  localparam real ACLK_PERIOD = 2 * CLK_PERIOD;
  localparam real INPUT_DELAY = 200.0;
  localparam real RELEASE_DELAY = 235.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int MEASUREMENT_CYCLES = 8;
  localparam real RESET_BOUND = 470.0;
  localparam int ANSWER_LIMIT = 64;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] WINDOW_ADDRESS = 12'h004;
  localparam logic [11:0] TAG_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [31:0] BLOCK_ID = 32'h504E_4301;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;

  logic         awvalid = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bready = 1'b1;
  logic         arvalid = 1'b0;
  logic [11:0]  araddr = '0;
  logic         rready = 1'b1;
  logic         ptrs_valid = 1'b0;

  wire          awready;
  wire          wready;
  wire          bvalid;
  wire  [1:0]   bresp;
  wire          arready;
  wire          rvalid;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;

  pnc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (2'b0),
    .s_axis_tdata   (80'b0),
    .m_axis_tvalid  (),
    .m_axis_tuser   (),
    .m_axis_tdata   (),
    .ptrs_valid     (ptrs_valid),
    .ptrs_phase     (16'b0),
    .ptrs_quality   (1'b0),
    .ptrs_subarray  (2'b0),
    .host_in        (384'b0),
    .host_out       (),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'b0),
    .scan_out       ()
  );

  // Clocks from one process, so that every second clk edge meets an aclk edge exactly
  initial begin
    forever begin
      #(CLK_HALF_PERIOD);
      clk = 1'b1;
      aclk = 1'b1;
      #(CLK_HALF_PERIOD);
      clk = 1'b0;
      #(CLK_HALF_PERIOD);
      clk = 1'b1;
      aclk = 1'b0;
      #(CLK_HALF_PERIOD);
      clk = 1'b0;
    end
  end

  string       mode;
  string       label;
  real         first;
  real         last;
  real         step;
  real         group;
  int          trials = 0;
  int          failures = 0;
  int          unknown_count = 0;
  int          slverr_count = 0;
  int          okay_count = 0;
  int          whole_old = 0;
  int          whole_new = 0;
  bit          checking = 1'b0;
  bit          trial_failed;
  real         offset;
  real         axi_fall;
  real         axi_lead;
  int          axi_edges;

  // Response beats, seen at aclk edges
  int          r_beats = 0;
  int          b_beats = 0;
  logic [31:0] r_data;
  logic [1:0]  r_resp;
  logic [1:0]  b_resp;

  // Icarus's $isunknown misreads a concatenation of nets, so test the reduction instead
  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  // Count the beats and check the outputs
  always @(posedge aclk) begin
    if (checking && unknown({awready, wready, arready, bvalid, rvalid, bresp, rresp})) begin
      if (unknown_count < REPORT_LIMIT)
        $display("reset-timing: unknown AXI output at %0t, offset %0.0f ps: ready %b%b%b valid %b%b resp %b %b",
                 $realtime, offset, awready, wready, arready, bvalid, rvalid, bresp, rresp);
      unknown_count++;
    end
    // A sample at an edge shows what the edge before it set. The outputs are low from the first edge
    // after aresetn falls, or from the second when it falls within the reset bound before the first.
    if (checking && !aresetn) begin
      axi_edges++;
      if (axi_edges == 1) axi_lead = $realtime - axi_fall;
      if (axi_edges > (axi_lead < RESET_BOUND ? 2 : 1) && {awready, wready, arready, bvalid, rvalid} !== 5'b0)
        fail($sformatf("ready %b%b%b valid %b%b after aclk edge %0d, aresetn fell %0.0f ps before the first",
                       awready, wready, arready, bvalid, rvalid, axi_edges - 1, axi_lead));
    end
    if (rvalid !== 1'b0 && rready) begin
      r_beats++;
      r_data = rdata;
      r_resp = rresp;
    end
    if (bvalid !== 1'b0 && bready) begin
      b_beats++;
      b_resp = bresp;
    end
  end

  always @(negedge aresetn) begin
    axi_fall = $realtime;
    axi_edges = 0;
  end

  // Clock-gate enables of the register block against the clk edge
  // In this model the registers behind one gate see its edge at once, so a write that lands in part
  // cannot show at the ports. A gate's enable that changes within its setup time before a clk edge
  // is where the gate's latch can pass a runt pulse and the registers behind it load in part, so such
  // a change fails the trial. The kit's ICGx1 needs 40 to 55 ps of ENA setup at SS at the clock
  // tree's slews; 50 ps is taken. The edge is the clk port's, since the model's tree has no delay.
  localparam real GATE_SETUP = 50.0;
  localparam int GATES = 3;
  real gate_change [GATES] = '{-1.0e9, -1.0e9, -1.0e9};
  always @(dut.u_regs.u_tag_gate.enable) gate_change[0] = $realtime;
  always @(dut.u_regs.u_window_gate.enable) gate_change[1] = $realtime;
  always @(dut.u_regs.u_status_gate.enable) gate_change[2] = $realtime;
  always @(posedge clk) begin
    if (checking)
      for (int gate = 0; gate < GATES; gate++)
        if ($realtime - gate_change[gate] < GATE_SETUP)
          fail($sformatf("the enable of %0s changed %0.1f ps before a clk edge", gate == 0 ? "u_tag_gate" :
                         gate == 1 ? "u_window_gate" : "u_status_gate", $realtime - gate_change[gate]));
  end

  // Report a failed check, counting each trial once
  task automatic fail(input string message);
    if (failures < REPORT_LIMIT)
      $display("reset-timing: failed %0s offset %0.0f ps (trial %0d, %0t): %0s", mode, offset, trials, $realtime,
               message);
    if (!trial_failed) failures++;
    trial_failed = 1'b1;
  endtask

  // Wait for a B or an R beat past a mark, or give up after the answer limit or at an AXI reset
  task automatic wait_beat(input bit write, input int mark, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < ANSWER_LIMIT && !seen && aresetn; cycle++) begin
      @(posedge aclk);
      #1;
      seen = (write ? b_beats : r_beats) > mark;
    end
  endtask

  // Present a write from an aclk edge until both channels take it
  // The master is reset with the slave, so a falling aresetn withdraws the request.
  task automatic send_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output bit taken);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    #(INPUT_DELAY);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    for (int cycle = 0; cycle < ANSWER_LIMIT && !(address_taken && data_taken) && aresetn; cycle++) begin
      @(posedge aclk);
      if (awvalid && awready === 1'b1) address_taken = 1'b1;
      if (wvalid && wready === 1'b1) data_taken = 1'b1;
      #(INPUT_DELAY);
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
    end
    taken = address_taken && data_taken;
    awvalid = 1'b0;
    wvalid = 1'b0;
  endtask

  // Present a read from an aclk edge until its channel takes it
  task automatic send_read(input logic [11:0] address, output bit taken);
    taken = 1'b0;
    #(INPUT_DELAY);
    arvalid = 1'b1;
    araddr = address;
    for (int cycle = 0; cycle < ANSWER_LIMIT && !taken && aresetn; cycle++) begin
      @(posedge aclk);
      taken = arready === 1'b1;
      #(INPUT_DELAY);
    end
    arvalid = 1'b0;
  endtask

  // Complete accesses outside the trials, which must succeed
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int mark = b_beats;
    bit done;
    @(posedge aclk);
    send_write(address, data, 4'b0011, done);
    if (!done) fail($sformatf("write of 0x%03h not taken", address));
    else begin
      wait_beat(1'b1, mark, done);
      if (!done) fail($sformatf("no B beat for the write of 0x%03h", address));
      else if (b_resp !== OKAY) fail($sformatf("write of 0x%03h answered %b out of reset", address, b_resp));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int mark = r_beats;
    bit done;
    value = 'x;
    @(posedge aclk);
    send_read(address, done);
    if (!done) fail($sformatf("read of 0x%03h not taken", address));
    else begin
      wait_beat(1'b0, mark, done);
      if (!done) fail($sformatf("no R beat for the read of 0x%03h", address));
      else if (r_resp !== OKAY) fail($sformatf("read of 0x%03h answered %b out of reset", address, r_resp));
      else value = r_data;
    end
  endtask

  // Set the late flag of STATUS with one measurement, which is late before the first symbol
  task automatic raise_late_flag();
    logic [31:0] value;
    @(posedge clk);
    #(INPUT_DELAY);
    ptrs_valid = 1'b1;
    @(posedge clk);
    #(INPUT_DELAY);
    ptrs_valid = 1'b0;
    repeat (MEASUREMENT_CYCLES) @(posedge clk);
    read_register(STATUS_ADDRESS, value);
    if (value !== 32'd1) fail($sformatf("STATUS reads 0x%08h after a late measurement", value));
  endtask

  // Release a reset at a fixed phase after its minimum length
  task automatic hold_core_reset();
    #(CORE_RESET_CYCLES * CLK_PERIOD);
    @(posedge clk);
    #(RELEASE_DELAY);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge aclk);
  endtask

  // The AXI side must be ready at the fourth edge that samples aresetn high.
  task automatic hold_axi_reset();
    #(AXI_RESET_CYCLES * ACLK_PERIOD);
    @(posedge aclk);
    #(RELEASE_DELAY);
    aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge aclk);
    if ({awready, wready, arready} !== 3'b111)
      fail($sformatf("ready %b%b%b at the fourth aclk edge after aresetn rose", awready, wready, arready));
  endtask

  // Read the ID while rst_n falls, after a read of TAG_OFFSET that returned another value
  task automatic core_read_trial(input logic [9:0] pattern);
    logic [31:0] value;
    int r_mark;
    int b_mark;
    bit taken;
    write_register(TAG_ADDRESS, {22'd0, pattern});
    read_register(TAG_ADDRESS, value);
    if (value !== {22'd0, pattern})
      fail($sformatf("TAG_OFFSET read 0x%08h before the trial, wrote 0x%03h", value, pattern));
    r_mark = r_beats;
    b_mark = b_beats;
    @(posedge aclk);
    fork
      #(offset) rst_n = 1'b0;
    join_none
    send_read(ID_ADDRESS, taken);
    if (!taken) fail("ID read not taken");
    wait_beat(1'b0, r_mark, taken);
    wait (!rst_n);
    hold_core_reset();
    if (r_beats != r_mark + 1) fail($sformatf("%0d R beats for one read", r_beats - r_mark));
    else if (r_resp === SLVERR && r_data === 32'd0) slverr_count++;
    else if (r_resp === OKAY && r_data === BLOCK_ID) okay_count++;
    else fail($sformatf("ID read answered %b with 0x%08h", r_resp, r_data));
    if (b_beats != b_mark) fail($sformatf("%0d B beats with no write", b_beats - b_mark));
  endtask

  // Write TAG_OFFSET while rst_n falls; the core reset then leaves it at zero
  task automatic core_write_trial(input logic [9:0] pattern);
    logic [31:0] value;
    int r_mark;
    int b_mark;
    bit taken;
    r_mark = r_beats;
    b_mark = b_beats;
    @(posedge aclk);
    fork
      #(offset) rst_n = 1'b0;
    join_none
    send_write(TAG_ADDRESS, {22'd0, pattern}, 4'b0011, taken);
    if (!taken) fail("TAG_OFFSET write not taken");
    wait_beat(1'b1, b_mark, taken);
    wait (!rst_n);
    hold_core_reset();
    if (b_beats != b_mark + 1) fail($sformatf("%0d B beats for one write", b_beats - b_mark));
    else if (b_resp === SLVERR) slverr_count++;
    else if (b_resp === OKAY) okay_count++;
    else fail($sformatf("TAG_OFFSET write answered %b", b_resp));
    if (r_beats != r_mark) fail($sformatf("%0d R beats with no read", r_beats - r_mark));
    read_register(TAG_ADDRESS, value);
    if (value !== 32'd0) fail($sformatf("TAG_OFFSET reads 0x%08h after the core reset", value));
  endtask

  // Write a register while aresetn falls; afterwards it holds the old or the new value whole
  task automatic axi_write_trial(input logic [11:0] address, input logic [31:0] data, input logic [31:0] old_value,
                                 input logic [31:0] new_value, output logic [31:0] value);
    int r_mark;
    int b_mark;
    bit taken;
    r_mark = r_beats;
    b_mark = b_beats;
    @(posedge aclk);
    fork
      begin
        #(offset);
        aresetn = 1'b0;
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
    join_none
    send_write(address, data, 4'b0011, taken);
    if (taken) wait_beat(1'b1, b_mark, taken);
    wait (!aresetn);
    hold_axi_reset();
    if (b_beats > b_mark + 1) fail($sformatf("%0d B beats for one write", b_beats - b_mark));
    else if (b_beats == b_mark + 1 && b_resp !== OKAY) fail($sformatf("write of 0x%03h answered %b", address, b_resp));
    if (r_beats != r_mark) fail($sformatf("%0d R beats with no read", r_beats - r_mark));
    read_register(address, value);
    if (value === old_value) whole_old++;
    else if (value === new_value) whole_new++;
    else fail($sformatf("0x%03h reads 0x%08h, neither the old 0x%08h nor the new 0x%08h", address, value, old_value,
                        new_value));
  endtask

  initial begin
    logic [31:0] tag_value;
    logic [31:0] window_value;
    logic [31:0] value;
    int group_trials;
    int group_failures;
    int group_first;
    int group_second;
    real group_start;

    $timeformat(-12, 0, " ps", 0);
    if (!$value$plusargs("mode=%s", mode)) mode = "core_read";
    if (!$value$plusargs("label=%s", label)) label = "run";
    if (!$value$plusargs("first=%f", first)) first = 0.0;
    if (!$value$plusargs("last=%f", last)) last = 4 * ACLK_PERIOD;
    if (!$value$plusargs("step=%f", step)) step = 25.0;
    if (!$value$plusargs("group=%f", group)) group = ACLK_PERIOD;
    if (mode != "core_read" && mode != "core_write" && mode != "axi_tag" && mode != "axi_window" &&
        mode != "axi_status") begin
      $display("reset-timing: FAIL, unknown mode %0s", mode);
      $finish;
    end

    // Both resets for their minimum lengths
    offset = 0.0;
    #(CORE_RESET_CYCLES * CLK_PERIOD);
    @(posedge aclk);
    #(RELEASE_DELAY);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge aclk);
    checking = 1'b1;
    trial_failed = 1'b0;
    read_register(ID_ADDRESS, value);
    if (value !== BLOCK_ID) fail($sformatf("ID reads 0x%08h after reset", value));
    tag_value = 32'h155;
    window_value = 32'h15;
    write_register(TAG_ADDRESS, tag_value);
    write_register(WINDOW_ADDRESS, window_value);
    if (failures) begin
      $display("reset-timing: FAIL, %0s %0s: the block does not answer after reset", label, mode);
      $finish;
    end
    $display("reset-timing: %0s %0s, offsets %0.0f to %0.0f ps in steps of %0.1f ps", label, mode, first, last, step);

    // Sweep the reset's fall across the access, one report line per group of offsets
    group_start = first;
    group_trials = 0;
    group_failures = failures;
    group_first = 0;
    group_second = 0;
    for (offset = first; offset < last; offset += step) begin
      trial_failed = 1'b0;
      if (mode == "core_read") core_read_trial(trials % 2 ? 10'h15A : 10'h2A5);
      else if (mode == "core_write") core_write_trial(trials % 2 ? 10'h15A : 10'h2A5);
      else if (mode == "axi_tag") begin
        axi_write_trial(TAG_ADDRESS, tag_value ^ 32'h3FF, tag_value, tag_value ^ 32'h3FF, value);
        if (!unknown(value)) tag_value = value;
      end else if (mode == "axi_window") begin
        axi_write_trial(WINDOW_ADDRESS, window_value ^ 32'h3F, window_value, window_value ^ 32'h3F, value);
        if (!unknown(value)) window_value = value;
      end else begin
        raise_late_flag();
        axi_write_trial(STATUS_ADDRESS, 32'h1, 32'd1, 32'd0, value);
        read_register(TAG_ADDRESS, value);
        if (value !== tag_value) fail($sformatf("TAG_OFFSET reads 0x%08h after a STATUS clear", value));
      end
      trials++;
      group_trials++;
      if (offset + step >= group_start + group || offset + step >= last) begin
        if (mode == "core_read" || mode == "core_write")
          $display("reset-timing: %0s %0s offsets %0.0f to %0.0f ps: %0d trials, %0d SLVERR, %0d OKAY, %0d failed, %0t",
                   label, mode, group_start, offset, group_trials, slverr_count - group_first,
                   okay_count - group_second, failures - group_failures, $realtime);
        else
          $display("reset-timing: %0s %0s offsets %0.0f to %0.0f ps: %0d trials, %0d old, %0d new, %0d failed, %0t",
                   label, mode, group_start, offset, group_trials, whole_old - group_first, whole_new - group_second,
                   failures - group_failures, $realtime);
        $fflush;
        group_start = offset + step;
        group_trials = 0;
        group_failures = failures;
        group_first = mode == "core_read" || mode == "core_write" ? slverr_count : whole_old;
        group_second = mode == "core_read" || mode == "core_write" ? okay_count : whole_new;
      end
    end

    if (unknown_count) failures++;
    if (mode == "core_read" || mode == "core_write")
      $display("reset-timing: %0s %0s: %0d trials, %0d SLVERR, %0d OKAY, %0d failed, %0d unknown outputs", label,
               mode, trials, slverr_count, okay_count, failures, unknown_count);
    else
      $display("reset-timing: %0s %0s: %0d trials, %0d kept the old value, %0d took the new, %0d failed, %0d %0s",
               label, mode, trials, whole_old, whole_new, failures, unknown_count, "unknown outputs");
    if (failures == 0) $display("reset-timing: %0s %0s PASS", label, mode);
    else $display("reset-timing: %0s %0s FAIL", label, mode);
    $finish;
  end

endmodule
