// Channel coefficient reciprocal
module tone_reciprocal (
    input clk,
    input signed [17:0] h_i,
    input signed [17:0] h_q,
    output signed [15:0] top_next_i,
    output signed [15:0] top_next_q,
    input signed [15:0] top_i,
    input signed [15:0] top_q,
    input [31:0] power,
    output signed [19:0] inverse_next,
    output reg signed [15:0] top_held_i,
    output reg signed [15:0] top_held_q,
    input signed [33:0] product_i,
    input signed [33:0] product_q,
    output reg signed [11:0] coef_i,
    output reg signed [11:0] coef_q,
    output reg [3:0] coef_exp
);

    // The squares of the normalized estimate and its product with the inverse power are
    // formed on the data path's multipliers, which an LTF sweep leaves idle. The estimate
    // goes out normalized (top_next) and its squares come back three stages later (power),
    // and the operands of the product go out in stage 7 and come back in stage 8.

    function [4:0] leading_position;
        input [17:0] bits;
        integer index;
        begin
            leading_position = 5'd0;
            for (index = 0; index < 18; index = index + 1) begin
                if (bits[index]) begin
                    leading_position = index[4:0];
                end
            end
        end
    endfunction

    // Find the shift that brings the larger part to bit 16
    wire [17:0] magnitude_i = h_i ^ {18{h_i[17]}};
    wire [17:0] magnitude_q = h_q ^ {18{h_q[17]}};
    wire [4:0] leading = leading_position(magnitude_i | magnitude_q);

    reg signed [17:0] held_i;
    reg signed [17:0] held_q;
    reg [4:0] shift_1;
    reg zero_1;

    always @(posedge clk) begin
        held_i <= h_i;
        held_q <= h_q;
        shift_1 <= 5'd16 - leading;
        zero_1 <= (h_i == 18'sd0) && (h_q == 18'sd0);
    end

    // Round to the top 16 bits, larger part in [2^14, 2^15]
    // Round rather than truncate, because a flat channel gives every tone nearly the same
    // estimate and a bias here would become a gain error common to all tones.
    wire signed [17:0] normal_i = held_i <<< shift_1;
    wire signed [17:0] normal_q = held_q <<< shift_1;
    wire signed [18:0] rounded_top_i = {normal_i[17], normal_i} + 19'sd2;
    wire signed [18:0] rounded_top_q = {normal_q[17], normal_q} + 19'sd2;

    assign top_next_i = (rounded_top_i[18:17] == 2'b01) ? 16'sd32767 : rounded_top_i[17:2];
    assign top_next_q = (rounded_top_q[18:17] == 2'b01) ? 16'sd32767 : rounded_top_q[17:2];

    reg [4:0] shift_2;
    reg zero_2;

    always @(posedge clk) begin
        shift_2 <= shift_1;
        zero_2 <= zero_1;
    end

    // Carry the estimate while its squares are formed
    reg signed [15:0] top_i_3;
    reg signed [15:0] top_q_3;
    reg [4:0] shift_3;
    reg zero_3;
    reg signed [15:0] top_i_4;
    reg signed [15:0] top_q_4;
    reg [4:0] shift_4;
    reg zero_4;

    always @(posedge clk) begin
        top_i_3 <= top_i;
        top_q_3 <= top_q;
        shift_3 <= shift_2;
        zero_3 <= zero_2;
        top_i_4 <= top_i_3;
        top_q_4 <= top_q_3;
        shift_4 <= shift_3;
        zero_4 <= zero_3;
    end

    // Tabulate 1/m for m in [1, 2) in 128 intervals, 18 fraction bits
    // Each chord is lowered by half its largest gap to the curve, 2^22 / M^3 at M = 128 m,
    // so that the interpolation error is centered on zero.
    wire [17:0] start_table [0:127];
    wire [10:0] slope_table [0:127];

    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : table_entry
            localparam [63:0] M = 64'd128 + entry;
            localparam [63:0] HEAD = ((64'd1 << 26) * M * M - (64'd1 << 23) + M * M * M) / (64'd2 * M * M * M);
            localparam [63:0] TAIL = ((64'd1 << 26) * M * M * M - (64'd1 << 23) * (M + 64'd1) + (M + 64'd1) * M * M * M) / (64'd2 * (M + 64'd1) * M * M * M);
            assign start_table[entry] = HEAD[17:0];
            assign slope_table[entry] = 11'(HEAD - TAIL);
        end
    endgenerate

    // Normalize the power to [1, 2) and look up the interval
    wire [1:0] octave = power[31] ? 2'd3 : power[30] ? 2'd2 : power[29] ? 2'd1 : 2'd0;
    wire [31:0] power_normal = power << (2'd3 - octave);
    wire [6:0] interval = power_normal[30:24];

    reg [17:0] start_5;
    reg [10:0] slope_5;
    reg [9:0] offset_5;
    reg [1:0] octave_5;
    reg signed [15:0] top_i_5;
    reg signed [15:0] top_q_5;
    reg [4:0] shift_5;
    reg zero_5;

    always @(posedge clk) begin
        start_5 <= start_table[interval];
        slope_5 <= slope_table[interval];
        offset_5 <= power_normal[23:14];
        octave_5 <= octave;
        top_i_5 <= top_i_4;
        top_q_5 <= top_q_4;
        shift_5 <= shift_4;
        zero_5 <= zero_4;
    end

    reg [20:0] step_6;
    reg [17:0] start_6;
    reg [1:0] octave_6;
    reg [4:0] shift_6;
    reg zero_6;

    always @(posedge clk) begin
        step_6 <= slope_5 * offset_5;
        start_6 <= start_5;
        octave_6 <= octave_5;
        top_held_i <= top_i_5;
        top_held_q <= top_q_5;
        shift_6 <= shift_5;
        zero_6 <= zero_5;
    end

    // Interpolate the inverse, handed to the multiplier with the held estimate
    wire [20:0] step_rounded = step_6 + 21'd512;

    assign inverse_next = {2'd0, start_6} - {9'd0, step_rounded[20:10]};

    reg [1:0] octave_7;
    reg [4:0] shift_7;
    reg zero_7;
    reg [1:0] octave_8;
    reg [4:0] shift_8;
    reg zero_8;

    always @(posedge clk) begin
        octave_7 <= octave_6;
        shift_7 <= shift_6;
        zero_7 <= zero_6;
        octave_8 <= octave_7;
        shift_8 <= shift_7;
        zero_8 <= zero_7;
    end

    // Find the leading bit of the product, between 30 and 32
    wire [33:0] result_magnitude = (product_i ^ {34{product_i[33]}}) | (product_q ^ {34{product_q[33]}});
    wire [1:0] result_leading = result_magnitude[32] ? 2'd2 : result_magnitude[31] ? 2'd1 : 2'd0;

    reg signed [33:0] scaled_i_9;
    reg signed [33:0] scaled_q_9;
    reg [1:0] result_leading_9;
    reg [1:0] octave_9;
    reg [4:0] shift_9;
    reg zero_9;

    always @(posedge clk) begin
        scaled_i_9 <= product_i;
        scaled_q_9 <= product_q;
        result_leading_9 <= result_leading;
        octave_9 <= octave_8;
        shift_9 <= shift_8;
        zero_9 <= zero_8;
    end

    // Round to 12 bits
    wire [4:0] mantissa_shift = 5'd19 + {3'd0, result_leading_9};
    wire signed [33:0] halves_i = scaled_i_9 >>> mantissa_shift;
    wire signed [33:0] halves_q = scaled_q_9 >>> mantissa_shift;
    wire signed [33:0] round_i = {33'd0, halves_i[0]};
    wire signed [33:0] round_q = {33'd0, halves_q[0]};
    wire signed [33:0] rounded_i = (halves_i >>> 1) + round_i;
    wire signed [33:0] rounded_q = (halves_q >>> 1) + round_q;

    function signed [11:0] clamp;
        input signed [33:0] number;
        begin
            if (number > 2047) begin
                clamp = 12'sd2047;
            end else if (number < -2047) begin
                clamp = -12'sd2047;
            end else begin
                clamp = number[11:0];
            end
        end
    endfunction

    // Form the exponent 43 - (30 + leading) - shift + octave
    wire signed [7:0] exponent_raw = 8'sd13 - {6'd0, result_leading_9} - {3'd0, shift_9} + {6'd0, octave_9};

    reg signed [11:0] mantissa_i_10;
    reg signed [11:0] mantissa_q_10;
    reg signed [7:0] exponent_10;
    reg zero_10;

    always @(posedge clk) begin
        mantissa_i_10 <= clamp(rounded_i);
        mantissa_q_10 <= clamp(rounded_q);
        exponent_10 <= exponent_raw;
        zero_10 <= zero_9;
    end

    // Scale up and saturate where the exponent would go below 0
    wire [2:0] lift = exponent_10 < 0 ? (exponent_10 < -7 ? 3'd7 : -exponent_10[2:0]) : 3'd0;
    wire signed [19:0] lifted_i = {{8{mantissa_i_10[11]}}, mantissa_i_10} <<< lift;
    wire signed [19:0] lifted_q = {{8{mantissa_q_10[11]}}, mantissa_q_10} <<< lift;

    function signed [11:0] clamp_lifted;
        input signed [19:0] number;
        begin
            if (number > 2047) begin
                clamp_lifted = 12'sd2047;
            end else if (number < -2047) begin
                clamp_lifted = -12'sd2047;
            end else begin
                clamp_lifted = number[11:0];
            end
        end
    endfunction

    always @(posedge clk) begin
        if (zero_10) begin
            coef_i <= 12'sd0;
            coef_q <= 12'sd0;
            coef_exp <= 4'd0;
        end else begin
            coef_i <= clamp_lifted(lifted_i);
            coef_q <= -clamp_lifted(lifted_q);
            if (exponent_10 < 0) begin
                coef_exp <= 4'd0;
            end else if (exponent_10 > 15) begin
                coef_exp <= 4'd15;
            end else begin
                coef_exp <= exponent_10[3:0];
            end
        end
    end

endmodule
