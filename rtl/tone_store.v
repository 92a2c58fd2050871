// Per-tone store
module tone_store (
    input clk,
    input reset,
    input scan_en,

    input store_read,
    input store_write,
    input [9:0] store_address,
    input [255:0] store_write_data,
    output [255:0] store_read_data,
    output reg store_read_valid,

    input bus_request,
    input bus_write,
    input [9:0] bus_address,
    input [2:0] bus_lane,
    input [31:0] bus_write_data,
    output reg bus_done,
    output reg [31:0] bus_read_data
);

    localparam BUS_IDLE = 3'd0;
    localparam BUS_READ = 3'd1;
    localparam BUS_READ_WAIT = 3'd2;
    localparam BUS_READ_DATA = 3'd3;
    localparam BUS_WRITE = 3'd4;

    reg [2:0] bus_state;
    reg bus_is_write;
    reg [9:0] bus_word;
    reg [2:0] bus_slot;
    reg [31:0] bus_data;
    reg [255:0] bus_record;

    reg read_tone_delayed;
    reg read_bus_delayed;
    reg [1:0] read_bank_delayed;
    reg [255:0] read_record;

    wire [255:0] bank_data [0:3];

    // Serve the tone unit first and the bus in free cycles
    wire tone_access = store_read | store_write;
    wire bus_read_fire = (bus_state == BUS_READ) & ~tone_access;
    wire bus_write_fire = (bus_state == BUS_WRITE) & ~tone_access;
    wire bus_access = bus_read_fire | bus_write_fire;

    // Select the port that drives the macros
    wire access = tone_access | bus_access;
    wire access_write = tone_access ? store_write : bus_write_fire;
    wire [9:0] access_address = tone_access ? store_address : bus_word;
    wire [255:0] access_data = tone_access ? store_write_data : bus_record;

    // Place the store SRAMs
    sram_256x256 store_sram_0 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(access & (access_address[9:8] == 2'd0)),
        .write(access_write),
        .address(access_address[7:0]),
        .write_data(access_data),
        .read_data(bank_data[0])
    );

    sram_256x256 store_sram_1 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(access & (access_address[9:8] == 2'd1)),
        .write(access_write),
        .address(access_address[7:0]),
        .write_data(access_data),
        .read_data(bank_data[1])
    );

    sram_256x256 store_sram_2 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(access & (access_address[9:8] == 2'd2)),
        .write(access_write),
        .address(access_address[7:0]),
        .write_data(access_data),
        .read_data(bank_data[2])
    );

    sram_256x256 store_sram_3 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(access & (access_address[9:8] == 2'd3)),
        .write(access_write),
        .address(access_address[7:0]),
        .write_data(access_data),
        .read_data(bank_data[3])
    );

    // Track reads in flight
    always @(posedge clk) begin
        if (reset) begin
            read_tone_delayed <= 1'b0;
            read_bus_delayed <= 1'b0;
            store_read_valid <= 1'b0;
        end else begin
            read_tone_delayed <= store_read;
            read_bus_delayed <= bus_read_fire;
            store_read_valid <= read_tone_delayed;
        end
    end

    always @(posedge clk) begin
        read_bank_delayed <= access_address[9:8];
    end

    // Register the macro output in the cycle after a read only
    wire read_clock;

    clock_gate read_gate (
        .clk(clk),
        .enable(read_tone_delayed | read_bus_delayed | reset),
        .test_enable(scan_en),
        .gated_clk(read_clock)
    );

    always @(posedge read_clock) begin
        read_record <= bank_data[read_bank_delayed];
    end

    assign store_read_data = read_record;

    // Step a bus transfer
    always @(posedge clk) begin
        if (reset) begin
            bus_state <= BUS_IDLE;
            bus_done <= 1'b0;
        end else begin
            bus_done <= 1'b0;
            case (bus_state)
                BUS_IDLE: begin
                    if (bus_request) begin
                        bus_state <= BUS_READ;
                    end
                end
                BUS_READ: begin
                    if (bus_read_fire) begin
                        bus_state <= BUS_READ_WAIT;
                    end
                end
                BUS_READ_WAIT: begin
                    bus_state <= BUS_READ_DATA;
                end
                BUS_READ_DATA: begin
                    if (bus_is_write) begin
                        bus_state <= BUS_WRITE;
                    end else begin
                        bus_state <= BUS_IDLE;
                        bus_done <= 1'b1;
                    end
                end
                BUS_WRITE: begin
                    if (bus_write_fire) begin
                        bus_state <= BUS_IDLE;
                        bus_done <= 1'b1;
                    end
                end
                default: begin
                    bus_state <= BUS_IDLE;
                end
            endcase
        end
    end

    // Gate the request and read lane registers between bus transfers
    wire bus_take = (bus_state == BUS_IDLE) & bus_request;
    wire bus_answer = (bus_state == BUS_READ_DATA) & ~bus_is_write;
    wire bus_clock;

    clock_gate bus_gate (
        .clk(clk),
        .enable(bus_take | bus_answer | reset),
        .test_enable(scan_en),
        .gated_clk(bus_clock)
    );

    // Hold the request
    always @(posedge bus_clock) begin
        if (bus_state == BUS_IDLE && bus_request) begin
            bus_is_write <= bus_write;
            bus_word <= bus_address;
            bus_slot <= bus_lane;
            bus_data <= bus_write_data;
        end
    end

    // Pick the lane of a read
    always @(posedge bus_clock) begin
        if (bus_state == BUS_READ_DATA && !bus_is_write) begin
            bus_read_data <= read_record[32 * bus_slot +: 32];
        end
    end

    // Merge the lane into the word for the write back
    wire merge = (bus_state == BUS_READ_DATA) & bus_is_write;
    wire record_clock;
    reg [255:0] merged_record;
    integer lane;

    clock_gate record_gate (
        .clk(clk),
        .enable(merge | reset),
        .test_enable(scan_en),
        .gated_clk(record_clock)
    );

    always @(*) begin
        merged_record = read_record;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (bus_slot == lane[2:0]) begin
                merged_record[32 * lane +: 32] = bus_data;
            end
        end
    end

    always @(posedge record_clock) begin
        bus_record <= merged_record;
    end

endmodule
