// Capture SRAM wrapper

module sram_2048x39 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [10:0] address,
    input  logic [38:0] write_data,
    output logic [38:0] read_data
);

    // Block access in scan shift
    logic chip_enable;
    assign chip_enable = enable & ~scan_en;

    fakeram7_2048x39 ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
