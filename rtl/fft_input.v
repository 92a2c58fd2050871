// FFT input writer

module fft_input (
    input  logic        clk,
    input  logic        datapath_clk,
    input  logic        reset,
    input  logic        loading,
    input  logic [3:0]  size,
    input  logic        sample_valid,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    output logic        load,
    output logic [7:0]  load_lane,
    output logic [31:0] load_sample,
    output logic        last,
    output logic        peak,
    output logic        write_request,
    output logic        write_bank,
    output logic [7:0]  write_row
);

    logic        held_valid;
    logic [11:0] count;
    logic [11:0] count_last;
    logic [8:0]  word;

    // Register the samples at the boundary
    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= sample_valid;
        end
    end

    always_ff @(posedge datapath_clk) begin
        load_sample <= {sample_q, sample_i};
    end

    // Count samples into lanes and words
    assign load = held_valid && loading;
    assign count_last = 12'((16'd1 << size) - 16'd1);
    assign last = load && count == count_last;

    always_ff @(posedge datapath_clk) begin
        if (reset || !loading) begin
            count <= 12'd0;
        end else if (load) begin
            count <= count + 12'd1;
        end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : lane_decode
        assign load_lane[lane] = count[2:0] == 3'(lane);
    end

    // Write a word when its eighth sample is placed
    assign word = count[11:3];
    assign write_request = load && count[2:0] == 3'd7;
    assign write_bank = ^word;
    assign write_row = word[8:1];

    // Flag a sample at half scale or above
    logic [16:0] magnitude_i;
    logic [16:0] magnitude_q;
    logic [17:0] total;

    assign magnitude_i = load_sample[15] ? 17'd0 - {1'b1, load_sample[15:0]} : {1'b0, load_sample[15:0]};
    assign magnitude_q = load_sample[31] ? 17'd0 - {1'b1, load_sample[31:16]} : {1'b0, load_sample[31:16]};
    assign total = {1'b0, magnitude_i} + {1'b0, magnitude_q};
    assign peak = load && total >= 18'd16384;

endmodule
