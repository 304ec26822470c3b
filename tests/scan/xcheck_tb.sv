// Four-state reset testbench
`timescale 1ps/1ps

module xcheck_tb;

  localparam int CLK_HALF_PERIOD = 470;
  localparam int RELEASE_DELAY = 235;
  localparam int REPORT_LIMIT = 5;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         aresetn = 1'b1;

  logic         awvalid = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bready = 1'b0;
  logic         arvalid = 1'b0;
  logic [11:0]  araddr = '0;
  logic         rready = 1'b0;

  wire          m_axis_tvalid;
  wire          awready;
  wire          wready;
  wire          bvalid;
  wire  [1:0]   bresp;
  wire          arready;
  wire          rvalid;
  wire  [1:0]   rresp;

  pnc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (2'b0),
    .s_axis_tdata   (80'b0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (),
    .m_axis_tdata   (),
    .ptrs_valid     (1'b0),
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
    .s_axil_rdata   (),
    .s_axil_rresp   (rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'b0),
    .scan_out       ()
  );

  // Clocks with aligned rising edges, aclk at half the rate
  always #(CLK_HALF_PERIOD) clk = ~clk;

  initial begin
    #(CLK_HALF_PERIOD);
    forever begin
      aclk = 1'b1;
      #(2 * CLK_HALF_PERIOD);
      aclk = 1'b0;
      #(2 * CLK_HALF_PERIOD);
    end
  end

  int core_reset_cycles;
  int axi_reset_cycles;
  int idle_cycles;
  int traffic_cycles;
  int seed;
  bit core_checked = 1'b0;
  bit axi_checked = 1'b0;
  bit traffic = 1'b0;
  int core_checks = 0;
  int axi_checks = 0;
  int unknown_count = 0;
  int writes_done = 0;
  int reads_done = 0;

  // Pick a register, a history word or any address
  function automatic logic [11:0] random_address();
    case ($urandom_range(3, 0))
      0, 1: return 12'(4 * $urandom_range(9, 0));
      2: return 12'h400 + 12'(4 * $urandom_range(255, 0));
      default: return 12'($urandom) & 12'hFFC;
    endcase
  endfunction

  // Apply each reset for its minimum length
  // A length of 0 leaves the reset high from the start of simulation.
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 8;
    if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles)) axi_reset_cycles = 4;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 200;
    if (!$value$plusargs("traffic_cycles=%d", traffic_cycles)) traffic_cycles = 1500;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("xcheck: rst_n low for %0d clk cycles, aresetn low for %0d aclk cycles", core_reset_cycles,
             axi_reset_cycles);
    rst_n = core_reset_cycles == 0;
    aresetn = axi_reset_cycles == 0;
  end

  initial begin
    #1;
    repeat (core_reset_cycles) @(posedge clk);
    #(RELEASE_DELAY) rst_n = 1'b1;
    if (core_reset_cycles) $display("xcheck: rst_n released at %0t ps", $time);
    @(posedge clk);
    core_checked = 1'b1;
  end

  initial begin
    #1;
    repeat (axi_reset_cycles) @(posedge aclk);
    #(RELEASE_DELAY) aresetn = 1'b1;
    if (axi_reset_cycles) $display("xcheck: aresetn released at %0t ps", $time);
    @(posedge aclk);
    axi_checked = 1'b1;
  end

  // Look for unknown control outputs in the middle of every clk cycle
  task automatic check_known(input string name, input logic [1:0] value, input int width, input bit active);
    if (active && $isunknown(value)) begin
      if (unknown_count < REPORT_LIMIT && width == 1) $display("xcheck: %0s is %b at %0t ps", name, value[0], $time);
      if (unknown_count < REPORT_LIMIT && width == 2) $display("xcheck: %0s is %b at %0t ps", name, value, $time);
      unknown_count++;
    end
  endtask

  always @(negedge clk) begin
    check_known("m_axis_tvalid", {1'b0, m_axis_tvalid}, 1, core_checked);
    check_known("s_axil_awready", {1'b0, awready}, 1, axi_checked);
    check_known("s_axil_wready", {1'b0, wready}, 1, axi_checked);
    check_known("s_axil_arready", {1'b0, arready}, 1, axi_checked);
    check_known("s_axil_bvalid", {1'b0, bvalid}, 1, axi_checked);
    check_known("s_axil_rvalid", {1'b0, rvalid}, 1, axi_checked);
    check_known("s_axil_bresp", bresp, 2, axi_checked);
    check_known("s_axil_rresp", rresp, 2, axi_checked);
    if (core_checked) core_checks++;
    if (axi_checked) axi_checks++;
  end

  // Issue random AXI4-Lite requests, each held until its handshake
  always @(posedge aclk) begin
    if (traffic) begin
      if (awvalid && awready) awvalid <= 1'b0;
      else if (!awvalid && $urandom_range(3, 0) == 0) begin
        awvalid <= 1'b1;
        awaddr <= random_address();
      end
      if (wvalid && wready) wvalid <= 1'b0;
      else if (!wvalid && $urandom_range(3, 0) == 0) begin
        wvalid <= 1'b1;
        wdata <= $urandom;
        wstrb <= 4'($urandom);
      end
      if (arvalid && arready) arvalid <= 1'b0;
      else if (!arvalid && $urandom_range(3, 0) == 0) begin
        arvalid <= 1'b1;
        araddr <= random_address();
      end
      if (bvalid === 1'b1 && bready) writes_done++;
      if (rvalid === 1'b1 && rready) reads_done++;
      bready <= $urandom_range(1, 0);
      rready <= $urandom_range(1, 0);
    end
  end

  initial begin
    wait (core_checked && axi_checked);
    $display("xcheck: checking from %0t ps, idle for %0d aclk cycles", $time, idle_cycles);
    repeat (idle_cycles) @(posedge aclk);
    $display("xcheck: random AXI4-Lite traffic for %0d aclk cycles", traffic_cycles);
    traffic = 1'b1;
    for (int cycle = 1; cycle <= traffic_cycles; cycle++) begin
      @(posedge aclk);
      if (cycle % 500 == 0)
        $display("xcheck: aclk cycle %0d, %0d writes and %0d reads answered, %0d unknown outputs",
                 cycle, writes_done, reads_done, unknown_count);
    end
    traffic = 1'b0;
    @(negedge clk);

    $display("xcheck: checked m_axis_tvalid in %0d clk cycles and the AXI4-Lite outputs in %0d",
             core_checks, axi_checks);
    $display("xcheck: %0d writes and %0d reads answered", writes_done, reads_done);
    if (unknown_count) $fatal(1, "xcheck: FAIL, %0d unknown control outputs", unknown_count);
    if (writes_done == 0 || reads_done == 0) $fatal(1, "xcheck: FAIL, the traffic was not answered");
    $display("xcheck: PASS");
    $finish;
  end

endmodule
