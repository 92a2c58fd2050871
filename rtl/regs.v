// Control and status registers

module regs #(
    parameter BUTTERFLIES = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         fabric_in_reset,
    input  logic         request_toggle,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  request_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         request_write,
    input  logic [31:0]  request_write_data,
    input  logic         fabric_pending,
    input  logic         core_pending_ack,
    output logic         ack_toggle,
    output logic         response_error,
    output logic [31:0]  response_data,
    output logic         core_pending,
    output logic         fabric_pending_ack,
    output logic         irq_level,
    output logic         bus_request,
    output logic         bus_write,
    output logic [9:0]   bus_address,
    output logic [2:0]   bus_lane,
    output logic [31:0]  bus_write_data,
    input  logic         bus_done,
    input  logic [31:0]  bus_read_data,
    input  logic         capturing,
    input  logic         packet_done,
    input  logic         sequencer_busy,
    input  logic         store_held,
    input  logic         summary_done,
    input  logic [4:0]   summary_flags,
    input  logic [31:0]  packet_count,
    input  logic [3:0]   ltf_exponent,
    input  logic [2:0]   passes,
    input  logic [31:0]  last_offset,
    output logic         accept_enable,
    output logic         release_command,
    output logic         hold_store,
    output logic [3:0]   log2_size,
    output logic [13:0]  ltf_start,
    output logic         ltf_mode,
    output logic [13:0]  data_start,
    output logic [13:0]  symbol_stride,
    output logic [6:0]   symbol_count,
    output logic [31:0]  freq_offset,
    output logic [2:0]   max_passes,
    output logic [31:0]  conv_thresh,
    output logic [2:0]   qam_levels,
    output logic [14:0]  eq_gain,
    output logic [5:0]   pilot_count,
    output logic [63:0]  pilot_polarity,
    output logic [415:0] pilot_table
);

    localparam logic [31:0] IDENTITY = 32'h504F5641;
    localparam logic [3:0]  VERSION  = 4'd1;

    // Synchronize the fabric end
    logic request_sync;
    logic fabric_pending_seen;
    logic core_ack_seen;

    sync_bits #(
        .WIDTH (3)
    ) fabric_sync (
        .clk   (clk),
        .reset (reset),
        .d     ({request_toggle, fabric_pending, core_pending_ack}),
        .q     ({request_sync, fabric_pending_seen, core_ack_seen})
    );

    // Delay the request one more cycle so that a fabric reset, which
    // clears it on the same edge as it raises fabric_pending, is always
    // seen first.
    logic request_seen;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_sync;
        end
    end

    assign fabric_pending_ack = fabric_pending_seen;

    // Hold the reset flag until the fabric sees it
    always_ff @(posedge clk) begin
        if (reset) begin
            core_pending <= 1'b1;
        end else if (core_ack_seen) begin
            core_pending <= 1'b0;
        end
    end

    logic fabric_hold;
    logic blocked;
    assign fabric_hold = fabric_pending_seen | fabric_in_reset;
    assign blocked     = core_pending | core_ack_seen | fabric_hold;

    // Sequence the access
    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        STORE
    } state_t;

    state_t state;

    logic        access_write;
    logic [15:2] access_address;
    logic [31:0] access_data;
    logic        abandoned;
    logic        finish;
    logic        finish_error;
    logic [31:0] finish_data;
    logic        store_access;
    logic        store_start;

    assign store_access = access_address[15];

    always_ff @(posedge clk) begin
        if (reset) begin
            state      <= IDLE;
            ack_toggle <= 1'b0;
            abandoned  <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    abandoned <= 1'b0;
                    if (~blocked & (request_seen != ack_toggle)) begin
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    if (store_start) begin
                        state <= STORE;
                    end else begin
                        state <= IDLE;
                    end
                end

                default: begin
                    if (bus_done) begin
                        state <= IDLE;
                    end
                end
            endcase

            if (state != IDLE && fabric_hold) begin
                abandoned <= 1'b1;
            end

            // Clear this end on a fabric reset and drop a cut-off access
            if (fabric_hold) begin
                ack_toggle <= 1'b0;
            end else if (finish & ~abandoned) begin
                ack_toggle <= ~ack_toggle;
            end
        end
    end

    // Gate the access, response and forwarding registers
    logic access_clk;
    logic response_clk;
    logic forward_clk;

    clock_gate access_gate (
        .clk         (clk),
        .enable      ((state == IDLE) | reset),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    clock_gate response_gate (
        .clk         (clk),
        .enable      (finish | reset),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    clock_gate forward_gate (
        .clk         (clk),
        .enable      (store_start | reset),
        .test_enable (scan_en),
        .gated_clk   (forward_clk)
    );

    always_ff @(posedge access_clk) begin
        if (state == IDLE) begin
            access_write   <= request_write;
            access_address <= request_address[15:2];
            access_data    <= request_write_data;
        end
    end

    // Reset the response to ERROR, so that one sampled across a core reset
    // is never taken as OKAY.
    always_ff @(posedge response_clk) begin
        if (reset) begin
            response_error <= 1'b1;
            response_data  <= '0;
        end else if (finish) begin
            response_error <= finish_error;
            response_data  <= finish_data;
        end
    end

    // Lock configuration while busy
    logic locked;
    assign locked = capturing | packet_done | sequencer_busy;

    // Decode the register map
    logic [5:0]  irq_status;
    logic [5:0]  irq_enable;
    logic        enable;
    logic [12:0] pilot [0:31];

    logic        register_access;
    logic        config_access;
    logic        pilot_access;
    logic [4:0]  pilot_index;
    logic [13:0] word;

    assign word            = access_address[15:2];
    assign pilot_access    = (access_address[15:7] == 9'h001);
    assign pilot_index     = access_address[6:2];
    assign config_access   = pilot_access | (word >= 14'h008 && word <= 14'h015);
    assign register_access = (state == DECODE) & ~store_access;

    logic        read_hit;
    logic [31:0] read_value;
    logic        write_legal;

    always_comb begin
        read_hit    = 1'b1;
        read_value  = '0;
        write_legal = 1'b1;
        if (pilot_access) begin
            read_value = {15'b0, pilot[pilot_index][12], 4'b0, pilot[pilot_index][11:0]};
        end else begin
            case (word)
                14'h000: begin
                    read_value  = IDENTITY;
                    write_legal = 1'b0;
                end
                14'h001: begin
                    read_value  = {24'b0, VERSION, 4'(BUTTERFLIES)};
                    write_legal = 1'b0;
                end
                14'h002: read_value = {30'b0, hold_store, enable};
                14'h003: begin
                    read_value  = {17'b0, passes, ltf_exponent, 4'b0, locked, store_held, capturing, locked};
                    write_legal = 1'b0;
                end
                14'h004: read_value = {26'b0, irq_status};
                14'h005: read_value = {26'b0, irq_enable};
                14'h006: read_value = '0;
                14'h008: begin
                    read_value  = {28'b0, log2_size};
                    write_legal = (access_data[3:0] >= 4'd8) & (access_data[3:0] <= 4'd12);
                end
                14'h009: read_value = {18'b0, ltf_start};
                14'h00A: read_value = {31'b0, ltf_mode};
                14'h00B: read_value = {18'b0, data_start};
                14'h00C: read_value = {18'b0, symbol_stride};
                14'h00D: begin
                    read_value  = {25'b0, symbol_count};
                    write_legal = (access_data[6:0] <= 7'd64);
                end
                14'h00E: read_value = freq_offset;
                14'h00F: begin
                    read_value  = {29'b0, max_passes};
                    write_legal = (access_data[2:0] >= 3'd1) & (access_data[2:0] <= 3'd4);
                end
                14'h010: read_value = conv_thresh;
                14'h011: begin
                    read_value  = {29'b0, qam_levels};
                    write_legal = (access_data[2:0] >= 3'd1) & (access_data[2:0] <= 3'd6);
                end
                14'h012: read_value = {17'b0, eq_gain};
                14'h013: begin
                    read_value  = {26'b0, pilot_count};
                    write_legal = (access_data[5:0] <= 6'd32);
                end
                14'h014: read_value = pilot_polarity[31:0];
                14'h015: read_value = pilot_polarity[63:32];
                14'h016: begin
                    read_value  = packet_count;
                    write_legal = 1'b0;
                end
                14'h017: begin
                    read_value  = last_offset;
                    write_legal = 1'b0;
                end
                default: begin
                    read_hit    = 1'b0;
                    write_legal = 1'b0;
                end
            endcase
        end
        if (config_access & locked) begin
            write_legal = 1'b0;
        end
    end

    logic register_write;
    assign register_write = register_access & access_write & write_legal;

    // Forward store accesses
    assign store_start = (state == DECODE) & store_access & ~(access_write & locked);

    always_ff @(posedge clk) begin
        if (reset) begin
            bus_request <= 1'b0;
        end else begin
            bus_request <= store_start;
        end
    end

    always_ff @(posedge forward_clk) begin
        if (store_start) begin
            bus_write      <= access_write;
            bus_address    <= access_address[14:5];
            bus_lane       <= access_address[4:2];
            bus_write_data <= access_data;
        end
    end

    // Complete the access
    always_comb begin
        finish       = 1'b0;
        finish_error = 1'b0;
        finish_data  = '0;
        if (state == DECODE && ~store_start) begin
            finish = 1'b1;
            if (store_access) begin
                finish_error = 1'b1;
            end else if (access_write) begin
                finish_error = ~write_legal;
            end else if (read_hit) begin
                finish_data = read_value;
            end
        end else if (state == STORE && bus_done) begin
            finish      = 1'b1;
            finish_data = access_write ? 32'd0 : bus_read_data;
        end
    end

    // Gate the configuration and pilot registers
    logic config_clk;

    clock_gate config_gate (
        .clk         (clk),
        .enable      (register_write | reset),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    // Write configuration registers
    always_ff @(posedge config_clk) begin
        if (reset) begin
            enable         <= 1'b0;
            hold_store     <= 1'b0;
            irq_enable     <= '0;
            log2_size      <= 4'd12;
            ltf_start      <= '0;
            ltf_mode       <= 1'b0;
            data_start     <= '0;
            symbol_stride  <= '0;
            symbol_count   <= '0;
            freq_offset    <= '0;
            max_passes     <= 3'd4;
            conv_thresh    <= '0;
            qam_levels     <= 3'd6;
            eq_gain        <= '0;
            pilot_count    <= '0;
            pilot_polarity <= '0;
        end else if (register_write) begin
            case (word)
                14'h002: begin
                    enable     <= access_data[0];
                    hold_store <= access_data[1];
                end
                14'h005: irq_enable <= access_data[5:0];
                14'h008: log2_size <= access_data[3:0];
                14'h009: ltf_start <= access_data[13:0];
                14'h00A: ltf_mode <= access_data[0];
                14'h00B: data_start <= access_data[13:0];
                14'h00C: symbol_stride <= access_data[13:0];
                14'h00D: symbol_count <= access_data[6:0];
                14'h00E: freq_offset <= access_data;
                14'h00F: max_passes <= access_data[2:0];
                14'h010: conv_thresh <= access_data;
                14'h011: qam_levels <= access_data[2:0];
                14'h012: eq_gain <= access_data[14:0];
                14'h013: pilot_count <= access_data[5:0];
                14'h014: pilot_polarity[31:0] <= access_data;
                14'h015: pilot_polarity[63:32] <= access_data;
                default: begin
                end
            endcase
        end
    end

    // Write the pilot table
    always_ff @(posedge config_clk) begin
        if (reset) begin
            for (int j = 0; j < 32; j++) begin
                pilot[j] <= '0;
            end
        end else if (register_write & pilot_access) begin
            pilot[pilot_index] <= {access_data[16], access_data[11:0]};
        end
    end

    for (genvar j = 0; j < 32; j++) begin : pilot_entry
        assign pilot_table[13*j +: 13] = pilot[j];
    end

    // Collect interrupt status from each summary
    logic [5:0] irq_event;
    logic [5:0] irq_clear;

    assign irq_event = summary_done ? {~summary_flags[4], summary_flags[3:0], 1'b1} : 6'b0;
    assign irq_clear = (register_write && word == 14'h004) ? access_data[5:0] : 6'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            irq_status <= '0;
            irq_level  <= 1'b0;
        end else begin
            irq_status <= irq_event | (irq_status & ~irq_clear);
            irq_level  <= |(irq_status & irq_enable);
        end
    end

    // Release the held store
    assign release_command = register_write & (word == 14'h006) & access_data[0] & store_held;
    assign accept_enable   = enable;

endmodule
