// Replay and CORDIC derotator

module derotator (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        start,
    input  logic [13:0] window_address,
    input  logic [12:0] window_length,
    input  logic        window_repeat,
    input  logic [31:0] offset,
    output logic        replay_read,
    output logic [13:0] replay_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [37:0] replay_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        replay_valid,
    output logic        sample_valid,
    output logic [15:0] sample_i,
    output logic [15:0] sample_q,
    output logic        busy,
    output logic        saturated
);

    localparam int WIDTH      = 24;
    localparam int ITERATIONS = 16;
    localparam int STAGES     = ITERATIONS + 2;
    localparam int DRAIN      = STAGES + 3;

    // Gain correction round(2^16 / (8 K)) for the 16-iteration gain K
    localparam logic signed [13:0] GAIN = 14'sd4975;

    // Micro-rotation angles atan(2^-i) in units of 2^-24 turn
    localparam logic signed [WIDTH-1:0] ANGLE [0:ITERATIONS-1] = '{
        24'sd2097152, 24'sd1238021, 24'sd654136, 24'sd332050,
        24'sd166669,  24'sd83416,   24'sd41718,  24'sd20860,
        24'sd10430,   24'sd5215,    24'sd2608,   24'sd1304,
        24'sd652,     24'sd326,     24'sd163,    24'sd81
    };

    typedef enum logic [1:0] {
        IDLE,
        MULTIPLY,
        READ,
        FLUSH
    } state_t;

    state_t state;

    // Hold the window parameters
    logic [13:0] start_address;
    logic [12:0] length;
    logic        repeat_window;
    logic [31:0] increment;

    // Multiply offset by start address
    logic [31:0] base_phase;
    logic [31:0] multiplicand;
    logic [13:0] multiplier;
    logic [3:0]  step;

    // Sequence the reads
    logic [12:0] remaining;
    logic        second_copy;
    logic        first_read;
    logic [4:0]  drain_count;

    logic last_read;
    assign last_read = (remaining == 13'd1);

    always_ff @(posedge clk) begin
        if (reset) begin
            state       <= IDLE;
            replay_read <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= MULTIPLY;
                    end
                end

                MULTIPLY: begin
                    if (step == 4'd13) begin
                        state       <= (length == 13'd0) ? FLUSH : READ;
                        replay_read <= (length != 13'd0);
                    end
                end

                READ: begin
                    if (last_read & ~(repeat_window & ~second_copy)) begin
                        state       <= FLUSH;
                        replay_read <= 1'b0;
                    end
                end

                FLUSH: begin
                    if (drain_count == 5'd0) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign busy = (state != IDLE);

    // Gate the window and address registers outside the multiply and the reads. The
    // product and step are then cleared by the start edge instead of in every idle cycle.
    logic window_clk;

    clock_gate window_gate (
        .clk         (clk),
        .enable      ((state == IDLE & start) | (state == MULTIPLY) | (state == READ) | reset),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // Latch the window on start
    always_ff @(posedge window_clk) begin
        if (state == IDLE && start) begin
            start_address <= window_address;
            length        <= window_length;
            repeat_window <= window_repeat;
            increment     <= offset;
            multiplicand  <= offset;
            multiplier    <= window_address;
        end else if (state == MULTIPLY) begin
            multiplicand <= multiplicand << 1;
            multiplier   <= multiplier >> 1;
        end
    end

    always_ff @(posedge window_clk) begin
        if (state == IDLE) begin
            base_phase <= '0;
            step       <= '0;
        end else if (state == MULTIPLY) begin
            base_phase <= base_phase + (multiplier[0] ? multiplicand : 32'd0);
            step       <= step + 4'd1;
        end
    end

    // Count addresses and reload for the copy
    always_ff @(posedge window_clk) begin
        if (state == MULTIPLY) begin
            replay_address <= start_address;
            remaining      <= length;
            second_copy    <= 1'b0;
            first_read     <= 1'b1;
        end else if (state == READ) begin
            if (last_read) begin
                replay_address <= start_address;
                remaining      <= length;
                second_copy    <= 1'b1;
                first_read     <= 1'b1;
            end else begin
                replay_address <= replay_address + 14'd1;
                remaining      <= remaining - 13'd1;
                first_read     <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == FLUSH) begin
            drain_count <= drain_count - 5'd1;
        end else begin
            drain_count <= 5'(DRAIN);
        end
    end

    // Mark the first sample of each copy through the read latency
    logic [1:0] copy_start;

    always_ff @(posedge clk) begin
        if (reset) begin
            copy_start <= '0;
        end else begin
            copy_start <= {copy_start[0], replay_read & first_read};
        end
    end

    // Accumulate the phase
    logic [31:0] phase_accumulator;
    logic [31:0] phase;

    assign phase = copy_start[1] ? base_phase : phase_accumulator;

    logic phase_clk;

    clock_gate phase_gate (
        .clk         (clk),
        .enable      (replay_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
        if (replay_valid) begin
            phase_accumulator <= phase + increment;
        end
    end

    // Track valid samples
    logic [STAGES-1:0] valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-2:0], replay_valid};
        end
    end

    // Gate the datapath while idle
    logic pipeline_clk;

    clock_gate pipeline_gate (
        .clk         (clk),
        .enable      (busy | reset),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // Rotate by whole quadrants
    logic signed [17:0] in_i;
    logic signed [17:0] in_q;
    logic        [1:0]  quadrant;

    assign in_i     = replay_data[17:0];
    assign in_q     = replay_data[35:18];
    assign quadrant = phase[31:30] + {1'b0, phase[29]};

    logic signed [WIDTH-1:0] x [0:ITERATIONS];
    logic signed [WIDTH-1:0] y [0:ITERATIONS];
    logic signed [WIDTH-1:0] z [0:ITERATIONS];

    logic signed [WIDTH-1:0] wide_i;
    logic signed [WIDTH-1:0] wide_q;
    assign wide_i = {{(WIDTH-22){in_i[17]}}, in_i, 4'b0};
    assign wide_q = {{(WIDTH-22){in_q[17]}}, in_q, 4'b0};

    always_ff @(posedge pipeline_clk) begin
        case (quadrant)
            2'd0: begin
                x[0] <= wide_i;
                y[0] <= wide_q;
            end
            2'd1: begin
                x[0] <= wide_q;
                y[0] <= -wide_i;
            end
            2'd2: begin
                x[0] <= -wide_i;
                y[0] <= -wide_q;
            end
            default: begin
                x[0] <= -wide_q;
                y[0] <= wide_i;
            end
        endcase
        z[0] <= {{(WIDTH-22){phase[29]}}, phase[29:8]};
    end

    // Rotate toward zero residual angle
    for (genvar i = 0; i < ITERATIONS; i++) begin : rotation
        always_ff @(posedge pipeline_clk) begin
            if (z[i][WIDTH-1]) begin
                x[i+1] <= x[i] - (y[i] >>> i);
                y[i+1] <= y[i] + (x[i] >>> i);
                z[i+1] <= z[i] + ANGLE[i];
            end else begin
                x[i+1] <= x[i] + (y[i] >>> i);
                y[i+1] <= y[i] - (x[i] >>> i);
                z[i+1] <= z[i] - ANGLE[i];
            end
        end
    end

    // Correct the gain, round and saturate
    localparam int PRODUCT = WIDTH + 14;
    localparam logic signed [PRODUCT-1:0] HALF = PRODUCT'(1) << 19;

    logic signed [PRODUCT-21:0] rounded_i;
    logic signed [PRODUCT-21:0] rounded_q;
    logic overflow_i;
    logic overflow_q;

    assign rounded_i  = (PRODUCT-20)'((x[ITERATIONS] * GAIN + HALF) >>> 20);
    assign rounded_q  = (PRODUCT-20)'((y[ITERATIONS] * GAIN + HALF) >>> 20);
    assign overflow_i = (rounded_i > 32767) | (rounded_i < -32768);
    assign overflow_q = (rounded_q > 32767) | (rounded_q < -32768);

    always_ff @(posedge pipeline_clk) begin
        if (overflow_i) begin
            sample_i <= rounded_i[PRODUCT-21] ? 16'h8000 : 16'h7fff;
        end else begin
            sample_i <= rounded_i[15:0];
        end
        if (overflow_q) begin
            sample_q <= rounded_q[PRODUCT-21] ? 16'h8000 : 16'h7fff;
        end else begin
            sample_q <= rounded_q[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            saturated <= 1'b0;
        end else begin
            saturated <= valid[STAGES-2] & (overflow_i | overflow_q);
        end
    end

    assign sample_valid = valid[STAGES-1];

endmodule
