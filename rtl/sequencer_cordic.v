// Pilot phase and phasor CORDIC

module sequencer_cordic (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        prepare,
    input  logic [14:0] gain,
    input  logic        sum_valid,
    input  logic [31:0] sum_i,
    input  logic [31:0] sum_q,
    output logic        phasor_valid,
    output logic [15:0] phasor_i,
    output logic [15:0] phasor_q,
    output logic        angle_valid,
    output logic [15:0] angle
);

    // 2^16 / K, K the gain of sixteen micro-rotations
    localparam logic [15:0] INVERSE_GAIN = 16'd39797;

    // Angles are in 2^-20 turn inside
    localparam logic [19:0] QUARTER_TURN = 20'd262144;

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] MEASURE = 3'd1;
    localparam logic [2:0] ALIGN = 3'd2;
    localparam logic [2:0] ROTATE = 3'd3;
    localparam logic [2:0] ROUND = 3'd4;

    logic [2:0]         state;
    logic [3:0]         iteration;
    logic               scaling;
    logic [3:0]         scale_count;
    logic               gate_enable;
    logic               gated_clk;

    logic [30:0]        scaled_gain;
    logic [14:0]        gain_shift;
    logic [31:0]        held_i;
    logic [31:0]        held_q;
    logic [4:0]         align_shift;
    logic               sum_zero;
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [24:0] u;
    logic signed [24:0] v;
    logic [19:0]        z;

    logic [31:1]        sign_change;
    logic [4:0]         align_shift_next;
    logic               sum_zero_next;
    logic [19:0]        leading_i;
    logic [19:0]        leading_q;
    logic signed [23:0] start_x;
    logic signed [23:0] start_y;
    logic signed [24:0] start_gain;
    logic signed [23:0] x_step;
    logic signed [23:0] y_step;
    logic signed [24:0] u_step;
    logic signed [24:0] v_step;
    logic [19:0]        arctangent;
    logic signed [24:0] rounded_u;
    logic signed [24:0] rounded_v;

    // Step through normalize, rotate and round
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            iteration <= 4'd0;
            phasor_valid <= 1'b0;
            angle_valid <= 1'b0;
        end else begin
            phasor_valid <= (state == ROUND);
            angle_valid <= (state == ROUND);
            case (state)
                IDLE: begin
                    if (sum_valid) begin
                        state <= MEASURE;
                    end
                end
                MEASURE: begin
                    state <= ALIGN;
                end
                ALIGN: begin
                    state <= ROTATE;
                    iteration <= 4'd0;
                end
                ROTATE: begin
                    iteration <= iteration + 4'd1;
                    if (iteration == 4'd15) begin
                        state <= ROUND;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Scale the gain once a packet
    always_ff @(posedge clk) begin
        if (reset) begin
            scaling <= 1'b0;
            scale_count <= 4'd0;
        end else if (prepare) begin
            scaling <= 1'b1;
            scale_count <= 4'd14;
        end else if (scaling) begin
            scale_count <= scale_count - 4'd1;
            if (scale_count == 4'd0) begin
                scaling <= 1'b0;
            end
        end
    end

    // Gate the datapath
    assign gate_enable = reset | prepare | scaling | sum_valid | (state != IDLE);

    clock_gate datapath_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // Find the common left shift of both components
    assign sign_change = (held_i[31:1] ^ held_i[30:0]) | (held_q[31:1] ^ held_q[30:0]);

    always_comb begin
        align_shift_next = 5'd31;
        for (int k = 1; k < 32; k = k + 1) begin
            if (sign_change[k]) begin
                align_shift_next = 5'(31 - k);
            end
        end
    end

    assign sum_zero_next = (sign_change == 31'd0) & ~held_i[31] & ~held_q[31];

    // Normalize to 20 bits with two guard bits at each end. The gain keeps eight guard bits below
    // the phasor grid.
    assign leading_i = 20'((held_i << align_shift) >> 12);
    assign leading_q = 20'((held_q << align_shift) >> 12);
    assign start_x = {{2{leading_i[19]}}, leading_i, 2'b00};
    assign start_y = {{2{leading_q[19]}}, leading_q, 2'b00};
    assign start_gain = {2'b00, scaled_gain[30:8]};

    // Shift the micro-rotation operands
    assign x_step = x >>> iteration;
    assign y_step = y >>> iteration;
    assign u_step = u >>> iteration;
    assign v_step = v >>> iteration;

    always_comb begin
        case (iteration)
            4'd0: arctangent = 20'd131072;
            4'd1: arctangent = 20'd77376;
            4'd2: arctangent = 20'd40884;
            4'd3: arctangent = 20'd20753;
            4'd4: arctangent = 20'd10417;
            4'd5: arctangent = 20'd5213;
            4'd6: arctangent = 20'd2607;
            4'd7: arctangent = 20'd1304;
            4'd8: arctangent = 20'd652;
            4'd9: arctangent = 20'd326;
            4'd10: arctangent = 20'd163;
            4'd11: arctangent = 20'd81;
            4'd12: arctangent = 20'd41;
            4'd13: arctangent = 20'd20;
            4'd14: arctangent = 20'd10;
            default: arctangent = 20'd5;
        endcase
    end

    // Round to the output grids
    assign rounded_u = (u + 25'sd128) >>> 8;
    assign rounded_v = (v + 25'sd128) >>> 8;

    // Multiply the gain by 1/K, one gain bit a cycle from the top
    always_ff @(posedge gated_clk) begin
        if (prepare) begin
            gain_shift <= gain;
            scaled_gain <= 31'd0;
        end else if (scaling) begin
            gain_shift <= {gain_shift[13:0], 1'b0};
            scaled_gain <= (scaled_gain << 1) + (gain_shift[14] ? {15'd0, INVERSE_GAIN} : 31'd0);
        end
    end

    // Hold the pilot sum
    always_ff @(posedge gated_clk) begin
        if (sum_valid && state == IDLE) begin
            held_i <= sum_i;
            held_q <= sum_q;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (state == MEASURE) begin
            align_shift <= align_shift_next;
            sum_zero <= sum_zero_next;
        end
    end

    // Rotate the pilot sum onto the real axis and the gain along with it
    always_ff @(posedge gated_clk) begin
        if (state == ALIGN) begin
            // Negate by inversion: the 2^-2 error is far below the angle grid
            if (!start_y[23]) begin
                x <= start_y;
                y <= ~start_x;
                z <= QUARTER_TURN;
                u <= 25'sd0;
                v <= ~start_gain;
            end else begin
                x <= ~start_y;
                y <= start_x;
                z <= -QUARTER_TURN;
                u <= 25'sd0;
                v <= start_gain;
            end
        end else if (state == ROTATE) begin
            if (!y[23]) begin
                x <= x + y_step;
                y <= y - x_step;
                z <= z + arctangent;
                u <= u + v_step;
                v <= v - u_step;
            end else begin
                x <= x - y_step;
                y <= y + x_step;
                z <= z - arctangent;
                u <= u - v_step;
                v <= v + u_step;
            end
        end
    end

    // Register the results
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            phasor_i <= 16'd0;
            phasor_q <= 16'd0;
            angle <= 16'd0;
        end else if (state == ROUND) begin
            if (sum_zero) begin
                phasor_i <= {1'b0, gain};
                phasor_q <= 16'd0;
                angle <= 16'd0;
            end else begin
                angle <= 16'((z + 20'd8) >> 4);
                if (rounded_u[24:15] == {10{rounded_u[15]}}) begin
                    phasor_i <= rounded_u[15:0];
                end else begin
                    phasor_i <= rounded_u[24] ? 16'h8000 : 16'h7fff;
                end
                if (rounded_v[24:15] == {10{rounded_v[15]}}) begin
                    phasor_q <= rounded_v[15:0];
                end else begin
                    phasor_q <= rounded_v[24] ? 16'h8000 : 16'h7fff;
                end
            end
        end
    end

endmodule
