// AHB-Lite master and bus monitor

`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        sel,
  output logic [15:0] addr,
  output logic [1:0]  trans,
  output logic        write,
  output logic [2:0]  size,
  output logic [31:0] wdata,
  output logic        bus_ready,
  input  logic        readyout,
  input  logic        resp,
  input  logic [31:0] rdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int PHASE_LIMIT = 60000;

  typedef struct packed {
    logic        to_dut;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] wdata;
  } request_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_DUT,
    OWNER_OTHER
  } owner_t;

  // Requests and results
  request_t request_queue[$];
  int       request_seq[$];
  int       next_seq = 0;
  bit       done_flag[int];
  logic     done_resp[int];
  logic [31:0] done_rdata[int];
  bit       done_cut[int];
  int       done_phase[int];
  int       last_phase = 0;

  // Settings the test may change
  bit pipeline = 1'b0;
  int other_waits = 2;
  int register_limit = 0;

  // Failures
  int    failures = 0;
  string reasons[$];

  // Statistics
  longint edge_count = 0;
  int     dut_transfers = 0;
  int     dut_errors = 0;
  int     longest_phase = 0;

  // Bus state
  owner_t   owner = OWNER_NONE;
  logic     other_ready = 1'b1;
  int       other_left = 0;
  bit       addr_valid = 1'b0;
  request_t addr_request;
  int       addr_seq;
  bit       data_valid = 1'b0;
  request_t data_request;
  int       data_seq;

  // Fabric reset control
  int reset_left = 10;
  int reset_request = 0;
  bit launch_on_release = 1'b0;

  // Monitor state
  bit   dut_phase = 1'b0;
  int   dut_phase_cycles = 0;
  bit   error_second_due = 1'b0;
  logic last_resp = 1'b0;
  logic last_readyout = 1'b1;
  logic [31:0] held_rdata = '0;
  bit   rdata_held = 1'b0;
  int   high_edges = 0;
  int   low_edges = 0;

  assign bus_ready = (owner == OWNER_DUT) ? readyout :
                     (owner == OWNER_OTHER) ? other_ready : 1'b1;

  initial begin
    hresetn = 1'b0;
    sel = 1'b0;
    addr = '0;
    trans = IDLE;
    write = 1'b0;
    size = 3'b010;
    wdata = '0;
  end

  function automatic void fail(string text);
    failures++;
    if (reasons.size() < 40)
      reasons.push_back(text);
    $display("[%0.2f ns] FAIL ahb: %s", $realtime, text);
  endfunction

  // Queue a request and return its sequence number
  function automatic int post(bit is_write, logic [15:0] address, logic [31:0] data,
                              logic [2:0] transfer_size = 3'b010, bit to_dut = 1'b1,
                              logic [1:0] transfer_type = NONSEQ);
    request_t r;
    r.to_dut = to_dut;
    r.trans = transfer_type;
    r.write = is_write;
    r.size = transfer_size;
    r.addr = address;
    r.wdata = data;
    request_queue.push_back(r);
    request_seq.push_back(next_seq);
    next_seq++;
    return next_seq - 1;
  endfunction

  task automatic wait_done(int seq, output logic response, output logic [31:0] data, output bit cut);
    while (!done_flag.exists(seq))
      @(posedge hclk);
    response = done_resp[seq];
    data = done_rdata[seq];
    cut = done_cut[seq];
    last_phase = done_phase[seq];
    done_flag.delete(seq);
    done_phase.delete(seq);
    done_resp.delete(seq);
    done_rdata.delete(seq);
    done_cut.delete(seq);
  endtask

  task automatic transfer(bit is_write, logic [15:0] address, logic [31:0] data_in,
                          logic [2:0] transfer_size, output logic response,
                          output logic [31:0] data_out, output bit cut);
    int seq;
    seq = post(is_write, address, data_in, transfer_size);
    wait_done(seq, response, data_out, cut);
  endtask

  // Assert hresetn for the given number of edges, starting at the next edge
  task automatic reset_bus(int cycles, bit launch = 1'b0);
    launch_on_release = launch;
    reset_request = cycles;
    @(posedge hclk);
    while (reset_request != 0 || reset_left != 0)
      @(posedge hclk);
  endtask

  function automatic void finish(int seq, logic response, logic [31:0] data, bit cut, int phase = 0);
    done_phase[seq] = phase;
    done_flag[seq] = 1'b1;
    done_resp[seq] = response;
    done_rdata[seq] = data;
    done_cut[seq] = cut;
  endfunction

  function automatic void present(request_t r);
    sel <= r.to_dut;
    trans <= r.trans;
    write <= r.write;
    size <= r.size;
    addr <= r.addr;
  endfunction

  // Drive an idle bus with meaningless address, size and select
  function automatic void present_idle();
    trans <= IDLE;
    sel <= 1'($urandom);
    write <= 1'($urandom);
    size <= 3'($urandom);
    addr <= 16'($urandom);
  endfunction

  // Monitor of the slave's response, sampled before the edge
  function automatic void monitor_edge(logic reset_n);
    bit completing;

    if (!reset_n) begin
      low_edges++;
      if (low_edges >= 2 && (!readyout || resp))
        fail("HREADYOUT low or HRESP high in a fabric reset");
      dut_phase = 1'b0;
      error_second_due = 1'b0;
      rdata_held = 1'b0;
      high_edges = 0;
      return;
    end
    low_edges = 0;
    high_edges++;

    completing = dut_phase && readyout;
    if (dut_phase) begin
      dut_phase_cycles++;
      if (dut_phase_cycles == 1 && readyout)
        fail($sformatf("transfer at 0x%04h completed without a wait state", data_request.addr));
      if (error_second_due && !(resp && readyout))
        fail($sformatf("ERROR response at 0x%04h not followed by HRESP=1 HREADYOUT=1", data_request.addr));
      if (resp && readyout && !(last_resp && !last_readyout))
        fail($sformatf("one-cycle ERROR response at 0x%04h", data_request.addr));
      error_second_due = resp && !readyout;
      if (dut_phase_cycles == PHASE_LIMIT)
        fail($sformatf("transfer at 0x%04h still waiting after %0d cycles", data_request.addr, PHASE_LIMIT));
      if (readyout) begin
        if (dut_phase_cycles > longest_phase)
          longest_phase = dut_phase_cycles;
        if (register_limit > 0 && data_request.addr < 16'h8000 && dut_phase_cycles > register_limit)
          fail($sformatf("register transfer at 0x%04h took %0d cycles", data_request.addr, dut_phase_cycles));
        dut_phase = 1'b0;
      end
    end else if (high_edges > 1) begin
      if (!readyout)
        fail("HREADYOUT low with no transfer in its data phase");
      if (resp)
        fail("HRESP high with no transfer in its data phase");
    end

    // Read data holds until the next transfer completes
    if (rdata_held && rdata !== held_rdata && !completing)
      fail($sformatf("HRDATA changed from 0x%08h to 0x%08h before the next transfer completed", held_rdata, rdata));
    if (completing) begin
      rdata_held = !data_request.write && !resp;
      held_rdata = rdata;
    end

    last_resp = resp;
    last_readyout = readyout;
  endfunction

  always @(posedge hclk) begin
    logic ready_now;
    logic reset_now;
    request_t r;

    ready_now = bus_ready;
    reset_now = hresetn;
    edge_count++;

    monitor_edge(reset_now);

    if (!reset_now) begin
      // Abandon whatever the reset cut off
      if (data_valid)
        finish(data_seq, 1'bx, 'x, 1'b1);
      if (addr_valid)
        finish(addr_seq, 1'bx, 'x, 1'b1);
      data_valid = 1'b0;
      addr_valid = 1'b0;
      owner <= OWNER_NONE;
      other_ready <= 1'b1;
      present_idle();
      if (reset_left > 0)
        reset_left--;
      if (reset_left == 0) begin
        hresetn <= 1'b1;
        if (launch_on_release && request_queue.size() != 0) begin
          r = request_queue.pop_front();
          addr_seq = request_seq.pop_front();
          addr_request = r;
          addr_valid = 1'b1;
          present(r);
        end
        launch_on_release = 1'b0;
      end
    end else begin
      if (ready_now) begin
        // End of a data phase
        if (data_valid) begin
          if (data_request.to_dut) begin
            finish(data_seq, resp, rdata, 1'b0, dut_phase_cycles);
            dut_transfers++;
            if (resp)
              dut_errors++;
          end else begin
            finish(data_seq, 1'b0, '0, 1'b0);
          end
        end
        data_valid = 1'b0;

        // End of an address phase
        if (addr_valid) begin
          if (addr_request.trans[1]) begin
            data_valid = 1'b1;
            data_seq = addr_seq;
            data_request = addr_request;
            wdata <= addr_request.wdata;
            if (addr_request.to_dut) begin
              owner <= OWNER_DUT;
              dut_phase = 1'b1;
              dut_phase_cycles = 0;
              error_second_due = 1'b0;
            end else begin
              owner <= OWNER_OTHER;
              other_left = other_waits;
              other_ready <= (other_waits == 0);
            end
          end else begin
            finish(addr_seq, 1'b0, '0, 1'b0);
          end
          addr_valid = 1'b0;
        end
        if (!data_valid) begin
          owner <= OWNER_NONE;
          wdata <= $urandom;
        end

        // Next address phase, none on the edge that starts a fabric reset
        if (request_queue.size() != 0 && (pipeline || !data_valid) && reset_request == 0) begin
          r = request_queue.pop_front();
          addr_seq = request_seq.pop_front();
          addr_request = r;
          addr_valid = 1'b1;
          present(r);
        end else begin
          present_idle();
        end
      end else if (owner == OWNER_OTHER) begin
        if (other_left > 0)
          other_left--;
        other_ready <= (other_left == 0);
      end

      if (reset_request != 0) begin
        hresetn <= 1'b0;
        reset_left = reset_request;
        reset_request = 0;
      end
    end
  end

endmodule
