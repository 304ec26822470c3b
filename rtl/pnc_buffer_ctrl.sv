// Buffer word addresses and slots
module pnc_buffer_ctrl (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        in_valid,
  output logic [11:0] slot_load,
  output logic        buffer_write,
  output logic        buffer_read,
  output logic [8:0]  buffer_address,
  output logic        serializer_load,
  output logic        output_valid
);

  localparam logic [8:0] FIRST_READ_WRITES = 9'd456;
  localparam logic [8:0] READ_OFFSET = 9'd56;

  logic [11:0] slot;
  logic [8:0]  write_word;
  logic        gathering;
  logic        reading;
  logic        output_on;
  logic        write_now;
  logic        read_now;
  logic        load_now;

  // beat decode
  assign write_now = in_valid & slot[0] & gathering;
  assign read_now = in_valid & slot[6] & (reading | (write_word == FIRST_READ_WRITES));
  assign load_now = in_valid & slot[8] & reading;

  // slot ring and word count
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot <= 12'b1;
      write_word <= 9'd0;
      gathering <= 1'b0;
      reading <= 1'b0;
      output_on <= 1'b0;
    end else begin
      if (in_valid) begin
        slot <= {slot[10:0], slot[11]};
        gathering <= 1'b1;
      end
      if (write_now) begin
        write_word <= write_word + 9'd1;
      end
      if (read_now) begin
        reading <= 1'b1;
      end
      if (load_now) begin
        output_on <= 1'b1;
      end
    end
  end

  // lane controls
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_load <= 12'b0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      serializer_load <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      slot_load <= in_valid ? slot : 12'b0;
      buffer_write <= write_now;
      buffer_read <= read_now;
      serializer_load <= load_now;
      output_valid <= in_valid & (output_on | load_now);
    end
  end

  // The read trails the write by 456 words, which is 56 words ahead in the ring of 512.
  always_ff @(posedge clk) begin
    buffer_address <= write_word + (read_now ? READ_OFFSET : 9'd0);
  end

endmodule
