// Reset synchronizer
module pnc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic stage1;
  logic stage2;

  // assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // bypass the flops in test so the port drives the reset directly
  assign reset_out = test_mode ? ~reset_n_in : ~stage2;

endmodule
