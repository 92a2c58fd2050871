// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_out
);

    logic meta;

    // Synchronize both edges of the reset. The input must stay low for
    // two cycles to be seen.
    always_ff @(posedge clk) begin
        meta      <= ~reset_n_in;
        reset_out <= meta;
    end

endmodule
