// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int TAIL_BITS = 256;
  localparam real HALF_PERIOD = 5.0;

  logic              clk = 1'b0;
  logic              aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  pnc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .aclk           (aclk),
    .aresetn        (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (2'b0),
    .s_axis_tdata   (80'b0),
    .m_axis_tvalid  (),
    .m_axis_tuser   (),
    .m_axis_tdata   (),
    .ptrs_valid     (1'b0),
    .ptrs_phase     (16'b0),
    .ptrs_quality   (1'b0),
    .ptrs_subarray  (2'b0),
    .host_in        (384'b0),
    .host_out       (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  (12'b0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   (32'b0),
    .s_axil_wstrb   (4'b0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  (12'b0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both test clocks at 10 ns with aligned edges
  always #(HALF_PERIOD) begin
    clk = ~clk;
    aclk = ~aclk;
  end

  int     length [CHAINS];
  logic   pattern [CHAINS][MAX_CYCLES];
  int     early [CHAINS];
  int     checked [CHAINS];
  int     errors [CHAINS];

  // Compare the outputs that follow one shift edge
  // Every flop starts unknown, so scan_out must stay unknown until the first bit has passed
  // through all of the chain's flops.
  task automatic check_edge(input int edge_index);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_index < length[chain] - 1) begin
        if (!$isunknown(scan_out[chain])) begin
          if (early[chain] < 3)
            $display("scan: chain %0d shows %b after edge %0d, before its %0d flops are filled",
                     chain, scan_out[chain], edge_index, length[chain]);
          early[chain]++;
        end
      end else begin
        expected = pattern[chain][edge_index - length[chain] + 1] ^ length[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3)
            $display("scan: chain %0d gives %b after edge %0d, expected %b", chain, scan_out[chain],
                     edge_index, expected);
          errors[chain]++;
        end
        checked[chain]++;
      end
    end
  endtask

  initial begin
    reg [8*1024-1:0] path;
    reg [8*1024-1:0] line;
    reg [8*16-1:0]   clock_name;
    int              file;
    int              chain;
    int              chain_length;
    int              cycles;
    int              failures;
    int              seed;

    // Read the chain lengths
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: give the chain file as +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open %0s", path);
    for (int c = 0; c < CHAINS; c++) length[c] = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d clock %s length %d", chain, clock_name, chain_length) == 3) begin
        if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length + TAIL_BITS > MAX_CYCLES)
          $fatal(1, "scan: bad chain line: %0s", line);
        length[chain] = chain_length;
        $display("scan: chain %0d on %0s, %0d flops", chain, clock_name, chain_length);
      end
    end
    $fclose(file);
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) $fatal(1, "scan: chain %0d is missing from %0s", c, path);
      cycles = length[c] > cycles ? length[c] : cycles;
    end
    cycles += TAIL_BITS;

    // Draw one random pattern per chain
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < cycles; t++)
        pattern[c][t] = $urandom_range(1, 0);

    // Shift in on falling edges and compare after each rising edge
    $display("scan: shifting %0d cycles with test_mode = 1 and scan_en = 1", cycles);
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][t];
      @(negedge clk);
      check_edge(t);
      if (t % 250 == 0) $display("scan: cycle %0d of %0d", t, cycles);
    end

    // Report each chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d flops, %0sinverting, %0d bits checked, %0d wrong, %0d early",
               c, length[c], length[c][0] ? "" : "non-", checked[c], errors[c], early[c]);
      if (errors[c] || early[c] || checked[c] < TAIL_BITS) failures++;
    end
    if (failures) begin
      $fatal(1, "scan: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
