// FFT stage sequencing

module fft_control #(
    parameter BUTTERFLIES = 2
) (
    input  logic                   clk,
    input  logic                   datapath_clk,
    input  logic                   reset,
    input  logic                   start,
    input  logic [3:0]             log2_size,
    input  logic                   input_last,
    input  logic                   input_peak,
    input  logic [BUTTERFLIES-1:0] slot_saturated,
    input  logic [BUTTERFLIES-1:0] slot_peak,
    output logic                   busy,
    output logic                   loading,
    output logic [3:0]             size,
    output logic                   read_request,
    output logic                   read_memory,
    output logic [7:0]             read_row0,
    output logic [7:0]             read_row1,
    output logic                   write_request,
    output logic                   write_memory,
    output logic [7:0]             write_row0,
    output logic [7:0]             write_row1,
    output logic [1:0]             issue_mode,
    output logic [2:0]             issue_group,
    output logic [7:0]             issue_pair,
    output logic [3:0]             issue_shift,
    output logic [1:0]             select_mode,
    output logic [2:0]             select_group,
    output logic                   select_parity,
    output logic                   select_memory,
    output logic                   place_valid,
    output logic [1:0]             place_mode,
    output logic [2:0]             place_group,
    output logic                   place_parity,
    output logic                   scale,
    output logic                   done,
    output logic [3:0]             exponent,
    output logic                   saturated
);

    localparam GROUPS = 8 / BUTTERFLIES;
    localparam DEPTH = 6;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] LOAD = 2'd1;
    localparam logic [1:0] STAGE = 2'd2;
    localparam logic [1:0] DRAIN = 2'd3;

    logic [1:0] state;
    logic [3:0] stage;
    logic [2:0] drain_count;
    logic [7:0] pair;
    logic [2:0] group;
    logic [7:0] last_pair;
    logic [3:0] span;
    logic [1:0] mode;
    logic [8:0] low_mask;
    logic [8:0] insert_bit;
    logic [3:0] shift;
    logic       last_stage;
    logic       setup;
    logic       advance;
    logic       finish;
    logic       last_issue;
    logic [3:0] span_next;

    assign busy = state != IDLE;
    assign loading = state == LOAD;
    assign last_stage = span == 4'd0;
    assign last_issue = (pair == last_pair) && (group == 3'(GROUPS - 1));
    // Let the pipeline drain for seven cycles after a stage's last read, so that
    // its last write lands and its peak flag settles before the next stage reads.
    assign advance = state == DRAIN && drain_count == 3'd6 && !last_stage;
    assign setup = (loading && input_last) || advance;
    assign finish = state == DRAIN && drain_count == 3'd7 && last_stage;
    assign span_next = span - 4'd1;

    // Step through the phases
    always_ff @(posedge datapath_clk) begin
        if (reset) begin
            state       <= IDLE;
            stage       <= 4'd0;
            drain_count <= 3'd0;
            size        <= 4'd12;
            last_pair   <= 8'd255;
        end else begin
            if (state == IDLE && start) begin
                state     <= LOAD;
                size      <= log2_size;
                last_pair <= 8'((16'd1 << (log2_size - 4'd4)) - 16'd1);
            end
            if (setup) begin
                state <= STAGE;
                stage <= loading ? 4'd0 : stage + 4'd1;
            end
            if (state == STAGE && last_issue) begin
                state       <= DRAIN;
                drain_count <= 3'd0;
            end
            if (state == DRAIN) begin
                drain_count <= drain_count + 3'd1;
            end
            if (finish) begin
                state <= IDLE;
            end
        end
    end

    // Set the span of the first stage, then halve it every stage
    always_ff @(posedge datapath_clk) begin
        if (state == IDLE && start) begin
            span       <= log2_size - 4'd1;
            mode       <= 2'd0;
            low_mask   <= 9'((16'd1 << (log2_size - 4'd4)) - 16'd1);
            insert_bit <= 9'(16'd1 << (log2_size - 4'd4));
            shift      <= 4'd12 - log2_size;
        end else if (advance) begin
            span       <= span_next;
            mode       <= span_next >= 4'd3 ? 2'd0 : 2'd3 - span_next[1:0];
            low_mask   <= low_mask >> 1;
            insert_bit <= insert_bit[0] ? insert_bit : insert_bit >> 1;
            shift      <= shift + 4'd1;
        end
    end

    // Count pairs and groups
    always_ff @(posedge datapath_clk) begin
        if (setup) begin
            pair  <= 8'd0;
            group <= 3'd0;
        end else if (state == STAGE) begin
            if (group == 3'(GROUPS - 1)) begin
                group <= 3'd0;
                pair  <= pair + 8'd1;
            end else begin
                group <= group + 3'd1;
            end
        end
    end

    // Insert a zero at the span bit for the first word of the pair
    logic [8:0] pair_wide;
    logic [8:0] word_first;
    logic [8:0] word_second;
    logic       parity;

    assign pair_wide = {1'b0, pair};

    always_comb begin
        word_first[0] = low_mask[0] & pair_wide[0];
        for (int bit_index = 1; bit_index < 9; bit_index++) begin
            if (low_mask[bit_index]) begin
                word_first[bit_index] = pair_wide[bit_index];
            end else if (insert_bit[bit_index]) begin
                word_first[bit_index] = 1'b0;
            end else begin
                word_first[bit_index] = pair_wide[bit_index - 1];
            end
        end
    end

    assign word_second = word_first | insert_bit;
    assign parity = ^pair;

    assign read_request = state == STAGE;
    assign read_memory = stage[0];
    assign read_row0 = parity ? word_second[8:1] : word_first[8:1];
    assign read_row1 = parity ? word_first[8:1] : word_second[8:1];

    // Carry each read down the pipeline
    logic [DEPTH:0] valid_pipeline;
    logic [DEPTH:0] last_pipeline;
    logic [1:0]     first_pipeline;
    logic [DEPTH:0] memory_pipeline;
    logic [5:0]     parity_pipeline;
    logic [1:0]     mode_pipeline [0:5];
    logic [2:0]     group_pipeline [0:5];
    logic [7:0]     row0_pipeline [0:DEPTH];
    logic [7:0]     row1_pipeline [0:DEPTH];
    logic [7:0]     pair_issued;
    logic           valid_flags;

    always_ff @(posedge datapath_clk) begin
        if (reset) begin
            valid_pipeline <= '0;
            valid_flags    <= 1'b0;
        end else begin
            valid_pipeline <= {valid_pipeline[DEPTH-1:0], read_request};
            valid_flags    <= valid_pipeline[DEPTH];
        end
    end

    always_ff @(posedge datapath_clk) begin
        last_pipeline     <= {last_pipeline[DEPTH-1:0], group == 3'(GROUPS - 1)};
        first_pipeline    <= {first_pipeline[0], pair == 8'd0 && group == 3'd0};
        memory_pipeline   <= {memory_pipeline[DEPTH-1:0], stage[0]};
        parity_pipeline   <= {parity_pipeline[4:0], parity};
        mode_pipeline[0]  <= mode;
        group_pipeline[0] <= group;
        row0_pipeline[0]  <= read_row0;
        row1_pipeline[0]  <= read_row1;
        pair_issued       <= pair;
        for (int step = 1; step <= 5; step++) begin
            mode_pipeline[step]  <= mode_pipeline[step - 1];
            group_pipeline[step] <= group_pipeline[step - 1];
        end
        for (int step = 1; step <= DEPTH; step++) begin
            row0_pipeline[step] <= row0_pipeline[step - 1];
            row1_pipeline[step] <= row1_pipeline[step - 1];
        end
    end

    // Hand tags to the butterflies. The select tags trail the issue by one cycle and the
    // place tags by five, so that they meet the operand and result registers.
    assign issue_mode = mode_pipeline[0];
    assign issue_group = group_pipeline[0];
    assign issue_pair = pair_issued;
    assign issue_shift = shift;
    assign select_mode = mode_pipeline[1];
    assign select_group = group_pipeline[1];
    assign select_parity = parity_pipeline[1];
    assign select_memory = memory_pipeline[1];
    assign place_valid = valid_pipeline[5];
    assign place_mode = mode_pipeline[5];
    assign place_group = group_pipeline[5];
    assign place_parity = parity_pipeline[5];

    // Write both words once the last group is placed
    assign write_request = valid_pipeline[DEPTH] && last_pipeline[DEPTH];
    assign write_memory = ~memory_pipeline[DEPTH];
    assign write_row0 = row0_pipeline[DEPTH];
    assign write_row1 = row1_pipeline[DEPTH];

    // Track the block peak and saturation. The scale is taken when a stage's first read
    // has gone, by which time the previous stage's peak is complete.
    logic peak_seen;
    logic saturation_seen;
    logic latch_scale;
    logic [3:0] exponent_count;
    logic slot_peak_any;
    logic slot_saturated_any;

    assign latch_scale = valid_pipeline[1] && first_pipeline[1];
    assign slot_peak_any = valid_flags && (|slot_peak);
    assign slot_saturated_any = valid_flags && (|slot_saturated);

    always_ff @(posedge datapath_clk) begin
        if (reset || (state == IDLE && start)) begin
            peak_seen       <= 1'b0;
            saturation_seen <= 1'b0;
            scale           <= 1'b0;
            exponent_count  <= 4'd0;
        end else begin
            if (latch_scale) begin
                peak_seen      <= 1'b0;
                scale          <= peak_seen;
                exponent_count <= exponent_count + {3'd0, peak_seen};
            end else begin
                peak_seen <= peak_seen | (loading && input_peak) | slot_peak_any;
            end
            saturation_seen <= saturation_seen | slot_saturated_any;
        end
    end

    // Report the result
    always_ff @(posedge clk) begin
        if (reset) begin
            done      <= 1'b0;
            exponent  <= 4'd0;
            saturated <= 1'b0;
        end else begin
            done      <= finish;
            saturated <= finish && (saturation_seen || slot_saturated_any);
            if (finish) begin
                exponent <= exponent_count;
            end
        end
    end

endmodule
