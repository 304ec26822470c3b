// PTRS measurement ingest
module pnc_ptrs_ingest (
    input  logic        clk,
    input  logic        core_reset,

    input  logic        ptrs_valid,
    input  logic [15:0] ptrs_phase,
    input  logic        ptrs_quality,
    input  logic [1:0]  ptrs_subarray,

    input  logic        in_valid,
    input  logic        in_start,
    input  logic        in_long,
    input  logic [9:0]  tag_offset,

    input  logic        deadline,
    input  logic [3:0]  deadline_symbol,

    output logic        ev_late,
    output logic        ev_duplicate,
    output logic        ev_low_quality,

    output logic        meas_write,
    output logic [5:0]  meas_address,
    output logic [16:0] meas_data,

    output logic        process_request,
    output logic [3:0]  process_symbol,
    output logic [3:0]  process_present,
    output logic        process_long,
    input  logic        process_done
);

    logic        beat_valid;
    logic        beat_start;
    logic        beat_long;

    logic [2:0]  ptrs_stage_valid;
    logic [15:0] ptrs_stage_phase [3];
    logic        ptrs_stage_quality [3];
    logic [1:0]  ptrs_stage_subarray [3];

    logic [3:0]  input_symbol;
    logic [15:0] long_flags;
    logic [9:0]  tag_shadow;
    logic [9:0]  offset_count;
    logic        armed;
    logic        framing;
    logic        start_beat;
    logic        boundary;
    logic [3:0]  tag_symbol;

    logic [3:0]  presence [16];
    logic [3:0]  close_pointer;
    logic [3:0]  process_pointer;
    logic [3:0]  close_complete;
    logic [3:0]  close_window;
    logic [3:0]  close_next;
    logic [3:0]  deadline_target;

    logic        measurement;
    logic [1:0]  measurement_subarray;
    logic        closed;
    logic        seen;
    logic        late;
    logic        accept;

    // tell whether symbol a lies after symbol b, modulo 16
    function automatic logic after(input logic [3:0] a, input logic [3:0] b);
        logic [3:0] difference;
        difference = a - b;
        return (difference != 4'd0) & ~difference[3];
    endfunction

    // carry the input framing across the die
    always_ff @(posedge clk) begin
        if (core_reset)
            beat_valid <= 1'b0;
        else
            beat_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        beat_start <= in_start;
        beat_long <= in_long;
    end

    // A measurement waits three cycles, as long as a beat takes through the sample ingest and the
    // framing register, so that both meet the tagging logic in the same cycle as at the ports.
    always_ff @(posedge clk) begin
        if (core_reset)
            ptrs_stage_valid <= 3'd0;
        else
            ptrs_stage_valid <= {ptrs_stage_valid[1:0], ptrs_valid};
    end

    always_ff @(posedge clk) begin
        ptrs_stage_phase[0] <= ptrs_phase;
        ptrs_stage_quality[0] <= ptrs_quality;
        ptrs_stage_subarray[0] <= ptrs_subarray;
        for (int stage = 1; stage < 3; stage++) begin
            ptrs_stage_phase[stage] <= ptrs_stage_phase[stage - 1];
            ptrs_stage_quality[stage] <= ptrs_stage_quality[stage - 1];
            ptrs_stage_subarray[stage] <= ptrs_stage_subarray[stage - 1];
        end
    end

    // find the tag boundaries, which begin with the second symbol start
    assign start_beat = beat_valid & beat_start;
    assign boundary = start_beat ? framing & (tag_offset == 10'd0)
                                 : beat_valid & armed & (offset_count == tag_shadow);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            framing <= 1'b0;
            armed <= 1'b0;
            input_symbol <= 4'd15;
            tag_symbol <= 4'd15;
        end else begin
            if (start_beat) begin
                framing <= 1'b1;
                armed <= framing & (tag_offset != 10'd0);
                input_symbol <= input_symbol + 4'd1;
            end else if (boundary) begin
                armed <= 1'b0;
            end
            if (boundary)
                tag_symbol <= tag_symbol + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start_beat) begin
            tag_shadow <= tag_offset;
            offset_count <= 10'd1;
            long_flags[input_symbol + 4'd1] <= beat_long;
        end else if (beat_valid) begin
            offset_count <= offset_count + 10'd1;
        end
    end

    // classify each measurement against its window
    // Before b(0) the tag symbol is 15, which lies behind the close pointer, so the measurement
    // counts as late.
    assign measurement = ptrs_stage_valid[2];
    assign measurement_subarray = ptrs_stage_subarray[2];
    assign closed = after(close_pointer, tag_symbol);
    assign seen = presence[tag_symbol][measurement_subarray];
    assign late = measurement & closed;
    assign accept = measurement & ~closed & ~seen;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            ev_late <= 1'b0;
            ev_duplicate <= 1'b0;
            ev_low_quality <= 1'b0;
            meas_write <= 1'b0;
        end else begin
            ev_late <= late;
            ev_duplicate <= measurement & ~closed & seen;
            ev_low_quality <= accept & ~ptrs_stage_quality[2];
            meas_write <= accept;
        end
    end

    always_ff @(posedge clk) begin
        meas_address <= {tag_symbol, measurement_subarray};
        meas_data <= {ptrs_stage_quality[2], ptrs_stage_phase[2]};
    end

    // advance the close pointer on the earliest trigger
    // The deadline of output symbol k closes every symbol up to k+3, whether or not its window
    // has opened.
    assign deadline_target = deadline_symbol + 4'd4;
    assign close_complete = (presence[close_pointer] == 4'hF) ? close_pointer + 4'd1
                                                            : close_pointer;
    assign close_window = after(tag_symbol, close_complete) ? tag_symbol : close_complete;
    assign close_next = (deadline && after(deadline_target, close_window)) ? deadline_target
                                                                           : close_window;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            close_pointer <= 4'd0;
            process_pointer <= 4'd0;
            for (int slot = 0; slot < 16; slot++)
                presence[slot] <= 4'd0;
        end else begin
            close_pointer <= close_next;
            if (process_done) begin
                process_pointer <= process_pointer + 4'd1;
                presence[process_pointer] <= 4'd0;
            end
            if (accept)
                presence[tag_symbol][measurement_subarray] <= 1'b1;
        end
    end

    // request the closed symbols in order
    assign process_request = process_pointer != close_pointer;
    assign process_symbol = process_pointer;
    assign process_present = presence[process_pointer];
    assign process_long = long_flags[process_pointer - 4'd2];

endmodule
