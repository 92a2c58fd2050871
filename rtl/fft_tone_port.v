// FFT result read port

module fft_tone_port (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [3:0]   size,
    input  logic         tone_read,
    input  logic [11:0]  tone_index,
    output logic         request_bank,
    output logic [7:0]   request_row,
    input  logic [255:0] memory_a0,
    input  logic [255:0] memory_a1,
    input  logic [255:0] memory_b0,
    input  logic [255:0] memory_b1,
    output logic         tone_valid,
    output logic [15:0]  tone_i,
    output logic [15:0]  tone_q
);

    // Find the tone's place, bit-reversed over log2 N bits
    logic [11:0] reversed;
    logic [11:0] place;
    logic [8:0]  word;

    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : reverse
        assign reversed[bit_index] = tone_index[11 - bit_index];
    end

    assign place = reversed >> (4'd12 - size);
    assign word = place[11:3];
    assign request_bank = ^word;
    assign request_row = word[8:1];

    // Follow the request through the SRAM read
    logic       address_valid;
    logic       address_bank;
    logic [2:0] address_lane;
    logic       data_valid;
    logic       data_bank;
    logic [2:0] data_lane;

    always_ff @(posedge clk) begin
        if (reset) begin
            address_valid <= 1'b0;
            data_valid    <= 1'b0;
        end else begin
            address_valid <= tone_read;
            data_valid    <= address_valid;
        end
    end

    always_ff @(posedge clk) begin
        address_bank <= request_bank;
        address_lane <= place[2:0];
        data_bank    <= address_bank;
        data_lane    <= address_lane;
    end

    // Pick the sample straight from the SRAM output. The mux sits before the register
    // to keep the latency at three cycles, and it is shallow enough for the 218 ps read.
    logic [255:0] result_word;
    logic [31:0]  sample;

    always_comb begin
        if (size[0]) begin
            result_word = data_bank ? memory_b1 : memory_b0;
        end else begin
            result_word = data_bank ? memory_a1 : memory_a0;
        end
    end

    assign sample = result_word[32 * data_lane +: 32];

    always_ff @(posedge clk) begin
        if (reset) begin
            tone_valid <= 1'b0;
        end else begin
            tone_valid <= data_valid;
        end
    end

    // Gate the tone register between reads
    logic tone_clk;

    clock_gate tone_gate (
        .clk         (clk),
        .enable      (data_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (tone_clk)
    );

    always_ff @(posedge tone_clk) begin
        if (reset) begin
            tone_i <= 16'd0;
            tone_q <= 16'd0;
        end else if (data_valid) begin
            tone_i <= sample[15:0];
            tone_q <= sample[31:16];
        end
    end

endmodule
