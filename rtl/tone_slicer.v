// Slicer and error power
module tone_slicer (
    input clk,
    input ltf_sweep,
    input [2:0] qam_levels,
    input signed [16:0] z_i,
    input signed [16:0] z_q,
    input signed [17:0] h_i,
    input signed [17:0] h_q,
    output reg signed [17:0] error_i,
    output reg signed [17:0] error_q,
    output reg [34:0] energy
);

    // Look up the outer decision of each order, in units of 2^-8 grid
    reg signed [17:0] outer;
    reg signed [7:0] half;

    always @(*) begin
        case (qam_levels)
            3'd1: begin
                outer = 18'sd256;
                half = 8'sd1;
            end
            3'd2: begin
                outer = 18'sd768;
                half = 8'sd2;
            end
            3'd3: begin
                outer = 18'sd1792;
                half = 8'sd4;
            end
            3'd4: begin
                outer = 18'sd3840;
                half = 8'sd8;
            end
            3'd5: begin
                outer = 18'sd7936;
                half = 8'sd16;
            end
            default: begin
                outer = 18'sd16128;
                half = 8'sd32;
            end
        endcase
    end

    function signed [17:0] slice;
        input signed [16:0] value;
        input signed [17:0] edge_value;
        input signed [7:0] edge_index;
        reg signed [7:0] index;
        reg signed [17:0] wide;
        begin
            index = value[16:9];
            wide = {value[16], value};
            if (index >= edge_index) begin
                slice = wide - edge_value;
            end else if (index < -edge_index) begin
                slice = wide + edge_value;
            end else begin
                slice = {{10{~value[8]}}, value[7:0]};
            end
        end
    endfunction

    // Subtract the nearest odd grid point, clamped to the outer ring
    // An LTF sweep loads the channel estimate instead, so the squares give the flatness and
    // the reciprocal reads the estimate from these registers.
    always @(posedge clk) begin
        if (ltf_sweep) begin
            error_i <= h_i;
            error_q <= h_q;
        end else begin
            error_i <= slice(z_i, outer, half);
            error_q <= slice(z_q, outer, half);
        end
    end

    // Square and add
    reg [35:0] square_i;
    reg [35:0] square_q;

    always @(posedge clk) begin
        square_i <= error_i * error_i;
        square_q <= error_q * error_q;
    end

    always @(posedge clk) begin
        energy <= square_i[34:0] + square_q[34:0];
    end

endmodule
