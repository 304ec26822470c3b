// Quarter-wave rotation table
module pnc_rotation_table #(
    parameter int TABLE_DEPTH = 256
) (
    input  logic        clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] phase,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [12:0] cosine,
    output logic [12:0] sine
);

    localparam int INDEX_BITS = (TABLE_DEPTH == 512) ? 9 : (TABLE_DEPTH == 128) ? 7 : 8;

    // pi in 48 fraction bits
    localparam logic [127:0] PI = 128'd884279719003555;

    logic [INDEX_BITS+1:0] address;
    logic [1:0]            quadrant;
    logic [INDEX_BITS-1:0] index;
    logic [11:0]           cosine_rom [TABLE_DEPTH];
    logic [11:0]           sine_rom [TABLE_DEPTH];
    logic [11:0]           cosine_magnitude;
    logic [11:0]           sine_magnitude;

    // round 4095 cos and sin at the middle of step i, as {sin, cos}
    // The Taylor terms are kept as positive magnitudes and their signs applied by parity, so the
    // evaluation needs no signed division.
    function automatic logic [23:0] rom_entry(input int entry);
        logic [127:0] angle;
        logic [127:0] angle_squared;
        logic [127:0] term;
        logic [127:0] cosine_sum;
        logic [127:0] sine_sum;
        logic [127:0] divisor;
        angle = (PI * (2 * entry + 1)) / (4 * TABLE_DEPTH);
        angle_squared = (angle * angle) >> 48;
        term = 128'd1 << 48;
        cosine_sum = term;
        for (int n = 1; n <= 12; n++) begin
            divisor = (2 * n - 1) * (2 * n);
            term = ((term * angle_squared) >> 48) / divisor;
            cosine_sum = n[0] ? cosine_sum - term : cosine_sum + term;
        end
        term = angle;
        sine_sum = angle;
        for (int n = 1; n <= 12; n++) begin
            divisor = (2 * n) * (2 * n + 1);
            term = ((term * angle_squared) >> 48) / divisor;
            sine_sum = n[0] ? sine_sum - term : sine_sum + term;
        end
        cosine_sum = (4095 * cosine_sum + (128'd1 << 47)) >> 48;
        sine_sum = (4095 * sine_sum + (128'd1 << 47)) >> 48;
        return {sine_sum[11:0], cosine_sum[11:0]};
    endfunction

    // build the tables at elaboration
    generate
        for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : g_rom
            localparam logic [23:0] VALUE = rom_entry(entry);
            assign cosine_rom[entry] = VALUE[11:0];
            assign sine_rom[entry] = VALUE[23:12];
        end
    endgenerate

    // copy the accumulator's top bits
    // This is the accumulator's copy register, kept with the table so that its width follows
    // TABLE_DEPTH.
    always_ff @(posedge clk) begin
        address <= phase[23:22-INDEX_BITS];
    end

    assign quadrant = address[INDEX_BITS+1:INDEX_BITS];
    assign index = address[INDEX_BITS-1:0];

    // swap by the quadrant, then apply its signs
    assign cosine_magnitude = quadrant[0] ? sine_rom[index] : cosine_rom[index];
    assign sine_magnitude = quadrant[0] ? cosine_rom[index] : sine_rom[index];

    always_ff @(posedge clk) begin
        if (quadrant[1] ^ quadrant[0])
            cosine <= -{1'b0, cosine_magnitude};
        else
            cosine <= {1'b0, cosine_magnitude};
        if (quadrant[1])
            sine <= -{1'b0, sine_magnitude};
        else
            sine <= {1'b0, sine_magnitude};
    end

endmodule
