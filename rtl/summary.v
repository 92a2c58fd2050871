// Packet summary and result stream

module summary (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Sequencer
    input  logic        packet_start,
    input  logic        pass_start,
    input  logic        emit,
    input  logic        result_ltf,
    input  logic [2:0]  passes,
    input  logic [6:0]  symbols,
    input  logic        converged,
    input  logic        short_packet,
    input  logic [31:0] offset,
    input  logic [31:0] delta,
    input  logic [31:0] symbol_cycles,
    input  logic [3:0]  exponent_ltf,
    input  logic [15:0] symbols_total,

    // Configuration and capture
    input  logic [3:0]  log2_size,
    input  logic [13:0] packet_length,
    input  logic        packet_truncated,
    input  logic        packet_restarted,
    input  logic        parity_error,
    input  logic        derotator_saturated,
    input  logic        fft_saturated,
    input  logic        tone_saturated,

    // Per-tone results
    input  logic        symbol_result_valid,
    input  logic [39:0] error_sum,
    input  logic [15:0] tone_count,
    input  logic [47:0] dc_power,
    input  logic [55:0] tone_power,
    input  logic [55:0] image_i,
    input  logic [55:0] image_q,
    input  logic [31:0] flat_max,
    input  logic [31:0] flat_min,
    input  logic [47:0] flat_sum,
    input  logic [15:0] populated_count,

    // Result stream
    input  logic        res_ready,
    output logic        res_valid,
    output logic [63:0] res_data,
    output logic        res_last,

    // Status
    output logic        done,
    output logic [5:0]  flags,
    output logic [31:0] packet_count
);

    localparam logic [3:0] LAST_WORD = 4'd10;

    logic        parity_seen;
    logic        saturation_seen;
    logic        sending;
    logic [3:0]  word_index;
    logic        load;
    logic [63:0] word;
    logic        accumulate_enable;
    logic        accumulate_clk;
    logic        stream_enable;
    logic        stream_clk;

    logic        data_result;
    logic [4:0]  carry;
    logic        pending;
    logic [7:0]  error_high;
    logic [15:0] dc_high;
    logic [23:0] power_high;
    logic [23:0] image_i_high;
    logic [23:0] image_q_high;
    logic [45:0] error_total;
    logic [21:0] tone_symbols;
    logic [53:0] dc_total;
    logic [61:0] power_total;
    logic [61:0] image_i_total;
    logic [61:0] image_q_total;
    logic [31:0] ltf_flat_max;
    logic [31:0] ltf_flat_min;
    logic [47:0] ltf_flat_sum;
    logic [15:0] ltf_populated;

    // Collect the packet flags
    always_ff @(posedge clk) begin
        if (reset) begin
            parity_seen <= 1'b0;
            saturation_seen <= 1'b0;
        end else if (packet_start) begin
            parity_seen <= 1'b0;
            saturation_seen <= 1'b0;
        end else begin
            if (parity_error) begin
                parity_seen <= 1'b1;
            end
            if (derotator_saturated || fft_saturated || tone_saturated) begin
                saturation_seen <= 1'b1;
            end
        end
    end

    assign flags = {short_packet, converged, saturation_seen, parity_seen, packet_restarted, packet_truncated};

    // Accumulate the results of the pass
    assign data_result = symbol_result_valid & ~result_ltf;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending <= 1'b0;
        end else begin
            pending <= data_result;
        end
    end

    assign accumulate_enable = reset | packet_start | pass_start | symbol_result_valid | pending;

    clock_gate accumulate_gate (
        .clk(clk),
        .enable(accumulate_enable),
        .test_enable(scan_en),
        .gated_clk(accumulate_clk)
    );

    // Split each wide sum at bit 32. The low half adds the result at once, the high half a cycle
    // later from a held copy together with the carry, so no input reaches a long carry chain.
    always_ff @(posedge accumulate_clk) begin
        if (reset || packet_start || pass_start) begin
            error_high <= 8'd0;
            dc_high <= 16'd0;
            power_high <= 24'd0;
            image_i_high <= 24'd0;
            image_q_high <= 24'd0;
        end else if (data_result) begin
            error_high <= error_sum[39:32];
            dc_high <= dc_power[47:32];
            power_high <= tone_power[55:32];
            image_i_high <= image_i[55:32];
            image_q_high <= image_q[55:32];
        end else begin
            error_high <= 8'd0;
            dc_high <= 16'd0;
            power_high <= 24'd0;
            image_i_high <= 24'd0;
            image_q_high <= 24'd0;
        end
    end

    always_ff @(posedge accumulate_clk) begin
        if (reset || packet_start || pass_start) begin
            error_total <= 46'd0;
            tone_symbols <= 22'd0;
            dc_total <= 54'd0;
            power_total <= 62'd0;
            image_i_total <= 62'd0;
            image_q_total <= 62'd0;
            carry <= 5'd0;
        end else begin
            if (data_result) begin
                {carry[0], error_total[31:0]} <= {1'b0, error_total[31:0]} + {1'b0, error_sum[31:0]};
                {carry[1], dc_total[31:0]} <= {1'b0, dc_total[31:0]} + {1'b0, dc_power[31:0]};
                {carry[2], power_total[31:0]} <= {1'b0, power_total[31:0]} + {1'b0, tone_power[31:0]};
                {carry[3], image_i_total[31:0]} <= {1'b0, image_i_total[31:0]} + {1'b0, image_i[31:0]};
                {carry[4], image_q_total[31:0]} <= {1'b0, image_q_total[31:0]} + {1'b0, image_q[31:0]};
                tone_symbols <= tone_symbols + {6'd0, tone_count};
            end else begin
                carry <= 5'd0;
            end
            error_total[45:32] <= error_total[45:32] + {6'd0, error_high} + {13'd0, carry[0]};
            dc_total[53:32] <= dc_total[53:32] + {6'd0, dc_high} + {21'd0, carry[1]};
            power_total[61:32] <= power_total[61:32] + {6'd0, power_high} + {29'd0, carry[2]};
            image_i_total[61:32] <= image_i_total[61:32] + {{6{image_i_high[23]}}, image_i_high} + {29'd0, carry[3]};
            image_q_total[61:32] <= image_q_total[61:32] + {{6{image_q_high[23]}}, image_q_high} + {29'd0, carry[4]};
        end
    end

    always_ff @(posedge accumulate_clk) begin
        if (reset || packet_start || pass_start) begin
            ltf_flat_max <= 32'd0;
            ltf_flat_min <= 32'd0;
            ltf_flat_sum <= 48'd0;
            ltf_populated <= 16'd0;
        end else if (symbol_result_valid && result_ltf) begin
            ltf_flat_max <= flat_max;
            ltf_flat_min <= flat_min;
            ltf_flat_sum <= flat_sum;
            ltf_populated <= populated_count;
        end
    end

    // Select a word
    always_comb begin
        case (word_index)
            4'd0: word = {packet_count[15:0], 10'd0, flags, log2_size, 1'b0, passes, 1'b0, symbols, 2'd0, packet_length};
            4'd1: word = {offset, delta};
            4'd2: word = {symbol_cycles, 4'd0, exponent_ltf, 8'd0, symbols_total};
            4'd3: word = {18'd0, error_total};
            4'd4: word = {10'd0, tone_symbols, 16'd0, ltf_populated};
            4'd5: word = {10'd0, dc_total};
            4'd6: word = {2'd0, power_total};
            4'd7: word = {{2{image_i_total[61]}}, image_i_total};
            4'd8: word = {{2{image_q_total[61]}}, image_q_total};
            4'd9: word = {ltf_flat_max, ltf_flat_min};
            default: word = {16'd0, ltf_flat_sum};
        endcase
    end

    // A word moves on when the stream register is empty or being taken
    assign load = ~res_valid | res_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            done <= 1'b0;
        end else begin
            done <= res_valid & res_ready & res_last;
        end
    end

    // Gate the word counter and the packet count between summaries
    logic count_clk;

    clock_gate count_gate (
        .clk(clk),
        .enable(done | emit | (sending & load) | reset),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (reset) begin
            sending <= 1'b0;
            word_index <= 4'd0;
            packet_count <= 32'd0;
        end else begin
            if (done) begin
                packet_count <= packet_count + 32'd1;
            end
            if (emit) begin
                sending <= 1'b1;
                word_index <= 4'd0;
            end else if (sending && load) begin
                word_index <= word_index + 4'd1;
                if (word_index == LAST_WORD) begin
                    sending <= 1'b0;
                end
            end
        end
    end

    // Clock the stream register only when a word moves. Its gate takes res_ready directly, which
    // keeps the port path to a few gates however wide the word mux becomes.
    assign stream_enable = reset | ((sending | res_valid) & load);

    clock_gate stream_gate (
        .clk(clk),
        .enable(stream_enable),
        .test_enable(scan_en),
        .gated_clk(stream_clk)
    );

    always_ff @(posedge stream_clk) begin
        if (reset) begin
            res_valid <= 1'b0;
            res_last <= 1'b0;
            res_data <= 64'd0;
        end else begin
            res_valid <= sending;
            res_last <= sending & (word_index == LAST_WORD);
            res_data <= word;
        end
    end

endmodule
