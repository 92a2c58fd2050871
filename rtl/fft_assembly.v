// FFT word assembly

module fft_assembly #(
    parameter BUTTERFLIES = 2
) (
    input  logic                      clk,
    input  logic [32*BUTTERFLIES-1:0] sums,
    input  logic [32*BUTTERFLIES-1:0] products,
    input  logic [16*BUTTERFLIES-1:0] sum_places,
    input  logic [16*BUTTERFLIES-1:0] product_places,
    input  logic                      load,
    input  logic [7:0]                load_lane,
    input  logic [31:0]               load_sample,
    output logic [255:0]              word0,
    output logic [255:0]              word1
);

    logic [511:0] words;

    // Fill each lane from the input writer or from a butterfly result
    for (genvar place = 0; place < 16; place++) begin : lane_register
        logic        hit;
        logic [31:0] value;

        always_comb begin
            hit = load & load_lane[place % 8];
            value = load_sample & {32{load}};
            for (int slot = 0; slot < BUTTERFLIES; slot++) begin
                hit = hit | sum_places[16 * slot + place] | product_places[16 * slot + place];
                value = value | (sums[32 * slot +: 32] & {32{sum_places[16 * slot + place]}});
                value = value | (products[32 * slot +: 32] & {32{product_places[16 * slot + place]}});
            end
        end

        always_ff @(posedge clk) begin
            if (hit) begin
                words[32 * place +: 32] <= value;
            end
        end
    end

    assign word0 = words[255:0];
    assign word1 = words[511:256];

endmodule
