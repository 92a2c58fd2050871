// AHB-Lite slave

module ahb_port (
    input  logic        hclk,
    input  logic        fabric_reset,
    input  logic        core_in_reset,
    input  logic        scan_en,
    input  logic        ahb_sel,
    input  logic [15:0] ahb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  ahb_trans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        ahb_write,
    input  logic [2:0]  ahb_size,
    input  logic [31:0] ahb_wdata,
    input  logic        ahb_ready,
    output logic        ahb_readyout,
    output logic        ahb_resp,
    output logic [31:0] ahb_rdata,
    output logic        irq,
    output logic        request_toggle,
    output logic [15:0] request_address,
    output logic        request_write,
    output logic [31:0] request_write_data,
    output logic        fabric_pending,
    output logic        core_pending_ack,
    input  logic        ack_toggle,
    input  logic        response_error,
    input  logic [31:0] response_data,
    input  logic        core_pending,
    input  logic        fabric_pending_ack,
    input  logic        irq_level
);

    // Synchronize the core end
    logic ack_sync;
    logic core_pending_seen;
    logic fabric_ack_seen;
    logic irq_sync;

    sync_bits #(
        .WIDTH (4)
    ) core_sync (
        .clk   (hclk),
        .reset (fabric_reset),
        .d     ({ack_toggle, core_pending, fabric_pending_ack, irq_level}),
        .q     ({ack_sync, core_pending_seen, fabric_ack_seen, irq_sync})
    );

    // Delay the acknowledge one more cycle so that a core reset, which
    // clears it on the same edge as it raises core_pending, is always
    // seen first.
    logic ack_seen;

    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            ack_seen <= 1'b0;
        end else begin
            ack_seen <= ack_sync;
        end
    end

    assign core_pending_ack = core_pending_seen;

    // Hold the reset flag until the core sees it
    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            fabric_pending <= 1'b1;
        end else if (fabric_ack_seen) begin
            fabric_pending <= 1'b0;
        end
    end

    logic error_mode;
    logic fabric_wait;
    assign error_mode  = core_in_reset | core_pending_seen;
    assign fabric_wait = fabric_pending | fabric_ack_seen;

    // Sequence the transfer
    typedef enum logic [2:0] {
        IDLE,
        CAPTURE,
        HOLD,
        WAIT,
        ERROR
    } state_t;

    state_t state;

    logic start;
    logic illegal;
    assign start   = (state == IDLE) & ahb_sel & ahb_trans[1] & ahb_ready;
    assign illegal = (ahb_size != 3'b010) | (ahb_addr[1:0] != 2'b00);

    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            state          <= IDLE;
            ahb_readyout   <= 1'b1;
            ahb_resp       <= 1'b0;
            request_toggle <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    ahb_resp <= 1'b0;
                    if (start) begin
                        ahb_readyout <= 1'b0;
                        if (illegal | error_mode) begin
                            state    <= ERROR;
                            ahb_resp <= 1'b1;
                        end else begin
                            state <= CAPTURE;
                        end
                    end
                end

                CAPTURE, HOLD: begin
                    if (error_mode) begin
                        state    <= ERROR;
                        ahb_resp <= 1'b1;
                    end else if (~fabric_wait) begin
                        state          <= WAIT;
                        request_toggle <= ~request_toggle;
                    end else begin
                        state <= HOLD;
                    end
                end

                WAIT: begin
                    if (error_mode) begin
                        state    <= ERROR;
                        ahb_resp <= 1'b1;
                    end else if (ack_seen == request_toggle) begin
                        if (response_error) begin
                            state    <= ERROR;
                            ahb_resp <= 1'b1;
                        end else begin
                            state        <= IDLE;
                            ahb_readyout <= 1'b1;
                        end
                    end
                end

                default: begin
                    state        <= IDLE;
                    ahb_readyout <= 1'b1;
                end
            endcase

            // Clear the request end while the core is in reset
            if (error_mode) begin
                request_toggle <= 1'b0;
            end
        end
    end

    // Gate the holding registers
    logic read_return;
    logic holding_clk;

    assign read_return = (state == WAIT) & ~error_mode & (ack_seen == request_toggle) & ~response_error & ~request_write;

    clock_gate holding_gate (
        .clk         (hclk),
        .enable      (start | (state == CAPTURE) | read_return | fabric_reset),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    // Hold address, direction and data
    always_ff @(posedge holding_clk) begin
        if (start) begin
            request_address <= ahb_addr;
            request_write   <= ahb_write;
        end
        if (state == CAPTURE) begin
            request_write_data <= ahb_wdata;
        end
    end

    // Return read data
    always_ff @(posedge holding_clk) begin
        if (fabric_reset) begin
            ahb_rdata <= '0;
        end else if (read_return) begin
            ahb_rdata <= response_data;
        end
    end

    // Register the interrupt
    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_sync;
        end
    end

endmodule
