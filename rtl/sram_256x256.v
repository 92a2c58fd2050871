// Working and store SRAM wrapper

module sram_256x256 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    // Block access in scan shift
    logic chip_enable;
    assign chip_enable = enable & ~scan_en;

    fakeram7_256x256 ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
