// Result stream sink and framing checks

`timescale 1ns/1ps

module result_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [63:0] res_data,
  output logic        res_ready
);

  localparam int WORDS = 11;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL = 3;

  // Settings the test may change
  int mode = READY_ALWAYS;
  int stall_cycles = 0;
  bit armed = 1'b0;

  // Failures
  int    failures = 0;
  string reasons[$];

  // Completed summaries, eleven words each
  logic [63:0] summaries[$];
  int          received = 0;
  longint      words_taken = 0;

  // Current summary
  logic [63:0] partial[$];
  longint edge_count = 0;
  int     low_edges = 0;
  int     stalled = 0;
  bit     was_waiting = 1'b0;
  logic [63:0] waiting_data;
  logic   waiting_last;
  longint longest_wait = 0;
  longint wait_cycles = 0;

  initial res_ready = 1'b0;

  function automatic void fail(string text);
    failures++;
    if (reasons.size() < 40)
      reasons.push_back(text);
    $display("[%0.2f ns] FAIL result: %s", $realtime, text);
  endfunction

  function automatic void ready_always();
    mode = READY_ALWAYS;
  endfunction

  function automatic void ready_toggle();
    mode = READY_TOGGLE;
  endfunction

  function automatic void ready_random();
    mode = READY_RANDOM;
  endfunction

  // Hold res_ready low for the given number of offered cycles of every summary
  function automatic void ready_stall(int cycles);
    mode = READY_STALL;
    stall_cycles = cycles;
    stalled = 0;
  endfunction

  function automatic void core_reset();
    partial.delete();
    was_waiting = 1'b0;
    stalled = 0;
  endfunction

  always @(posedge clk) begin
    logic taken;

    edge_count++;
    if (!rst_n)
      low_edges++;
    else
      low_edges = 0;
    taken = res_valid && res_ready;

    if (armed) begin
      if (low_edges >= 4 && res_valid)
        fail("res_valid high while the core is in reset");

      // A word offered and not taken stays offered, unchanged
      if (was_waiting && low_edges == 0) begin
        if (!res_valid)
          fail("res_valid fell before its word was taken");
        else if (res_data !== waiting_data || res_last !== waiting_last)
          fail($sformatf("result word changed while waiting: 0x%016h to 0x%016h", waiting_data, res_data));
      end
    end

    if (low_edges == 1)
      core_reset();

    if (taken && low_edges == 0) begin
      words_taken++;
      partial.push_back(res_data);
      if (res_last && partial.size() != WORDS)
        fail($sformatf("res_last on word %0d of a summary", partial.size() - 1));
      if (!res_last && partial.size() == WORDS)
        fail("no res_last on word 10 of a summary");
      if (res_last || partial.size() == WORDS) begin
        foreach (partial[k])
          summaries.push_back(partial[k]);
        for (int k = partial.size(); k < WORDS; k++)
          summaries.push_back('0);
        received++;
        partial.delete();
      end
    end

    was_waiting = res_valid && !res_ready && low_edges == 0;
    waiting_data = res_data;
    waiting_last = res_last;
    if (was_waiting)
      wait_cycles++;
    else
      wait_cycles = 0;
    if (wait_cycles > longest_wait)
      longest_wait = wait_cycles;

    // Next ready
    case (mode)
      READY_ALWAYS: res_ready <= 1'b1;
      READY_TOGGLE: res_ready <= !res_ready;
      READY_RANDOM: res_ready <= 1'($urandom);
      READY_STALL: begin
        if (res_valid && !res_ready && stalled < stall_cycles) begin
          stalled++;
          res_ready <= 1'b0;
        end else if (stalled >= stall_cycles) begin
          res_ready <= 1'b1;
          if (taken && res_last)
            stalled = 0;
        end else begin
          res_ready <= 1'b0;
        end
      end
      default: res_ready <= 1'b1;
    endcase
  end

endmodule
