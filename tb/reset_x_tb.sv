// Unknown control outputs after reset

`timescale 1ns/1ps

module reset_x_tb;

  // Reset lengths, in cycles of each domain's clock
  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;

  // Edges with the reset low before the outputs must be known. The core reset passes two
  // synchronizer flops and the output register, and the fabric reset acts at its first edge.
  localparam int CORE_SETTLE   = 4;
  localparam int FABRIC_SETTLE = 1;

  localparam int IDLE_CYCLES = 400;
  localparam int REPORT_LIMIT = 8;
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"cap_ready", "res_valid", "res_last", "ahb_readyout", "ahb_resp", "irq"};

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        cap_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        irq;
  logic [15:0] scan_out;

  int core_edges = 0;
  int fabric_edges = 0;
  int failures = 0;
  int unknown_count [OUTPUTS] = '{default: 0};
  real first_unknown [OUTPUTS];
  int core_checked = 0;
  int fabric_checked = 0;
  int gate_unknowns = 0;
  logic gates_checked;

  // Clocks, asynchronous to each other
  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // Idle inputs
  potomac dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .cap_valid    (1'b0),
    .cap_ready    (cap_ready),
    .cap_i        (18'd0),
    .cap_q        (18'd0),
    .cap_sop      (1'b0),
    .cap_eop      (1'b0),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .res_last     (res_last),
    .ahb_sel      (1'b0),
    .ahb_addr     (16'd0),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'b010),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Count an unknown output and print the first few
  task automatic unknown(input int index, input logic value, input int edges, input string clock);
    failures++;
    if (unknown_count[index] == 0)
      first_unknown[index] = $realtime;
    unknown_count[index]++;
    if (failures <= REPORT_LIMIT)
      $display("reset_x: %s is %b at %0.1f ns, %s edge %0d", NAMES[index], value, $realtime, clock, edges);
  endtask

  // Core outputs, sampled between clk edges
  always @(posedge clk) core_edges <= core_edges + 1;

  always @(negedge clk) begin
    if (core_edges >= CORE_SETTLE) begin
      core_checked++;
      if ($isunknown(cap_ready)) unknown(0, cap_ready, core_edges, "clk");
      if ($isunknown(res_valid)) unknown(1, res_valid, core_edges, "clk");
      if ($isunknown(res_last)) unknown(2, res_last, core_edges, "clk");
    end
  end

  // Fabric outputs, sampled between hclk edges
  always @(posedge hclk) fabric_edges <= fabric_edges + 1;

  always @(negedge hclk) begin
    if (fabric_edges >= FABRIC_SETTLE) begin
      fabric_checked++;
      if ($isunknown(ahb_readyout)) unknown(3, ahb_readyout, fabric_edges, "hclk");
      if ($isunknown(ahb_resp)) unknown(4, ahb_resp, fabric_edges, "hclk");
      if ($isunknown(irq)) unknown(5, irq, fabric_edges, "hclk");
    end
  end

  // Clock gates, watched from the bench's bind file
  assign gates_checked = core_edges >= CORE_SETTLE && fabric_edges >= FABRIC_SETTLE;

  // Release the resets and idle
  initial begin
    $display("reset_x: core reset for %0d clk cycles, fabric reset for %0d hclk cycles",
             CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #0.2 hresetn = 1'b1;
      end
    join
    $display("reset_x: resets released at %0.1f ns", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("reset_x: checked %0d clk and %0d hclk cycles", core_checked, fabric_checked);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0)
        $display("reset_x: %s unknown in %0d samples from %0.1f ns", NAMES[index], unknown_count[index],
                 first_unknown[index]);
    end
    if ($isunknown({res_data, ahb_rdata}))
      $display("reset_x: note: res_data or ahb_rdata holds unknown bits, which are data and not judged");
    if (gate_unknowns > 0)
      $display("reset_x: clock gate outputs unknown in %0d samples", gate_unknowns);
    if (failures > 0 || gate_unknowns > 0) begin
      $error("reset_x: FAIL, %0d unknown control output and %0d unknown gated clock samples", failures,
             gate_unknowns);
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule

// Gated clock watch
// The simulator takes a rise to X on a clock as an edge, so a register behind a gate whose
// enable is unknown can still take its reset and hide the fault. Sample each gate's output in
// its clock's high phase instead.
module reset_x_gate_monitor (
  input logic CLK,
  input logic GCLK
);

  always @(posedge CLK) begin
    #0.1;
    if (reset_x_tb.gates_checked && $isunknown(GCLK)) begin
      if (reset_x_tb.gate_unknowns < 8)
        $display("reset_x: clock gate %m output is %b at %0.1f ns", GCLK, $realtime);
      reset_x_tb.gate_unknowns++;
    end
  end

endmodule
