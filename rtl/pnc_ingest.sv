// Sample input and framing
module pnc_ingest (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        s_axis_tvalid,
  input  logic [1:0]  s_axis_tuser,
  input  logic [79:0] s_axis_tdata,
  output logic        in_valid,
  output logic        in_start,
  output logic        in_long,
  output logic [79:0] in_data
);

  logic        port_valid;
  logic        port_start;
  logic        port_long;
  logic [79:0] port_data;
  logic        started;
  logic        accept;

  // input register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    port_start <= s_axis_tuser[0];
    port_long <= s_axis_tuser[1];
    port_data <= s_axis_tdata;
  end

  // drop beats until the first symbol start
  assign accept = port_valid & (started | port_start);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      started <= 1'b0;
    end else if (accept) begin
      started <= 1'b1;
    end
  end

  // framing outputs
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // The long mark counts only together with a start, as on the port.
  always_ff @(posedge clk) begin
    in_start <= port_valid & port_start;
    in_long <= port_valid & port_start & port_long;
    in_data <= port_data;
  end

endmodule
