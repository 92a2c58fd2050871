// Capture stream source and framing model

`timescale 1ns/1ps

module capture_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cap_ready,
  output logic        cap_valid,
  output logic        cap_sop,
  output logic        cap_eop,
  output logic [17:0] cap_i,
  output logic [17:0] cap_q
);

  localparam int CAPACITY = 12288;

  typedef enum logic [1:0] {
    WAITING,
    FILLING,
    DRAINING
  } frame_state_t;

  // Beats still to send, {eop, sop, q, i}
  logic [37:0] beats[$];

  // Settings the test may change
  int gap_percent = 0;
  bit enabled = 1'b0;
  bit armed = 1'b0;

  // Failures
  int    failures = 0;
  string reasons[$];

  // Counters
  longint edge_count = 0;
  longint accepted = 0;
  int     low_edges = 0;

  // Framing model
  frame_state_t state = WAITING;
  int   length = 0;
  bit   truncated = 1'b0;
  bit   restarted = 1'b0;
  bit   held = 1'b0;
  bit   skid_full = 1'b0;
  logic [37:0] skid_beat;
  longint end_edge = -10;

  // Packets ended and not yet reported
  int packet_length[$];
  bit packet_truncated[$];
  bit packet_restarted[$];
  int packets_ended = 0;

  initial begin
    cap_valid = 1'b0;
    cap_sop = 1'b0;
    cap_eop = 1'b0;
    cap_i = '0;
    cap_q = '0;
  end

  function automatic void fail(string text);
    failures++;
    if (reasons.size() < 40)
      reasons.push_back(text);
    $display("[%0.2f ns] FAIL capture: %s", $realtime, text);
  endfunction

  function automatic void push(logic [37:0] beat);
    beats.push_back(beat);
  endfunction

  function automatic void flush();
    beats.delete();
  endfunction

  function automatic int pending();
    return beats.size() + (cap_valid ? 1 : 0);
  endfunction

  task automatic wait_sent();
    while (beats.size() != 0 || cap_valid)
      @(posedge clk);
  endtask

  // Forget every packet, as a core reset does
  function automatic void core_reset();
    state = WAITING;
    length = 0;
    truncated = 1'b0;
    restarted = 1'b0;
    held = 1'b0;
    skid_full = 1'b0;
    end_edge = -10;
    enabled = 1'b0;
    packet_length.delete();
    packet_truncated.delete();
    packet_restarted.delete();
  endfunction

  function automatic void end_packet();
    packet_length.push_back(length);
    packet_truncated.push_back(truncated);
    packet_restarted.push_back(restarted);
    packets_ended++;
    held = 1'b1;
    state = WAITING;
  endfunction

  function automatic void frame(logic [37:0] beat);
    logic sop;
    logic eop;
    sop = beat[36];
    eop = beat[37];
    case (state)
      WAITING: begin
        if (sop) begin
          length = 1;
          truncated = 1'b0;
          restarted = 1'b0;
          state = FILLING;
          if (eop)
            end_packet();
        end
      end
      FILLING: begin
        if (sop) begin
          length = 1;
          restarted = 1'b1;
          if (eop)
            end_packet();
        end else if (length == CAPACITY) begin
          truncated = 1'b1;
          if (eop)
            end_packet();
          else
            state = DRAINING;
        end else begin
          length++;
          if (eop)
            end_packet();
        end
      end
      DRAINING: begin
        if (eop)
          end_packet();
      end
      default: state = WAITING;
    endcase
  endfunction

  // The summary has left and the buffer may take the next packet
  function automatic void free_buffer();
    held = 1'b0;
    if (skid_full) begin
      skid_full = 1'b0;
      frame(skid_beat);
      if (held)
        end_edge = edge_count - 2;
    end
  endfunction

  always @(posedge clk) begin
    logic beat_taken;
    logic [37:0] beat;

    edge_count++;
    beat_taken = cap_valid && cap_ready;
    if (!rst_n)
      low_edges++;
    else
      low_edges = 0;

    // Port checks, sampled before the edge
    if (armed) begin
      if (low_edges >= 4 && cap_ready)
        fail("cap_ready high while the core is in reset");
      if (low_edges >= 4)
        enabled = 1'b0;
      if (low_edges == 0 && !enabled && cap_ready)
        fail("cap_ready high while CTRL.enable is 0");
      if (edge_count == end_edge + 1 && !cap_ready && low_edges == 0)
        fail("cap_ready low in the cycle after an end flag");
      if (edge_count >= end_edge + 2 && held && cap_ready)
        fail("cap_ready high while a packet is held");
    end

    if (low_edges == 1)
      core_reset();

    // Accepted beat
    if (beat_taken) begin
      accepted++;
      if (low_edges == 0) begin
        if (held) begin
          if (skid_full)
            fail("second beat accepted while a packet is held");
          skid_full = 1'b1;
          skid_beat = {cap_eop, cap_sop, cap_q, cap_i};
        end else begin
          frame({cap_eop, cap_sop, cap_q, cap_i});
          if (held)
            end_edge = edge_count;
        end
      end
    end

    // Next beat
    if (beat_taken || !cap_valid) begin
      if (beats.size() != 0 && (gap_percent == 0 || ($urandom % 100) >= gap_percent)) begin
        beat = beats.pop_front();
        cap_valid <= 1'b1;
        cap_eop <= beat[37];
        cap_sop <= beat[36];
        cap_q <= beat[35:18];
        cap_i <= beat[17:0];
      end else begin
        cap_valid <= 1'b0;
        cap_eop <= 1'($urandom);
        cap_sop <= 1'($urandom);
        cap_q <= 18'($urandom);
        cap_i <= 18'($urandom);
      end
    end
  end

endmodule
