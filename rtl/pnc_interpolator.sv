// Phase interpolator
module pnc_interpolator #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        core_reset,

    input  logic        rd_valid,
    input  logic        rd_start,
    input  logic        rd_long,
    input  logic [19:0] rd_data,
    input  logic [6:0]  window_advance,

    input  logic        entry_valid,
    input  logic [1:0]  entry_lane,
    input  logic [3:0]  entry_symbol,
    input  logic [23:0] entry_phase,
    input  logic [15:0] entry_slope,
    input  logic [1:0]  entry_quality,

    output logic        deadline,
    output logic [3:0]  deadline_symbol,
    (* keep *) output logic hold,
    (* keep *) output logic [1:0] slope_quality,

    output logic [23:0] phase,
    output logic        sample_valid,
    output logic        sample_start,
    output logic        sample_long,
    output logic [19:0] sample_data
);

    logic [10:0] position;
    logic        beat;
    logic [10:0] centre_position;
    logic [3:0]  output_symbol;

    logic        slot_valid [2];
    logic [2:0]  slot_tag [2];
    logic [23:0] slot_phase [2];
    logic [15:0] slot_slope [2];
    logic [1:0]  slot_quality [2];

    logic        current;
    logic        entry_here;
    logic        at_centre;
    logic        entry_present;
    logic        load;
    (* keep *) logic advance;
    logic [15:0] slope;

    logic [2:0]  delay_valid;
    logic        delay_start [3];
    logic        delay_long [3];
    logic [19:0] delay_data [3];

    // count the position within the output symbol
    // Centres and deadlines lie at least 312 samples into a symbol, so the start beat is left out
    // of both compares and the shadows need no reset.
    assign beat = rd_valid & ~rd_start;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            position <= 11'd0;
            output_symbol <= 4'd15;
        end else if (rd_valid) begin
            position <= rd_start ? 11'd1 : position + 11'd1;
            if (rd_start)
                output_symbol <= output_symbol + 4'd1;
        end
    end

    // load the window advance shadow as the centre position
    always_ff @(posedge clk) begin
        if (rd_valid && rd_start)
            centre_position <= (rd_long ? 11'd1096 : 11'd584) - {4'd0, window_advance};
    end

    // keep two entries, one for each parity of the symbol number
    // An entry counts as present only when its whole symbol number matches, so an entry that
    // missed its centre is never loaded two symbols later.
    assign current = output_symbol[0];
    assign entry_here = entry_valid & (entry_lane == 2'(LANE));
    assign at_centre = beat & (position == centre_position);
    assign entry_present = slot_valid[current] & (slot_tag[current] == output_symbol[3:1]);
    assign load = at_centre & entry_present;
    assign hold = at_centre & ~entry_present;
    assign advance = rd_valid & ~load;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot_valid[0] <= 1'b0;
            slot_valid[1] <= 1'b0;
        end else begin
            if (load)
                slot_valid[current] <= 1'b0;
            if (entry_here)
                slot_valid[entry_symbol[0]] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (entry_here) begin
            slot_tag[entry_symbol[0]] <= entry_symbol[3:1];
            slot_phase[entry_symbol[0]] <= entry_phase;
            slot_slope[entry_symbol[0]] <= entry_slope;
            slot_quality[entry_symbol[0]] <= entry_quality;
        end
    end

    // advance or reload the phase accumulator
    always_ff @(posedge clk) begin
        if (core_reset) begin
            phase <= 24'd0;
            slope <= 16'd0;
            slope_quality <= 2'd0;
        end else if (load) begin
            phase <= slot_phase[current];
            slope <= slot_slope[current];
            slope_quality <= slot_quality[current];
        end else if (advance) begin
            phase <= phase + {{8{slope[15]}}, slope};
        end
    end

    // signal the deadline from lane 0 only
    generate
        if (LANE == 0) begin : g_deadline
            logic [10:0] deadline_position;

            always_ff @(posedge clk) begin
                if (rd_valid && rd_start)
                    deadline_position <= (rd_long ? 11'd896 : 11'd384) - {4'd0, window_advance};
            end

            always_ff @(posedge clk) begin
                if (core_reset)
                    deadline <= 1'b0;
                else
                    deadline <= beat & (position == deadline_position);
            end

            always_ff @(posedge clk) begin
                deadline_symbol <= output_symbol;
            end
        end else begin : g_no_deadline
            assign deadline = 1'b0;
            assign deadline_symbol = 4'd0;
        end
    endgenerate

    // delay the sample to meet its rotation
    always_ff @(posedge clk) begin
        if (core_reset)
            delay_valid <= 3'd0;
        else
            delay_valid <= {delay_valid[1:0], rd_valid};
    end

    always_ff @(posedge clk) begin
        delay_start[0] <= rd_start;
        delay_long[0] <= rd_long;
        delay_data[0] <= rd_data;
        for (int stage = 1; stage < 3; stage++) begin
            delay_start[stage] <= delay_start[stage - 1];
            delay_long[stage] <= delay_long[stage - 1];
            delay_data[stage] <= delay_data[stage - 1];
        end
    end

    assign sample_valid = delay_valid[2];
    assign sample_start = delay_start[2];
    assign sample_long = delay_long[2];
    assign sample_data = delay_data[2];

endmodule
