// Potomac-VSA top level

module potomac #(
    parameter BUTTERFLIES = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        cap_valid,
    output logic        cap_ready,
    input  logic [17:0] cap_i,
    input  logic [17:0] cap_q,
    input  logic        cap_sop,
    input  logic        cap_eop,
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,
    input  logic        ahb_sel,
    input  logic [15:0] ahb_addr,
    input  logic [1:0]  ahb_trans,
    input  logic        ahb_write,
    input  logic [2:0]  ahb_size,
    input  logic [31:0] ahb_wdata,
    input  logic        ahb_ready,
    output logic        ahb_readyout,
    output logic        ahb_resp,
    output logic [31:0] ahb_rdata,
    output logic        irq,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

    // Tie off scan outputs until stitching
    assign scan_out = '0;

    // Synchronize the resets
    logic core_reset;
    logic fabric_reset;
    logic fabric_in_reset;
    logic core_in_reset;

    assign fabric_reset = ~hresetn;

    reset_sync core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset_out  (core_reset)
    );

    reset_sync fabric_reset_core (
        .clk        (clk),
        .reset_n_in (hresetn),
        .reset_out  (fabric_in_reset)
    );

    reset_sync core_reset_fabric (
        .clk        (hclk),
        .reset_n_in (rst_n),
        .reset_out  (core_in_reset)
    );

    // Distribute configuration
    logic         accept_enable;
    logic         release_command;
    logic         hold_store;
    logic [3:0]   log2_size;
    logic [13:0]  ltf_start;
    logic         ltf_mode;
    logic [13:0]  data_start;
    logic [13:0]  symbol_stride;
    logic [6:0]   symbol_count;
    logic [31:0]  freq_offset;
    logic [2:0]   max_passes;
    logic [31:0]  conv_thresh;
    logic [2:0]   qam_levels;
    logic [14:0]  eq_gain;
    logic [5:0]   pilot_count;
    logic [63:0]  pilot_polarity;
    logic [415:0] pilot_table;

    // Capture packets
    logic        buffer_release;
    logic        packet_done;
    logic [13:0] packet_length;
    logic        packet_truncated;
    logic        packet_restarted;
    logic        capturing;
    logic        replay_read;
    logic [13:0] replay_address;
    logic [37:0] replay_data;
    logic        replay_valid;
    logic        parity_error;

    capture capture (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .cap_valid        (cap_valid),
        .cap_sop          (cap_sop),
        .cap_eop          (cap_eop),
        .cap_i            (cap_i),
        .cap_q            (cap_q),
        .cap_ready        (cap_ready),
        .accept_enable    (accept_enable),
        .buffer_release   (buffer_release),
        .packet_done      (packet_done),
        .packet_length    (packet_length),
        .packet_truncated (packet_truncated),
        .packet_restarted (packet_restarted),
        .capturing        (capturing),
        .replay_read      (replay_read),
        .replay_address   (replay_address),
        .replay_data      (replay_data),
        .replay_valid     (replay_valid),
        .parity_error     (parity_error)
    );

    // Derotate replayed samples
    logic        derotator_start;
    logic [13:0] window_address;
    logic [12:0] window_length;
    logic        window_repeat;
    logic [31:0] offset;
    logic        sample_valid;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        derotator_busy;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        derotator_saturated;

    derotator derotator (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .start          (derotator_start),
        .window_address (window_address),
        .window_length  (window_length),
        .window_repeat  (window_repeat),
        .offset         (offset),
        .replay_read    (replay_read),
        .replay_address (replay_address),
        .replay_data    (replay_data),
        .replay_valid   (replay_valid),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .busy           (derotator_busy),
        .saturated      (derotator_saturated)
    );

    // Transform symbols
    logic        fft_start;
    logic [3:0]  fft_log2_size;
    logic        fft_done;
    logic [3:0]  fft_exponent;
    logic        fft_saturated;
    logic        tone_read;
    logic [11:0] tone_index;
    logic        tone_valid;
    logic [15:0] tone_i;
    logic [15:0] tone_q;

    fft #(
        .BUTTERFLIES (BUTTERFLIES)
    ) fft (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .start        (fft_start),
        .log2_size    (fft_log2_size),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .done         (fft_done),
        .exponent     (fft_exponent),
        .saturated    (fft_saturated),
        .tone_read    (tone_read),
        .tone_index   (tone_index),
        .tone_valid   (tone_valid),
        .tone_i       (tone_i),
        .tone_q       (tone_q)
    );

    // Measure tones
    logic         tone_start;
    logic         tone_mode_ltf;
    logic [1:0]   tone_ltf_mode;
    logic         tone_pilot_polarity;
    logic [3:0]   tone_exponent_data;
    logic [3:0]   tone_exponent_ltf;
    logic         tone_done;
    logic         tone_saturated;
    logic         pilot_sum_valid;
    logic [31:0]  pilot_sum_i;
    logic [31:0]  pilot_sum_q;
    logic         phasor_valid;
    logic [15:0]  phasor_i;
    logic [15:0]  phasor_q;
    logic         store_read;
    logic         store_write;
    logic [9:0]   store_address;
    logic [255:0] store_write_data;
    logic [255:0] store_read_data;
    logic         store_read_valid;
    logic         symbol_result_valid;
    logic [39:0]  error_sum;
    logic [15:0]  tone_count;
    logic [47:0]  dc_power;
    logic [55:0]  tone_power;
    logic [55:0]  image_i;
    logic [55:0]  image_q;
    logic [31:0]  flat_max;
    logic [31:0]  flat_min;
    logic [47:0]  flat_sum;
    logic [15:0]  populated_count;

    tone tone (
        .clk                 (clk),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .start               (tone_start),
        .mode_ltf            (tone_mode_ltf),
        .log2_size           (log2_size),
        .ltf_mode            (tone_ltf_mode),
        .qam_levels          (qam_levels),
        .pilot_count         (pilot_count),
        .pilot_table         (pilot_table),
        .pilot_polarity      (tone_pilot_polarity),
        .exponent_data       (tone_exponent_data),
        .exponent_ltf        (tone_exponent_ltf),
        .pilot_sum_valid     (pilot_sum_valid),
        .pilot_sum_i         (pilot_sum_i),
        .pilot_sum_q         (pilot_sum_q),
        .phasor_valid        (phasor_valid),
        .phasor_i            (phasor_i),
        .phasor_q            (phasor_q),
        .tone_read           (tone_read),
        .tone_index          (tone_index),
        .tone_valid          (tone_valid),
        .tone_i              (tone_i),
        .tone_q              (tone_q),
        .store_read          (store_read),
        .store_write         (store_write),
        .store_address       (store_address),
        .store_write_data    (store_write_data),
        .store_read_data     (store_read_data),
        .store_read_valid    (store_read_valid),
        .done                (tone_done),
        .saturated           (tone_saturated),
        .symbol_result_valid (symbol_result_valid),
        .error_sum           (error_sum),
        .tone_count          (tone_count),
        .dc_power            (dc_power),
        .tone_power          (tone_power),
        .image_i             (image_i),
        .image_q             (image_q),
        .flat_max            (flat_max),
        .flat_min            (flat_min),
        .flat_sum            (flat_sum),
        .populated_count     (populated_count)
    );

    // Keep per-tone records
    logic        bus_request;
    logic        bus_write;
    logic [9:0]  bus_address;
    logic [2:0]  bus_lane;
    logic [31:0] bus_write_data;
    logic        bus_done;
    logic [31:0] bus_read_data;

    tone_store tone_store (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .store_read       (store_read),
        .store_write      (store_write),
        .store_address    (store_address),
        .store_write_data (store_write_data),
        .store_read_data  (store_read_data),
        .store_read_valid (store_read_valid),
        .bus_request      (bus_request),
        .bus_write        (bus_write),
        .bus_address      (bus_address),
        .bus_lane         (bus_lane),
        .bus_write_data   (bus_write_data),
        .bus_done         (bus_done),
        .bus_read_data    (bus_read_data)
    );

    // Sequence passes and symbols
    logic        summary_packet_start;
    logic        summary_pass_start;
    logic        summary_emit;
    logic        summary_done;
    logic [2:0]  passes;
    logic [6:0]  symbols;
    logic        converged;
    logic        short_packet;
    logic [31:0] delta;
    logic [31:0] symbol_cycles;
    logic [15:0] symbols_total;
    logic        sequencer_busy;
    logic        store_held;
    logic [31:0] last_offset;

    sequencer sequencer (
        .clk                  (clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .packet_done          (packet_done),
        .packet_length        (packet_length),
        .capturing            (capturing),
        .buffer_release       (buffer_release),
        .log2_size            (log2_size),
        .ltf_start            (ltf_start),
        .ltf_mode             (ltf_mode),
        .data_start           (data_start),
        .symbol_stride        (symbol_stride),
        .symbol_count         (symbol_count),
        .freq_offset          (freq_offset),
        .max_passes           (max_passes),
        .conv_thresh          (conv_thresh),
        .eq_gain              (eq_gain),
        .pilot_polarity       (pilot_polarity),
        .hold_store           (hold_store),
        .release_command      (release_command),
        .derotator_start      (derotator_start),
        .window_address       (window_address),
        .window_length        (window_length),
        .window_repeat        (window_repeat),
        .offset               (offset),
        .fft_start            (fft_start),
        .fft_log2_size        (fft_log2_size),
        .fft_done             (fft_done),
        .fft_exponent         (fft_exponent),
        .tone_start           (tone_start),
        .tone_mode_ltf        (tone_mode_ltf),
        .tone_ltf_mode        (tone_ltf_mode),
        .tone_pilot_polarity  (tone_pilot_polarity),
        .tone_exponent_data   (tone_exponent_data),
        .tone_exponent_ltf    (tone_exponent_ltf),
        .tone_done            (tone_done),
        .symbol_result_valid  (symbol_result_valid),
        .pilot_sum_valid      (pilot_sum_valid),
        .pilot_sum_i          (pilot_sum_i),
        .pilot_sum_q          (pilot_sum_q),
        .phasor_valid         (phasor_valid),
        .phasor_i             (phasor_i),
        .phasor_q             (phasor_q),
        .summary_packet_start (summary_packet_start),
        .summary_pass_start   (summary_pass_start),
        .summary_emit         (summary_emit),
        .summary_done         (summary_done),
        .passes               (passes),
        .symbols              (symbols),
        .converged            (converged),
        .short_packet         (short_packet),
        .delta                (delta),
        .symbol_cycles        (symbol_cycles),
        .symbols_total        (symbols_total),
        .busy                 (sequencer_busy),
        .store_held           (store_held),
        .last_offset          (last_offset)
    );

    // Send summaries
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0]  summary_flags;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] packet_count;

    summary summary (
        .clk                 (clk),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .packet_start        (summary_packet_start),
        .pass_start          (summary_pass_start),
        .emit                (summary_emit),
        .result_ltf          (tone_mode_ltf),
        .passes              (passes),
        .symbols             (symbols),
        .converged           (converged),
        .short_packet        (short_packet),
        .offset              (offset),
        .delta               (delta),
        .symbol_cycles       (symbol_cycles),
        .exponent_ltf        (tone_exponent_ltf),
        .symbols_total       (symbols_total),
        .log2_size           (log2_size),
        .packet_length       (packet_length),
        .packet_truncated    (packet_truncated),
        .packet_restarted    (packet_restarted),
        .parity_error        (parity_error),
        .derotator_saturated (derotator_saturated),
        .fft_saturated       (fft_saturated),
        .tone_saturated      (tone_saturated),
        .symbol_result_valid (symbol_result_valid),
        .error_sum           (error_sum),
        .tone_count          (tone_count),
        .dc_power            (dc_power),
        .tone_power          (tone_power),
        .image_i             (image_i),
        .image_q             (image_q),
        .flat_max            (flat_max),
        .flat_min            (flat_min),
        .flat_sum            (flat_sum),
        .populated_count     (populated_count),
        .res_ready           (res_ready),
        .res_valid           (res_valid),
        .res_data            (res_data),
        .res_last            (res_last),
        .done                (summary_done),
        .flags               (summary_flags),
        .packet_count        (packet_count)
    );

    // Decode registers at the core end
    logic        request_toggle;
    logic [15:0] request_address;
    logic        request_write;
    logic [31:0] request_write_data;
    logic        fabric_pending;
    logic        core_pending_ack;
    logic        ack_toggle;
    logic        response_error;
    logic [31:0] response_data;
    logic        core_pending;
    logic        fabric_pending_ack;
    logic        irq_level;

    regs #(
        .BUTTERFLIES (BUTTERFLIES)
    ) regs (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .fabric_in_reset    (fabric_in_reset),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .fabric_pending     (fabric_pending),
        .core_pending_ack   (core_pending_ack),
        .ack_toggle         (ack_toggle),
        .response_error     (response_error),
        .response_data      (response_data),
        .core_pending       (core_pending),
        .fabric_pending_ack (fabric_pending_ack),
        .irq_level          (irq_level),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_lane           (bus_lane),
        .bus_write_data     (bus_write_data),
        .bus_done           (bus_done),
        .bus_read_data      (bus_read_data),
        .capturing          (capturing),
        .packet_done        (packet_done),
        .sequencer_busy     (sequencer_busy),
        .store_held         (store_held),
        .summary_done       (summary_done),
        .summary_flags      (summary_flags[4:0]),
        .packet_count       (packet_count),
        .ltf_exponent       (tone_exponent_ltf),
        .passes             (passes),
        .last_offset        (last_offset),
        .accept_enable      (accept_enable),
        .release_command    (release_command),
        .hold_store         (hold_store),
        .log2_size          (log2_size),
        .ltf_start          (ltf_start),
        .ltf_mode           (ltf_mode),
        .data_start         (data_start),
        .symbol_stride      (symbol_stride),
        .symbol_count       (symbol_count),
        .freq_offset        (freq_offset),
        .max_passes         (max_passes),
        .conv_thresh        (conv_thresh),
        .qam_levels         (qam_levels),
        .eq_gain            (eq_gain),
        .pilot_count        (pilot_count),
        .pilot_polarity     (pilot_polarity),
        .pilot_table        (pilot_table)
    );

    // Serve the bus on the fabric clock
    ahb_port ahb_port (
        .hclk               (hclk),
        .fabric_reset       (fabric_reset),
        .core_in_reset      (core_in_reset),
        .scan_en            (scan_en),
        .ahb_sel            (ahb_sel),
        .ahb_addr           (ahb_addr),
        .ahb_trans          (ahb_trans),
        .ahb_write          (ahb_write),
        .ahb_size           (ahb_size),
        .ahb_wdata          (ahb_wdata),
        .ahb_ready          (ahb_ready),
        .ahb_readyout       (ahb_readyout),
        .ahb_resp           (ahb_resp),
        .ahb_rdata          (ahb_rdata),
        .irq                (irq),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .fabric_pending     (fabric_pending),
        .core_pending_ack   (core_pending_ack),
        .ack_toggle         (ack_toggle),
        .response_error     (response_error),
        .response_data      (response_data),
        .core_pending       (core_pending),
        .fabric_pending_ack (fabric_pending_ack),
        .irq_level          (irq_level)
    );

endmodule
