// Fixed-lag phase smoother
module pnc_smoother (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        test_enable,

    input  logic        meas_write,
    input  logic [5:0]  meas_address,
    input  logic [16:0] meas_data,

    input  logic        process_request,
    input  logic [3:0]  process_symbol,
    input  logic [3:0]  process_present,
    input  logic        process_long,
    output logic        process_done,

    input  logic        hist_request,
    input  logic [6:0]  hist_address,
    output logic        hist_done,
    output logic [63:0] hist_data,

    output logic        ev_missing,
    (* keep *) output logic update_quality,

    output logic        entry_valid,
    output logic [1:0]  entry_lane,
    output logic [3:0]  entry_symbol,
    output logic [23:0] entry_phase,
    output logic [15:0] entry_slope,
    output logic [1:0]  entry_quality
);

    // microsequence steps of one subarray
    // Steps 7, 10, 11, 13 and 14 only wait for the two-cycle gain product.
    localparam logic [3:0] STEP_READ_PREVIOUS = 4'd0;
    localparam logic [3:0] STEP_READ_MEASUREMENT = 4'd1;
    localparam logic [3:0] STEP_READ_OLDEST = 4'd2;
    localparam logic [3:0] STEP_INNOVATION = 4'd3;
    localparam logic [3:0] STEP_UPDATE = 4'd4;
    localparam logic [3:0] STEP_WRITE_STATE = 4'd5;
    localparam logic [3:0] STEP_SECOND_ROW = 4'd6;
    localparam logic [3:0] STEP_SMOOTHED_PHASE = 4'd8;
    localparam logic [3:0] STEP_SMOOTHED_RATE = 4'd9;
    localparam logic [3:0] STEP_CENTRE_PHASE = 4'd12;
    localparam logic [3:0] STEP_ENTRY = 4'd15;

    // gain products
    localparam logic [1:0] OP_GAIN_ROW1 = 2'd0;
    localparam logic [1:0] OP_GAIN_ROW2 = 2'd1;
    localparam logic [1:0] OP_SLOPE_SHORT = 2'd2;
    localparam logic [1:0] OP_SLOPE_LONG = 2'd3;

    logic        running;
    logic [3:0]  step;
    logic [1:0]  subarray;
    logic [1:0]  symbols_done;
    logic        busy;
    logic        gated_clk;

    logic        capture_previous;
    logic        capture_measurement;
    logic        capture_oldest;

    logic [23:0] previous_phase;
    logic [23:0] previous_rate;
    logic        previous_initialised;
    logic [15:0] measured_phase;
    logic        measured_quality;
    logic [23:0] oldest_phase;
    logic [23:0] oldest_rate;
    logic        oldest_quality;

    logic [23:0] predicted_phase;
    logic [23:0] oldest_predicted;
    logic [23:0] innovation;
    logic [23:0] forward_phase;
    logic [23:0] forward_rate;
    (* keep *) logic update_enable;

    logic [23:0] operand_u;
    logic [23:0] operand_v;
    logic [1:0]  dot_op;
    logic        dot_slope_stage;
    logic [39:0] dot_sum;
    logic [39:0] dot_carry;
    logic [23:0] dot_result;

    logic [23:0] centre_phase [4];
    logic        centre_quality [4];

    logic        hist_pending;
    logic [6:0]  hist_address_held;
    logic        hist_reading;

    logic        smoother_access;
    logic        smoother_write;
    logic [6:0]  smoother_address;
    logic        stall;
    logic        advance;
    logic        hist_grant;
    logic        macro_enable;
    logic        macro_write;
    logic [6:0]  macro_address;
    logic [63:0] macro_wdata;
    logic [63:0] macro_rdata;
    logic [63:0] forward_word;

    logic        present;
    logic [23:0] measured_word;
    logic [25:0] phase_update;
    logic [28:0] rate_update;
    logic [23:0] forward_phase_next;
    logic [23:0] forward_rate_next;
    logic [23:0] smoothed_centre;

    logic [39:0] term_x;
    logic [39:0] term_y;
    logic [39:0] term [14];
    logic [79:0] level1 [4];
    logic [79:0] level2 [3];
    logic [79:0] level3 [2];
    logic [79:0] level4;
    logic [79:0] level5;
    logic [79:0] level6;
    logic [39:0] dot_total;

    // add three words without carry propagation
    function automatic logic [79:0] carry_save(input logic [39:0] a, input logic [39:0] b,
                                               input logic [39:0] c);
        logic [39:0] sum;
        logic [39:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // gate the datapath clock while idle
    assign busy = running | process_request;

    pnc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy | core_reset),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // select the history access of the current step
    always_comb begin
        smoother_access = 1'b0;
        smoother_write = 1'b0;
        smoother_address = {process_symbol, subarray, 1'b1};
        case (step)
            STEP_READ_PREVIOUS: begin
                smoother_access = running;
                smoother_address = {process_symbol - 4'd1, subarray, 1'b1};
            end
            STEP_READ_MEASUREMENT: begin
                smoother_access = running;
                smoother_address = {process_symbol, subarray, 1'b0};
            end
            STEP_READ_OLDEST: begin
                smoother_access = running;
                smoother_address = {process_symbol - 4'd2, subarray, 1'b1};
            end
            STEP_WRITE_STATE: begin
                smoother_access = running;
                smoother_write = running;
            end
            default: ;
        endcase
    end

    // arbitrate the history macro: ingest, smoother, then host reads
    assign stall = smoother_access & meas_write;
    assign advance = running & ~stall;
    assign hist_grant = hist_pending & ~meas_write & ~smoother_access;
    assign macro_enable = meas_write | smoother_access | hist_pending;
    assign macro_write = meas_write | smoother_write;
    assign forward_word = {13'd0, previous_initialised | update_enable, update_enable,
                           update_quality, forward_rate, forward_phase};

    always_comb begin
        if (meas_write) begin
            macro_address = {meas_address, 1'b0};
            macro_wdata = {47'd0, meas_data};
        end else if (smoother_access) begin
            macro_address = smoother_address;
            macro_wdata = forward_word;
        end else begin
            macro_address = hist_address_held;
            macro_wdata = forward_word;
        end
    end

    pnc_sram_128x64 u_history (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (macro_enable),
        .write       (macro_write),
        .addr        (macro_address),
        .wdata       (macro_wdata),
        .rdata       (macro_rdata)
    );

    // hold one host read until the macro is free
    always_ff @(posedge clk) begin
        if (core_reset) begin
            hist_pending <= 1'b0;
            hist_reading <= 1'b0;
            hist_done <= 1'b0;
        end else begin
            if (hist_request)
                hist_pending <= 1'b1;
            else if (hist_grant)
                hist_pending <= 1'b0;
            hist_reading <= hist_grant;
            hist_done <= hist_reading;
        end
    end

    always_ff @(posedge clk) begin
        if (hist_request)
            hist_address_held <= hist_address;
        if (hist_reading)
            hist_data <= macro_rdata;
    end

    // sequence four subarrays per symbol
    assign present = process_present[subarray];
    assign process_done = running & (step == STEP_ENTRY) & (subarray == 2'd3);

    always_ff @(posedge gated_clk) begin
        if (core_reset) begin
            running <= 1'b0;
            step <= STEP_READ_PREVIOUS;
            subarray <= 2'd0;
            symbols_done <= 2'd0;
            capture_previous <= 1'b0;
            capture_measurement <= 1'b0;
            capture_oldest <= 1'b0;
            update_quality <= 1'b0;
        end else begin
            capture_previous <= advance & (step == STEP_READ_PREVIOUS);
            capture_measurement <= advance & (step == STEP_READ_MEASUREMENT);
            capture_oldest <= advance & (step == STEP_READ_OLDEST);
            if (!running) begin
                running <= process_request;
                step <= STEP_READ_PREVIOUS;
                subarray <= 2'd0;
            end else if (advance) begin
                step <= step + 4'd1;
                if (step == STEP_ENTRY) begin
                    subarray <= subarray + 2'd1;
                    if (subarray == 2'd3) begin
                        running <= 1'b0;
                        if (symbols_done != 2'd3)
                            symbols_done <= symbols_done + 2'd1;
                    end
                end
            end
            if (running && step == STEP_INNOVATION)
                update_quality <= ~present | measured_quality;
        end
    end

    // pulse events and entries on the free-running clock
    always_ff @(posedge clk) begin
        if (core_reset) begin
            ev_missing <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            ev_missing <= running & (step == STEP_INNOVATION) & ~present;
            entry_valid <= running & (step == STEP_ENTRY) & (symbols_done == 2'd3);
        end
    end

    // capture history words the cycle after their read
    // The forward states of the two previous symbols come back from the history macro, so only
    // the centre phases are held here. After a reset the first symbol takes its previous state
    // as uninitialised, whatever the macro holds.
    always_ff @(posedge gated_clk) begin
        if (capture_previous) begin
            previous_phase <= macro_rdata[23:0];
            previous_rate <= macro_rdata[47:24];
            previous_initialised <= macro_rdata[50] & (symbols_done != 2'd0);
        end
        if (capture_measurement) begin
            measured_phase <= macro_rdata[15:0];
            measured_quality <= macro_rdata[16];
        end
        if (capture_oldest) begin
            oldest_phase <= macro_rdata[23:0];
            oldest_rate <= macro_rdata[47:24];
            oldest_quality <= macro_rdata[48];
        end
    end

    // forward update arithmetic
    assign measured_word = {measured_phase, 8'd0};
    assign phase_update = {{2{innovation[23]}}, innovation} + {predicted_phase, 2'b00} + 26'd2;
    assign rate_update = {{5{innovation[23]}}, innovation} + {previous_rate, 5'd0} + 29'd16;

    always_comb begin
        if (!update_enable) begin
            forward_phase_next = previous_initialised ? predicted_phase : 24'd0;
            forward_rate_next = previous_initialised ? previous_rate : 24'd0;
        end else if (!previous_initialised) begin
            forward_phase_next = measured_word;
            forward_rate_next = 24'd0;
        end else begin
            forward_phase_next = 24'(phase_update >> 2);
            forward_rate_next = 24'(rate_update >> 5);
        end
    end

    assign smoothed_centre = oldest_phase + dot_result;

    // A stall repeats a step with unchanged sources, so the transfers below need no stall term.
    always_ff @(posedge gated_clk) begin
        if (running) begin
            case (step)
                STEP_READ_OLDEST: begin
                    predicted_phase <= previous_phase + previous_rate;
                end
                STEP_INNOVATION: begin
                    innovation <= measured_word - predicted_phase;
                    update_enable <= present;
                end
                STEP_UPDATE: begin
                    forward_phase <= forward_phase_next;
                    forward_rate <= forward_rate_next;
                    oldest_predicted <= oldest_phase + oldest_rate;
                end
                STEP_WRITE_STATE: begin
                    operand_u <= forward_phase - predicted_phase;
                    operand_v <= forward_rate - previous_rate;
                    dot_op <= OP_GAIN_ROW1;
                end
                STEP_SECOND_ROW: begin
                    dot_op <= OP_GAIN_ROW2;
                end
                STEP_SMOOTHED_PHASE: begin
                    operand_u <= previous_phase + dot_result - oldest_predicted;
                end
                STEP_SMOOTHED_RATE: begin
                    operand_v <= previous_rate + dot_result - oldest_rate;
                    dot_op <= OP_GAIN_ROW1;
                end
                STEP_CENTRE_PHASE: begin
                    operand_u <= smoothed_centre - centre_phase[subarray];
                    dot_op <= process_long ? OP_SLOPE_LONG : OP_SLOPE_SHORT;
                    entry_phase <= centre_phase[subarray];
                    entry_quality <= {oldest_quality, centre_quality[subarray]};
                    if (symbols_done[1]) begin
                        centre_phase[subarray] <= smoothed_centre;
                        centre_quality[subarray] <= oldest_quality;
                    end
                end
                STEP_ENTRY: begin
                    entry_lane <= subarray;
                    entry_symbol <= process_symbol - 4'd3;
                    entry_slope <= dot_result[15:0];
                end
                default: ;
            endcase
        end
    end

    // form the gain terms in canonical signed digits
    // A negative term is inverted, and the constant term adds back one for each inversion plus
    // the rounding half (2^11 for the gain rows, 2^23 for the slope).
    assign term_x = {{16{operand_u[23]}}, operand_u};
    assign term_y = {{16{operand_v[23]}}, operand_v};

    always_comb begin
        case (dot_op)
            OP_GAIN_ROW1: begin
                term[0] = ~(term_x << 6);
                term[1] = term_x << 12;
                term[2] = ~(term_x << 8);
                term[3] = ~(term_x << 4);
                term[4] = term_x << 2;
                term[5] = ~term_x;
                term[6] = ~(term_y << 11);
                term[7] = ~(term_y << 9);
                term[8] = term_y << 7;
                term[9] = ~(term_y << 5);
                term[10] = term_y << 3;
                term[11] = ~(term_y << 1);
                term[12] = 40'd0;
                term[13] = 40'd2056;
            end
            OP_GAIN_ROW2: begin
                term[0] = 40'd0;
                term[1] = term_x << 7;
                term[2] = ~(term_x << 5);
                term[3] = term_x << 3;
                term[4] = ~(term_x << 1);
                term[5] = 40'd0;
                term[6] = term_y << 12;
                term[7] = ~(term_y << 10);
                term[8] = term_y << 8;
                term[9] = ~(term_y << 6);
                term[10] = term_y << 4;
                term[11] = ~(term_y << 2);
                term[12] = term_y;
                term[13] = 40'd2053;
            end
            OP_SLOPE_SHORT: begin
                term[0] = ~(term_x << 6);
                term[1] = term_x << 14;
                term[2] = ~(term_x << 10);
                term[3] = term_x << 4;
                term[4] = ~(term_x << 2);
                term[5] = 40'd0;
                term[6] = 40'd0;
                term[7] = 40'd0;
                term[8] = 40'd0;
                term[9] = 40'd0;
                term[10] = 40'd0;
                term[11] = 40'd0;
                term[12] = 40'd0;
                term[13] = 40'd8388611;
            end
            default: begin
                term[0] = ~(term_x << 6);
                term[1] = term_x << 13;
                term[2] = term_x << 8;
                term[3] = term_x << 11;
                term[4] = term_x << 1;
                term[5] = 40'd0;
                term[6] = 40'd0;
                term[7] = 40'd0;
                term[8] = 40'd0;
                term[9] = 40'd0;
                term[10] = 40'd0;
                term[11] = 40'd0;
                term[12] = 40'd0;
                term[13] = 40'd8388609;
            end
        endcase
    end

    // reduce the terms to sum and carry
    assign level1[0] = carry_save(term[0], term[1], term[2]);
    assign level1[1] = carry_save(term[3], term[4], term[5]);
    assign level1[2] = carry_save(term[6], term[7], term[8]);
    assign level1[3] = carry_save(term[9], term[10], term[11]);
    assign level2[0] = carry_save(level1[0][39:0], level1[0][79:40], level1[1][39:0]);
    assign level2[1] = carry_save(level1[1][79:40], level1[2][39:0], level1[2][79:40]);
    assign level2[2] = carry_save(level1[3][39:0], level1[3][79:40], term[12]);
    assign level3[0] = carry_save(level2[0][39:0], level2[0][79:40], level2[1][39:0]);
    assign level3[1] = carry_save(level2[1][79:40], level2[2][39:0], level2[2][79:40]);
    assign level4 = carry_save(level3[0][39:0], level3[0][79:40], level3[1][39:0]);
    assign level5 = carry_save(level4[39:0], level4[79:40], level3[1][79:40]);
    assign level6 = carry_save(level5[39:0], level5[79:40], term[13]);
    assign dot_total = dot_sum + dot_carry;

    // pipeline the gain products
    always_ff @(posedge gated_clk) begin
        dot_sum <= level6[39:0];
        dot_carry <= level6[79:40];
        dot_slope_stage <= dot_op[1];
        if (dot_slope_stage)
            dot_result <= 24'($signed(dot_total) >>> 24);
        else
            dot_result <= 24'(dot_total >> 12);
    end

endmodule
