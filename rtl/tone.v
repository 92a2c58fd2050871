// Per-tone unit
module tone (
    input clk,
    input reset,
    input scan_en,

    input start,
    input mode_ltf,
    input [3:0] log2_size,
    input [1:0] ltf_mode,
    input [2:0] qam_levels,
    input [5:0] pilot_count,
    input [415:0] pilot_table,
    input pilot_polarity,
    input [3:0] exponent_data,
    input [3:0] exponent_ltf,

    output reg pilot_sum_valid,
    output reg signed [31:0] pilot_sum_i,
    output reg signed [31:0] pilot_sum_q,
    input phasor_valid,
    input signed [15:0] phasor_i,
    input signed [15:0] phasor_q,

    output reg tone_read,
    output reg [11:0] tone_index,
    input tone_valid,
    input signed [15:0] tone_i,
    input signed [15:0] tone_q,

    output reg store_read,
    output reg store_write,
    output reg [9:0] store_address,
    output reg [255:0] store_write_data,
    input [255:0] store_read_data,
    input store_read_valid,

    output reg done,
    output reg saturated,

    output reg symbol_result_valid,
    output [39:0] error_sum,
    output [15:0] tone_count,
    output [47:0] dc_power,
    output [55:0] tone_power,
    output signed [55:0] image_i,
    output signed [55:0] image_q,
    output [31:0] flat_max,
    output [31:0] flat_min,
    output [47:0] flat_sum,
    output [15:0] populated_count
);

    localparam IDLE = 4'd0;
    localparam PILOT = 4'd1;
    localparam PILOT_DRAIN = 4'd2;
    localparam PHASOR_WAIT = 4'd3;
    localparam NORMALIZE = 4'd4;
    localparam NORMALIZE_SHIFT = 4'd5;
    localparam SWEEP = 4'd6;
    localparam DRAIN = 4'd7;
    localparam FINISH = 4'd8;

    localparam LTF_SPLIT = 2'd1;

    reg [3:0] state;
    reg [1:0] finish_step;
    integer stage;

    // Gate the datapath clock outside sweeps
    wire active = (state != IDLE) | start | reset;
    wire datapath_clock;

    clock_gate datapath_gate (
        .clk(clk),
        .enable(active),
        .test_enable(scan_en),
        .gated_clk(datapath_clock)
    );

    // Capture the configuration at start
    reg sweep_ltf;
    reg [3:0] size_log;
    reg [1:0] ltf_kind;
    reg [2:0] qam;
    reg [5:0] pilot_total;
    reg polarity;
    reg [3:0] data_exponent;
    reg [3:0] ltf_exponent;

    always @(posedge clk) begin
        if (state == IDLE && start) begin
            sweep_ltf <= mode_ltf;
            size_log <= log2_size;
            ltf_kind <= ltf_mode;
            qam <= qam_levels;
            pilot_total <= pilot_count;
            polarity <= pilot_polarity;
            data_exponent <= exponent_data;
            ltf_exponent <= exponent_ltf;
        end
    end

    wire [12:0] size = 13'd1 << size_log;
    wire [11:0] tone_mask = size[11:0] - 12'd1;
    wire [11:0] half_size = size[12:1];
    wire [9:0] last_word = size[11:2] - 10'd1;
    wire two_times = sweep_ltf & (ltf_kind != 2'd0);

    // Issue one tone or pilot a cycle
    reg [11:0] position;
    wire front_pilot = (state == PILOT);
    wire front_sweep = (state == SWEEP);
    wire front_issue = front_pilot | front_sweep;

    // Map a sweep position to its tone: 2w, N-2w (N/2 in word 0), 2w+1, N-2w-1
    wire [9:0] sweep_word = position[11:2];
    wire [1:0] sweep_slot = position[1:0];
    wire [11:0] even_tone = {1'b0, sweep_word, 1'b0};
    wire [11:0] mirror_tone = (12'd0 - even_tone) & tone_mask;
    reg [11:0] sweep_tone;

    always @(*) begin
        case (sweep_slot)
            2'd0: sweep_tone = even_tone;
            2'd1: sweep_tone = (sweep_word == 10'd0) ? half_size : mirror_tone;
            2'd2: sweep_tone = even_tone | 12'd1;
            default: sweep_tone = ~even_tone & tone_mask;
        endcase
    end

    wire sweep_read = ~two_times | ~sweep_slot[1];
    wire [11:0] sweep_index = (sweep_ltf && ltf_kind == LTF_SPLIT) ? {1'b0, sweep_tone[11:1]} : sweep_tone;

    // Find the pair and side of a pilot tone
    wire [12:0] pilot_entry = pilot_table[13 * position[4:0] +: 13];
    wire [11:0] pilot_tone = pilot_entry[11:0] & tone_mask;
    wire pilot_upper = (pilot_tone >= half_size);
    wire [11:0] pilot_mirror = (12'd0 - pilot_tone) & tone_mask;
    wire [11:0] pilot_pair = (pilot_tone == half_size) ? 12'd0 : pilot_upper ? pilot_mirror : pilot_tone;

    reg front_valid_0;
    reg front_pilot_0;
    reg [1:0] front_slot_0;
    reg [9:0] front_word_0;
    reg front_first_0;
    reg front_last_0;
    reg front_dc_0;
    reg front_negate_0;

    always @(posedge clk) begin
        if (reset) begin
            front_valid_0 <= 1'b0;
            tone_read <= 1'b0;
        end else begin
            front_valid_0 <= front_issue;
            tone_read <= front_pilot | (front_sweep & sweep_read);
        end
    end

    always @(posedge datapath_clock) begin
        front_pilot_0 <= front_pilot;
        if (front_pilot) begin
            tone_index <= pilot_tone;
            front_slot_0 <= {pilot_pair[0], pilot_upper};
            front_word_0 <= pilot_pair[10:1];
            front_negate_0 <= pilot_entry[12] ^ polarity;
        end else begin
            tone_index <= sweep_index;
            front_slot_0 <= sweep_slot;
            front_word_0 <= sweep_word;
            front_negate_0 <= 1'b0;
        end
        front_first_0 <= (sweep_word == 10'd0);
        front_last_0 <= (sweep_word == last_word);
        front_dc_0 <= (position == 12'd0);
    end

    // Delay the attributes to the returned FFT and store data
    reg [4:1] front_valid;
    reg [4:1] front_pilot_bit;
    reg [4:1] front_first;
    reg [4:1] front_last;
    reg [4:1] front_dc;
    reg [4:1] front_negate;
    reg [1:0] front_slot [1:4];
    reg [9:0] front_word [1:4];

    always @(posedge clk) begin
        if (reset) begin
            front_valid <= 4'd0;
        end else begin
            front_valid <= {front_valid[3:1], front_valid_0};
        end
    end

    always @(posedge datapath_clock) begin
        front_pilot_bit <= {front_pilot_bit[3:1], front_pilot_0};
        front_first <= {front_first[3:1], front_first_0};
        front_last <= {front_last[3:1], front_last_0};
        front_dc <= {front_dc[3:1], front_dc_0};
        front_negate <= {front_negate[3:1], front_negate_0};
        front_slot[1] <= front_slot_0;
        front_word[1] <= front_word_0;
        for (stage = 2; stage <= 4; stage = stage + 1) begin
            front_slot[stage] <= front_slot[stage - 1];
            front_word[stage] <= front_word[stage - 1];
        end
    end

    // Read roles and coefficients early, sums late, then write back
    wire early_read = front_valid_0 & (front_pilot_0 | (front_slot_0 == 2'd0));
    wire late_request;
    wire write_request;
    reg [9:0] late_word;
    reg [10:0] write_word;
    reg [2:0] read_early;
    reg [2:0] read_late;
    reg [2:0] read_late_parity;

    // Follow each read to its data, two cycles after the request
    always @(posedge clk) begin
        if (reset) begin
            store_read <= 1'b0;
            store_write <= 1'b0;
            read_early <= 3'd0;
            read_late <= 3'd0;
        end else begin
            store_read <= early_read | late_request;
            store_write <= write_request;
            read_early <= {read_early[1:0], early_read};
            read_late <= {read_late[1:0], late_request};
        end
    end

    always @(posedge datapath_clock) begin
        if (early_read) begin
            store_address <= front_word_0;
        end else if (late_request) begin
            store_address <= late_word;
        end else begin
            store_address <= write_word[9:0];
        end
        read_late_parity <= {read_late_parity[1:0], late_word[0]};
    end

    // Hold the low half of each pair record (roles and coefficients)
    reg [127:0] early_record;

    always @(posedge datapath_clock) begin
        if (read_early[2] && store_read_valid) begin
            early_record <= {store_read_data[191:128], store_read_data[63:0]};
        end
    end

    // Register the FFT data
    reg signed [15:0] y_i_4;
    reg signed [15:0] y_q_4;

    always @(posedge datapath_clock) begin
        if (tone_valid) begin
            y_i_4 <= tone_i;
            y_q_4 <= tone_q;
        end
    end

    // Select the fields of this tone
    wire [63:0] early_pair = front_slot[4][1] ? early_record[127:64] : early_record[63:0];
    wire side_b = front_slot[4][0];
    wire [3:0] early_role = side_b ? early_pair[7:4] : early_pair[3:0];
    wire [11:0] early_coef_i = side_b ? early_pair[43:32] : early_pair[19:8];
    wire [11:0] early_coef_q = side_b ? early_pair[55:44] : early_pair[31:20];
    wire [3:0] early_coef_exp = side_b ? early_pair[63:60] : early_pair[59:56];

    // Register stage 1
    reg signed [15:0] y_i_1;
    reg signed [15:0] y_q_1;
    reg signed [11:0] coef_i_1;
    reg signed [11:0] coef_q_1;
    reg [3:0] coef_exp_1;
    reg [3:0] role_1;
    reg first_1;
    reg last_1;

    always @(posedge datapath_clock) begin
        y_i_1 <= y_i_4;
        y_q_1 <= y_q_4;
        coef_i_1 <= early_coef_i;
        coef_q_1 <= early_coef_q;
        coef_exp_1 <= early_coef_exp;
        role_1 <= early_role;
        first_1 <= front_first[4];
        last_1 <= front_last[4];
    end

    // Carry the attributes along the data path
    reg [14:1] main_valid;
    reg [14:1] main_pilot;
    reg [14:1] main_parity;
    reg [11:1] main_dc;
    reg [5:1] main_negate;
    reg [1:0] main_slot [1:14];
    reg [3:0] main_role [2:14];

    always @(posedge clk) begin
        if (reset) begin
            main_valid <= 14'd0;
        end else begin
            main_valid <= {main_valid[13:1], front_valid[4] & ~sweep_ltf};
        end
    end

    always @(posedge datapath_clock) begin
        main_pilot <= {main_pilot[13:1], front_pilot_bit[4]};
        main_parity <= {main_parity[13:1], front_word[4][0]};
        main_dc <= {main_dc[10:1], front_dc[4]};
        main_negate <= {main_negate[4:1], front_negate[4]};
        main_slot[1] <= front_slot[4];
        main_role[2] <= role_1;
        for (stage = 2; stage <= 14; stage = stage + 1) begin
            main_slot[stage] <= main_slot[stage - 1];
        end
        for (stage = 3; stage <= 14; stage = stage + 1) begin
            main_role[stage] <= main_role[stage - 1];
        end
    end

    // Connect the reciprocal to the shared multipliers
    wire signed [17:0] estimate_i;
    wire signed [17:0] estimate_q;
    wire signed [15:0] top_next_i;
    wire signed [15:0] top_next_q;
    wire signed [15:0] top_held_i;
    wire signed [15:0] top_held_q;

    // Set the equalizer shift to 12 - e_D + e_L, plus the phasor normalization
    reg [5:0] shift_base;
    reg signed [15:0] phasor_raw_i;
    reg signed [15:0] phasor_raw_q;
    reg signed [15:0] phasor_normal_i;
    reg signed [15:0] phasor_normal_q;
    reg [3:0] phasor_shift;

    function [3:0] leading_16;
        input [15:0] bits;
        integer index;
        begin
            leading_16 = 4'd0;
            for (index = 0; index < 16; index = index + 1) begin
                if (bits[index]) begin
                    leading_16 = index[3:0];
                end
            end
        end
    endfunction

    wire [15:0] phasor_magnitude = (phasor_raw_i ^ {16{phasor_raw_i[15]}}) | (phasor_raw_q ^ {16{phasor_raw_q[15]}});
    wire [3:0] phasor_leading = leading_16(phasor_magnitude);
    wire [5:0] base_plain = 6'd12 - {2'd0, data_exponent} + {2'd0, ltf_exponent};

    // Shift the phasor up to bit 14 without rounding
    wire signed [15:0] phasor_shifted_i = phasor_raw_i <<< phasor_shift;
    wire signed [15:0] phasor_shifted_q = phasor_raw_q <<< phasor_shift;

    always @(posedge datapath_clock) begin
        if (state == PHASOR_WAIT && phasor_valid) begin
            phasor_raw_i <= phasor_i;
            phasor_raw_q <= phasor_q;
        end
        if (state == NORMALIZE) begin
            phasor_shift <= 4'd14 - phasor_leading;
        end
        if (sweep_ltf) begin
            phasor_normal_i <= top_held_i;
            phasor_normal_q <= top_held_q;
        end else if (state == NORMALIZE_SHIFT) begin
            phasor_normal_i <= phasor_shifted_i;
            phasor_normal_q <= phasor_shifted_q;
        end
        if (state == NORMALIZE_SHIFT) begin
            shift_base <= base_plain + {2'd0, phasor_shift};
        end else if (state == PILOT || state == PILOT_DRAIN) begin
            shift_base <= base_plain;
        end
    end

    // Equalize and rotate
    wire signed [19:0] w_i;
    wire signed [19:0] w_q;
    wire signed [16:0] z_i;
    wire signed [16:0] z_q;
    wire z_saturated;

    wire signed [19:0] inverse_next;
    wire signed [35:0] product_i;
    wire signed [35:0] product_q;

    tone_equalizer equalizer (
        .clk(datapath_clock),
        .ltf_sweep(sweep_ltf),
        .inverse(inverse_next),
        .y_i(y_i_1),
        .y_q(y_q_1),
        .coef_i(coef_i_1),
        .coef_q(coef_q_1),
        .coef_exp(coef_exp_1),
        .shift_base(shift_base),
        .phasor_i(phasor_normal_i),
        .phasor_q(phasor_normal_q),
        .w_i(w_i),
        .w_q(w_q),
        .z_i(z_i),
        .z_q(z_q),
        .z_saturated(z_saturated),
        .product_i(product_i),
        .product_q(product_q)
    );

    // Sum the pilots
    reg signed [25:0] pilot_accumulator_i;
    reg signed [25:0] pilot_accumulator_q;
    reg [5:0] pilot_done_count;
    wire pilot_at_sum = main_valid[5] & main_pilot[5];
    wire signed [25:0] pilot_term_i = {{6{w_i[19]}}, w_i};
    wire signed [25:0] pilot_term_q = {{6{w_q[19]}}, w_q};

    always @(posedge datapath_clock) begin
        if (state == IDLE) begin
            pilot_accumulator_i <= 26'sd0;
            pilot_accumulator_q <= 26'sd0;
        end else if (pilot_at_sum) begin
            if (main_negate[5]) begin
                pilot_accumulator_i <= pilot_accumulator_i - pilot_term_i;
                pilot_accumulator_q <= pilot_accumulator_q - pilot_term_q;
            end else begin
                pilot_accumulator_i <= pilot_accumulator_i + pilot_term_i;
                pilot_accumulator_q <= pilot_accumulator_q + pilot_term_q;
            end
        end
    end

    always @(posedge clk) begin
        if (reset || state == IDLE) begin
            pilot_done_count <= 6'd0;
        end else if (pilot_at_sum) begin
            pilot_done_count <= pilot_done_count + 6'd1;
        end
    end

    // Slice and measure the error
    wire signed [17:0] error_i;
    wire signed [17:0] error_q;
    wire [34:0] error_energy;

    tone_slicer slicer (
        .clk(datapath_clock),
        .ltf_sweep(sweep_ltf),
        .qam_levels(qam),
        .z_i(z_i),
        .z_q(z_q),
        .h_i(estimate_i),
        .h_q(estimate_q),
        .error_i(error_i),
        .error_q(error_q),
        .energy(error_energy)
    );

    // Carry the FFT value to stage 10
    reg signed [15:0] y_i_pipe [2:10];
    reg signed [15:0] y_q_pipe [2:10];

    always @(posedge datapath_clock) begin
        y_i_pipe[2] <= y_i_1;
        y_q_pipe[2] <= y_q_1;
        for (stage = 3; stage <= 10; stage = stage + 1) begin
            y_i_pipe[stage] <= y_i_pipe[stage - 1];
            y_q_pipe[stage] <= y_q_pipe[stage - 1];
        end
        if (sweep_ltf) begin
            y_i_pipe[9] <= top_next_i;
            y_q_pipe[9] <= top_next_q;
        end
    end

    // Square the tone
    reg [31:0] y_square_i_10;
    reg [31:0] y_square_q_10;
    reg [31:0] y_power_11;

    always @(posedge datapath_clock) begin
        y_square_i_10 <= y_i_pipe[9] * y_i_pipe[9];
        y_square_q_10 <= y_q_pipe[9] * y_q_pipe[9];
        y_power_11 <= y_square_i_10 + y_square_q_10;
    end

    // Form the mirror product Y_a Y_b on two multipliers over two cycles
    // While tone a is in stage 9 (tone b in stage 8) the cross terms are formed, and while
    // tone b is in stage 9 (tone a in stage 10) the direct terms.
    wire cross_turn = ~main_slot[9][0];
    wire signed [15:0] factor_a_i = cross_turn ? y_i_pipe[9] : y_i_pipe[10];
    wire signed [15:0] factor_a_q = cross_turn ? y_q_pipe[9] : y_q_pipe[10];
    wire signed [15:0] factor_b_i = cross_turn ? y_q_pipe[8] : y_i_pipe[9];
    wire signed [15:0] factor_b_q = cross_turn ? y_i_pipe[8] : y_q_pipe[9];

    reg signed [31:0] mirror_first_10;
    reg signed [31:0] mirror_second_10;
    reg signed [32:0] mirror_cross_11;
    reg signed [32:0] mirror_i_11;
    reg signed [32:0] mirror_q_11;

    always @(posedge datapath_clock) begin
        mirror_first_10 <= factor_a_i * factor_b_i;
        mirror_second_10 <= factor_a_q * factor_b_q;
        mirror_cross_11 <= mirror_first_10 + mirror_second_10;
        mirror_i_11 <= mirror_first_10 - mirror_second_10;
        mirror_q_11 <= mirror_cross_11;
    end

    // Pick the old sums of the word from the late read
    reg [255:0] late_record [0:1];
    wire [255:0] old_record = late_record[main_parity[11]];
    wire [127:0] old_pair = main_slot[11][1] ? old_record[255:128] : old_record[127:0];
    wire [9:0] old_sum = main_slot[11][0] ? old_pair[103:94] : old_pair[93:84];
    wire signed [9:0] old_image_i = old_pair[113:104];
    wire signed [9:0] old_image_q = old_pair[123:114];
    wire [3:0] old_image_exp = old_pair[127:124];

    // Classify the tone at stage 11
    wire [3:0] role_11 = main_role[11];
    wire populated_11 = role_11[0];
    wire pilot_role_11 = role_11[2];
    wire main_tone_11 = main_valid[11] & ~main_pilot[11];

    // Add the new term to the old sum, with 10 fraction bits
    wire [30:0] old_sum_value = {15'd0, old_sum[5:0], 10'd0} << old_sum[9:6];
    wire [36:0] sum_term = populated_11 ? {error_energy, 2'd0} : {5'd0, y_power_11};
    wire signed [41:0] old_image_value_i = {{16{old_image_i[9]}}, old_image_i, 16'd0} <<< old_image_exp;
    wire signed [41:0] old_image_value_q = {{16{old_image_q[9]}}, old_image_q, 16'd0} <<< old_image_exp;

    wire signed [41:0] image_term_i = {{9{mirror_i_11[32]}}, mirror_i_11};
    wire signed [41:0] image_term_q = {{9{mirror_q_11[32]}}, mirror_q_11};
    wire signed [55:0] symbol_term_i = {{23{mirror_i_11[32]}}, mirror_i_11};
    wire signed [55:0] symbol_term_q = {{23{mirror_q_11[32]}}, mirror_q_11};

    reg [37:0] new_sum_12;
    reg signed [41:0] new_image_i_12;
    reg signed [41:0] new_image_q_12;

    always @(posedge datapath_clock) begin
        new_sum_12 <= {7'd0, old_sum_value} + {1'b0, sum_term};
        new_image_i_12 <= old_image_value_i + image_term_i;
        new_image_q_12 <= old_image_value_q + image_term_q;
    end

    wire [9:0] sum_code_14;
    wire signed [9:0] image_code_i_14;
    wire signed [9:0] image_code_q_14;
    wire [3:0] image_code_exp_14;

    tone_uf10_encode #(
        .WIDTH(38),
        .FRACTION(10)
    ) sum_encoder (
        .clk(datapath_clock),
        .value(new_sum_12),
        .code(sum_code_14)
    );

    tone_image_encode #(
        .WIDTH(42),
        .FRACTION(16)
    ) image_encoder (
        .clk(datapath_clock),
        .value_i(new_image_i_12),
        .value_q(new_image_q_12),
        .mantissa_i(image_code_i_14),
        .mantissa_q(image_code_q_14),
        .exponent(image_code_exp_14)
    );

    // Accumulate the symbol sums, then scale them in place
    // The summary takes the results only in the cycle of symbol_result_valid, so the sums
    // themselves drive the outputs until the next start clears them.
    reg [45:0] error_accumulator;
    reg [15:0] tone_counter;
    reg [47:0] dc_accumulator;
    reg [55:0] power_accumulator;
    reg signed [55:0] image_accumulator_i;
    reg signed [55:0] image_accumulator_q;
    reg saturation_seen;
    wire signed [55:0] finish_scaled;

    always @(posedge datapath_clock) begin
        if (state == IDLE) begin
            error_accumulator <= 46'd0;
            tone_counter <= 16'd0;
            dc_accumulator <= 48'd0;
            power_accumulator <= 56'd0;
            image_accumulator_i <= 56'sd0;
            image_accumulator_q <= 56'sd0;
        end else if (state == FINISH) begin
            case (finish_step)
                2'd0: dc_accumulator <= finish_scaled[47:0];
                2'd1: power_accumulator <= finish_scaled;
                2'd2: image_accumulator_i <= finish_scaled;
                default: image_accumulator_q <= finish_scaled;
            endcase
        end else if (main_tone_11) begin
            if (populated_11 && !pilot_role_11) begin
                error_accumulator <= error_accumulator + {11'd0, error_energy};
                tone_counter <= tone_counter + 16'd1;
            end
            if (populated_11) begin
                power_accumulator <= power_accumulator + {24'd0, y_power_11};
            end
            if (main_dc[11]) begin
                dc_accumulator <= {16'd0, y_power_11};
            end
            if (main_slot[11][0]) begin
                image_accumulator_i <= image_accumulator_i + symbol_term_i;
                image_accumulator_q <= image_accumulator_q + symbol_term_q;
            end
        end
    end

    assign error_sum = (error_accumulator[45:40] != 6'd0) ? 40'hffffffffff : error_accumulator[39:0];
    assign tone_count = tone_counter;
    assign dc_power = dc_accumulator;
    assign tone_power = power_accumulator;
    assign image_i = image_accumulator_i;
    assign image_q = image_accumulator_q;

    // Note a saturated value on a data tone
    wire [3:0] role_8 = main_role[8];
    wire data_tone_8 = main_valid[8] & ~main_pilot[8] & role_8[0] & ~role_8[2];

    always @(posedge clk) begin
        if (reset || state == IDLE) begin
            saturation_seen <= 1'b0;
        end else if (data_tone_8 && z_saturated) begin
            saturation_seen <= 1'b1;
        end
    end

    // Shift the LTF window, newest tone first
    // The estimate is made for window stage 2, which sees two tones ahead (stage 1 of the
    // data path) and three behind.
    reg signed [15:0] window_i [1:5];
    reg signed [15:0] window_q [1:5];
    reg [3:0] window_role [1:5];
    reg [2:1] window_valid;
    reg [1:0] window_slot [1:2];
    reg [2:1] window_first;
    reg [2:1] window_last;
    reg [2:1] window_parity;
    reg signed [15:0] nyquist_i;
    reg signed [15:0] nyquist_q;
    reg [3:0] nyquist_role;
    reg ltf_valid_1;

    always @(posedge datapath_clock) begin
        window_i[1] <= y_i_1;
        window_q[1] <= y_q_1;
        window_role[1] <= role_1;
        window_slot[1] <= main_slot[1];
        window_first[1] <= first_1;
        window_last[1] <= last_1;
        window_parity[1] <= main_parity[1];
        for (stage = 2; stage <= 5; stage = stage + 1) begin
            window_i[stage] <= window_i[stage - 1];
            window_q[stage] <= window_q[stage - 1];
            window_role[stage] <= window_role[stage - 1];
        end
        window_slot[2] <= window_slot[1];
        window_first[2] <= window_first[1];
        window_last[2] <= window_last[1];
        window_parity[2] <= window_parity[1];
        if (ltf_valid_1 && main_slot[1] == 2'd1 && first_1) begin
            nyquist_i <= y_i_1;
            nyquist_q <= y_q_1;
            nyquist_role <= role_1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            ltf_valid_1 <= 1'b0;
            window_valid <= 2'd0;
        end else begin
            ltf_valid_1 <= front_valid[4] & sweep_ltf;
            window_valid <= {window_valid[1], ltf_valid_1};
        end
    end

    tone_interpolate interpolate (
        .two_times(two_times),
        .position(window_slot[2]),
        .first_word(window_first[2]),
        .last_word(window_last[2]),
        .own_i(window_i[2]),
        .own_q(window_q[2]),
        .own_role(window_role[2]),
        .ahead_i(y_i_1),
        .ahead_q(y_q_1),
        .ahead_role(role_1),
        .behind_i(window_i[4]),
        .behind_q(window_q[4]),
        .behind_role(window_role[4]),
        .wrap_i(window_i[5]),
        .wrap_q(window_q[5]),
        .wrap_role(window_role[5]),
        .nyquist_i(nyquist_i),
        .nyquist_q(nyquist_q),
        .nyquist_role(nyquist_role),
        .h_i(estimate_i),
        .h_q(estimate_q)
    );

    // Carry the attributes along the LTF path
    reg [12:1] ltf_valid;
    reg [12:1] ltf_parity;
    reg [1:0] ltf_slot [1:12];
    reg [3:0] ltf_role [1:12];

    always @(posedge clk) begin
        if (reset) begin
            ltf_valid <= 12'd0;
        end else begin
            ltf_valid <= {ltf_valid[11:1], window_valid[2]};
        end
    end

    always @(posedge datapath_clock) begin
        ltf_parity <= {ltf_parity[11:1], window_parity[2]};
        ltf_slot[1] <= window_slot[2];
        ltf_role[1] <= window_role[2];
        for (stage = 2; stage <= 12; stage = stage + 1) begin
            ltf_slot[stage] <= ltf_slot[stage - 1];
            ltf_role[stage] <= ltf_role[stage - 1];
        end
    end

    // Compute the coefficient 1/H
    wire signed [11:0] coef_i_12;
    wire signed [11:0] coef_q_12;
    wire [3:0] coef_exp_12;

    tone_reciprocal reciprocal (
        .clk(datapath_clock),
        .h_i(error_i),
        .h_q(error_q),
        .top_next_i(top_next_i),
        .top_next_q(top_next_q),
        .top_i(y_i_pipe[9]),
        .top_q(y_q_pipe[9]),
        .power(y_power_11),
        .inverse_next(inverse_next),
        .top_held_i(top_held_i),
        .top_held_q(top_held_q),
        .product_i(product_i[33:0]),
        .product_q(product_q[33:0]),
        .coef_i(coef_i_12),
        .coef_q(coef_q_12),
        .coef_exp(coef_exp_12)
    );

    // Encode the flatness |2H|^2 from the slicer's squares
    wire [33:0] flat_power = error_energy[33:0];

    wire [9:0] flat_code_5;
    reg [9:0] flat_code [6:12];

    tone_uf10_encode #(
        .WIDTH(34),
        .FRACTION(12)
    ) flat_encoder (
        .clk(datapath_clock),
        .value(flat_power),
        .code(flat_code_5)
    );

    always @(posedge datapath_clock) begin
        flat_code[6] <= flat_code_5;
        for (stage = 7; stage <= 12; stage = stage + 1) begin
            flat_code[stage] <= flat_code[stage - 1];
        end
    end

    // Track the flatness over populated tones, in units of 2^-8
    wire [33:0] flat_rounded = flat_power + 34'd512;
    reg [23:0] flat_value_4;
    reg [31:0] flat_max_value;
    reg [31:0] flat_min_value;
    reg [47:0] flat_total;
    reg [15:0] populated_total;
    wire [3:0] role_4 = ltf_role[4];
    wire populated_4 = ltf_valid[4] & role_4[0];

    always @(posedge datapath_clock) begin
        flat_value_4 <= flat_rounded[33:10];
        if (state == IDLE) begin
            if (start && mode_ltf) begin
                flat_max_value <= 32'd0;
                flat_min_value <= 32'hffffffff;
                flat_total <= 48'd0;
                populated_total <= 16'd0;
            end
        end else if (populated_4) begin
            if ({8'd0, flat_value_4} > flat_max_value) begin
                flat_max_value <= {8'd0, flat_value_4};
            end
            if ({8'd0, flat_value_4} < flat_min_value) begin
                flat_min_value <= {8'd0, flat_value_4};
            end
            flat_total <= flat_total + {24'd0, flat_value_4};
            populated_total <= populated_total + 16'd1;
        end
    end

    // Merge the results of one tone into its store word
    wire merge_ltf = ltf_valid[12];
    wire merge_main = main_valid[14] & ~main_pilot[14];
    wire merge_valid = merge_ltf | merge_main;
    wire [1:0] merge_slot = merge_ltf ? ltf_slot[12] : main_slot[14];
    wire merge_parity = merge_ltf ? ltf_parity[12] : main_parity[14];
    wire [3:0] merge_role = merge_ltf ? ltf_role[12] : main_role[14];
    wire write_sum = merge_ltf | ~merge_role[2];
    wire write_image = merge_slot[0];
    wire [9:0] merge_sum = merge_ltf ? 10'd0 : sum_code_14;
    wire [23:0] merge_image = merge_ltf ? 24'd0 : {image_code_exp_14, image_code_q_14, image_code_i_14};
    reg [255:0] merged_record;
    integer half;

    always @(*) begin
        merged_record = late_record[merge_parity];
        for (half = 0; half < 2; half = half + 1) begin
            if (merge_slot[1] == half[0]) begin
                if (merge_ltf && merge_slot[0]) begin
                    merged_record[128 * half + 4 +: 4] = merge_role;
                    merged_record[128 * half + 32 +: 12] = coef_i_12;
                    merged_record[128 * half + 44 +: 12] = coef_q_12;
                    merged_record[128 * half + 60 +: 4] = coef_exp_12;
                    merged_record[128 * half + 74 +: 10] = flat_code[12];
                end
                if (merge_ltf && !merge_slot[0]) begin
                    merged_record[128 * half + 0 +: 4] = merge_role;
                    merged_record[128 * half + 8 +: 12] = coef_i_12;
                    merged_record[128 * half + 20 +: 12] = coef_q_12;
                    merged_record[128 * half + 56 +: 4] = coef_exp_12;
                    merged_record[128 * half + 64 +: 10] = flat_code[12];
                end
                if (write_sum && merge_slot[0]) begin
                    merged_record[128 * half + 94 +: 10] = merge_sum;
                end
                if (write_sum && !merge_slot[0]) begin
                    merged_record[128 * half + 84 +: 10] = merge_sum;
                end
                if (write_image) begin
                    merged_record[128 * half + 104 +: 24] = merge_image;
                end
            end
        end
    end

    // Keep two words in assembly, by word parity
    wire late_load = read_late[2] & store_read_valid;

    always @(posedge datapath_clock) begin
        if (late_load) begin
            late_record[read_late_parity[2]] <= store_read_data;
        end
        if (merge_valid && merge_slot != 2'd3) begin
            late_record[merge_parity] <= merged_record;
        end
        if (merge_valid && merge_slot == 2'd3) begin
            store_write_data <= merged_record;
        end
    end

    // Request the late read while a word's first tone is in stage 8, and the write after its last tone
    assign late_request = main_valid[7] & ~main_pilot[7] & (main_slot[7] == 2'd0);
    assign write_request = merge_valid & (merge_slot == 2'd3);

    always @(posedge clk) begin
        if (reset || state == IDLE) begin
            late_word <= 10'd0;
            write_word <= 11'd0;
        end else begin
            if (late_request) begin
                late_word <= late_word + 10'd1;
            end
            if (store_write) begin
                write_word <= write_word + 11'd1;
            end
        end
    end

    // Scale the power and image sums by 4^e_D and 2^-16
    reg signed [44:0] finish_value;

    always @(*) begin
        case (finish_step)
            2'd0: finish_value = {13'd0, dc_accumulator[31:0]};
            2'd1: finish_value = {1'b0, power_accumulator[43:0]};
            2'd2: finish_value = image_accumulator_i[44:0];
            default: finish_value = image_accumulator_q[44:0];
        endcase
    end

    wire signed [68:0] finish_wide = {{24{finish_value[44]}}, finish_value} <<< {data_exponent, 1'b0};
    wire signed [68:0] finish_rounded = finish_wide + 69'sd32768;
    wire signed [52:0] finish_shifted = finish_rounded[68:16];
    assign finish_scaled = {{3{finish_shifted[52]}}, finish_shifted};

    // Step the sweep
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            position <= 12'd0;
            finish_step <= 2'd0;
            pilot_sum_valid <= 1'b0;
            done <= 1'b0;
            saturated <= 1'b0;
            symbol_result_valid <= 1'b0;
        end else begin
            pilot_sum_valid <= 1'b0;
            done <= 1'b0;
            saturated <= 1'b0;
            symbol_result_valid <= 1'b0;
            case (state)
                IDLE: begin
                    position <= 12'd0;
                    finish_step <= 2'd0;
                    if (start) begin
                        if (mode_ltf) begin
                            state <= SWEEP;
                        end else if (pilot_count == 6'd0) begin
                            state <= PILOT_DRAIN;
                        end else begin
                            state <= PILOT;
                        end
                    end
                end
                PILOT: begin
                    position <= position + 12'd1;
                    if (position[5:0] == pilot_total - 6'd1) begin
                        state <= PILOT_DRAIN;
                    end
                end
                PILOT_DRAIN: begin
                    position <= 12'd0;
                    if (pilot_done_count == pilot_total) begin
                        pilot_sum_valid <= 1'b1;
                        state <= PHASOR_WAIT;
                    end
                end
                PHASOR_WAIT: begin
                    if (phasor_valid) begin
                        state <= NORMALIZE;
                    end
                end
                NORMALIZE: begin
                    state <= NORMALIZE_SHIFT;
                end
                NORMALIZE_SHIFT: begin
                    state <= SWEEP;
                end
                SWEEP: begin
                    position <= position + 12'd1;
                    if (position == tone_mask) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (write_word == size[12:2]) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    finish_step <= finish_step + 2'd1;
                    if (finish_step == 2'd3) begin
                        state <= IDLE;
                        done <= 1'b1;
                        symbol_result_valid <= 1'b1;
                        saturated <= saturation_seen;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Hand the pilot sum to the sequencer
    always @(posedge datapath_clock) begin
        if (state == PILOT_DRAIN) begin
            pilot_sum_i <= {{6{pilot_accumulator_i[25]}}, pilot_accumulator_i};
            pilot_sum_q <= {{6{pilot_accumulator_q[25]}}, pilot_accumulator_q};
        end
    end

    // Report the flatness of the last LTF sweep
    assign flat_max = flat_max_value;
    assign flat_min = (populated_total == 16'd0) ? 32'd0 : flat_min_value;
    assign flat_sum = flat_total;
    assign populated_count = populated_total;

endmodule
