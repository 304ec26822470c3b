// Configuration and status registers
// core_reset and axi_reset here are the registered copies of the two synchronized resets, on timed
// paths: the registers and the handshake leave and enter reset only at clock edges.
module pnc_regs (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        axi_reset,
  input  logic        test_enable,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [9:0]  request_data,
  input  logic [1:0]  request_strobe,
  output logic        response_toggle,
  output logic [31:0] response_data,
  input  logic        ev_late,
  input  logic        ev_duplicate,
  input  logic        ev_missing,
  input  logic        ev_low_quality,
  input  logic [1:0]  slope_quality0,
  input  logic [1:0]  slope_quality1,
  input  logic [1:0]  slope_quality2,
  input  logic [1:0]  slope_quality3,
  input  logic        update_quality,
  output logic        hist_request,
  output logic [6:0]  hist_address,
  input  logic        hist_done,
  input  logic [63:0] hist_data,
  output logic [6:0]  window_advance,
  output logic [9:0]  tag_offset
);

  localparam logic [31:0] BLOCK_ID = 32'h504E_4301;
  localparam logic [6:0] WINDOW_ADVANCE_MAX = 7'd72;

  logic        pending;
  logic        register_space;
  logic        history_space;
  logic [3:0]  index;
  logic        write_access;
  logic        read_access;
  logic        history_start;
  logic        window_write;
  logic        tag_write;
  logic        status_write;
  logic [3:0]  status_clear;
  logic [3:0]  events;
  logic [31:0] read_value;
  logic        history_wait;
  logic        history_outstanding;
  logic        history_half;

  logic        window_clk;
  logic        tag_clk;
  logic        status_clk;
  logic [3:0]  status;
  logic [63:0] counts;

  // Keep the clear decode of reserved STATUS bit 4 for the metal-only revision's flop.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic status_clear_reserved;
  /* verilator lint_on UNUSEDSIGNAL */

  // request decode
  assign pending = (request_toggle != response_toggle) & ~axi_reset;
  assign register_space = request_address[9:4] == 6'd0;
  assign history_space = request_address[9:8] == 2'b01;
  assign index = request_address[3:0];
  assign write_access = pending & request_write;
  assign read_access = pending & ~request_write & ~history_space;
  assign history_start = pending & ~request_write & history_space & ~history_wait & ~history_outstanding;

  assign window_write = write_access & register_space & (index == 4'd1) & request_strobe[0];
  assign tag_write = write_access & register_space & (index == 4'd2) & (request_strobe[0] | request_strobe[1]);
  assign status_write = write_access & register_space & (index == 4'd3) & request_strobe[0];
  assign status_clear = status_write ? request_data[3:0] : 4'd0;
  assign status_clear_reserved = status_write & request_data[4];

  // window advance
  pnc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_write | core_reset),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (core_reset) begin
      window_advance <= 7'd0;
    end else if (request_data[6:0] > WINDOW_ADVANCE_MAX) begin
      window_advance <= WINDOW_ADVANCE_MAX;
    end else begin
      window_advance <= request_data[6:0];
    end
  end

  // tag offset
  pnc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_write | core_reset),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (core_reset) begin
      tag_offset <= 10'd0;
    end else begin
      if (request_strobe[0]) begin
        tag_offset[7:0] <= request_data[7:0];
      end
      if (request_strobe[1]) begin
        tag_offset[9:8] <= request_data[9:8];
      end
    end
  end

  // sticky status, set wins over clear
  assign events = {ev_low_quality, ev_missing, ev_duplicate, ev_late};

  pnc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      ((events != 4'd0) | status_write | core_reset),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (core_reset) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | events;
    end
  end

  // saturating event counters
  for (genvar counter = 0; counter < 4; counter++) begin : gen_counter
    logic        counter_clk;
    logic [15:0] count;

    pnc_clock_gate u_gate (
      .clk         (clk),
      .enable      (events[counter] | core_reset),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        count <= 16'd0;
      end else if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign counts[16 * counter +: 16] = count;
  end

  // register read
  always_comb begin
    read_value = 32'd0;
    if (register_space) begin
      case (index)
        4'd0: read_value = BLOCK_ID;
        4'd1: read_value[6:0] = window_advance;
        4'd2: read_value[9:0] = tag_offset;
        4'd3: read_value[3:0] = status;
        4'd4: read_value[15:0] = counts[15:0];
        4'd5: read_value[15:0] = counts[31:16];
        4'd6: read_value[15:0] = counts[47:32];
        4'd7: read_value[15:0] = counts[63:48];
        4'd8: read_value[8:0] = {update_quality, slope_quality3, slope_quality2, slope_quality1, slope_quality0};
        default: read_value = 32'd0;
      endcase
    end
  end

  // history read request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hist_request <= 1'b0;
      history_outstanding <= 1'b0;
    end else begin
      hist_request <= history_start;
      if (history_start) begin
        history_outstanding <= 1'b1;
      end else if (hist_done) begin
        history_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (history_start) begin
      hist_address <= request_address[7:1];
      history_half <= request_address[0];
    end
  end

  // Either reset drops a waiting read. Its late answer then finds no read waiting and is discarded.
  always_ff @(posedge clk) begin
    if (core_reset | axi_reset) begin
      history_wait <= 1'b0;
    end else if (history_start) begin
      history_wait <= 1'b1;
    end else if (hist_done) begin
      history_wait <= 1'b0;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (core_reset | axi_reset) begin
      response_toggle <= 1'b0;
    end else if (write_access | read_access | (history_wait & hist_done)) begin
      response_toggle <= request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (read_access) begin
      response_data <= read_value;
    end else if (history_wait & hist_done) begin
      response_data <= history_half ? hist_data[63:32] : hist_data[31:0];
    end
  end

endmodule
