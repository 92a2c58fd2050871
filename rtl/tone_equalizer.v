// Equalizer and phase correction
module tone_equalizer (
    input clk,
    input ltf_sweep,
    input signed [19:0] inverse,
    input signed [15:0] y_i,
    input signed [15:0] y_q,
    input signed [11:0] coef_i,
    input signed [11:0] coef_q,
    input [3:0] coef_exp,
    input [5:0] shift_base,
    input signed [15:0] phasor_i,
    input signed [15:0] phasor_q,
    output reg signed [19:0] w_i,
    output reg signed [19:0] w_q,
    output reg signed [16:0] z_i,
    output reg signed [16:0] z_q,
    output reg z_saturated,
    output signed [35:0] product_i,
    output signed [35:0] product_q
);

    // Multiply by the coefficient mantissa
    reg signed [27:0] product_ii;
    reg signed [27:0] product_qq;
    reg signed [27:0] product_iq;
    reg signed [27:0] product_qi;
    reg [5:0] shift_product;

    always @(posedge clk) begin
        product_ii <= y_i * coef_i;
        product_qq <= y_q * coef_q;
        product_iq <= y_i * coef_q;
        product_qi <= y_q * coef_i;
        shift_product <= shift_base + {2'd0, coef_exp};
    end

    reg signed [28:0] value_i;
    reg signed [28:0] value_q;
    reg [5:0] shift_value;

    always @(posedge clk) begin
        value_i <= product_ii - product_qq;
        value_q <= product_iq + product_qi;
        shift_value <= shift_product;
    end

    // Scale by the exponents, keeping one extra bit for rounding
    wire signed [42:0] extended_i = {value_i, 14'd0};
    wire signed [42:0] extended_q = {value_q, 14'd0};
    wire signed [42:0] shifted_i = extended_i >>> shift_value;
    wire signed [42:0] shifted_q = extended_q >>> shift_value;

    reg signed [20:0] scaled_i;
    reg signed [20:0] scaled_q;
    reg wide_i;
    reg wide_q;
    reg negative_i;
    reg negative_q;

    always @(posedge clk) begin
        scaled_i <= shifted_i[20:0];
        scaled_q <= shifted_q[20:0];
        negative_i <= shifted_i[42];
        negative_q <= shifted_q[42];
        wide_i <= (shifted_i[42:20] != {23{shifted_i[42]}});
        wide_q <= (shifted_q[42:20] != {23{shifted_q[42]}});
    end

    // Round and saturate to 20 bits
    reg saturated_w;

    wire signed [21:0] halves_i = {scaled_i[20], scaled_i} + 22'sd1;
    wire signed [21:0] halves_q = {scaled_q[20], scaled_q} + 22'sd1;
    wire signed [20:0] rounded_i = halves_i[21:1];
    wire signed [20:0] rounded_q = halves_q[21:1];
    wire high_i = rounded_i > 21'sd524287;
    wire high_q = rounded_q > 21'sd524287;

    // An LTF sweep loads the reciprocal's inverse power, which the phasor inputs then
    // multiply by the normalized estimate.
    always @(posedge clk) begin
        if (ltf_sweep) begin
            w_i <= inverse;
        end else if (wide_i) begin
            w_i <= negative_i ? -20'sd524288 : 20'sd524287;
        end else if (high_i) begin
            w_i <= 20'sd524287;
        end else begin
            w_i <= rounded_i[19:0];
        end
        if (ltf_sweep) begin
            w_q <= inverse;
        end else if (wide_q) begin
            w_q <= negative_q ? -20'sd524288 : 20'sd524287;
        end else if (high_q) begin
            w_q <= 20'sd524287;
        end else begin
            w_q <= rounded_q[19:0];
        end
        saturated_w <= wide_i | wide_q | high_i | high_q;
    end

    // Rotate by the phasor
    reg signed [35:0] rotated_ii;
    reg signed [35:0] rotated_qq;
    reg signed [35:0] rotated_iq;
    reg signed [35:0] rotated_qi;
    reg saturated_rotated;

    always @(posedge clk) begin
        rotated_ii <= w_i * phasor_i;
        rotated_qq <= w_q * phasor_q;
        rotated_iq <= w_i * phasor_q;
        rotated_qi <= w_q * phasor_i;
        saturated_rotated <= saturated_w;
    end

    assign product_i = rotated_ii;
    assign product_q = rotated_qq;

    reg signed [36:0] sum_i;
    reg signed [36:0] sum_q;
    reg saturated_sum;

    always @(posedge clk) begin
        sum_i <= rotated_ii - rotated_qq + 37'sd16384;
        sum_q <= rotated_iq + rotated_qi + 37'sd16384;
        saturated_sum <= saturated_rotated;
    end

    // Round to eight fraction bits and saturate to 17 bits
    wire signed [21:0] grid_i = sum_i[36:15];
    wire signed [21:0] grid_q = sum_q[36:15];
    wire high_grid_i = grid_i > 22'sd65535;
    wire low_grid_i = grid_i < -22'sd65536;
    wire high_grid_q = grid_q > 22'sd65535;
    wire low_grid_q = grid_q < -22'sd65536;

    always @(posedge clk) begin
        if (high_grid_i) begin
            z_i <= 17'sd65535;
        end else if (low_grid_i) begin
            z_i <= -17'sd65536;
        end else begin
            z_i <= grid_i[16:0];
        end
        if (high_grid_q) begin
            z_q <= 17'sd65535;
        end else if (low_grid_q) begin
            z_q <= -17'sd65536;
        end else begin
            z_q <= grid_q[16:0];
        end
        z_saturated <= saturated_sum | high_grid_i | low_grid_i | high_grid_q | low_grid_q;
    end

endmodule
