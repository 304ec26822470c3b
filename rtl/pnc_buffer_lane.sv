// Sample buffer lane
module pnc_buffer_lane (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_enable,
  input  logic [11:0] slot_load,
  input  logic        buffer_write,
  input  logic        buffer_read,
  input  logic [8:0]  buffer_address,
  input  logic        serializer_load,
  input  logic        output_valid,
  input  logic [19:0] sample_data,
  input  logic        sample_start,
  input  logic        sample_long,
  output logic        rd_valid,
  output logic        rd_start,
  output logic        rd_long,
  output logic [19:0] rd_data
);

  logic [11:0]  local_slot_load;
  logic         local_write;
  logic         local_read;
  logic         local_load;
  logic         local_output_valid;
  logic [8:0]   local_address;
  logic [19:0]  local_data;
  logic         local_start;
  logic         local_long;

  logic [11:0]  gather_start;
  logic         gather_long;
  logic [255:0] write_word;

  logic         enable_lo;
  logic         enable_hi;
  // Bits 255:253 of a word are always zero and are not read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_lo;
  logic [255:0] read_hi;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         read_pending;
  logic         read_high;
  logic         read_word_clk;
  logic [239:0] read_data;
  logic [11:0]  read_start;
  logic         read_long;

  logic [19:0]  serial_data [11];
  logic [10:0]  serial_start;
  logic         serial_long;

  // local copies beside the macro pair
  always_ff @(posedge clk) begin
    if (core_reset) begin
      local_slot_load <= 12'b0;
      local_write <= 1'b0;
      local_read <= 1'b0;
      local_load <= 1'b0;
      local_output_valid <= 1'b0;
    end else begin
      local_slot_load <= slot_load;
      local_write <= buffer_write;
      local_read <= buffer_read;
      local_load <= serializer_load;
      local_output_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    local_address <= buffer_address;
    local_data <= sample_data;
    local_start <= sample_start;
    local_long <= sample_long;
  end

  // gather slots
  for (genvar slot = 0; slot < 12; slot++) begin : gen_slot
    logic        slot_clk;
    logic [19:0] slot_data;
    logic        slot_start;

    pnc_clock_gate u_gate (
      .clk         (clk),
      .enable      (local_slot_load[slot] | core_reset),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= local_data;
      slot_start <= local_start;
    end

    assign write_word[20 * slot +: 20] = slot_data;
    assign gather_start[slot] = slot_start;
  end

  // Clear the long mark at slot 0 and set it at a long start, so it belongs to the word's own symbol.
  always_ff @(posedge clk) begin
    if (local_slot_load[0]) begin
      gather_long <= local_start & local_long;
    end else if (local_slot_load != 12'b0) begin
      gather_long <= gather_long | (local_start & local_long);
    end
  end

  assign write_word[251:240] = gather_start;
  assign write_word[252] = gather_long;
  assign write_word[255:253] = 3'b000;

  // macro pair
  assign enable_lo = (local_write | local_read) & ~local_address[8];
  assign enable_hi = (local_write | local_read) & local_address[8];

  pnc_sram_256x256 u_sram_lo (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (enable_lo),
    .write       (local_write),
    .addr        (local_address[7:0]),
    .wdata       (write_word),
    .rdata       (read_lo)
  );

  pnc_sram_256x256 u_sram_hi (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (enable_hi),
    .write       (local_write),
    .addr        (local_address[7:0]),
    .wdata       (write_word),
    .rdata       (read_hi)
  );

  // read word register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= local_read;
    end
  end

  always_ff @(posedge clk) begin
    if (local_read) begin
      read_high <= local_address[8];
    end
  end

  pnc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | core_reset),
    .test_enable (test_enable),
    .gated_clk   (read_word_clk)
  );

  // The macro output is valid only in the cycle after the read, so capture it there.
  always_ff @(posedge read_word_clk) begin
    read_data <= read_high ? read_hi[239:0] : read_lo[239:0];
    read_start <= read_high ? read_hi[251:240] : read_lo[251:240];
    read_long <= read_high ? read_hi[252] : read_lo[252];
  end

  // serializer
  always_ff @(posedge clk) begin
    if (local_load) begin
      for (int slot = 0; slot < 11; slot++) begin
        serial_data[slot] <= read_data[20 * (slot + 1) +: 20];
      end
      serial_start <= read_start[11:1];
      serial_long <= read_long;
    end else if (local_output_valid) begin
      for (int slot = 0; slot < 10; slot++) begin
        serial_data[slot] <= serial_data[slot + 1];
      end
      serial_start <= {1'b0, serial_start[10:1]};
    end
  end

  // read-side stream
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= local_output_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (local_load) begin
      rd_data <= read_data[19:0];
      rd_start <= read_start[0];
      rd_long <= read_start[0] & read_long;
    end else begin
      rd_data <= serial_data[0];
      rd_start <= serial_start[0];
      rd_long <= serial_start[0] & serial_long;
    end
  end

endmodule
