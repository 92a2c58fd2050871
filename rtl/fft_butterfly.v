// FFT butterfly

module fft_butterfly #(
    parameter BUTTERFLIES = 2,
    parameter SLOT = 0
) (
    input  logic         clk,
    input  logic [1:0]   issue_mode,
    input  logic [2:0]   issue_group,
    input  logic [7:0]   issue_pair,
    input  logic [3:0]   issue_shift,
    input  logic [1:0]   select_mode,
    input  logic [2:0]   select_group,
    input  logic         select_parity,
    input  logic         place_valid,
    input  logic [1:0]   place_mode,
    input  logic [2:0]   place_group,
    input  logic         place_parity,
    input  logic         scale,
    input  logic [255:0] read_word0,
    input  logic [255:0] read_word1,
    output logic [31:0]  sum,
    output logic [31:0]  product,
    output logic [15:0]  sum_place,
    output logic [15:0]  product_place,
    output logic         saturated,
    output logic         peak
);

    localparam GROUPS = 8 / BUTTERFLIES;

    // Find an operand's word (bit 3) and lane. With a span of 8 or more, butterfly b of a
    // pair takes lane b of both words, otherwise it works inside word b / 4.
    function automatic logic [3:0] operand(input logic [1:0] mode, input logic [2:0] butterfly, input logic second);
        case (mode)
            2'd0: operand = {second, butterfly};
            2'd1: operand = {butterfly[2], second, butterfly[1:0]};
            2'd2: operand = {butterfly[2], butterfly[1], second, butterfly[0]};
            default: operand = {butterfly[2], butterfly[1:0], second};
        endcase
    endfunction

    // Move the operand to its bank, which the first word's parity gives
    function automatic logic [3:0] position(input logic [1:0] mode, input logic [2:0] group, input logic parity, input logic second);
        logic [2:0] butterfly;
        logic [3:0] word_lane;
        butterfly = 3'(group * BUTTERFLIES + SLOT);
        word_lane = operand(mode, butterfly, second);
        position = {word_lane[3] ^ parity, word_lane[2:0]};
    endfunction

    // Collect the positions this slot can ever use, so that the rest are left out
    function automatic logic [15:0] reach(input logic second);
        logic [3:0] place;
        reach = 16'd0;
        for (int mode = 0; mode < 4; mode++) begin
            for (int group = 0; group < GROUPS; group++) begin
                for (int parity = 0; parity < 2; parity++) begin
                    place = position(2'(mode), 3'(group), 1'(parity), second);
                    reach[place] = 1'b1;
                end
            end
        end
    endfunction

    localparam logic [15:0] FIRST_REACH = reach(1'b0);
    localparam logic [15:0] SECOND_REACH = reach(1'b1);

    // Clamp to 16 bits
    function automatic logic [15:0] clamp17(input logic [16:0] value);
        if (value[16] == value[15]) begin
            clamp17 = value[15:0];
        end else begin
            clamp17 = {value[16], {15{~value[16]}}};
        end
    endfunction

    function automatic logic [15:0] clamp19(input logic [18:0] value);
        if (value[18:15] == {4{value[18]}}) begin
            clamp19 = value[15:0];
        end else begin
            clamp19 = {value[18], {15{~value[18]}}};
        end
    endfunction

    // Halve with round half to even. Rounding half up would add a quarter LSB of mean,
    // which gathers in the DC tone and sets the floor of the center-tone reading.
    function automatic logic [15:0] halve(input logic [15:0] value);
        logic [16:0] rounded;
        rounded = {value[15], value} + {16'd0, value[1] & value[0]};
        halve = rounded[16:1];
    endfunction

    // Compare |I| + |Q| with half scale
    function automatic logic half_scale(input logic [31:0] sample);
        logic [16:0] magnitude_i;
        logic [16:0] magnitude_q;
        logic [17:0] total;
        magnitude_i = sample[15] ? 17'd0 - {1'b1, sample[15:0]} : {1'b0, sample[15:0]};
        magnitude_q = sample[31] ? 17'd0 - {1'b1, sample[31:16]} : {1'b0, sample[31:16]};
        total = {1'b0, magnitude_i} + {1'b0, magnitude_q};
        half_scale = total >= 18'd16384;
    endfunction

    // Look up the twiddle at index (i mod h) << (11 - log2 h)
    logic [2:0]  issue_lane;
    logic [3:0]  issue_operand;
    logic [10:0] twiddle_index;
    logic signed [15:0] real_part;
    logic signed [15:0] imaginary_part;
    logic        real_negative;

    assign issue_operand = operand(issue_mode, 3'(issue_group * BUTTERFLIES + SLOT), 1'b0);
    assign issue_lane = issue_operand[2:0];
    assign twiddle_index = 11'({issue_pair, issue_lane} << issue_shift);

    fft_twiddle twiddle (
        .clk            (clk),
        .index          (twiddle_index),
        .real_part      (real_part),
        .imaginary_part (imaginary_part),
        .real_negative  (real_negative)
    );

    // Decode operand selects
    logic [3:0] first_position;
    logic [3:0] second_position;
    wire [15:0] first_select;
    wire [15:0] second_select;

    assign first_position = position(select_mode, select_group, select_parity, 1'b0);
    assign second_position = position(select_mode, select_group, select_parity, 1'b1);

    for (genvar place = 0; place < 16; place++) begin : choice
        if (FIRST_REACH[place]) begin : first_used
            logic chosen;
            always_ff @(posedge clk) begin
                chosen <= first_position == 4'(place);
            end
            assign first_select[place] = chosen;
        end else begin : first_unused
            assign first_select[place] = 1'b0;
        end
        if (SECOND_REACH[place]) begin : second_used
            logic chosen;
            always_ff @(posedge clk) begin
                chosen <= second_position == 4'(place);
            end
            assign second_select[place] = chosen;
        end else begin : second_unused
            assign second_select[place] = 1'b0;
        end
    end

    // Select and scale the operands
    logic [511:0] read_pair;
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic [15:0] u_i;
    logic [15:0] u_q;
    logic [15:0] v_i;
    logic [15:0] v_q;

    assign read_pair = {read_word1, read_word0};

    always_comb begin
        first_word = 32'd0;
        second_word = 32'd0;
        for (int place = 0; place < 16; place++) begin
            if (FIRST_REACH[place]) begin
                first_word = first_word | (read_pair[32 * place +: 32] & {32{first_select[place]}});
            end
            if (SECOND_REACH[place]) begin
                second_word = second_word | (read_pair[32 * place +: 32] & {32{second_select[place]}});
            end
        end
    end

    always_ff @(posedge clk) begin
        u_i <= scale ? halve(first_word[15:0]) : first_word[15:0];
        u_q <= scale ? halve(first_word[31:16]) : first_word[31:16];
        v_i <= scale ? halve(second_word[15:0]) : second_word[15:0];
        v_q <= scale ? halve(second_word[31:16]) : second_word[31:16];
    end

    // Add and subtract
    logic [16:0] total_i;
    logic [16:0] total_q;
    logic [31:0] sum_added;
    logic        sum_added_saturated;
    logic signed [16:0] difference_i;
    logic signed [16:0] difference_q;

    assign total_i = {u_i[15], u_i} + {v_i[15], v_i};
    assign total_q = {u_q[15], u_q} + {v_q[15], v_q};

    always_ff @(posedge clk) begin
        sum_added           <= {clamp17(total_q), clamp17(total_i)};
        sum_added_saturated <= (total_i[16] != total_i[15]) | (total_q[16] != total_q[15]);
        difference_i        <= {u_i[15], u_i} - {v_i[15], v_i};
        difference_q        <= {u_q[15], u_q} - {v_q[15], v_q};
    end

    // Multiply d by the twiddle magnitudes
    logic [31:0] sum_multiplied;
    logic        sum_multiplied_saturated;
    logic        flip;
    logic signed [32:0] product_real_real;
    logic signed [32:0] product_imaginary_real;
    logic signed [32:0] product_real_imaginary;
    logic signed [32:0] product_imaginary_imaginary;

    always_ff @(posedge clk) begin
        sum_multiplied              <= sum_added;
        sum_multiplied_saturated    <= sum_added_saturated;
        flip                        <= real_negative;
        product_real_real           <= difference_i * real_part;
        product_imaginary_real      <= difference_q * real_part;
        product_real_imaginary      <= difference_i * imaginary_part;
        product_imaginary_imaginary <= difference_q * imaginary_part;
    end

    // Apply the signs, round and clamp. Re W is negative only in the second quadrant
    // and Im W is never positive, so each part is a sum or a difference of products.
    logic signed [33:0] real_flipped;
    logic signed [33:0] imaginary_flipped;
    logic signed [33:0] real_full;
    logic signed [33:0] imaginary_full;
    logic        sum_saturated;
    logic        product_saturated;

    assign real_flipped = flip ? -34'(product_real_real) : 34'(product_real_real);
    assign imaginary_flipped = flip ? -34'(product_imaginary_real) : 34'(product_imaginary_real);
    assign real_full = real_flipped + 34'(product_imaginary_imaginary) + 34'sd16384;
    assign imaginary_full = imaginary_flipped - 34'(product_real_imaginary) + 34'sd16384;

    always_ff @(posedge clk) begin
        sum               <= sum_multiplied;
        sum_saturated     <= sum_multiplied_saturated;
        product           <= {clamp19(imaginary_full[33:15]), clamp19(real_full[33:15])};
        product_saturated <= (real_full[33:30] != {4{real_full[33]}}) | (imaginary_full[33:30] != {4{imaginary_full[33]}});
    end

    // Decode where the results go in the assembled words
    logic [3:0] sum_position;
    logic [3:0] product_position;
    wire [15:0] sum_chosen;
    wire [15:0] product_chosen;

    assign sum_position = position(place_mode, place_group, place_parity, 1'b0);
    assign product_position = position(place_mode, place_group, place_parity, 1'b1);

    for (genvar place = 0; place < 16; place++) begin : result_place
        if (FIRST_REACH[place]) begin : sum_used
            logic chosen;
            always_ff @(posedge clk) begin
                chosen <= place_valid && sum_position == 4'(place);
            end
            assign sum_chosen[place] = chosen;
        end else begin : sum_unused
            assign sum_chosen[place] = 1'b0;
        end
        if (SECOND_REACH[place]) begin : product_used
            logic chosen;
            always_ff @(posedge clk) begin
                chosen <= place_valid && product_position == 4'(place);
            end
            assign product_chosen[place] = chosen;
        end else begin : product_unused
            assign product_chosen[place] = 1'b0;
        end
    end

    assign sum_place = sum_chosen;
    assign product_place = product_chosen;

    // Flag saturation and the block peak
    always_ff @(posedge clk) begin
        saturated <= sum_saturated | product_saturated;
        peak      <= half_scale(sum) | half_scale(product);
    end

endmodule
