// FFT twiddle lookup

module fft_twiddle (
    input  logic               clk,
    input  logic [10:0]        index,
    output logic signed [15:0] real_part,
    output logic signed [15:0] imaginary_part,
    output logic               real_negative
);

    logic [10:0] index_held;
    logic [9:0]  offset;
    logic        upper_octant;
    logic [9:0]  table_address;
    logic        swap_folded;
    logic        quadrant_folded;
    logic [14:0] cosine;
    logic [14:0] sine;
    logic [14:0] cosine_held;
    logic [14:0] sine_held;
    logic        swap_held;
    logic        quadrant_held;
    logic [14:0] near;
    logic [14:0] far;

    // Register the index
    always_ff @(posedge clk) begin
        index_held <= index;
    end

    // Fold the index into the first octant
    assign offset = index_held[9:0];
    assign upper_octant = offset > 10'd512;

    always_ff @(posedge clk) begin
        table_address   <= upper_octant ? 10'd0 - offset : offset;
        swap_folded     <= upper_octant;
        quadrant_folded <= index_held[10];
    end

    // Look up the octant
    fft_twiddle_table octant_table (
        .address (table_address),
        .cosine  (cosine),
        .sine    (sine)
    );

    always_ff @(posedge clk) begin
        cosine_held   <= cosine;
        sine_held     <= sine;
        swap_held     <= swap_folded;
        quadrant_held <= quadrant_folded;
    end

    // Unfold into magnitudes and the sign of Re W
    assign near = swap_held ? sine_held : cosine_held;
    assign far = swap_held ? cosine_held : sine_held;

    always_ff @(posedge clk) begin
        real_part      <= {1'b0, quadrant_held ? far : near};
        imaginary_part <= {1'b0, quadrant_held ? near : far};
        real_negative  <= quadrant_held;
    end

endmodule
