// Measurement sequencer

module sequencer (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Capture
    input  logic        packet_done,
    input  logic [13:0] packet_length,
    input  logic        capturing,
    output logic        buffer_release,

    // Configuration
    input  logic [3:0]  log2_size,
    input  logic [13:0] ltf_start,
    input  logic        ltf_mode,
    input  logic [13:0] data_start,
    input  logic [13:0] symbol_stride,
    input  logic [6:0]  symbol_count,
    input  logic [31:0] freq_offset,
    input  logic [2:0]  max_passes,
    input  logic [31:0] conv_thresh,
    input  logic [14:0] eq_gain,
    input  logic [63:0] pilot_polarity,
    input  logic        hold_store,
    input  logic        release_command,

    // Derotator
    output logic        derotator_start,
    output logic [13:0] window_address,
    output logic [12:0] window_length,
    output logic        window_repeat,
    output logic [31:0] offset,

    // FFT
    output logic        fft_start,
    output logic [3:0]  fft_log2_size,
    input  logic        fft_done,
    input  logic [3:0]  fft_exponent,

    // Per-tone unit
    output logic        tone_start,
    output logic        tone_mode_ltf,
    output logic [1:0]  tone_ltf_mode,
    output logic        tone_pilot_polarity,
    output logic [3:0]  tone_exponent_data,
    output logic [3:0]  tone_exponent_ltf,
    input  logic        tone_done,
    input  logic        symbol_result_valid,
    input  logic        pilot_sum_valid,
    input  logic [31:0] pilot_sum_i,
    input  logic [31:0] pilot_sum_q,
    output logic        phasor_valid,
    output logic [15:0] phasor_i,
    output logic [15:0] phasor_q,

    // Summary
    output logic        summary_packet_start,
    output logic        summary_pass_start,
    output logic        summary_emit,
    input  logic        summary_done,
    output logic [2:0]  passes,
    output logic [6:0]  symbols,
    output logic        converged,
    output logic        short_packet,
    output logic [31:0] delta,
    output logic [31:0] symbol_cycles,
    output logic [15:0] symbols_total,

    // Status
    output logic        busy,
    output logic        store_held,
    output logic [31:0] last_offset
);

    localparam logic [3:0] IDLE = 4'd0;
    localparam logic [3:0] SETUP = 4'd1;
    localparam logic [3:0] MEASURE = 4'd2;
    localparam logic [3:0] CHECK = 4'd3;
    localparam logic [3:0] PASS_BEGIN = 4'd4;
    localparam logic [3:0] LTF_TRANSFORM = 4'd5;
    localparam logic [3:0] LTF_SWEEP = 4'd6;
    localparam logic [3:0] DATA_TRANSFORM = 4'd7;
    localparam logic [3:0] DATA_SWEEP = 4'd8;
    localparam logic [3:0] PASS_END = 4'd9;
    localparam logic [3:0] SOLVE = 4'd10;
    localparam logic [3:0] UPDATE = 4'd11;
    localparam logic [3:0] EMIT = 4'd12;
    localparam logic [3:0] DRAIN = 4'd13;
    localparam logic [3:0] HELD = 4'd14;

    logic [3:0]  state;
    logic        active;
    logic [12:0] transform_size;
    logic [12:0] symbol_size;
    logic [12:0] ltf_length;
    logic [3:0]  ltf_log2_size;
    logic        ltf_repeat;
    logic [14:0] ltf_end;
    logic [15:0] next_window;
    logic [6:0]  next_symbol;
    logic [5:0]  symbol_index;
    logic [16:0] next_end;
    logic        symbol_available;
    logic        next_fits;
    logic        sweeping;
    logic        advance;
    logic        symbol_active;
    logic        data_begin;
    logic        symbol_finish;
    logic        result_pending;
    logic [14:0] symbol_distance;
    logic        refit_compute;
    logic        refit_busy;
    logic        refit_computed;
    logic        angle_valid;
    logic [15:0] angle;

    assign busy = active | capturing | packet_done;

    assign transform_size = 13'd1 << log2_size;

    // Start the next data symbol in the cycle after the sweep ends
    assign sweeping = (state == LTF_SWEEP) | (state == DATA_SWEEP);
    assign advance = sweeping & tone_done & next_fits;

    // Look ahead at the next data window
    always_ff @(posedge clk) begin
        if (reset) begin
            next_end <= 17'd0;
            symbol_available <= 1'b0;
            next_fits <= 1'b0;
        end else begin
            next_end <= {1'b0, next_window} + {4'd0, symbol_size};
            symbol_available <= (next_symbol < symbol_count) & (next_symbol < 7'd64);
            next_fits <= symbol_available & (next_end <= {3'd0, packet_length});
        end
    end

    // Measure the data window from the LTF window
    always_ff @(posedge clk) begin
        if (reset) begin
            symbol_distance <= 15'd0;
        end else begin
            symbol_distance <= {1'b0, window_address} - {1'b0, ltf_start};
        end
    end

    // Find the cycles in which the sequence moves
    logic step_event;
    logic step_pulse;
    logic step_clk;

    always_comb begin
        case (state)
            IDLE: step_event = packet_done;
            LTF_TRANSFORM, DATA_TRANSFORM: step_event = fft_done;
            LTF_SWEEP, DATA_SWEEP: step_event = tone_done;
            PASS_END: step_event = !refit_busy && !result_pending;
            SOLVE: step_event = refit_computed;
            DRAIN: step_event = summary_done;
            HELD: step_event = release_command;
            default: step_event = 1'b1;
        endcase
    end

    assign step_pulse = buffer_release | derotator_start | fft_start | tone_start | summary_packet_start
                      | summary_pass_start | summary_emit | refit_compute | data_begin | symbol_finish;

    // Gate the sequence registers while waiting. A start pulse also needs the clock
    // in the next cycle, which clears it.
    clock_gate step_gate (
        .clk         (clk),
        .enable      (step_event | step_pulse | reset),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // Run the passes and symbols
    always_ff @(posedge step_clk) begin
        if (reset) begin
            state <= IDLE;
            active <= 1'b0;
            store_held <= 1'b0;
            buffer_release <= 1'b0;
            derotator_start <= 1'b0;
            fft_start <= 1'b0;
            tone_start <= 1'b0;
            summary_packet_start <= 1'b0;
            summary_pass_start <= 1'b0;
            summary_emit <= 1'b0;
            refit_compute <= 1'b0;
            data_begin <= 1'b0;
            symbol_finish <= 1'b0;
            window_address <= 14'd0;
            window_length <= 13'd0;
            window_repeat <= 1'b0;
            offset <= 32'd0;
            fft_log2_size <= 4'd0;
            tone_mode_ltf <= 1'b0;
            tone_ltf_mode <= 2'd0;
            tone_pilot_polarity <= 1'b0;
            tone_exponent_data <= 4'd0;
            tone_exponent_ltf <= 4'd0;
            passes <= 3'd0;
            symbols <= 7'd0;
            short_packet <= 1'b0;
            symbols_total <= 16'd0;
            last_offset <= 32'd0;
            symbol_size <= 13'd0;
            ltf_length <= 13'd0;
            ltf_log2_size <= 4'd0;
            ltf_repeat <= 1'b0;
            ltf_end <= 15'd0;
            next_window <= 16'd0;
            next_symbol <= 7'd0;
            symbol_index <= 6'd0;
        end else begin
            buffer_release <= 1'b0;
            derotator_start <= 1'b0;
            fft_start <= 1'b0;
            tone_start <= 1'b0;
            summary_packet_start <= 1'b0;
            summary_pass_start <= 1'b0;
            summary_emit <= 1'b0;
            refit_compute <= 1'b0;
            data_begin <= 1'b0;
            symbol_finish <= (state == DATA_SWEEP) & tone_done;

            // Start a data symbol
            if (advance) begin
                derotator_start <= 1'b1;
                fft_start <= 1'b1;
                data_begin <= 1'b1;
                window_address <= next_window[13:0];
                window_length <= symbol_size;
                window_repeat <= 1'b0;
                fft_log2_size <= log2_size;
                symbol_index <= next_symbol[5:0];
                next_window <= next_window + {2'd0, symbol_stride};
                next_symbol <= next_symbol + 7'd1;
            end
            if ((state == DATA_SWEEP) & tone_done) begin
                symbols_total <= symbols_total + 16'd1;
            end

            case (state)
                IDLE: begin
                    if (packet_done) begin
                        state <= SETUP;
                        active <= 1'b1;
                        summary_packet_start <= 1'b1;
                        offset <= freq_offset;
                        passes <= 3'd0;
                        symbols <= 7'd0;
                        short_packet <= 1'b0;
                        symbols_total <= 16'd0;
                        tone_exponent_ltf <= 4'd0;
                    end
                end

                // Derive the windows
                SETUP: begin
                    state <= MEASURE;
                    symbol_size <= transform_size;
                    ltf_length <= ltf_mode ? {1'b0, transform_size[12:1]} : transform_size;
                    ltf_repeat <= ltf_mode & (log2_size == 4'd8);
                    if (ltf_mode && log2_size != 4'd8) begin
                        ltf_log2_size <= log2_size - 4'd1;
                        tone_ltf_mode <= 2'd1;
                    end else begin
                        ltf_log2_size <= log2_size;
                        tone_ltf_mode <= ltf_mode ? 2'd2 : 2'd0;
                    end
                end

                MEASURE: begin
                    state <= CHECK;
                    ltf_end <= {1'b0, ltf_start} + {2'd0, ltf_length};
                end

                // Skip the measurement unless the LTF window was wholly captured
                CHECK: begin
                    if (ltf_end > {1'b0, packet_length}) begin
                        state <= EMIT;
                        short_packet <= 1'b1;
                    end else begin
                        state <= PASS_BEGIN;
                    end
                end

                PASS_BEGIN: begin
                    state <= LTF_TRANSFORM;
                    derotator_start <= 1'b1;
                    fft_start <= 1'b1;
                    summary_pass_start <= 1'b1;
                    window_address <= ltf_start;
                    window_length <= ltf_length;
                    window_repeat <= ltf_repeat;
                    fft_log2_size <= ltf_log2_size;
                    passes <= passes + 3'd1;
                    next_window <= {2'd0, data_start};
                    next_symbol <= 7'd0;
                end

                LTF_TRANSFORM: begin
                    if (fft_done) begin
                        state <= LTF_SWEEP;
                        tone_start <= 1'b1;
                        tone_mode_ltf <= 1'b1;
                        tone_exponent_ltf <= fft_exponent;
                    end
                end

                LTF_SWEEP, DATA_SWEEP: begin
                    if (tone_done) begin
                        if (next_fits) begin
                            state <= DATA_TRANSFORM;
                        end else begin
                            state <= PASS_END;
                            symbols <= next_symbol;
                        end
                    end
                end

                DATA_TRANSFORM: begin
                    if (fft_done) begin
                        state <= DATA_SWEEP;
                        tone_start <= 1'b1;
                        tone_mode_ltf <= 1'b0;
                        tone_exponent_data <= fft_exponent;
                        tone_pilot_polarity <= pilot_polarity[symbol_index];
                    end
                end

                // Wait for the last results, then refit
                PASS_END: begin
                    if (!refit_busy && !result_pending) begin
                        state <= SOLVE;
                        refit_compute <= 1'b1;
                    end
                end

                SOLVE: begin
                    if (refit_computed) begin
                        if (converged || passes >= max_passes) begin
                            state <= EMIT;
                        end else begin
                            state <= UPDATE;
                        end
                    end
                end

                UPDATE: begin
                    state <= PASS_BEGIN;
                    offset <= offset + delta;
                end

                EMIT: begin
                    state <= DRAIN;
                    summary_emit <= 1'b1;
                    last_offset <= offset;
                end

                // Release the buffer once the summary has left
                DRAIN: begin
                    if (summary_done) begin
                        active <= 1'b0;
                        if (hold_store) begin
                            state <= HELD;
                            store_held <= 1'b1;
                        end else begin
                            state <= IDLE;
                            buffer_release <= 1'b1;
                        end
                    end
                end

                HELD: begin
                    if (release_command) begin
                        state <= IDLE;
                        store_held <= 1'b0;
                        buffer_release <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Wait for the result of each sweep
    always_ff @(posedge clk) begin
        if (reset) begin
            result_pending <= 1'b0;
        end else if (tone_start) begin
            result_pending <= 1'b1;
        end else if (symbol_result_valid) begin
            result_pending <= 1'b0;
        end
    end

    // Count data symbol cycles
    logic cycle_clk;

    clock_gate cycle_gate (
        .clk         (clk),
        .enable      (symbol_active | advance | summary_packet_start | reset),
        .test_enable (scan_en),
        .gated_clk   (cycle_clk)
    );

    always_ff @(posedge cycle_clk) begin
        if (reset) begin
            symbol_active <= 1'b0;
            symbol_cycles <= 32'd0;
        end else if (summary_packet_start) begin
            symbol_active <= 1'b0;
            symbol_cycles <= 32'd0;
        end else begin
            if (advance) begin
                symbol_active <= 1'b1;
            end else if (tone_done) begin
                symbol_active <= 1'b0;
            end
            if (symbol_active) begin
                symbol_cycles <= symbol_cycles + 32'd1;
            end
        end
    end

    // Measure the pilot phase
    sequencer_cordic cordic (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .prepare(summary_packet_start),
        .gain(eq_gain),
        .sum_valid(pilot_sum_valid),
        .sum_i(pilot_sum_i),
        .sum_q(pilot_sum_q),
        .phasor_valid(phasor_valid),
        .phasor_i(phasor_i),
        .phasor_q(phasor_q),
        .angle_valid(angle_valid),
        .angle(angle)
    );

    // Refit the offset
    sequencer_refit refit (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .clear(summary_packet_start),
        .pass_start(summary_pass_start),
        .symbol_start(data_begin),
        .angle_valid(angle_valid),
        .angle(angle),
        .symbol_finish(symbol_finish),
        .symbol_distance(symbol_distance),
        .symbol_length(symbol_size),
        .ltf_length(ltf_length),
        .compute(refit_compute),
        .threshold(conv_thresh),
        .busy(refit_busy),
        .computed(refit_computed),
        .delta(delta),
        .converged(converged)
    );

endmodule
