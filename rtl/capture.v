// Packet capture

module capture (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        cap_valid,
    input  logic        cap_sop,
    input  logic        cap_eop,
    input  logic [17:0] cap_i,
    input  logic [17:0] cap_q,
    output logic        cap_ready,
    input  logic        accept_enable,
    input  logic        buffer_release,
    output logic        packet_done,
    output logic [13:0] packet_length,
    output logic        packet_truncated,
    output logic        packet_restarted,
    output logic        capturing,
    input  logic        replay_read,
    input  logic [13:0] replay_address,
    output logic [37:0] replay_data,
    output logic        replay_valid,
    output logic        parity_error
);

    localparam logic [13:0] CAPACITY = 14'd12288;

    // Register the port inputs
    logic        port_valid;
    logic        port_ready;
    logic        port_sop;
    logic        port_eop;
    logic [17:0] port_i;
    logic [17:0] port_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
        end else begin
            port_valid <= cap_valid;
            port_ready <= cap_ready;
        end
    end

    logic port_beat;
    logic take_skid;
    logic sample_clk;
    assign port_beat = port_valid & port_ready;

    // Gate the sample path between packets. The port word now loads only with
    // cap_valid, which changes nothing because it is read only behind port_valid.
    clock_gate sample_gate (
        .clk         (clk),
        .enable      (cap_valid | port_beat | take_skid | reset),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        if (cap_valid) begin
            port_sop <= cap_sop;
            port_eop <= cap_eop;
            port_i   <= cap_i;
            port_q   <= cap_q;
        end
    end

    // Keep the beat after an end flag
    logic        held;
    logic        skid_valid;
    logic        skid_sop;
    logic        skid_eop;
    logic [17:0] skid_i;
    logic [17:0] skid_q;

    logic take_port;
    logic fill_skid;
    logic skid_next;
    assign take_skid = skid_valid & ~held & accept_enable;
    assign take_port = port_beat & ~held;
    assign fill_skid = port_beat & held;
    assign skid_next = fill_skid | (skid_valid & ~take_skid);

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
        end else if (fill_skid) begin
            skid_valid <= 1'b1;
        end else if (take_skid) begin
            skid_valid <= 1'b0;
        end
    end

    always_ff @(posedge sample_clk) begin
        if (fill_skid) begin
            skid_sop <= port_sop;
            skid_eop <= port_eop;
            skid_i   <= port_i;
            skid_q   <= port_q;
        end
    end

    // Select the beat to process
    logic        beat;
    logic        beat_sop;
    logic        beat_eop;
    logic [17:0] beat_i;
    logic [17:0] beat_q;

    assign beat     = take_skid | take_port;
    assign beat_sop = take_skid ? skid_sop : port_sop;
    assign beat_eop = take_skid ? skid_eop : port_eop;
    assign beat_i   = take_skid ? skid_i : port_i;
    assign beat_q   = take_skid ? skid_q : port_q;

    // Frame the packet
    logic        in_packet;
    logic        discarding;
    logic [13:0] count;
    logic        store_beat;
    logic        restart;
    logic        overflow;
    logic        finish;

    assign restart    = beat & beat_sop & ~discarding;
    assign overflow   = beat & in_packet & ~discarding & ~beat_sop & (count == CAPACITY);
    assign store_beat = restart | (beat & in_packet & ~discarding & ~overflow);
    assign finish     = beat & beat_eop & (in_packet | beat_sop);

    always_ff @(posedge sample_clk) begin
        if (reset) begin
            in_packet        <= 1'b0;
            discarding       <= 1'b0;
            count            <= '0;
            packet_truncated <= 1'b0;
            packet_restarted <= 1'b0;
        end else begin
            if (restart) begin
                count <= 14'd1;
            end else if (store_beat) begin
                count <= count + 14'd1;
            end

            if (restart & ~in_packet) begin
                packet_truncated <= 1'b0;
                packet_restarted <= 1'b0;
            end else if (restart) begin
                packet_restarted <= 1'b1;
            end else if (overflow) begin
                packet_truncated <= 1'b1;
            end

            if (finish) begin
                in_packet <= 1'b0;
            end else if (restart) begin
                in_packet <= 1'b1;
            end

            if (finish) begin
                discarding <= 1'b0;
            end else if (overflow) begin
                discarding <= 1'b1;
            end
        end
    end

    assign packet_length = count;

    // Hold the packet until release
    logic ending;

    always_ff @(posedge clk) begin
        if (reset) begin
            held        <= 1'b0;
            ending      <= 1'b0;
            packet_done <= 1'b0;
            cap_ready   <= 1'b0;
        end else begin
            if (finish) begin
                held <= 1'b1;
            end else if (buffer_release) begin
                held <= 1'b0;
            end
            ending      <= finish;
            packet_done <= ending;
            cap_ready   <= accept_enable & ~finish & ~skid_next & (~held | buffer_release);
        end
    end

    assign capturing = in_packet | ending;

    // Stage the buffer write
    logic        write_enable;
    logic [13:0] write_address;
    logic [38:0] write_data;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= store_beat;
        end
    end

    always_ff @(posedge sample_clk) begin
        if (store_beat) begin
            write_address <= restart ? 14'd0 : count;
            write_data    <= {^{beat_eop, beat_sop, beat_q, beat_i}, beat_eop, beat_sop, beat_q, beat_i};
        end
    end

    // Address the buffer banks
    logic [10:0] bank_address;
    logic [2:0]  read_bank;
    logic [2:0]  write_bank;
    logic [38:0] bank_data [0:5];

    assign bank_address = write_enable ? write_address[10:0] : replay_address[10:0];
    assign read_bank    = replay_address[13:11];
    assign write_bank   = write_address[13:11];

    for (genvar bank = 0; bank < 6; bank++) begin : banks
        logic bank_enable;
        assign bank_enable = write_enable ? (write_bank == bank) : (replay_read & (read_bank == bank));

        sram_2048x39 buffer (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (bank_enable),
            .write      (write_enable),
            .address    (bank_address),
            .write_data (write_data),
            .read_data  (bank_data[bank])
        );
    end

    // Return read data and check parity
    logic       read_pending;
    logic [2:0] read_bank_held;
    logic [38:0] read_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= replay_read & ~write_enable;
        end
    end

    always_ff @(posedge clk) begin
        read_bank_held <= read_bank;
    end

    always_comb begin
        read_word = bank_data[0];
        for (int bank = 1; bank < 6; bank++) begin
            if (read_bank_held == 3'(bank)) begin
                read_word = bank_data[bank];
            end
        end
    end

    // Check parity a cycle after the word is registered, because the bank
    // outputs arrive late from across the west bay
    logic        parity_pending;
    logic        read_parity;

    always_ff @(posedge clk) begin
        if (reset) begin
            replay_valid   <= 1'b0;
            parity_pending <= 1'b0;
            parity_error   <= 1'b0;
        end else begin
            replay_valid   <= read_pending;
            parity_pending <= read_pending;
            parity_error   <= parity_pending & (^{read_parity, replay_data});
        end
    end

    logic replay_clk;

    clock_gate replay_gate (
        .clk         (clk),
        .enable      (read_pending | reset),
        .test_enable (scan_en),
        .gated_clk   (replay_clk)
    );

    always_ff @(posedge replay_clk) begin
        if (read_pending) begin
            replay_data <= read_word[37:0];
            read_parity <= read_word[38];
        end
    end

endmodule
