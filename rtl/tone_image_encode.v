// Image sum encoder
module tone_image_encode #(
    parameter WIDTH = 42,
    parameter FRACTION = 16
) (
    input clk,
    input signed [WIDTH-1:0] value_i,
    input signed [WIDTH-1:0] value_q,
    output reg signed [9:0] mantissa_i,
    output reg signed [9:0] mantissa_q,
    output reg [3:0] exponent
);

    function [7:0] leading_position;
        input [WIDTH-1:0] bits;
        integer index;
        begin
            leading_position = 8'd0;
            for (index = 0; index < WIDTH; index = index + 1) begin
                if (bits[index]) begin
                    leading_position = index[7:0];
                end
            end
        end
    endfunction

    // Find the shared exponent from both magnitudes
    // The ones' complement stands in for the magnitude, so a negative power of two can round
    // to -512 and is clamped below.
    wire [WIDTH-1:0] magnitude_i = value_i ^ {WIDTH{value_i[WIDTH-1]}};
    wire [WIDTH-1:0] magnitude_q = value_q ^ {WIDTH{value_q[WIDTH-1]}};
    wire [7:0] leading = leading_position(magnitude_i | magnitude_q);
    wire in_range = leading <= FRACTION + 8;
    wire overflow = leading > FRACTION + 23;
    wire [7:0] shift = overflow ? FRACTION + 15 : in_range ? FRACTION : leading - 8'd8;

    reg signed [WIDTH-1:0] held_i;
    reg signed [WIDTH-1:0] held_q;
    reg [7:0] held_shift;
    reg held_overflow;

    always @(posedge clk) begin
        held_i <= value_i;
        held_q <= value_q;
        held_shift <= shift;
        held_overflow <= overflow;
    end

    // Round both mantissas and clamp to 511
    // Short of overflow the shifted value fits 11 bits with its rounding bit, so only the low
    // 12 bits are shifted, and the overflow case takes its fixed shift apart.
    wire signed [WIDTH-1:0] shifted_i = held_i >>> (held_shift - 8'd1);
    wire signed [WIDTH-1:0] shifted_q = held_q >>> (held_shift - 8'd1);
    wire signed [WIDTH-1:0] limit_i = held_i >>> (FRACTION + 14);
    wire signed [WIDTH-1:0] limit_q = held_q >>> (FRACTION + 14);
    wire signed [11:0] halves_i = held_overflow ? limit_i[11:0] : shifted_i[11:0];
    wire signed [11:0] halves_q = held_overflow ? limit_q[11:0] : shifted_q[11:0];
    wire wide_i = held_overflow & (limit_i[WIDTH-1:11] != {(WIDTH-11){limit_i[WIDTH-1]}});
    wire wide_q = held_overflow & (limit_q[WIDTH-1:11] != {(WIDTH-11){limit_q[WIDTH-1]}});
    wire signed [11:0] round_i = {11'd0, halves_i[0]};
    wire signed [11:0] round_q = {11'd0, halves_q[0]};
    wire signed [11:0] rounded_i = (halves_i >>> 1) + round_i;
    wire signed [11:0] rounded_q = (halves_q >>> 1) + round_q;

    function signed [9:0] clamp;
        input signed [11:0] number;
        input wide;
        input sign;
        begin
            if (wide) begin
                clamp = sign ? -10'sd511 : 10'sd511;
            end else if (number > 511) begin
                clamp = 10'sd511;
            end else if (number < -511) begin
                clamp = -10'sd511;
            end else begin
                clamp = number[9:0];
            end
        end
    endfunction

    wire [7:0] exponent_wide = held_shift - FRACTION[7:0];

    always @(posedge clk) begin
        mantissa_i <= clamp(rounded_i, wide_i, held_i[WIDTH-1]);
        mantissa_q <= clamp(rounded_q, wide_q, held_q[WIDTH-1]);
        exponent <= exponent_wide[3:0];
    end

endmodule
