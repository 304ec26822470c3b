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

// Registered copy of a synchronized reset
// The synchronized reset rises at no fixed phase of its clock, so only registers that it clears take
// it. This copy rises and falls at edges of the same clock, two edges later, and is the form of the
// reset that registers of the other clock domain and the register handshake take, on timed paths.
// The first flop can go metastable when the reset rises just before an edge; the second resolves it.
module pnc_reset_copy (
  input  logic clk,
  input  logic reset_in,
  input  logic test_mode,
  output logic reset_out
);

  logic copy1;
  logic copy2;

  always_ff @(posedge clk) begin
    copy1 <= reset_in;
    copy2 <= copy1;
  end

  // In test the synchronized reset is the port itself, and the copy follows it directly.
  assign reset_out = test_mode ? reset_in : copy2;

endmodule
