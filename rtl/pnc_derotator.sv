// Complex derotator
module pnc_derotator (
    input  logic        clk,
    input  logic        core_reset,

    input  logic        sample_valid,
    input  logic        sample_start,
    input  logic        sample_long,
    input  logic [19:0] sample_data,
    input  logic [12:0] cosine,
    input  logic [12:0] sine,

    output logic        out_valid,
    output logic        out_start,
    output logic        out_long,
    output logic [23:0] out_data
);

    logic signed [12:0] cosine_value;
    logic signed [12:0] sine_value;
    logic signed [5:0]  in_phase_low;
    logic signed [4:0]  in_phase_high;
    logic signed [5:0]  quadrature_low;
    logic signed [4:0]  quadrature_high;

    logic signed [17:0] ic_low;
    logic signed [17:0] ic_high;
    logic signed [17:0] qs_low;
    logic signed [17:0] qs_high;
    logic signed [17:0] qc_low;
    logic signed [17:0] qc_high;
    logic signed [17:0] is_low;
    logic signed [17:0] is_high;

    logic signed [22:0] in_phase_sum;
    logic signed [22:0] quadrature_sum;

    logic [1:0]         marks_valid;
    logic               marks_start [2];
    logic               marks_long [2];

    // split each component into a signed high and an unsigned low half
    assign cosine_value = cosine;
    assign sine_value = sine;
    assign in_phase_low = {1'b0, sample_data[4:0]};
    assign in_phase_high = sample_data[9:5];
    assign quadrature_low = {1'b0, sample_data[14:10]};
    assign quadrature_high = sample_data[19:15];

    // form the half products
    always_ff @(posedge clk) begin
        ic_low <= 18'(in_phase_low * cosine_value);
        ic_high <= 18'(in_phase_high * cosine_value);
        qs_low <= 18'(quadrature_low * sine_value);
        qs_high <= 18'(quadrature_high * sine_value);
        qc_low <= 18'(quadrature_low * cosine_value);
        qc_high <= 18'(quadrature_high * cosine_value);
        is_low <= 18'(in_phase_low * sine_value);
        is_high <= 18'(in_phase_high * sine_value);
    end

    // add the exact products
    always_ff @(posedge clk) begin
        in_phase_sum <= (23'(ic_high) <<< 5) + 23'(ic_low) + (23'(qs_high) <<< 5) + 23'(qs_low);
        quadrature_sum <= (23'(qc_high) <<< 5) + 23'(qc_low) - (23'(is_high) <<< 5) - 23'(is_low);
    end

    // round once to 12 bits with one fraction bit
    always_ff @(posedge clk) begin
        out_data[11:0] <= 12'((in_phase_sum + 23'sd1024) >>> 11);
        out_data[23:12] <= 12'((quadrature_sum + 23'sd1024) >>> 11);
    end

    // carry the marks alongside
    always_ff @(posedge clk) begin
        if (core_reset) begin
            marks_valid <= 2'd0;
            out_valid <= 1'b0;
        end else begin
            marks_valid <= {marks_valid[0], sample_valid};
            out_valid <= marks_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        marks_start[0] <= sample_start;
        marks_long[0] <= sample_long;
        marks_start[1] <= marks_start[0];
        marks_long[1] <= marks_long[0];
        out_start <= marks_start[1];
        out_long <= marks_long[1];
    end

endmodule
