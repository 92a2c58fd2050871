// uf10 encoder
module tone_uf10_encode #(
    parameter WIDTH = 38,
    parameter FRACTION = 10
) (
    input clk,
    input [WIDTH-1:0] value,
    output reg [9:0] code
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

    // Find the exponent
    wire [7:0] leading = leading_position(value);
    wire in_range = leading <= FRACTION + 5;
    wire [7:0] shift = in_range ? FRACTION : leading - 8'd5;

    reg [WIDTH-1:0] held_value;
    reg [7:0] held_shift;
    reg overflow;

    always @(posedge clk) begin
        held_value <= value;
        held_shift <= shift;
        overflow <= leading > FRACTION + 20;
    end

    // Round the mantissa to nearest
    wire [WIDTH-1:0] halves = held_value >> (held_shift - 8'd1);
    wire [6:0] mantissa = halves[7:1] + {6'd0, halves[0]};
    wire [7:0] exponent = held_shift - FRACTION;
    wire carry = mantissa[6];
    wire [7:0] exponent_final = exponent + {7'd0, carry};

    always @(posedge clk) begin
        if (overflow || exponent_final > 8'd15) begin
            code <= {4'd15, 6'd63};
        end else if (carry) begin
            code <= {exponent_final[3:0], 6'd32};
        end else begin
            code <= {exponent_final[3:0], mantissa[5:0]};
        end
    end

endmodule
