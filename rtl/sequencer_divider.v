// Refit divider

module sequencer_divider (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        start,
    input  logic [61:0] dividend,
    input  logic [35:0] divisor,
    output logic        done,
    output logic [32:0] quotient
);

    logic        running;
    logic [5:0]  remaining;
    logic        gated_clk;
    logic [35:0] remainder;
    logic [32:0] dividend_rest;
    logic [36:0] trial;
    logic [36:0] difference;

    // Count the 33 quotient bits
    always_ff @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            remaining <= 6'd0;
            done <= 1'b0;
        end else begin
            done <= running && remaining == 6'd1;
            if (start) begin
                running <= 1'b1;
                remaining <= 6'd33;
            end else if (running) begin
                remaining <= remaining - 6'd1;
                if (remaining == 6'd1) begin
                    running <= 1'b0;
                end
            end
        end
    end

    clock_gate datapath_gate (
        .clk(clk),
        .enable(reset | start | running),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // Divide by restoring, one bit a cycle. The divisor must stay until done.
    assign trial = {remainder, dividend_rest[32]};
    assign difference = trial - {1'b0, divisor};

    // A remainder stays under the divisor, so bit 36 of the difference is its sign. A quotient of
    // 2^32 or more sets bit 32 in the first step, and the later bits are then meaningless.
    always_ff @(posedge gated_clk) begin
        if (reset) begin
            quotient <= 33'd0;
        end else if (start) begin
            quotient <= 33'd0;
        end else if (running) begin
            quotient <= {quotient[31:0], ~difference[36]};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start) begin
            remainder <= {7'd0, dividend[61:33]};
            dividend_rest <= dividend[32:0];
        end else if (running) begin
            remainder <= difference[36] ? trial[35:0] : difference[35:0];
            dividend_rest <= {dividend_rest[31:0], 1'b0};
        end
    end

endmodule
