// Host bus register stages
module pnc_host_stages (
  input  logic         clk,
  input  logic [383:0] host_in,
  output logic [383:0] host_out
);

  logic [383:0] north_stage;

  always_ff @(posedge clk) begin
    north_stage <= host_in;
    host_out <= north_stage;
  end

endmodule
