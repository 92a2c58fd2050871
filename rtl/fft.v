// Block-scaled FFT

module fft #(
    parameter BUTTERFLIES = 2
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    input  logic [3:0]  log2_size,
    input  logic        sample_valid,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    output logic        done,
    output logic [3:0]  exponent,
    output logic        saturated,
    input  logic        tone_read,
    input  logic [11:0] tone_index,
    output logic        tone_valid,
    output logic [15:0] tone_i,
    output logic [15:0] tone_q,
    input  logic        scan_en
);

    logic busy;
    logic loading;
    logic [3:0] size;

    // Gate the datapath clock while idle. The enable also holds in the start cycle,
    // which may bring the first sample, and in reset.
    logic datapath_clk;

    clock_gate datapath_gate (
        .clk         (clk),
        .enable      (busy | start | reset),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // Sequence the stages
    logic                   input_last;
    logic                   input_peak;
    logic [BUTTERFLIES-1:0] slot_saturated;
    logic [BUTTERFLIES-1:0] slot_peak;
    logic                   read_request;
    logic                   read_memory;
    logic [7:0]             read_row0;
    logic [7:0]             read_row1;
    logic                   write_request;
    logic                   write_memory;
    logic [7:0]             write_row0;
    logic [7:0]             write_row1;
    logic [1:0]             issue_mode;
    logic [2:0]             issue_group;
    logic [7:0]             issue_pair;
    logic [3:0]             issue_shift;
    logic [1:0]             select_mode;
    logic [2:0]             select_group;
    logic                   select_parity;
    logic                   select_memory;
    logic                   place_valid;
    logic [1:0]             place_mode;
    logic [2:0]             place_group;
    logic                   place_parity;
    logic                   scale;

    fft_control #(
        .BUTTERFLIES (BUTTERFLIES)
    ) control (
        .clk            (clk),
        .datapath_clk   (datapath_clk),
        .reset          (reset),
        .start          (start),
        .log2_size      (log2_size),
        .input_last     (input_last),
        .input_peak     (input_peak),
        .slot_saturated (slot_saturated),
        .slot_peak      (slot_peak),
        .busy           (busy),
        .loading        (loading),
        .size           (size),
        .read_request   (read_request),
        .read_memory    (read_memory),
        .read_row0      (read_row0),
        .read_row1      (read_row1),
        .write_request  (write_request),
        .write_memory   (write_memory),
        .write_row0     (write_row0),
        .write_row1     (write_row1),
        .issue_mode     (issue_mode),
        .issue_group    (issue_group),
        .issue_pair     (issue_pair),
        .issue_shift    (issue_shift),
        .select_mode    (select_mode),
        .select_group   (select_group),
        .select_parity  (select_parity),
        .select_memory  (select_memory),
        .place_valid    (place_valid),
        .place_mode     (place_mode),
        .place_group    (place_group),
        .place_parity   (place_parity),
        .scale          (scale),
        .done           (done),
        .exponent       (exponent),
        .saturated      (saturated)
    );

    // Pack input samples into memory A
    logic        input_load;
    logic [7:0]  input_lane;
    logic [31:0] input_sample;
    logic        input_write;
    logic        input_bank;
    logic [7:0]  input_row;

    fft_input sample_writer (
        .clk           (clk),
        .datapath_clk  (datapath_clk),
        .reset         (reset),
        .loading       (loading),
        .size          (size),
        .sample_valid  (sample_valid),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .load          (input_load),
        .load_lane     (input_lane),
        .load_sample   (input_sample),
        .last          (input_last),
        .peak          (input_peak),
        .write_request (input_write),
        .write_bank    (input_bank),
        .write_row     (input_row)
    );

    // Address the working memories, indexed {memory, bank} with A as memory 0
    logic       tone_bank;
    logic       address_clk;

    clock_gate address_gate (
        .clk         (clk),
        .enable      (read_request | write_request | input_write | (tone_read & ~busy) | reset),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    logic [7:0] tone_row;
    logic [3:0] bank_enable;
    logic [3:0] bank_write;
    logic [7:0] bank_address [0:3];

    for (genvar bank = 0; bank < 4; bank++) begin : bank_port
        localparam logic MEMORY = 1'(bank / 2);
        localparam logic HALF = 1'(bank % 2);

        logic stage_read;
        logic stage_write;
        logic sample_write;
        logic result_read;

        assign stage_read = read_request && read_memory == MEMORY;
        assign stage_write = write_request && write_memory == MEMORY;
        assign sample_write = input_write && MEMORY == 1'b0 && input_bank == HALF;
        assign result_read = tone_read && !busy && size[0] == MEMORY && tone_bank == HALF;

        always_ff @(posedge clk) begin
            if (reset) begin
                bank_enable[bank] <= 1'b0;
                bank_write[bank]  <= 1'b0;
            end else begin
                bank_enable[bank] <= stage_read | stage_write | sample_write | result_read;
                bank_write[bank]  <= stage_write | sample_write;
            end
        end

        always_ff @(posedge address_clk) begin
            if (stage_write) begin
                bank_address[bank] <= HALF ? write_row1 : write_row0;
            end else if (stage_read) begin
                bank_address[bank] <= HALF ? read_row1 : read_row0;
            end else if (sample_write) begin
                bank_address[bank] <= input_row;
            end else if (result_read) begin
                bank_address[bank] <= tone_row;
            end
        end
    end

    // Instantiate memories A and B
    logic [255:0] word0;
    logic [255:0] word1;
    logic [255:0] memory_a0;
    logic [255:0] memory_a1;
    logic [255:0] memory_b0;
    logic [255:0] memory_b1;

    sram_256x256 memory_a_bank0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (word0),
        .read_data  (memory_a0)
    );

    sram_256x256 memory_a_bank1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (word1),
        .read_data  (memory_a1)
    );

    sram_256x256 memory_b_bank0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (word0),
        .read_data  (memory_b0)
    );

    sram_256x256 memory_b_bank1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (word1),
        .read_data  (memory_b1)
    );

    // Register the pair as read, in bank order
    logic [255:0] read_word0;
    logic [255:0] read_word1;

    always_ff @(posedge datapath_clk) begin
        read_word0 <= select_memory ? memory_b0 : memory_a0;
        read_word1 <= select_memory ? memory_b1 : memory_a1;
    end

    // Compute the butterflies
    logic [32*BUTTERFLIES-1:0] sums;
    logic [32*BUTTERFLIES-1:0] products;
    logic [16*BUTTERFLIES-1:0] sum_places;
    logic [16*BUTTERFLIES-1:0] product_places;

    for (genvar slot = 0; slot < BUTTERFLIES; slot++) begin : butterfly
        fft_butterfly #(
            .BUTTERFLIES (BUTTERFLIES),
            .SLOT        (slot)
        ) unit (
            .clk           (datapath_clk),
            .issue_mode    (issue_mode),
            .issue_group   (issue_group),
            .issue_pair    (issue_pair),
            .issue_shift   (issue_shift),
            .select_mode   (select_mode),
            .select_group  (select_group),
            .select_parity (select_parity),
            .place_valid   (place_valid),
            .place_mode    (place_mode),
            .place_group   (place_group),
            .place_parity  (place_parity),
            .scale         (scale),
            .read_word0    (read_word0),
            .read_word1    (read_word1),
            .sum           (sums[32 * slot +: 32]),
            .product       (products[32 * slot +: 32]),
            .sum_place     (sum_places[16 * slot +: 16]),
            .product_place (product_places[16 * slot +: 16]),
            .saturated     (slot_saturated[slot]),
            .peak          (slot_peak[slot])
        );
    end

    // Assemble result words for the write-back
    fft_assembly #(
        .BUTTERFLIES (BUTTERFLIES)
    ) assembly (
        .clk            (datapath_clk),
        .sums           (sums),
        .products       (products),
        .sum_places     (sum_places),
        .product_places (product_places),
        .load           (input_load),
        .load_lane      (input_lane),
        .load_sample    (input_sample),
        .word0          (word0),
        .word1          (word1)
    );

    // Read tones from the result memory after done
    fft_tone_port tone_port (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .size         (size),
        .tone_read    (tone_read),
        .tone_index   (tone_index),
        .request_bank (tone_bank),
        .request_row  (tone_row),
        .memory_a0    (memory_a0),
        .memory_a1    (memory_a1),
        .memory_b0    (memory_b0),
        .memory_b1    (memory_b1),
        .tone_valid   (tone_valid),
        .tone_i       (tone_i),
        .tone_q       (tone_q)
    );

endmodule
