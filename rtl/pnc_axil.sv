// AXI4-Lite slave protocol
// axi_reset is this domain's synchronized reset and clears the channel and response registers.
// axi_reset_copy is its registered copy, which also resets the register side of the handshake, so
// the request toggle returns to zero only after the register side has seen the reset. core_reset is
// the registered copy of the core's reset, on timed paths from clk registers.
module pnc_axil (
  input  logic        aclk,
  input  logic        axi_reset,
  input  logic        axi_reset_copy,
  input  logic        core_reset,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [9:0]  s_axil_wdata,
  input  logic [1:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:2] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [9:0]  request_data,
  output logic [1:0]  request_strobe,
  input  logic        response_toggle,
  input  logic [31:0] response_data
);

  logic       aw_full;
  logic       w_full;
  logic       ar_full;
  logic [9:0] aw_address;
  logic [9:0] ar_address;
  logic       aw_take;
  logic       w_take;
  logic       ar_take;
  logic       b_done;
  logic       r_done;
  logic       aw_full_next;
  logic       w_full_next;
  logic       ar_full_next;
  logic       write_ready;
  logic       read_ready;
  logic       busy;
  logic       response_match;
  logic       issue;
  logic       finish;
  logic       finish_write;
  logic       write_error;
  logic       read_error;

  // channel handshakes
  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign b_done = s_axil_bvalid & s_axil_bready;
  assign r_done = s_axil_rvalid & s_axil_rready;

  // Holding registers empty only when their response handshake completes.
  assign aw_full_next = aw_take | (aw_full & ~b_done);
  assign w_full_next = w_take | (w_full & ~b_done);
  assign ar_full_next = ar_take | (ar_full & ~r_done);

  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      s_axil_awready <= ~aw_full_next;
      s_axil_wready <= ~w_full_next;
      s_axil_arready <= ~ar_full_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_address <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      request_data <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end
    if (ar_take) begin
      ar_address <= s_axil_araddr[11:2];
    end
  end

  // issue order, write first
  assign write_ready = aw_full & w_full & ~s_axil_bvalid;
  assign read_ready = ar_full & ~s_axil_rvalid;
  assign request_address = request_write ? aw_address : ar_address;

  // issue and completion
  assign response_match = response_toggle == request_toggle;
  assign issue = ~axi_reset_copy & ~core_reset & ~busy & (write_ready | read_ready);
  assign finish_write = busy ? request_write : write_ready;

  // Answer with SLVERR without the core while it is in reset. The core side then holds its toggle
  // at zero, so the request toggle returns to zero as well to stay matched.
  assign finish = core_reset ? (busy | write_ready | read_ready) : (busy & response_match);

  always_ff @(posedge aclk) begin
    if (axi_reset_copy) begin
      busy <= 1'b0;
      request_toggle <= 1'b0;
    end else if (core_reset) begin
      busy <= 1'b0;
      request_toggle <= 1'b0;
    end else if (issue) begin
      busy <= 1'b1;
      request_toggle <= ~request_toggle;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (issue) begin
      request_write <= write_ready;
    end
  end

  // responses
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      write_error <= 1'b0;
      read_error <= 1'b0;
    end else begin
      if (finish & finish_write) begin
        s_axil_bvalid <= 1'b1;
        write_error <= core_reset;
      end else if (b_done) begin
        s_axil_bvalid <= 1'b0;
      end
      if (finish & ~finish_write) begin
        s_axil_rvalid <= 1'b1;
        read_error <= core_reset;
      end else if (r_done) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (finish & ~finish_write) begin
      s_axil_rdata <= core_reset ? 32'd0 : response_data;
    end
  end

  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_rresp = {read_error, 1'b0};

endmodule
