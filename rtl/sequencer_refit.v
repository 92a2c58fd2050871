// Pilot phase refit

module sequencer_refit (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        clear,
    input  logic        pass_start,
    input  logic        symbol_start,
    input  logic        angle_valid,
    input  logic [15:0] angle,
    input  logic        symbol_finish,
    input  logic [14:0] symbol_distance,
    input  logic [12:0] symbol_length,
    input  logic [12:0] ltf_length,
    input  logic        compute,
    input  logic [31:0] threshold,
    output logic        busy,
    output logic        computed,
    output logic [31:0] delta,
    output logic        converged
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] DIVIDEND = 2'd1;
    localparam logic [1:0] DIVIDE = 2'd2;
    localparam logic [1:0] FINISH = 2'd3;

    logic [1:0]         state;
    logic               unwrapping;
    logic               gate_enable;
    logic               gated_clk;

    logic [11:0]        center_shift;
    logic signed [14:0] center_distance;
    logic [15:0]        measured_angle;
    logic signed [23:0] phase;
    logic [15:0]        phase_step;
    logic [13:0]        distance_magnitude;
    logic               distance_negative;
    logic [13:0]        multiplier_bits;
    logic signed [37:0] phase_term;
    logic [27:0]        square_term;
    logic signed [44:0] sum_distance_phase;
    logic [34:0]        sum_distance_square;
    logic               negative;
    logic [44:0]        dividend_upper;
    logic [30:0]        delta_magnitude;

    logic signed [23:0] phase_next;
    logic [44:0]        addend;
    logic [61:0]        dividend;
    logic               divider_done;
    logic [32:0]        quotient;

    assign busy = symbol_finish | unwrapping | (multiplier_bits != 14'd0);

    // Step through the division
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            unwrapping <= 1'b0;
            computed <= 1'b0;
        end else begin
            unwrapping <= symbol_finish;
            computed <= (state == FINISH);
            case (state)
                IDLE: begin
                    if (compute) begin
                        state <= DIVIDEND;
                    end
                end
                DIVIDEND: begin
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    if (divider_done) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign gate_enable = reset | clear | pass_start | symbol_start | angle_valid | busy | (state != IDLE);

    clock_gate datapath_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // Keep the pilot angle of the symbol, 0 when it has none
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            measured_angle <= 16'd0;
        end else if (symbol_start) begin
            measured_angle <= 16'd0;
        end else if (angle_valid) begin
            measured_angle <= angle;
        end
    end

    // Measure between window centers. A 2x LTF window is N/2 long, so its center lies
    // N/4 nearer the window start than a data window's does.
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            center_shift <= 12'd0;
        end else if (pass_start) begin
            center_shift <= 12'((symbol_length - ltf_length) >> 1);
        end
    end

    assign center_distance = symbol_distance + {3'd0, center_shift};

    // Unwrap against the previous symbol
    assign phase_next = phase + {{8{phase_step[15]}}, phase_step};

    always_ff @(posedge gated_clk) begin
        if (symbol_finish) begin
            phase_step <= measured_angle - phase[15:0];
            distance_negative <= center_distance[14];
            distance_magnitude <= center_distance[14] ? 14'(-center_distance) : center_distance[13:0];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            phase <= 24'sd0;
        end else if (pass_start) begin
            phase <= 24'sd0;
        end else if (unwrapping) begin
            phase <= phase_next;
        end
    end

    // Accumulate dt * theta and dt^2, one bit of |dt| a cycle
    assign addend = {{7{phase_term[37]}}, phase_term} ^ {45{distance_negative}};

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            multiplier_bits <= 14'd0;
        end else if (unwrapping) begin
            multiplier_bits <= distance_magnitude;
        end else begin
            multiplier_bits <= multiplier_bits >> 1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (unwrapping) begin
            phase_term <= {{14{phase_next[23]}}, phase_next};
            square_term <= {14'd0, distance_magnitude};
        end else begin
            phase_term <= phase_term <<< 1;
            square_term <= square_term << 1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            sum_distance_phase <= 45'sd0;
            sum_distance_square <= 35'd0;
        end else if (pass_start) begin
            sum_distance_phase <= 45'sd0;
            sum_distance_square <= 35'd0;
        end else if (multiplier_bits[0]) begin
            sum_distance_phase <= sum_distance_phase + addend + {44'd0, distance_negative};
            sum_distance_square <= sum_distance_square + {7'd0, square_term};
        end
    end

    // Divide 2^16 * sum(dt * theta) by sum(dt^2), rounded half away from zero
    assign negative = sum_distance_phase[44];
    assign dividend_upper = {1'b0, sum_distance_phase[43:0] ^ {44{negative}}} + {27'd0, sum_distance_square[34:17]} + {44'd0, negative};
    assign dividend = {dividend_upper[44:0], sum_distance_square[16:0]};

    sequencer_divider divider (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .start(state == DIVIDEND),
        .dividend(dividend),
        .divisor({sum_distance_square, 1'b0}),
        .done(divider_done),
        .quotient(quotient)
    );

    // Saturate to 31 bits, then apply the sign
    always_comb begin
        if (sum_distance_square == 35'd0) begin
            delta_magnitude = 31'd0;
        end else if (quotient[32] || quotient[31]) begin
            delta_magnitude = 31'h7fffffff;
        end else begin
            delta_magnitude = quotient[30:0];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            delta <= 32'd0;
            converged <= 1'b0;
        end else if (clear) begin
            delta <= 32'd0;
            converged <= 1'b0;
        end else if (state == FINISH) begin
            delta <= negative ? -{1'b0, delta_magnitude} : {1'b0, delta_magnitude};
            converged <= ({1'b0, delta_magnitude} <= threshold);
        end
    end

endmodule
