// Potomac-VSA testbench

`timescale 1ns/1ps

module potomac_tb;

  // Register map
  localparam logic [15:0] ID                = 16'h0000;
  localparam logic [15:0] BUILD             = 16'h0004;
  localparam logic [15:0] CTRL              = 16'h0008;
  localparam logic [15:0] STATUS            = 16'h000C;
  localparam logic [15:0] IRQ_STATUS        = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE        = 16'h0014;
  localparam logic [15:0] COMMAND           = 16'h0018;
  localparam logic [15:0] FFT_SIZE          = 16'h0020;
  localparam logic [15:0] LTF_START         = 16'h0024;
  localparam logic [15:0] LTF_MODE          = 16'h0028;
  localparam logic [15:0] DATA_START        = 16'h002C;
  localparam logic [15:0] SYMBOL_STRIDE     = 16'h0030;
  localparam logic [15:0] SYMBOL_COUNT      = 16'h0034;
  localparam logic [15:0] FREQ_OFFSET       = 16'h0038;
  localparam logic [15:0] PASS_CONFIG       = 16'h003C;
  localparam logic [15:0] CONV_THRESH       = 16'h0040;
  localparam logic [15:0] QAM_LEVELS        = 16'h0044;
  localparam logic [15:0] EQ_GAIN           = 16'h0048;
  localparam logic [15:0] PILOT_COUNT       = 16'h004C;
  localparam logic [15:0] PILOT_POLARITY_LO = 16'h0050;
  localparam logic [15:0] PILOT_POLARITY_HI = 16'h0054;
  localparam logic [15:0] PACKET_COUNT      = 16'h0058;
  localparam logic [15:0] LAST_OFFSET       = 16'h005C;
  localparam logic [15:0] PILOT             = 16'h0080;
  localparam logic [15:0] STORE             = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h504F5641;
  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;

  // Summary flags
  localparam int FLAG_TRUNCATED = 0;
  localparam int FLAG_RESTARTED = 1;
  localparam int FLAG_PARITY    = 2;
  localparam int FLAG_SATURATED = 3;
  localparam int FLAG_CONVERGED = 4;
  localparam int FLAG_SHORT     = 5;

  // Case file capacities
  localparam int WRITE_MAX   = 8192;
  localparam int BEAT_MAX    = 1 << 17;
  localparam int SUMMARY_MAX = 11 * 256;
  localparam int STORE_MAX   = 1024;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  real  clk_period = 1.0;
  real  hclk_period = 2.0;
  real  hclk_phase = 0.3;
  string test_name = "";
  bit   clocks_set = 1'b0;

  // Design ports
  wire        hresetn;
  wire        cap_valid;
  wire        cap_ready;
  wire [17:0] cap_i;
  wire [17:0] cap_q;
  wire        cap_sop;
  wire        cap_eop;
  wire        res_valid;
  wire        res_ready;
  wire [63:0] res_data;
  wire        res_last;
  wire        ahb_sel;
  wire [15:0] ahb_addr;
  wire [1:0]  ahb_trans;
  wire        ahb_write;
  wire [2:0]  ahb_size;
  wire [31:0] ahb_wdata;
  wire        ahb_ready;
  wire        ahb_readyout;
  wire        ahb_resp;
  wire [31:0] ahb_rdata;
  wire        irq;
  wire [15:0] scan_out;

  potomac dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .cap_valid    (cap_valid),
    .cap_ready    (cap_ready),
    .cap_i        (cap_i),
    .cap_q        (cap_q),
    .cap_sop      (cap_sop),
    .cap_eop      (cap_eop),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .sel       (ahb_sel),
    .addr      (ahb_addr),
    .trans     (ahb_trans),
    .write     (ahb_write),
    .size      (ahb_size),
    .wdata     (ahb_wdata),
    .bus_ready (ahb_ready),
    .readyout  (ahb_readyout),
    .resp      (ahb_resp),
    .rdata     (ahb_rdata)
  );

  capture_source u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .cap_ready (cap_ready),
    .cap_valid (cap_valid),
    .cap_sop   (cap_sop),
    .cap_eop   (cap_eop),
    .cap_i     (cap_i),
    .cap_q     (cap_q)
  );

  result_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

  // Clock generation: clk rises at whole periods, hclk at its phase plus whole periods
  initial begin
    wait (clocks_set);
    #(clk_period / 2.0);
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_set);
    #(hclk_phase + hclk_period / 2.0);
    forever begin
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
    end
  end

  // Failures of the test itself
  int    failures = 0;
  string reasons[$];

  function automatic void fail(string text);
    failures++;
    if (reasons.size() < 60)
      reasons.push_back(text);
    $display("[%0.2f ns] FAIL %s", $realtime, text);
  endfunction

  function automatic void step(string text);
    $display("[%0.2f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Case files

  string        case_name = "";
  logic [47:0]  case_writes [0:WRITE_MAX];
  logic [39:0]  case_samples [0:BEAT_MAX];
  logic [63:0]  case_summary [0:SUMMARY_MAX];
  logic [255:0] case_store [0:STORE_MAX];
  int write_count = 0;
  int beat_count = 0;
  int packet_total = 0;
  int store_count = 0;
  bit case_has_store = 1'b0;
  int case_log2n = 12;
  int case_qam = 6;
  int case_reconfigures = 0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string stem;
    ok = 1'b0;
    stem = {"tests/cases/", name};
    case_name = name;
    if (!file_exists({stem, ".writes.hex"}) || !file_exists({stem, ".samples.hex"}) ||
        !file_exists({stem, ".summary.hex"})) begin
      fail($sformatf("case %s: file missing under tests/cases", name));
      return;
    end

    case_samples[0] = '0;
    case_summary[0] = '0;
    $readmemh({stem, ".samples.hex"}, case_samples);
    $readmemh({stem, ".summary.hex"}, case_summary);
    load_writes(0);
    beat_count = int'(case_samples[0]);
    packet_total = int'(case_summary[0]);
    if (write_count > WRITE_MAX || beat_count > BEAT_MAX || packet_total * 11 > SUMMARY_MAX ||
        beat_count == 0 || packet_total == 0) begin
      fail($sformatf("case %s: counts out of range (%0d writes, %0d beats, %0d packets)",
                     name, write_count, beat_count, packet_total));
      return;
    end

    case_has_store = file_exists({stem, ".store.hex"});
    store_count = 0;
    if (case_has_store) begin
      case_store[0] = '0;
      $readmemh({stem, ".store.hex"}, case_store);
      store_count = int'(case_store[0]);
      if (store_count > STORE_MAX) begin
        fail($sformatf("case %s: %0d store words", name, store_count));
        return;
      end
    end

    // Reconfiguration between packets comes as one more writes file for each later packet
    case_reconfigures = 0;
    while (case_reconfigures + 1 < packet_total &&
           file_exists($sformatf("%s.writes.%0d.hex", stem, case_reconfigures + 1)))
      case_reconfigures++;
    step($sformatf("case %s: %0d writes, %0d beats, %0d packets, %0d reconfigurations, %0d store words",
                   name, write_count, beat_count, packet_total, case_reconfigures, store_count));
    ok = 1'b1;
  endtask

  // Load the writes made before packet index, 0 for the first
  task automatic load_writes(int index);
    string path;
    path = index == 0 ? {"tests/cases/", case_name, ".writes.hex"} :
                        $sformatf("tests/cases/%s.writes.%0d.hex", case_name, index);
    write_count = 0;
    if (!file_exists(path)) begin
      fail($sformatf("%s missing", path));
      return;
    end
    case_writes[0] = '0;
    $readmemh(path, case_writes);
    write_count = int'(case_writes[0]);
    if (write_count > WRITE_MAX) begin
      fail($sformatf("%s: %0d writes", path, write_count));
      write_count = 0;
    end
    for (int k = 1; k <= write_count; k++) begin
      if (case_writes[k][47:32] == FFT_SIZE)
        case_log2n = int'(case_writes[k][3:0]);
      if (case_writes[k][47:32] == QAM_LEVELS)
        case_qam = int'(case_writes[k][2:0]);
    end
  endtask

  // Value a case writes to a register, or the given default
  function automatic logic [31:0] case_value(logic [15:0] address, logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int k = 1; k <= write_count; k++)
      if (case_writes[k][47:32] == address)
        value = case_writes[k][31:0];
    return value;
  endfunction

  // Register access

  function automatic string response_name(logic response);
    return response ? "ERROR" : "OKAY";
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic expect_resp = OKAY,
                           logic [2:0] transfer_size = 3'b010);
    logic response;
    logic [31:0] unused;
    bit cut;
    if (address == IRQ_STATUS || address == IRQ_ENABLE)
      irq_writes_pending++;
    note_post(address, data);
    u_ahb.transfer(1'b1, address, data, transfer_size, response, unused, cut);
    if (address == IRQ_STATUS || address == IRQ_ENABLE)
      irq_writes_pending--;
    if (!cut && response === OKAY)
      note_write(address, data);
    if (cut)
      fail($sformatf("write 0x%04h cut off by a fabric reset", address));
    else if (response !== expect_resp)
      fail($sformatf("write 0x%08h to 0x%04h (size %0d) answered %s, expected %s", data, address,
                     transfer_size, response_name(response), response_name(expect_resp)));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input logic expect_resp = OKAY,
                          input logic [2:0] transfer_size = 3'b010);
    logic response;
    bit cut;
    u_ahb.transfer(1'b0, address, 32'h0, transfer_size, response, data, cut);
    if (cut)
      fail($sformatf("read 0x%04h cut off by a fabric reset", address));
    else if (response !== expect_resp)
      fail($sformatf("read 0x%04h (size %0d) answered %s, expected %s", address, transfer_size,
                     response_name(response), response_name(expect_resp)));
  endtask

  task automatic check_reg(logic [15:0] address, logic [31:0] expected, string what = "",
                           logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%04h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, what,
                     data, expected, mask));
  endtask

  // Write the case's configuration, pilot table and store roles
  task automatic apply_case_writes();
    int seq[$];
    logic response;
    logic [31:0] data;
    bit cut;
    int errors;
    errors = 0;
    u_ahb.pipeline = 1'b1;
    for (int k = 1; k <= write_count; k++) begin
      note_post(case_writes[k][47:32], case_writes[k][31:0]);
      seq.push_back(u_ahb.post(1'b1, case_writes[k][47:32], case_writes[k][31:0]));
    end
    for (int k = 0; k < seq.size(); k++) begin
      u_ahb.wait_done(seq[k], response, data, cut);
      if (response === OKAY && !cut)
        note_write(case_writes[k + 1][47:32], case_writes[k + 1][31:0]);
      if (response !== OKAY || cut) begin
        errors++;
        if (errors <= 5)
          fail($sformatf("case %s: write 0x%08h to 0x%04h answered ERROR", case_name,
                         case_writes[k + 1][31:0], case_writes[k + 1][47:32]));
      end
    end
    u_ahb.pipeline = 1'b0;
    if (errors > 5)
      fail($sformatf("case %s: %0d configuration writes answered ERROR", case_name, errors));
  endtask

  task automatic enable_capture(bit hold);
    reg_write(CTRL, {30'h0, hold, 1'b1});
  endtask

  // A write may act in the core before its transfer completes
  function automatic void note_post(logic [15:0] address, logic [31:0] data);
    if (address == CTRL && data[0])
      u_source.enabled = 1'b1;
    if (address == COMMAND && data[0])
      u_source.free_buffer();
  endfunction

  // Track what a completed write changes outside the register file
  function automatic void note_write(logic [15:0] address, logic [31:0] data);
    case (address)
      CTRL: begin
        u_source.enabled = data[0];
        hold_store = data[1];
      end
      IRQ_STATUS: begin
        irq_status_shadow &= ~data[5:0];
        irq_version++;
      end
      IRQ_ENABLE: begin
        irq_enable_shadow = data[5:0];
        irq_version++;
      end
      default: ;
    endcase
  endfunction

  // Read one store word over AHB, eight lanes
  task automatic read_store_word(int word, output logic [255:0] data);
    int seq[8];
    logic response;
    logic [31:0] lane;
    bit cut;
    u_ahb.pipeline = 1'b1;
    for (int k = 0; k < 8; k++)
      seq[k] = u_ahb.post(1'b0, STORE + 16'(word * 32 + k * 4), 32'h0);
    for (int k = 0; k < 8; k++) begin
      u_ahb.wait_done(seq[k], response, lane, cut);
      if (response !== OKAY || cut)
        fail($sformatf("store read of word %0d lane %0d answered ERROR", word, k));
      data[32 * k +: 32] = lane;
    end
    u_ahb.pipeline = 1'b0;
  endtask

  // Core reset and fabric reset

  bit hold_store = 1'b0;
  bit armed = 1'b0;

  // Drop rst_n between clk edges for the given number of rising edges
  task automatic core_reset(int edges);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
  endtask

  always @(negedge rst_n) begin
    if (armed) begin
      expect_words.delete();
      expect_mask.delete();
      expect_tag.delete();
      expect_pushed = 0;
      hold_store = 1'b0;
      irq_status_shadow = '0;
      irq_enable_shadow = '0;
      irq_version++;
    end
  end

  // Interrupt state as the bench expects it
  logic [5:0] irq_status_shadow = '0;
  logic [5:0] irq_enable_shadow = '0;
  int irq_version = 0;
  int irq_writes_pending = 0;

  // irq is 0 in a fabric reset and follows the shadow within four cycles otherwise
  int fabric_low_edges = 0;
  int fabric_high_edges = 0;
  int irq_seen_version = -1;
  int irq_stable_edges = 0;
  int irq_mismatches = 0;
  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
    end else begin
      fabric_low_edges = 0;
      fabric_high_edges++;
    end
    if (irq_version != irq_seen_version || !rst_n || irq_writes_pending != 0) begin
      irq_seen_version = irq_version;
      irq_stable_edges = 0;
    end else begin
      irq_stable_edges++;
    end
    if (armed && fabric_low_edges >= 2 && irq)
      fail("irq high while the fabric is in reset");
    if (armed && fabric_high_edges > 6 && irq_stable_edges > 4 &&
        irq !== |(irq_status_shadow & irq_enable_shadow)) begin
      irq_mismatches++;
      if (irq_mismatches <= 3)
        fail($sformatf("irq is %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", irq, irq_status_shadow,
                       irq_enable_shadow));
    end
  end

  task automatic check_irq(logic expected, string what);
    repeat (4) @(posedge hclk);
    if (irq !== expected)
      fail($sformatf("irq is %b, expected %b (%s)", irq, expected, what));
  endtask

  // Expected summaries and their checks

  logic [63:0] expect_words[$];
  logic [63:0] expect_mask[$];
  string       expect_tag[$];
  int          expect_pushed = 0;
  int          summaries_checked = 0;
  logic [63:0] last_summary [0:10];

  // Figures
  real cycles_4096 = 0.0;
  real symbols_4096 = 0.0;

  // Queue the summaries of the loaded case
  function automatic void expect_case();
    int base;
    logic [63:0] word;
    base = expect_pushed;
    for (int p = 0; p < packet_total; p++) begin
      for (int w = 0; w < 11; w++) begin
        word = case_summary[1 + 11 * p + w];
        if (w == 0)
          word[63:48] = word[63:48] + 16'(base);
        expect_words.push_back(word);
      end
      expect_mask.push_back('1);
      expect_tag.push_back($sformatf("%s packet %0d", case_name, p));
      expect_pushed++;
    end
  endfunction

  // Queue the summary of a short packet: header only, passes and S 0, every other word 0
  function automatic void expect_short(int length, bit restarted, int log2n, string tag);
    logic [63:0] word;
    word = '0;
    word[63:48] = 16'(expect_pushed);
    word[32 + FLAG_RESTARTED] = restarted;
    word[32 + FLAG_SHORT] = 1'b1;
    word[31:28] = 4'(log2n);
    word[13:0] = 14'(length);
    expect_words.push_back(word);
    for (int w = 1; w < 11; w++)
      expect_words.push_back('0);
    expect_mask.push_back('1);
    expect_tag.push_back(tag);
    expect_pushed++;
  endfunction

  // Queue a summary that the bench derives itself, numbered in turn
  function automatic void expect_derived(logic [63:0] words [0:10], string tag);
    logic [63:0] word;
    for (int w = 0; w < 11; w++) begin
      word = words[w];
      if (w == 0)
        word[63:48] = 16'(expect_pushed);
      expect_words.push_back(word);
    end
    expect_mask.push_back('1);
    expect_tag.push_back(tag);
    expect_pushed++;
  endfunction

  function automatic real unsigned_real(logic [63:0] value);
    return real'(longint'({32'h0, value[63:32]})) * 4294967296.0 + real'(longint'({32'h0, value[31:0]}));
  endfunction

  function automatic real signed_real(logic [63:0] value);
    if (value[63])
      return -unsigned_real(-value);
    return unsigned_real(value);
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Power sums: 3% or 0.3 dB, whichever is looser, plus 2^10 counts
  function automatic bit power_close(logic [63:0] got, logic [63:0] expected);
    real g;
    real e;
    g = unsigned_real(got);
    e = unsigned_real(expected);
    if (magnitude(g - e) <= 0.03 * e + 1024.0)
      return 1'b1;
    return g >= e * 0.933254 - 1024.0 && g <= e * 1.071519 + 1024.0;
  endfunction

  function automatic bit within_percent(logic [31:0] got, logic [31:0] expected, real percent);
    real g;
    real e;
    g = real'(longint'({32'h0, got}));
    e = real'(longint'({32'h0, expected}));
    return magnitude(g - e) <= percent / 100.0 * e;
  endfunction

  function automatic void word_mismatch(string tag, int word, logic [63:0] got, logic [63:0] expected,
                                        string rule);
    fail($sformatf("%s: summary word %0d is 0x%016h, model 0x%016h (%s)", tag, word, got, expected, rule));
  endfunction

  function automatic void compare_summary(logic [63:0] got [0:10], string tag);
    logic [63:0] expected [0:10];
    logic [63:0] mask;
    int passes;
    int offset_diff;
    int delta_diff;
    real image_size;
    real tolerance;

    for (int w = 0; w < 11; w++)
      expected[w] = expect_words.pop_front();
    mask = expect_mask.pop_front();
    void'(expect_tag.pop_front());

    if ((got[0] & mask) !== (expected[0] & mask))
      word_mismatch(tag, 0, got[0], expected[0], "exact");
    if (mask !== '1)
      return;

    // A short packet's words are all 0
    if (expected[0][32 + FLAG_SHORT]) begin
      for (int w = 1; w < 11; w++)
        if (got[w] !== expected[w])
          word_mismatch(tag, w, got[w], expected[w], "exact for a short packet");
      return;
    end

    // Word 1: offset and refit correction
    passes = int'(expected[0][27:24]);
    offset_diff = int'(got[1][63:32] - expected[1][63:32]);
    delta_diff = int'(got[1][31:0] - expected[1][31:0]);
    if (passes > 1 ? (offset_diff > (1 << 20) || offset_diff < -(1 << 20)) : offset_diff != 0)
      word_mismatch(tag, 1, got[1], expected[1], passes > 1 ? "offset within 2^20" : "offset exact");
    else if (delta_diff > (1 << 20) || delta_diff < -(1 << 20))
      word_mismatch(tag, 1, got[1], expected[1], "delta within 2^20");

    // Word 2: exponent and symbol count
    if (got[2][31:24] !== expected[2][31:24] || got[2][15:0] !== expected[2][15:0])
      word_mismatch(tag, 2, got[2], expected[2], "bits 31:24 and 15:0 exact");

    // Power sums
    foreach (got[w]) begin
      if (w == 3 || w == 5 || w == 6 || w == 10)
        if (!power_close(got[w], expected[w]))
          word_mismatch(tag, w, got[w], expected[w], "3% or 0.3 dB plus 2^10");
    end

    if (got[4] !== expected[4])
      word_mismatch(tag, 4, got[4], expected[4], "exact");

    // Image sum, relative to the model's magnitude
    image_size = $sqrt(signed_real(expected[7]) * signed_real(expected[7]) +
                       signed_real(expected[8]) * signed_real(expected[8]));
    tolerance = 0.03 * image_size + 4096.0;
    if (magnitude(signed_real(got[7]) - signed_real(expected[7])) > tolerance)
      word_mismatch(tag, 7, got[7], expected[7], "3% of the image magnitude plus 2^12");
    if (magnitude(signed_real(got[8]) - signed_real(expected[8])) > tolerance)
      word_mismatch(tag, 8, got[8], expected[8], "3% of the image magnitude plus 2^12");

    if (!within_percent(got[9][63:32], expected[9][63:32], 3.0) ||
        !within_percent(got[9][31:0], expected[9][31:0], 3.0))
      word_mismatch(tag, 9, got[9], expected[9], "3% each");
  endfunction

  function automatic real floor_db(logic [63:0] error_word, logic [63:0] count_word, int qam);
    real levels;
    real reference;
    levels = real'(1 << qam);
    reference = real'(longint'({32'h0, count_word[63:32]})) * (2.0 / 3.0) * (levels * levels - 1.0);
    if (reference <= 0.0 || error_word == 0)
      return -1000.0;
    return 10.0 * $log10(unsigned_real(error_word) / 65536.0 / reference);
  endfunction

  // Check each summary as its last word is taken
  always @(posedge clk) begin
    logic [63:0] got [0:10];
    string tag;
    string verdict;
    int failures_before;
    while (u_sink.summaries.size() >= 11) begin
      for (int w = 0; w < 11; w++)
        got[w] = u_sink.summaries.pop_front();
      summaries_checked++;
      failures_before = failures;
      for (int w = 0; w < 11; w++)
        last_summary[w] = got[w];

      // Framing, from the stream as sent
      if (u_source.packet_length.size() == 0) begin
        fail($sformatf("summary 0x%016h with no packet ended", got[0]));
      end else begin
        int length;
        bit truncated;
        bit restarted;
        length = u_source.packet_length.pop_front();
        truncated = u_source.packet_truncated.pop_front();
        restarted = u_source.packet_restarted.pop_front();
        if (int'(got[0][13:0]) != length || got[0][32 + FLAG_TRUNCATED] != truncated ||
            got[0][32 + FLAG_RESTARTED] != restarted)
          fail($sformatf("summary header 0x%016h: the stream gave length %0d, truncated %0b, restarted %0b",
                         got[0], length, truncated, restarted));
      end
      if (got[0][32 + FLAG_SATURATED])
        fail($sformatf("saturation flag set in summary header 0x%016h", got[0]));

      if (expect_tag.size() == 0) begin
        tag = "unexpected";
        fail($sformatf("unexpected summary, header 0x%016h", got[0]));
      end else begin
        tag = expect_tag[0];
        compare_summary(got, tag);
      end

      // Figures
      if (got[0][31:28] == 4'd12 && !got[0][32 + FLAG_SHORT]) begin
        cycles_4096 += real'(longint'({32'h0, got[2][63:32]}));
        symbols_4096 += real'(longint'({48'h0, got[2][15:0]}));
      end

      verdict = failures == failures_before ? "ok" : "MISMATCH";
      $display("[%0.2f ns] summary %0d (%s): packet %0d, flags 0x%02h, N %0d, passes %0d, S %0d, length %0d, %s",
               $realtime, summaries_checked, tag, got[0][63:48], got[0][47:32], 1 << got[0][31:28],
               got[0][27:24], got[0][23:16], got[0][13:0], verdict);

      irq_status_shadow |= {!got[0][32 + FLAG_CONVERGED], got[0][32 + FLAG_SATURATED], got[0][32 + FLAG_PARITY],
                            got[0][32 + FLAG_RESTARTED], got[0][32 + FLAG_TRUNCATED], 1'b1};
      irq_version++;

      if (!hold_store)
        u_source.free_buffer();
    end
  end

  task automatic wait_summaries(int count, longint limit_cycles, string what);
    longint waited;
    waited = 0;
    while (summaries_checked < count && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (summaries_checked < count)
      fail($sformatf("%s: %0d of %0d summaries after %0d cycles", what, summaries_checked, count, waited));
    @(posedge clk);
  endtask

  // Cycles a case may take, from its summaries, with the slowest butterfly count
  function automatic longint case_cycle_limit();
    longint total;
    longint points;
    longint passes;
    longint symbols;
    total = 20000 + 2 * longint'(beat_count);
    for (int p = 0; p < packet_total; p++) begin
      points = 1 << case_summary[1 + 11 * p][31:28];
      passes = case_summary[1 + 11 * p][27:24];
      symbols = case_summary[1 + 11 * p][23:16];
      total += 2 * passes * (symbols + 1) * (3 * points + points / 2 * 12 + 400) + 10000;
    end
    return total;
  endfunction

  // Stream the loaded case and check its summaries, reconfiguring while a store is held
  task automatic stream_case(string what);
    int start;
    logic [31:0] status;
    start = summaries_checked;
    expect_case();
    for (int k = 1; k <= beat_count; k++)
      u_source.push(case_samples[k][37:0]);
    for (int p = 0; p < packet_total; p++) begin
      wait_summaries(start + p + 1, case_cycle_limit(), $sformatf("%s packet %0d", what, p));
      if (p < case_reconfigures) begin
        reg_read(STATUS, status);
        if (status[2:0] !== 3'b100)
          fail($sformatf("%s packet %0d: STATUS 0x%08h with the store held", what, p, status));
        step($sformatf("%s: reconfigure for packet %0d", what, p + 1));
        load_writes(p + 1);
        apply_case_writes();
      end
    end
  endtask

  // Expected store words against what the store holds
  int store_failures = 0;
  int odd_tones_checked = 0;
  int odd_tone_failures = 0;

  function automatic real uf10_value(logic [9:0] code);
    return real'(code[5:0]) * real'(1 << code[9:6]);
  endfunction

  function automatic bit pair_close(logic [127:0] got, logic [127:0] expected, output string field);
    real g;
    real e;
    real gi;
    real gq;
    real ei;
    real eq;
    field = "";
    if (got[7:0] !== expected[7:0])
      field = "role";
    else if (got[31:8] !== expected[31:8] || got[59:56] !== expected[59:56])
      field = "coef_a";
    else if (got[55:32] !== expected[55:32] || got[63:60] !== expected[63:60])
      field = "coef_b";
    if (field != "")
      return 1'b0;

    // Flatness within 3% plus one step of the model's code
    for (int k = 0; k < 2; k++) begin
      g = uf10_value(got[64 + 10 * k +: 10]);
      e = uf10_value(expected[64 + 10 * k +: 10]);
      if (magnitude(g - e) > 0.03 * e + real'(1 << expected[64 + 10 * k + 6 +: 4])) begin
        field = k == 0 ? "flat_a" : "flat_b";
        return 1'b0;
      end
    end

    // Error sums within 5% plus two steps
    for (int k = 0; k < 2; k++) begin
      g = uf10_value(got[84 + 10 * k +: 10]);
      e = uf10_value(expected[84 + 10 * k +: 10]);
      if (magnitude(g - e) > 0.05 * e + 2.0 * real'(1 << expected[84 + 10 * k + 6 +: 4])) begin
        field = k == 0 ? "sum_a" : "sum_b";
        return 1'b0;
      end
    end

    // Image within 5% of its magnitude plus one step
    gi = real'($signed(got[113:104])) * real'(1 << got[127:124]);
    gq = real'($signed(got[123:114])) * real'(1 << got[127:124]);
    ei = real'($signed(expected[113:104])) * real'(1 << expected[127:124]);
    eq = real'($signed(expected[123:114])) * real'(1 << expected[127:124]);
    if ($sqrt((gi - ei) * (gi - ei) + (gq - eq) * (gq - eq)) >
        0.05 * $sqrt(ei * ei + eq * eq) + real'(1 << expected[127:124])) begin
      field = "image";
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_store(string what);
    logic [255:0] got;
    string field;
    int earlier;
    int points;
    if (!case_has_store)
      return;
    points = 1 << case_log2n;
    if (store_count != points / 4)
      fail($sformatf("%s: store file has %0d words for N = %0d", what, store_count, points));
    earlier = store_failures;
    step($sformatf("%s: reading %0d store words", what, store_count));
    for (int s = 0; s < store_count; s++) begin
      read_store_word(s, got);
      for (int half = 0; half < 2; half++) begin
        bit odd_pair;
        odd_pair = half == 1;
        if (odd_pair)
          odd_tones_checked += 2;
        if (!pair_close(got[128 * half +: 128], case_store[1 + s][128 * half +: 128], field)) begin
          store_failures++;
          if (odd_pair && (field == "coef_a" || field == "coef_b"))
            odd_tone_failures++;
          if (store_failures - earlier <= 8)
            fail($sformatf("%s: store pair %0d (tones %0d and %0d) %s differs: got 0x%032h, model 0x%032h",
                           what, 2 * s + half, 2 * s + half, (2 * s + half) == 0 ? points / 2 : points - (2 * s + half),
                           field, got[128 * half +: 128], case_store[1 + s][128 * half +: 128]));
        end
      end
    end
    if (store_failures - earlier > 8)
      fail($sformatf("%s: %0d store pairs differ in all", what, store_failures - earlier));
    step($sformatf("%s: store compared, %0d pairs differ", what, store_failures - earlier));
  endtask

  // Release a held store and let capture take the next packet
  task automatic release_store();
    reg_write(COMMAND, 32'h1);
  endtask

  // A packet made up by the bench, with random samples
  function automatic void push_packet(int samples, bit first_sop = 1'b1, bit last_eop = 1'b1);
    logic [37:0] beat;
    for (int k = 0; k < samples; k++) begin
      beat[17:0] = 18'($urandom);
      beat[35:18] = 18'($urandom);
      beat[36] = first_sop && k == 0;
      beat[37] = last_eop && k == samples - 1;
      u_source.push(beat);
    end
  endfunction

  // No result word may follow once every expected summary has arrived
  task automatic check_quiet(int cycles, string what);
    longint words;
    words = u_sink.words_taken;
    repeat (cycles) @(posedge clk);
    if (u_sink.words_taken != words || u_sink.partial.size() != 0 || u_sink.summaries.size() != 0)
      fail($sformatf("%s: %0d result words after the last expected summary", what,
                     u_sink.words_taken - words + longint'(u_sink.partial.size())));
    if (expect_tag.size() != 0)
      fail($sformatf("%s: %0d expected summaries never arrived, first %s", what, expect_tag.size(),
                     expect_tag[0]));
  endtask

  // Power-up of both domains
  task automatic power_up();
    realtime later;
    logic [31:0] data;
    step("power-up reset");
    rst_n = 1'b0;
    u_source.armed = 1'b1;
    u_sink.armed = 1'b1;
    armed = 1'b1;
    repeat (12) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    later = $realtime;
    wait (hresetn);
    if ($realtime > later)
      later = $realtime;
    while ($realtime < later + 32.0 * hclk_period)
      @(posedge hclk);
    reg_read(ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h after power-up", data));
  endtask

  // After rst_n rises, transfers get OKAY again within 16 hclk cycles
  task automatic wait_core_aligned(realtime rise, string what);
    logic response;
    logic [31:0] data;
    bit cut;
    bit late;
    do begin
      late = $realtime >= rise + 16.0 * hclk_period;
      u_ahb.transfer(1'b0, ID, 32'h0, 3'b010, response, data, cut);
    end while (response !== OKAY && !late);
    if (response !== OKAY)
      fail($sformatf("%s: a read started 16 hclk cycles after rst_n rose answered ERROR", what));
    else if (data !== ID_VALUE)
      fail($sformatf("%s: ID reads 0x%08h", what, data));
  endtask

  // Core reset of the given clk edges, then wait for the crossing
  task automatic core_reset_aligned(int edges, string what);
    core_reset(edges);
    wait_core_aligned($realtime, what);
  endtask

  // Case names and register fields

  localparam string SMALL_CASE = "ltf2x20";

  function automatic logic [31:0] field_mask(logic [15:0] address);
    if (address >= PILOT && address < PILOT + 16'h80)
      return 32'h0001_0FFF;
    case (address)
      CTRL:              return 32'h0000_0003;
      IRQ_ENABLE:        return 32'h0000_003F;
      FFT_SIZE:          return 32'h0000_000F;
      LTF_START:         return 32'h0000_3FFF;
      LTF_MODE:          return 32'h0000_0001;
      DATA_START:        return 32'h0000_3FFF;
      SYMBOL_STRIDE:     return 32'h0000_3FFF;
      SYMBOL_COUNT:      return 32'h0000_007F;
      FREQ_OFFSET:       return 32'hFFFF_FFFF;
      PASS_CONFIG:       return 32'h0000_0007;
      CONV_THRESH:       return 32'hFFFF_FFFF;
      QAM_LEVELS:        return 32'h0000_0007;
      EQ_GAIN:           return 32'h0000_7FFF;
      PILOT_COUNT:       return 32'h0000_003F;
      PILOT_POLARITY_LO: return 32'hFFFF_FFFF;
      PILOT_POLARITY_HI: return 32'hFFFF_FFFF;
      default:           return 32'h0000_0000;
    endcase
  endfunction

  // Every register at its reset value
  task automatic check_reset_values(string what);
    logic [31:0] build;
    check_reg(ID, ID_VALUE, what);
    reg_read(BUILD, build);
    if (build[31:4] != 28'h1 || !(build[3:0] inside {4'd1, 4'd2, 4'd4}))
      fail($sformatf("BUILD reads 0x%08h %s", build, what));
    check_reg(CTRL, 32'h0, what);
    check_reg(STATUS, 32'h0, what);
    check_reg(IRQ_STATUS, 32'h0, what);
    check_reg(IRQ_ENABLE, 32'h0, what);
    check_reg(COMMAND, 32'h0, what);
    check_reg(FFT_SIZE, 32'd12, what);
    check_reg(LTF_START, 32'h0, what);
    check_reg(LTF_MODE, 32'h0, what);
    check_reg(DATA_START, 32'h0, what);
    check_reg(SYMBOL_STRIDE, 32'h0, what);
    check_reg(SYMBOL_COUNT, 32'h0, what);
    check_reg(FREQ_OFFSET, 32'h0, what);
    check_reg(PASS_CONFIG, 32'd4, what);
    check_reg(CONV_THRESH, 32'h0, what);
    check_reg(QAM_LEVELS, 32'd6, what);
    check_reg(EQ_GAIN, 32'h0, what);
    check_reg(PILOT_COUNT, 32'h0, what);
    check_reg(PILOT_POLARITY_LO, 32'h0, what);
    check_reg(PILOT_POLARITY_HI, 32'h0, what);
    check_reg(PACKET_COUNT, 32'h0, what);
    check_reg(LAST_OFFSET, 32'h0, what);
    for (int j = 0; j < 32; j++)
      check_reg(PILOT + 16'(4 * j), 32'h0, what);
  endtask

  // Configuration registers hold what the case wrote
  task automatic check_case_config(string what);
    logic [15:0] address;
    for (int k = 1; k <= write_count; k++) begin
      address = case_writes[k][47:32];
      if (address >= FFT_SIZE && address < STORE)
        check_reg(address, case_value(address, 32'h0), what, field_mask(address));
    end
  endtask

  // Samples of packet p of the loaded case, by its end flags
  function automatic void packet_range(int p, output int first, output int last);
    int count;
    count = 0;
    first = 1;
    last = beat_count;
    for (int k = 1; k <= beat_count; k++) begin
      if (case_samples[k][37]) begin
        if (count == p) begin
          last = k;
          return;
        end
        count++;
        first = k + 1;
      end
    end
  endfunction

  function automatic void push_case_beats(int first, int last);
    for (int k = first; k <= last; k++)
      u_source.push(case_samples[k][37:0]);
  endfunction

  // Expect packet p of the loaded case alone
  function automatic void expect_case_packet(int p);
    logic [63:0] word;
    for (int w = 0; w < 11; w++) begin
      word = case_summary[1 + 11 * p + w];
      if (w == 0)
        word[63:48] = word[63:48] - 16'(p) + 16'(expect_pushed);
      expect_words.push_back(word);
    end
    expect_mask.push_back('1);
    expect_tag.push_back($sformatf("%s packet %0d", case_name, p));
    expect_pushed++;
  endfunction

  // Stream packet p of the loaded case and check its summary
  task automatic stream_case_packet(int p, string what);
    int first;
    int last;
    int target;
    packet_range(p, first, last);
    target = summaries_checked + 1;
    expect_case_packet(p);
    push_case_beats(first, last);
    wait_summaries(target, case_cycle_limit(), what);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int reads, string what);
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      reg_read(STATUS, data);
      count++;
    end while ((data & mask) !== value && count < reads);
    if ((data & mask) !== value)
      fail($sformatf("%s: STATUS 0x%08h after %0d reads, wanted 0x%08h under 0x%08h", what, data, count,
                     value, mask));
  endtask

  // IRQ_STATUS and irq agree with the summaries seen and the writes made
  task automatic check_irq_state(string what);
    logic [31:0] status;
    reg_read(IRQ_STATUS, status);
    if (status !== {26'h0, irq_status_shadow})
      fail($sformatf("IRQ_STATUS reads 0x%02h, expected 0x%02h (%s)", status, irq_status_shadow, what));
    check_reg(IRQ_ENABLE, {26'h0, irq_enable_shadow}, what);
    check_irq(|(irq_status_shadow & irq_enable_shadow), what);
  endtask

  // One case from its files: configure, stream, check summaries and store
  task automatic run_case(string name);
    bit ok;
    load_case(name, ok);
    if (!ok)
      return;
    step($sformatf("%s: configure", name));
    apply_case_writes();
    step($sformatf("%s: stream %0d beats, %0d packets", name, beat_count, packet_total));
    stream_case(name);
    check_quiet(300, name);
    check_irq_state(name);
    check_store(name);
    if (hold_store) begin
      step($sformatf("%s: release the held store", name));
      release_store();
      wait_status(32'h4, 32'h0, 20, "release");
    end
  endtask

  // Impulse packet

  // Impulses at window samples 0 and 128 keep every nonzero butterfly on W^0, so both spectra
  // are exact. The 2x LTF holds 4096 and 2048 + 2048j there, which derotate to 512 and
  // 256 + 256j, and gives H = 768 + 256j on tones 0 mod 4, 256 - 256j on tones 2 mod 4 and 512
  // on every odd tone, so tone N/2 differs from its neighbours in both parts. The data symbol's
  // one sample 4104 + 4104j gives Y = 513 + 513j on every tone.
  localparam int IMPULSE_LOG2N = 9;
  localparam int IMPULSE_Y = 513;

  function automatic void impulse_channel(int tone, output int h_i, output int h_q);
    if (tone % 2 == 1) begin
      h_i = 512;
      h_q = 0;
    end else if (tone % 4 == 0) begin
      h_i = 768;
      h_q = 256;
    end else begin
      h_i = 256;
      h_q = -256;
    end
  endfunction

  task automatic run_impulse_packet();
    int points;
    int length;
    int target;
    int reference[3];
    logic [37:0] beat;
    logic [255:0] word;
    logic [63:0] expected [0:10];
    longint tone_power;
    longint flat_sum;
    int h_i;
    int h_q;
    int checked;
    int class_failures;

    points = 1 << IMPULSE_LOG2N;
    length = points / 2 + points;
    step("impulse packet: tone N/2 populated, odd tones equalized onto a rounding tie");

    // Configure one pass of one symbol, no pilot table, unit gain
    reg_write(FFT_SIZE, IMPULSE_LOG2N);
    reg_write(LTF_START, 32'd0);
    reg_write(LTF_MODE, 32'd1);
    reg_write(DATA_START, points / 2);
    reg_write(SYMBOL_STRIDE, points);
    reg_write(SYMBOL_COUNT, 32'd1);
    reg_write(FREQ_OFFSET, 32'd0);
    reg_write(PASS_CONFIG, 32'd1);
    reg_write(CONV_THRESH, 32'd0);
    reg_write(QAM_LEVELS, 32'd2);
    reg_write(EQ_GAIN, 32'h100);
    reg_write(PILOT_COUNT, 32'd0);

    // Make even tones pilots and odd tones data, all with reference +1
    for (int s = 0; s < points / 4; s++) begin
      reg_write(STORE + 16'(s * 32), 32'h55);
      reg_write(STORE + 16'(s * 32 + 16), 32'h11);
    end

    // Build the expected summary
    tone_power = 2 * IMPULSE_Y * IMPULSE_Y;
    flat_sum = 0;
    for (int t = 0; t < points; t++) begin
      impulse_channel(t, h_i, h_q);
      flat_sum += (h_i * h_i + h_q * h_q) / 256;
    end
    foreach (expected[w])
      expected[w] = '0;
    expected[0][32 + FLAG_CONVERGED] = 1'b1;
    expected[0][31:28] = 4'(IMPULSE_LOG2N);
    expected[0][27:24] = 4'd1;
    expected[0][23:16] = 8'd1;
    expected[0][13:0] = 14'(length);
    expected[2][15:0] = 16'd1;

    // Y C on an odd tone is 513/512 on each axis, half an lsb over 2^-8, and rounds up to
    // 257/256. Every odd tone then adds exactly 2 to word 3.
    expected[3] = 64'(2 * (points / 2));
    expected[4] = {32'(points / 2), 16'd0, 16'(points)};
    expected[5] = 64'((tone_power + 32768) >> 16);
    expected[6] = 64'((points * tone_power + 32768) >> 16);
    expected[8] = 64'((points / 2 * tone_power + 32768) >> 16);
    expected[9] = {32'((768 * 768 + 256 * 256) / 256), 32'(2 * 256 * 256 / 256)};
    expected[10] = 64'(flat_sum);

    // Stream the packet
    for (int n = 0; n < length; n++) begin
      beat = '0;
      if (n == 0)
        beat[17:0] = 18'd4096;
      if (n == points / 4)
        beat[35:0] = {18'd2048, 18'd2048};
      if (n == points / 2)
        beat[35:0] = {18'(8 * IMPULSE_Y), 18'(8 * IMPULSE_Y)};
      beat[36] = n == 0;
      beat[37] = n == length - 1;
      u_source.push(beat);
    end
    target = summaries_checked + 1;
    expect_derived(expected, "impulse packet");
    wait_summaries(target, 200000, "impulse packet");

    // Compare every word but the cycle count exactly
    for (int w = 1; w < 11; w++) begin
      if (w == 2 ? last_summary[w][31:0] !== expected[w][31:0] : last_summary[w] !== expected[w])
        fail($sformatf("impulse packet: summary word %0d is 0x%016h, expected exactly 0x%016h", w,
                       last_summary[w], expected[w]));
    end

    // Check 1/H on every tone, and one coefficient for each channel value
    step("impulse packet: reading the store");
    reference = '{-1, -1, -1};
    checked = 0;
    class_failures = 0;
    for (int s = 0; s < points / 4; s++) begin
      read_store_word(s, word);
      for (int side = 0; side < 4; side++) begin
        int pair;
        int tone;
        int group;
        logic [127:0] record;
        logic [27:0] coefficient;
        real coef_i;
        real coef_q;
        real product_i;
        real product_q;
        pair = 2 * s + side / 2;
        record = word[128 * (side / 2) +: 128];
        tone = side % 2 == 0 ? pair : (pair == 0 ? points / 2 : points - pair);
        coefficient = side % 2 == 0 ? {record[59:56], record[31:8]} : {record[63:60], record[55:32]};
        coef_i = real'($signed(coefficient[11:0])) / real'(1 << (coefficient[27:24] + 14));
        coef_q = real'($signed(coefficient[23:12])) / real'(1 << (coefficient[27:24] + 14));
        impulse_channel(tone, h_i, h_q);
        product_i = coef_i * real'(h_i) - coef_q * real'(h_q);
        product_q = coef_i * real'(h_q) + coef_q * real'(h_i);
        if (magnitude(product_i - 1.0) > 1.0 / 1024.0 || magnitude(product_q) > 1.0 / 1024.0) begin
          class_failures++;
          if (class_failures <= 8)
            fail($sformatf("impulse packet: tone %0d coefficient 0x%07h times H = (%0d, %0d) is (%0.5f, %0.5f)",
                           tone, coefficient, h_i, h_q, product_i, product_q));
        end
        group = tone % 2 == 1 ? 0 : (tone % 4 == 0 ? 1 : 2);
        if (reference[group] < 0) begin
          reference[group] = int'(coefficient);
        end else if (coefficient !== 28'(reference[group])) begin
          class_failures++;
          if (class_failures <= 8)
            fail($sformatf("impulse packet: tone %0d coefficient 0x%07h, other tones with H = (%0d, %0d) 0x%07h",
                           tone, coefficient, h_i, h_q, reference[group]));
        end
        checked++;
      end
    end
    step($sformatf("impulse packet: %0d tones checked, %0d coefficients wrong", checked, class_failures));
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] build;
    power_up();
    u_sink.ready_toggle();
    u_source.gap_percent = 0;
    run_case("workload");
    check_reg(PACKET_COUNT, packet_total, "after the workload");
    reg_read(BUILD, build);
    $display("FIGURE butterflies %0d", build[3:0]);
    if (symbols_4096 > 0.0)
      $display("FIGURE symbol_cycles %0.1f", cycles_4096 / symbols_4096);
    else
      fail("no 4,096-point data symbol was measured");
  endtask

  task automatic run_floor();
    real db;
    power_up();
    u_sink.ready_random();
    run_case("floor");
    if (last_summary[4][63:32] == 0) begin
      fail("the floor packet measured no tone-symbols");
    end else begin
      db = floor_db(last_summary[3], last_summary[4], case_qam);
      $display("FIGURE floor_db %0.2f", db);
      if (db > -50.0)
        fail($sformatf("error floor %0.2f dB is above -50 dB", db));
    end
    run_center();
    fork
      check_offset_while_measured(last_summary[1][63:32], "converge");
    join_none
    run_converge();
  endtask

  // Floor packet limits

  localparam longint CENTER_TONE_MAX = 4;
  localparam logic [31:0] CONVERGE_FREQ_OFFSET = 32'h0007_FCB9;
  localparam logic [31:0] CONVERGE_THRESHOLD = 32'h0000_0800;
  localparam logic [31:0] CONVERGE_PASS_LIMIT = 32'd4;
  localparam logic [31:0] CONVERGE_TRUE_OFFSET = 32'h0008_3127;
  localparam int CONVERGE_PASSES = 2;
  localparam int CONVERGE_TOLERANCE = 268;

  // Run one case and report whether its summary arrived
  task automatic run_case_counted(string name, output bit arrived);
    int earlier;
    earlier = summaries_checked;
    run_case(name);
    arrived = summaries_checked == earlier + 1;
    if (!arrived)
      fail($sformatf("%s: %0d summaries, expected one", name, summaries_checked - earlier));
  endtask

  // Center-tone reading of the clean floor packet. A halving that rounds half up leaves a mean
  // that adds up in tone 0 and reads hundreds of counts here, far above rounding noise.
  task automatic run_center();
    bit arrived;
    real ratio;
    string reading;
    run_case_counted("center", arrived);
    if (!arrived)
      return;

    // Word 5 of 0 reads as below one count
    ratio = unsigned_real(last_summary[5] == 0 ? 64'd1 : last_summary[5]) / unsigned_real(last_summary[6]);
    reading = $sformatf("%0.1f dBc", 10.0 * $log10(ratio));
    if (last_summary[5] == 0)
      reading = {"below ", reading};
    step($sformatf("center: word 5 is %0d (%s), at most %0d allowed", last_summary[5], reading, CENTER_TONE_MAX));
    if (last_summary[5] > CENTER_TONE_MAX)
      fail($sformatf("center: center-tone reading %0d counts (%0.1f dBc) on a clean packet, above %0d",
                     last_summary[5], 10.0 * $log10(ratio), CENTER_TONE_MAX));
  endtask

  // LAST_OFFSET while a packet is measured

  // Read LAST_OFFSET after the packet's end beat, while its passes run. It must still show the
  // previous packet's last pass, because the register loads only when a summary is sent.
  task automatic check_offset_while_measured(logic [31:0] previous, string what);
    @(posedge clk iff (cap_valid && cap_ready && cap_eop));
    repeat (200) @(posedge clk);
    step($sformatf("%s: LAST_OFFSET while measured, expect 0x%08h", what, previous));
    check_reg(LAST_OFFSET, previous, $sformatf("(%s, while measured)", what));
  endtask

  // Refit of the floor packet programmed 1 kHz below its true offset
  task automatic run_converge();
    bit arrived;
    int passes;
    int error;
    int delta;
    run_case_counted("converge", arrived);
    if (!arrived)
      return;

    // Check the case configuration
    if (case_value(FREQ_OFFSET, '0) !== CONVERGE_FREQ_OFFSET || case_value(CONV_THRESH, '0) !== CONVERGE_THRESHOLD ||
        case_value(PASS_CONFIG, '0) !== CONVERGE_PASS_LIMIT)
      fail($sformatf("converge: case writes FREQ_OFFSET 0x%08h, CONV_THRESH 0x%08h, PASS_CONFIG %0d",
                     case_value(FREQ_OFFSET, '0), case_value(CONV_THRESH, '0), case_value(PASS_CONFIG, '0)));

    // Compare passes and the last pass's offset with the true one
    passes = int'(last_summary[0][27:24]);
    error = int'(last_summary[1][63:32] - CONVERGE_TRUE_OFFSET);
    delta = int'(last_summary[1][31:0]);
    step($sformatf("converge: %0d passes, converged %0b, last offset 0x%08h, error %0d, last delta %0d", passes,
                   last_summary[0][32 + FLAG_CONVERGED], last_summary[1][63:32], error, delta));
    if (passes != CONVERGE_PASSES || !last_summary[0][32 + FLAG_CONVERGED])
      fail($sformatf("converge: %0d passes with converged %0b, expected %0d converged", passes,
                     last_summary[0][32 + FLAG_CONVERGED], CONVERGE_PASSES));
    if (error > CONVERGE_TOLERANCE || error < -CONVERGE_TOLERANCE)
      fail($sformatf("converge: last offset 0x%08h is %0d from the true 0x%08h, more than %0d",
                     last_summary[1][63:32], error, CONVERGE_TRUE_OFFSET, CONVERGE_TOLERANCE));
  endtask

  task automatic run_sizes();
    power_up();
    u_sink.ready_random();
    u_source.gap_percent = 10;
    run_case("sizes");
    run_weak_ltf();
    run_scale_edge();
    run_phasor();
  endtask

  // Pilot sum above 2^22

  // The LTF lies 15.6 dB below the data, so every pilot sum of this packet has its largest part
  // between 2^22 and 2^23. No other case brings the phasor's normalizing shift into that range.
  task automatic run_weak_ltf();
    run_case("weak_ltf");
  endtask

  // Stage peak on the threshold

  // One tone whose stage 6 peak is exactly 2^14, on a lower output with an even negative Q. A
  // magnitude that is one off there moves the last halving and changes e_L.
  task automatic run_scale_edge();
    run_case("scale_edge");
  endtask

  // Phasors next to a rounding tie

  // Impulse windows give flat, exact spectra (H is 240 on every tone), so the model predicts every
  // summary word but the cycle count, and every store word, to the bit. A phasor one lsb off moves
  // the error of all 247 data tones of its symbol.
  task automatic run_phasor();
    bit arrived;
    logic [255:0] word;
    int differing;
    run_case_counted("phasor", arrived);
    if (!arrived)
      return;

    for (int w = 0; w < 11; w++) begin
      logic [63:0] expected;
      expected = case_summary[1 + w];
      if (w == 0)
        expected[63:48] = last_summary[0][63:48];
      if (w == 2 ? last_summary[w][31:0] !== expected[31:0] : last_summary[w] !== expected)
        fail($sformatf("phasor: summary word %0d is 0x%016h, model exactly 0x%016h", w, last_summary[w], expected));
    end

    differing = 0;
    for (int s = 0; s < store_count; s++) begin
      read_store_word(s, word);
      if (word !== case_store[1 + s]) begin
        differing++;
        if (differing <= 4)
          fail($sformatf("phasor: store word %0d is 0x%064h, model exactly 0x%064h", s, word, case_store[1 + s]));
      end
    end
    step($sformatf("phasor: summary and %0d store words compared exactly, %0d words differ", store_count,
                   differing));
  endtask

  task automatic run_orders();
    power_up();
    run_case("orders");
    run_case("peak");
    run_dead_tones();
  endtask

  // Dead tones

  // Each packet has nothing sent on one populated tone, whose estimate is exactly 0 there. The
  // tone still counts as populated with flatness 0, and its coefficient is 0. The dead pilot adds
  // nothing to the pilot sum. After the 2x LTF of dead_ltf2x the odd tones on either side average
  // the dead tone's 0 into their estimates, as the block is built, so their coefficients double.
  task automatic run_dead_tones();
    run_case("dead_tone");
    run_case("dead_pilot");
    run_case("dead_ltf2x");
  endtask

  task automatic run_ltf2x();
    power_up();
    run_case("ltf2x");
    u_sink.ready_random();
    run_case("ltf2x20");
    step($sformatf("%0d odd tones compared, %0d odd-tone coefficients differ from the model", odd_tones_checked,
                   odd_tone_failures));
    if (odd_tones_checked == 0)
      fail("no odd tone was compared");
    run_impulse_packet();
    check_quiet(300, "ltf2x");
  endtask

  task automatic run_impair();
    power_up();
    u_sink.ready_random();
    run_case("impair");
  endtask

  task automatic run_overflow();
    power_up();
    run_case("overflow");
    if (irq_status_shadow[4])
      fail("saturation reported");
  endtask

  task automatic run_malformed();
    power_up();
    u_sink.ready_random();
    u_source.gap_percent = 20;
    run_case("malformed");

    // A 256-point LTF from sample 64 needs 320 samples, so these are all short
    step("bench packets: discarded beats, short, restarted, double start, single sample");
    reg_write(IRQ_STATUS, 32'h3F);
    reg_write(FFT_SIZE, 32'd8);
    reg_write(LTF_MODE, 32'd0);
    reg_write(LTF_START, 32'd64);
    reg_write(DATA_START, 32'd320);
    reg_write(SYMBOL_STRIDE, 32'd256);
    reg_write(SYMBOL_COUNT, 32'd1);
    push_packet(7, 1'b0, 1'b1);
    push_packet(20);
    expect_short(20, 1'b0, 8, "short packet after discarded beats");
    push_packet(30, 1'b1, 1'b0);
    push_packet(25);
    expect_short(25, 1'b1, 8, "packet without an end flag, then a new start");
    push_packet(1, 1'b1, 1'b0);
    push_packet(10);
    expect_short(10, 1'b1, 8, "double start");
    push_packet(1);
    expect_short(1, 1'b0, 8, "single sample");
    wait_summaries(summaries_checked + 4, 100000, "bench short packets");
    check_quiet(300, "malformed");
    check_irq_state("after short packets");
  endtask

  task automatic run_ahb();
    bit ok;
    logic [31:0] data;
    logic [31:0] build;
    logic [31:0] store_before;
    logic [255:0] word;
    logic response;
    bit cut;
    int seq[$];
    longint beats_before;
    int store_words[$] = '{0, 1, 2, 3, 254, 255, 256, 511, 512, 767, 768, 1022, 1023};
    logic [15:0] plain_regs[$] = '{LTF_START, LTF_MODE, DATA_START, SYMBOL_STRIDE, FREQ_OFFSET, CONV_THRESH,
                                   EQ_GAIN, PILOT_POLARITY_LO, PILOT_POLARITY_HI, IRQ_ENABLE};
    logic [15:0] read_only[$] = '{ID, BUILD, STATUS, PACKET_COUNT, LAST_OFFSET};
    logic [15:0] unmapped[$] = '{16'h001C, 16'h0060, 16'h0064, 16'h007C, 16'h0100, 16'h0400, 16'h7FFC};
    int symbol_counts[$] = '{0, 64, 37};
    int pilot_counts[$] = '{0, 32, 17};

    power_up();
    u_ahb.register_limit = 16;

    step("reset values");
    check_reset_values("at reset");
    reg_read(BUILD, build);
    if (irq !== 1'b0)
      fail("irq high after reset");

    step("field widths");
    foreach (plain_regs[k]) begin
      reg_write(plain_regs[k], 32'hFFFF_FFFF);
      check_reg(plain_regs[k], field_mask(plain_regs[k]), "all ones written");
      reg_write(plain_regs[k], 32'h5A5A_A5A5);
      check_reg(plain_regs[k], 32'h5A5A_A5A5 & field_mask(plain_regs[k]), "pattern written");
      reg_write(plain_regs[k], 32'h0);
      check_reg(plain_regs[k], 32'h0, "zero written");
    end
    reg_write(CTRL, 32'hFFFF_FFFE);
    check_reg(CTRL, 32'h2, "hold_store alone");
    reg_write(CTRL, 32'h0);
    for (int j = 0; j < 32; j++)
      reg_write(PILOT + 16'(4 * j), 32'hFFFE_0000 | 32'(j * 97 + 5));
    for (int j = 0; j < 32; j++)
      check_reg(PILOT + 16'(4 * j), (32'hFFFE_0000 | 32'(j * 97 + 5)) & 32'h0001_0FFF, $sformatf("PILOT[%0d]", j));

    step("legal values of the ranged registers");
    for (int size = 8; size <= 12; size++) begin
      reg_write(FFT_SIZE, size);
      check_reg(FFT_SIZE, size, "legal size");
    end
    for (int passes = 1; passes <= 4; passes++) begin
      reg_write(PASS_CONFIG, passes);
      check_reg(PASS_CONFIG, passes, "legal passes");
    end
    for (int levels = 1; levels <= 6; levels++) begin
      reg_write(QAM_LEVELS, levels);
      check_reg(QAM_LEVELS, levels, "legal levels");
    end
    foreach (symbol_counts[k]) begin
      reg_write(SYMBOL_COUNT, symbol_counts[k]);
      check_reg(SYMBOL_COUNT, symbol_counts[k], "legal symbol count");
      reg_write(PILOT_COUNT, pilot_counts[k]);
      check_reg(PILOT_COUNT, pilot_counts[k], "legal pilot count");
    end

    step("distinct values in every register");
    reg_write(FFT_SIZE, 9);
    reg_write(LTF_START, 32'h0123);
    reg_write(LTF_MODE, 32'h1);
    reg_write(DATA_START, 32'h0456);
    reg_write(SYMBOL_STRIDE, 32'h0789);
    reg_write(SYMBOL_COUNT, 32'd21);
    reg_write(FREQ_OFFSET, 32'hDEAD_BEEF);
    reg_write(PASS_CONFIG, 32'd3);
    reg_write(CONV_THRESH, 32'h0BAD_CAFE);
    reg_write(QAM_LEVELS, 32'd5);
    reg_write(EQ_GAIN, 32'h1357);
    reg_write(PILOT_COUNT, 32'd11);
    reg_write(PILOT_POLARITY_LO, 32'hA5A5_0F0F);
    reg_write(PILOT_POLARITY_HI, 32'h3C3C_F0F0);
    reg_write(IRQ_ENABLE, 32'h2A);
    check_reg(FFT_SIZE, 9, "FFT_SIZE");
    check_reg(LTF_START, 32'h0123, "LTF_START");
    check_reg(LTF_MODE, 32'h1, "LTF_MODE");
    check_reg(DATA_START, 32'h0456, "DATA_START");
    check_reg(SYMBOL_STRIDE, 32'h0789, "SYMBOL_STRIDE");
    check_reg(SYMBOL_COUNT, 32'd21, "SYMBOL_COUNT");
    check_reg(FREQ_OFFSET, 32'hDEAD_BEEF, "FREQ_OFFSET");
    check_reg(PASS_CONFIG, 32'd3, "PASS_CONFIG");
    check_reg(CONV_THRESH, 32'h0BAD_CAFE, "CONV_THRESH");
    check_reg(QAM_LEVELS, 32'd5, "QAM_LEVELS");
    check_reg(EQ_GAIN, 32'h1357, "EQ_GAIN");
    check_reg(PILOT_COUNT, 32'd11, "PILOT_COUNT");
    check_reg(PILOT_POLARITY_LO, 32'hA5A5_0F0F, "PILOT_POLARITY_LO");
    check_reg(PILOT_POLARITY_HI, 32'h3C3C_F0F0, "PILOT_POLARITY_HI");
    check_reg(IRQ_ENABLE, 32'h2A, "IRQ_ENABLE");
    check_reg(CTRL, 32'h0, "CTRL");
    check_reg(COMMAND, 32'h0, "COMMAND");

    step("out-of-range values");
    reg_write(FFT_SIZE, 7, ERROR);
    reg_write(FFT_SIZE, 13, ERROR);
    reg_write(FFT_SIZE, 0, ERROR);
    reg_write(FFT_SIZE, 15, ERROR);
    check_reg(FFT_SIZE, 9, "after out-of-range writes");
    reg_write(PASS_CONFIG, 0, ERROR);
    reg_write(PASS_CONFIG, 5, ERROR);
    reg_write(PASS_CONFIG, 7, ERROR);
    check_reg(PASS_CONFIG, 3, "after out-of-range writes");
    reg_write(QAM_LEVELS, 0, ERROR);
    reg_write(QAM_LEVELS, 7, ERROR);
    check_reg(QAM_LEVELS, 5, "after out-of-range writes");
    reg_write(SYMBOL_COUNT, 65, ERROR);
    reg_write(SYMBOL_COUNT, 127, ERROR);
    check_reg(SYMBOL_COUNT, 21, "after out-of-range writes");
    reg_write(PILOT_COUNT, 33, ERROR);
    reg_write(PILOT_COUNT, 63, ERROR);
    check_reg(PILOT_COUNT, 11, "after out-of-range writes");

    step("bad size and unaligned address");
    // Take the store word as it is, because SRAM contents are not reset
    reg_read(STORE, store_before);
    reg_write(CTRL, 32'h2, ERROR, 3'b000);
    reg_write(CTRL, 32'h2, ERROR, 3'b001);
    reg_write(CTRL, 32'h2, ERROR, 3'b011);
    reg_write(FFT_SIZE, 10, ERROR, 3'b001);
    reg_read(ID, data, ERROR, 3'b000);
    reg_read(ID, data, ERROR, 3'b001);
    reg_write(CTRL + 16'd1, 32'h2, ERROR);
    reg_write(CTRL + 16'd2, 32'h2, ERROR);
    reg_write(FFT_SIZE + 16'd3, 10, ERROR);
    reg_read(ID + 16'd2, data, ERROR);
    reg_write(STORE + 16'd2, 32'h1, ERROR);
    reg_write(STORE, 32'h1, ERROR, 3'b000);
    reg_read(STORE + 16'd1, data, ERROR);
    check_reg(CTRL, 32'h0, "after refused writes");
    check_reg(FFT_SIZE, 9, "after refused writes");
    check_reg(STORE, store_before, "after refused writes");

    step("unmapped and read-only addresses");
    foreach (unmapped[k]) begin
      check_reg(unmapped[k], 32'h0, "unmapped");
      reg_write(unmapped[k], 32'hFFFF_FFFF, ERROR);
      check_reg(unmapped[k], 32'h0, "unmapped, after a write");
    end
    foreach (read_only[k]) begin
      reg_read(read_only[k], data);
      reg_write(read_only[k], ~data, ERROR);
      check_reg(read_only[k], data, "read-only, after a write");
    end
    reg_write(COMMAND, 32'hFFFF_FFFE);
    check_reg(COMMAND, 32'h0, "after a write");

    step("idle, busy and unselected transfers");
    u_ahb.other_waits = 3;
    seq.delete();
    seq.push_back(u_ahb.post(1'b1, FFT_SIZE, 32'd11, 3'b010, 1'b1, 2'b00));
    seq.push_back(u_ahb.post(1'b1, FFT_SIZE, 32'd11, 3'b010, 1'b1, 2'b01));
    seq.push_back(u_ahb.post(1'b1, FFT_SIZE, 32'd11, 3'b010, 1'b0));
    seq.push_back(u_ahb.post(1'b0, ID, 32'd0, 3'b010, 1'b0));
    foreach (seq[k])
      u_ahb.wait_done(seq[k], response, data, cut);
    check_reg(FFT_SIZE, 9, "after transfers it must ignore");

    step("pipelined transfers behind another slave's wait states");
    u_ahb.pipeline = 1'b1;
    seq.delete();
    seq.push_back(u_ahb.post(1'b1, 16'h1234, 32'h0, 3'b010, 1'b0));
    seq.push_back(u_ahb.post(1'b1, FFT_SIZE, 32'd10));
    seq.push_back(u_ahb.post(1'b0, FFT_SIZE, 32'd0));
    seq.push_back(u_ahb.post(1'b1, FFT_SIZE, 32'd14));
    seq.push_back(u_ahb.post(1'b0, FFT_SIZE, 32'd0));
    seq.push_back(u_ahb.post(1'b1, LTF_START, 32'h0321, 3'b010, 1'b0));
    seq.push_back(u_ahb.post(1'b0, LTF_START, 32'd0));
    seq.push_back(u_ahb.post(1'b1, EQ_GAIN, 32'h0100));
    foreach (seq[k]) begin
      u_ahb.wait_done(seq[k], response, data, cut);
      case (k)
        1, 7:
          if (response !== OKAY)
            fail($sformatf("pipelined write %0d answered ERROR", k));
        2:
          if (response !== OKAY || data !== 32'd10)
            fail($sformatf("pipelined read of FFT_SIZE gave 0x%08h", data));
        3:
          if (response !== ERROR)
            fail("pipelined out-of-range write answered OKAY");
        4:
          if (response !== OKAY || data !== 32'd10)
            fail($sformatf("FFT_SIZE 0x%08h after a refused write", data));
        6:
          if (response !== OKAY || data !== 32'h0123)
            fail($sformatf("LTF_START 0x%08h after a write to another slave", data));
        default: ;
      endcase
    end
    u_ahb.pipeline = 1'b0;
    check_reg(EQ_GAIN, 32'h0100, "after pipelined writes");

    step("store writes and reads");
    foreach (store_words[k])
      for (int lane = 0; lane < 8; lane++)
        reg_write(STORE + 16'(store_words[k] * 32 + lane * 4), store_pattern(store_words[k], lane));
    foreach (store_words[k]) begin
      read_store_word(store_words[k], word);
      for (int lane = 0; lane < 8; lane++)
        if (word[32 * lane +: 32] !== store_pattern(store_words[k], lane))
          fail($sformatf("store word %0d lane %0d reads 0x%08h", store_words[k], lane, word[32 * lane +: 32]));
    end
    reg_write(STORE + 16'(2 * 32 + 5 * 4), 32'hCAFE_F00D);
    read_store_word(2, word);
    for (int lane = 0; lane < 8; lane++)
      if (word[32 * lane +: 32] !== (lane == 5 ? 32'hCAFE_F00D : store_pattern(2, lane)))
        fail($sformatf("store word 2 lane %0d reads 0x%08h after a write to lane 5", lane, word[32 * lane +: 32]));

    step("interrupt and release with nothing pending");
    reg_write(IRQ_ENABLE, 32'h3F);
    reg_write(IRQ_STATUS, 32'h3F);
    check_irq_state("nothing pending");
    reg_write(COMMAND, 32'h1);
    check_reg(STATUS, 32'h0, "after COMMAND.release with nothing held");
    u_ahb.register_limit = 0;

    // A measurement with the store held and the result stalled
    load_case(SMALL_CASE, ok);
    if (!ok)
      return;
    step("configure with hold_store, capture slowly, stall the summary");
    apply_case_writes();
    reg_write(IRQ_ENABLE, 32'h01);
    reg_write(CTRL, 32'h3);
    u_sink.ready_stall(3000);
    u_source.gap_percent = 60;
    begin
      int first;
      int last;
      packet_range(0, first, last);
      expect_case_packet(0);
      push_case_beats(first, last);
    end

    wait_status(32'h2, 32'h2, 400, "capture starts");
    step("configuration and store writes while capturing");
    reg_write(FFT_SIZE, case_value(FFT_SIZE, 12), ERROR);
    reg_write(PILOT, 32'h0, ERROR);
    reg_write(STORE, 32'h0, ERROR);
    reg_write(IRQ_ENABLE, 32'h01);
    reg_write(CTRL, 32'h3);
    reg_read(STATUS, data);
    if (data[3:0] !== 4'b1011)
      fail($sformatf("STATUS 0x%08h while capturing", data));

    step("CTRL.enable cleared in mid-packet");
    reg_write(CTRL, 32'h2);
    beats_before = u_source.accepted;
    repeat (300) @(posedge clk);
    if (u_source.accepted != beats_before)
      fail($sformatf("%0d beats taken with CTRL.enable clear", u_source.accepted - beats_before));
    reg_read(STATUS, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS 0x%08h with the packet stalled", data));
    reg_write(CTRL, 32'h3);

    wait_status(32'h3, 32'h1, 20000, "measurement after capture");
    step("configuration and store writes while measuring");
    reg_write(SYMBOL_COUNT, 32'd1, ERROR);
    reg_write(STORE + 16'h20, 32'h0, ERROR);
    reg_read(STORE + 16'h20, data);
    reg_read(PILOT, data);
    while (u_sink.wait_cycles < 200 && summaries_checked == 0)
      @(posedge clk);
    step("configuration writes while the summary is stalled");
    reg_write(PASS_CONFIG, 32'd1, ERROR);
    reg_read(STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h while the summary waits", data));
    wait_summaries(1, case_cycle_limit(), "stalled summary");
    if (u_sink.longest_wait < 2900)
      fail($sformatf("result stall lasted only %0d cycles", u_sink.longest_wait));

    step("store held after the summary");
    wait_status(32'h7, 32'h4, 20, "summary left");
    reg_read(STATUS, data);
    if (data[14:12] !== last_summary[0][26:24] || data[11:8] !== last_summary[2][27:24])
      fail($sformatf("STATUS 0x%08h: passes or exponent differ from the summary", data));
    check_irq_state("summary sent");
    check_reg(PACKET_COUNT, 32'h1, "after one summary");
    check_reg(LAST_OFFSET, last_summary[1][63:32], "after one summary");
    repeat (300) @(posedge clk);
    check_store(SMALL_CASE);
    foreach (store_words[k]) begin
      if (store_words[k] < (1 << case_log2n) / 4)
        continue;
      read_store_word(store_words[k], word);
      for (int lane = 0; lane < 8; lane++)
        if (word[32 * lane +: 32] !== store_pattern(store_words[k], lane))
          fail($sformatf("store word %0d, beyond N/4, changed by a measurement", store_words[k]));
    end
    reg_write(FFT_SIZE, case_value(FFT_SIZE, 12));
    reg_write(CTRL, 32'h1);
    check_reg(STATUS, 32'h4, "hold_store cleared, store still held", 32'h7);
    release_store();
    wait_status(32'h4, 32'h0, 20, "release");
    reg_write(IRQ_STATUS, 32'h1);
    check_irq_state("summary sent cleared");
    reg_write(COMMAND, 32'h1);

    step("second packet without hold_store, store reads while measuring");
    u_sink.ready_random();
    u_source.gap_percent = 0;
    begin
      int first;
      int last;
      int reads;
      packet_range(0, first, last);
      expect_case_packet(0);
      push_case_beats(first, last);
      u_source.wait_sent();
      reads = 0;
      while (summaries_checked < 2) begin
        reg_read(STORE + 16'((reads % 64) * 32 + (reads / 64 % 8) * 4), data);
        reads++;
      end
      step($sformatf("%0d store reads while measuring", reads));
    end
    check_reg(PACKET_COUNT, 32'h2, "after two summaries");
    reg_write(IRQ_ENABLE, 32'h0);
    check_irq_state("all disabled");
    reg_write(IRQ_ENABLE, 32'h1);
    check_irq_state("summary sent enabled");
    reg_write(IRQ_STATUS, 32'h3E);
    check_irq_state("other bits cleared");
    reg_write(IRQ_STATUS, 32'h1);
    check_irq_state("summary sent cleared");

    step("short packet");
    reg_write(IRQ_ENABLE, 32'h21);
    push_packet(5);
    expect_short(5, 1'b0, case_log2n, "short packet");
    wait_summaries(summaries_checked + 1, 100000, "short packet");
    check_irq_state("short packet");
    check_quiet(500, "ahb");
  endtask

  function automatic logic [31:0] store_pattern(int word, int lane);
    return 32'h5A00_0000 ^ 32'(word << 8) ^ 32'(lane << 4) ^ 32'(lane);
  endfunction

  task automatic run_reset_core();
    bit ok;
    int first;
    int last;
    int seq;
    logic response;
    logic [31:0] data;
    bit cut;
    realtime rise;
    power_up();
    load_case(SMALL_CASE, ok);
    if (!ok)
      return;
    apply_case_writes();
    packet_range(0, first, last);

    step("core reset in mid-capture");
    push_case_beats(first, last);
    while (u_source.accepted < longint'((last - first) / 2))
      @(posedge clk);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    u_source.flush();
    repeat (8) @(posedge clk);
    reg_read(ID, data, ERROR);

    step("capture beat and AHB write in the first cycle after the reset");
    push_case_beats(first, last);
    @(negedge hclk);
    seq = u_ahb.post(1'b1, CTRL, 32'h1);
    @(posedge hclk);
    #0.1;
    rst_n = 1'b1;
    rise = $realtime;
    u_ahb.wait_done(seq, response, data, cut);
    if (response !== ERROR)
      fail("write in the first cycle after a core reset answered OKAY");
    wait_core_aligned(rise, "after a core reset in mid-capture");
    check_reset_values("after a core reset");
    apply_case_writes();
    expect_case_packet(0);
    wait_summaries(summaries_checked + 1, case_cycle_limit(), "packet after a core reset");

    step("core reset during an AHB write and an AHB read");
    reg_write(CTRL, 32'h0);
    seq = u_ahb.post(1'b1, FFT_SIZE, 32'd9);
    @(posedge hclk iff u_ahb.dut_phase);
    #0.1;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    rise = $realtime;
    u_ahb.wait_done(seq, response, data, cut);
    if (response !== ERROR)
      fail("write cut off by a core reset answered OKAY");
    wait_core_aligned(rise, "after a core reset during a write");
    check_reg(FFT_SIZE, 32'd12, "write cut off by a core reset");
    seq = u_ahb.post(1'b0, ID, 32'h0);
    @(posedge hclk iff u_ahb.dut_phase);
    #0.1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    rise = $realtime;
    u_ahb.wait_done(seq, response, data, cut);
    if (response !== ERROR)
      fail("read cut off by a core reset answered OKAY");
    wait_core_aligned(rise, "after a core reset during a read");
    check_reg(FFT_SIZE, 32'd12, "after a core reset during a read");

    step("core reset with cap_valid low in mid-packet");
    apply_case_writes();
    push_case_beats(first, first + (last - first) / 3);
    u_source.wait_sent();
    repeat (50) @(posedge clk);
    core_reset_aligned(4, "after a core reset with cap_valid low");
    apply_case_writes();
    stream_case_packet(0, "packet after a reset with cap_valid low");
    check_reg(PACKET_COUNT, 32'h1, "one packet since the reset");

    step("core reset while a summary waits");
    u_sink.ready_stall(1000000);
    expect_case_packet(0);
    push_case_beats(first, last);
    while (u_sink.wait_cycles < 50)
      @(posedge clk);
    core_reset_aligned(5, "after a core reset with the summary waiting");
    u_sink.ready_always();
    check_quiet(2000, "after a reset with the summary waiting");
    apply_case_writes();
    stream_case_packet(0, "packet after a reset with the summary waiting");

    step("core reset while measuring");
    expect_case_packet(0);
    push_case_beats(first, last);
    u_source.wait_sent();
    repeat (1000) @(posedge clk);
    if (summaries_checked != 3)
      fail("the measurement ended before the reset");
    core_reset_aligned(3, "after a core reset while measuring");
    check_reg(STATUS, 32'h0, "after a core reset while measuring");
    apply_case_writes();
    stream_case_packet(0, "packet after a reset while measuring");
    check_reg(PACKET_COUNT, 32'h1, "one packet since the reset");
    sweep_core_reset();
    check_quiet(1000, "reset_core");
  endtask

  // Core reset over the store writes of an LTF sweep

  // Two 256-point packets hold only an LTF, an impulse at sample 0, so every tone's estimate is 160
  // (probe) or 240 (check packet). Tones have role +1 when even and -1 when odd, DC is null, and the
  // pilot and user-start bits of pair 2s + 1 carry bits 3:0 of s, which a 1x LTF does not read.
  // Lane 4 of word s then holds those roles and one coefficient, so it tells which packet wrote the
  // word last and that no other word's record landed there.
  localparam int SWEEP_POINTS = 256;
  localparam int SWEEP_WORDS = SWEEP_POINTS / 4;
  localparam int PROBE_IMPULSE = 1280;
  localparam int CHECK_IMPULSE = 1920;

  logic [31:0] probe_lanes [SWEEP_WORDS];
  logic [31:0] check_lanes [SWEEP_WORDS];

  function automatic logic [31:0] sweep_roles(int word, int pair);
    if (pair == 0)
      return word == 0 ? 32'h10 : 32'h11;
    return {24'h0, 2'(word >> 2), 2'b11, 2'(word), 2'b11};
  endfunction

  function automatic void push_impulse_packet(int impulse);
    logic [37:0] beat;
    for (int n = 0; n < SWEEP_POINTS; n++) begin
      beat = '0;
      if (n == 0)
        beat[17:0] = 18'(impulse);
      beat[36] = n == 0;
      beat[37] = n == SWEEP_POINTS - 1;
      u_source.push(beat);
    end
  endfunction

  // Measure one impulse packet whole and compare every summary word
  task automatic measure_impulse_packet(int impulse, string what);
    logic [63:0] expected [0:10];
    int flat;
    int target;
    flat = (impulse / 8) * (impulse / 8) / 256;
    foreach (expected[w])
      expected[w] = '0;
    expected[0][63:48] = 16'(expect_pushed);
    expected[0][32 + FLAG_CONVERGED] = 1'b1;
    expected[0][31:28] = 4'd8;
    expected[0][27:24] = 4'd1;
    expected[0][13:0] = 14'(SWEEP_POINTS);
    expected[4] = 64'(SWEEP_POINTS - 1);
    expected[9] = {32'(flat), 32'(flat)};
    expected[10] = 64'(flat * (SWEEP_POINTS - 1));
    reg_write(FFT_SIZE, 32'd8);
    enable_capture(1'b0);
    target = summaries_checked + 1;
    expect_derived(expected, what);
    push_impulse_packet(impulse);
    wait_summaries(target, 20000, what);
    for (int w = 0; w < 11; w++)
      if (last_summary[w] !== expected[w])
        fail($sformatf("%s: summary word %0d is 0x%016h, expected exactly 0x%016h", what, w, last_summary[w],
                       expected[w]));
  endtask

  // Reset the core a number of cycles after the probe's end beat, check what the reset leaves, and
  // count the words from first_word to last_word that the probe's sweep wrote
  task automatic probe_core_reset(int delay, int first_word, int last_word, output int written);
    string what;
    longint words_before;
    realtime rise;
    logic [31:0] data;
    what = $sformatf("core reset %0d cycles after the probe's end beat", delay);
    words_before = u_sink.words_taken;
    push_impulse_packet(PROBE_IMPULSE);
    @(posedge clk iff (cap_valid && cap_ready && cap_eop));
    repeat (delay) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    rise = $realtime;
    wait_core_aligned(rise, what);

    // Registers, ports and the result stream
    if (cap_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("%s: cap_ready %b, res_valid %b", what, cap_ready, res_valid));
    if (u_sink.words_taken != words_before)
      fail($sformatf("%s: %0d result words", what, u_sink.words_taken - words_before));
    check_reg(STATUS, 32'h0, what);
    check_reg(CTRL, 32'h0, what);
    check_reg(FFT_SIZE, 32'd12, what);
    check_reg(PACKET_COUNT, 32'h0, what);
    check_reg(IRQ_STATUS, 32'h0, what);

    // Words the sweep wrote come first, and each holds one packet's record whole
    written = first_word;
    for (int s = first_word; s <= last_word; s++) begin
      reg_read(STORE + 16'(s * 32 + 16), data);
      if (data === probe_lanes[s] && written == s)
        written = s + 1;
      else if (data !== check_lanes[s])
        fail($sformatf("%s: store word %0d lane 4 reads 0x%08h with %0d words written before it (probe 0x%08h, check 0x%08h)",
                       what, s, data, written, probe_lanes[s], check_lanes[s]));
    end
  endtask

  // Read lane 4 of every word after a whole measurement
  task automatic read_sweep_lanes(output logic [31:0] lanes [SWEEP_WORDS]);
    for (int s = 0; s < SWEEP_WORDS; s++)
      reg_read(STORE + 16'(s * 32 + 16), lanes[s]);
  endtask

  task automatic sweep_core_reset();
    int delay;
    int low;
    int high;
    int written;
    int previous;
    int probes;
    u_source.gap_percent = 0;
    u_sink.ready_always();
    core_reset_aligned(4, "before the store write sweep");

    step("core reset sweep: roles, then each packet whole");
    for (int s = 0; s < SWEEP_WORDS; s++) begin
      reg_write(STORE + 16'(s * 32), sweep_roles(s, 0));
      reg_write(STORE + 16'(s * 32 + 16), sweep_roles(s, 1));
    end
    measure_impulse_packet(PROBE_IMPULSE, "probe packet whole");
    read_sweep_lanes(probe_lanes);
    measure_impulse_packet(CHECK_IMPULSE, "check packet whole");
    read_sweep_lanes(check_lanes);
    for (int s = 0; s < SWEEP_WORDS; s++)
      if (probe_lanes[s][7:0] !== sweep_roles(s, 1) || check_lanes[s][7:0] !== sweep_roles(s, 1) ||
          probe_lanes[s] === check_lanes[s])
        fail($sformatf("core reset sweep: store word %0d lane 4 reads 0x%08h after the probe, 0x%08h after the check packet",
                       s, probe_lanes[s], check_lanes[s]));

    // Find the cycle of the first store write, in steps of 128 and then by halves
    delay = 0;
    written = 0;
    probes = 0;
    while (written == 0 && delay < 8192) begin
      probe_core_reset(delay, 0, 0, written);
      measure_impulse_packet(CHECK_IMPULSE, "check packet after a reset");
      probes++;
      if (written == 0)
        delay += 128;
    end
    if (written == 0) begin
      fail("core reset sweep: no store write within 8,192 cycles of the probe's end beat");
      return;
    end
    low = delay - 128;
    high = delay;
    while (high - low > 1) begin
      delay = (low + high) / 2;
      probe_core_reset(delay, 0, 0, written);
      measure_impulse_packet(CHECK_IMPULSE, "check packet after a reset");
      probes++;
      if (written == 0)
        low = delay;
      else
        high = delay;
    end
    step($sformatf("core reset sweep: first store write seen with the reset %0d cycles after the end beat", high));

    // One reset a cycle until the last word is written, reading every word each 16th time
    previous = 0;
    delay = low;
    while (previous < SWEEP_WORDS && delay < low + 4 * SWEEP_WORDS + 64) begin
      if ((delay - low) % 16 == 0)
        probe_core_reset(delay, 0, SWEEP_WORDS - 1, written);
      else
        probe_core_reset(delay, previous > 0 ? previous - 1 : 0, previous + 2 < SWEEP_WORDS ? previous + 2 :
                         SWEEP_WORDS - 1, written);
      if (written < previous || written > previous + 1)
        fail($sformatf("core reset sweep: %0d words written with the reset %0d cycles after the end beat, %0d a cycle earlier",
                       written, delay, previous));
      measure_impulse_packet(CHECK_IMPULSE, "check packet after a reset");
      probes++;
      previous = written;
      delay++;
    end
    if (previous < SWEEP_WORDS)
      fail($sformatf("core reset sweep: %0d of %0d words written with the reset %0d cycles after the end beat",
                     previous, SWEEP_WORDS, delay - 1));
    step($sformatf("core reset sweep: %0d resets, one a cycle from %0d to %0d cycles after the end beat", probes,
                   low, delay - 1));
  endtask

  // Short core reset at fixed phases: clk rises at whole ns and hclk at 2.05 ns plus multiples
  // of 2 ns, and rst_n is low from 0.5 to 3.5 ns after a multiple of 2 ns
  task automatic phased_core_reset(output realtime rise);
    longint now_ps;
    do begin
      @(posedge clk);
      now_ps = longint'($realtime * 1000.0);
    end while (now_ps % 2000 != 0);
    #0.5;
    rst_n = 1'b0;
    #3.0;
    rst_n = 1'b1;
    rise = $realtime;
  endtask

  task automatic run_reset_fabric();
    bit ok;
    int first;
    int last;
    int cut_seq;
    int first_seq;
    logic response;
    logic [31:0] data;
    bit cut;
    realtime rise;
    power_up();
    load_case(SMALL_CASE, ok);
    if (!ok)
      return;
    apply_case_writes();
    reg_write(IRQ_ENABLE, 32'h01);
    packet_range(0, first, last);

    step("fabric reset during an AHB write while measuring, write in the first cycle after");
    expect_case_packet(0);
    push_case_beats(first, last);
    u_source.wait_sent();
    irq_writes_pending++;
    cut_seq = u_ahb.post(1'b1, IRQ_ENABLE, 32'h21);
    @(posedge hclk iff u_ahb.dut_phase);
    first_seq = u_ahb.post(1'b1, IRQ_ENABLE, 32'h03);
    u_ahb.reset_bus(3, 1'b1);
    u_ahb.wait_done(cut_seq, response, data, cut);
    if (!cut)
      fail("the write meant to be cut off by the fabric reset completed first");
    u_ahb.wait_done(first_seq, response, data, cut);
    if (cut || response !== OKAY)
      fail("write in the first cycle after hresetn rose was refused");
    else if (u_ahb.last_phase > 32)
      fail($sformatf("write in the first cycle after hresetn rose took %0d cycles", u_ahb.last_phase));
    note_write(IRQ_ENABLE, 32'h03);
    irq_writes_pending--;
    check_reg(IRQ_ENABLE, 32'h03, "written in the first cycle after a fabric reset");

    step("fabric reset during a store read while measuring, read in the first cycle after");
    for (int k = 0; k < 4; k++) begin
      cut_seq = u_ahb.post(1'b0, STORE + 16'(k * 40), 32'h0);
      @(posedge hclk iff u_ahb.dut_phase);
      repeat (k) @(posedge hclk);
      first_seq = u_ahb.post(1'b0, ID, 32'h0);
      u_ahb.reset_bus(2, 1'b1);
      u_ahb.wait_done(cut_seq, response, data, cut);
      u_ahb.wait_done(first_seq, response, data, cut);
      if (cut || response !== OKAY || data !== ID_VALUE)
        fail($sformatf("read of ID after a fabric reset cut off a store read gave %s 0x%08h",
                       response_name(response), data));
    end
    check_case_config("after a fabric reset");
    check_reg(CTRL, 32'h1, "after a fabric reset");
    wait_summaries(1, case_cycle_limit(), "measurement across a fabric reset");
    check_irq_state("summary sent across a fabric reset");
    check_reg(PACKET_COUNT, 32'h1, "after a fabric reset");

    for (int parity = 0; parity < 2; parity++) begin
      step(parity == 0 ? "short core reset after an odd number of transfers" :
                         "short core reset after an even number of transfers");
      u_ahb.reset_bus(2);
      if (parity == 1)
        reg_read(ID, data);
      reg_write(FFT_SIZE, 32'd9);
      repeat (20) @(posedge hclk);
      phased_core_reset(rise);
      wait_core_aligned(rise, "after a short core reset");
      check_reset_values("after a short core reset");
    end

    step("core and fabric reset together, transfer in the first cycle after hresetn rises");
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    first_seq = u_ahb.post(1'b1, FFT_SIZE, 32'd10);
    u_ahb.reset_bus(3, 1'b1);
    u_ahb.wait_done(first_seq, response, data, cut);
    if (cut || response !== ERROR)
      fail("write with the core in reset, in the first cycle after hresetn rose, was not refused");
    repeat (2) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    rise = $realtime;
    while ($realtime < rise + 32.0 * hclk_period)
      @(posedge hclk);
    check_reset_values("32 hclk cycles after both resets");

    apply_case_writes();
    reg_write(IRQ_ENABLE, 32'h01);
    for (int parity = 0; parity < 2; parity++) begin
      step(parity == 0 ? "fabric reset after a clearing write, odd number of transfers" :
                         "fabric reset after a clearing write, even number of transfers");
      stream_case_packet(0, "packet before a clearing write");
      if (parity == 1)
        reg_read(ID, data);
      reg_write(IRQ_STATUS, 32'h1);
      stream_case_packet(0, "packet after a clearing write");
      repeat (20) @(posedge hclk);
      u_ahb.reset_bus(3);
      check_irq_state("after a fabric reset");
      check_case_config("after a fabric reset");
      reg_write(IRQ_STATUS, 32'h1);
      check_irq_state("cleared");
    end
    check_reg(PACKET_COUNT, 32'h4, "four packets since the core reset");
    sweep_fabric_reset();
    check_quiet(1000, "reset_fabric");
  endtask

  // Fabric reset over an AHB store read

  // One word of the store holds a pattern. A read of its lane 3 is cut off by a fabric reset at
  // every cycle of its data phase, and the transfer in the first cycle after hresetn rises writes
  // or reads lane 6 of the same word, where the core may still be finishing the cut-off read.
  localparam int FABRIC_SWEEP_WORD = 5;
  localparam int FABRIC_BUSY_WORD = 100;
  localparam int FABRIC_BUSY_SAMPLES = 12288;

  task automatic sweep_fabric_reset();
    logic [15:0] word_address;
    logic [31:0] lane_value [8];
    logic [31:0] data;
    logic response;
    bit cut;
    int cut_seq;
    int next_seq;
    int length;
    int cut_off;
    int target;
    int busy_resets;
    logic [31:0] irq_enable_value;
    string what;
    irq_enable_value = {26'h0, irq_enable_shadow};
    word_address = STORE + 16'(FABRIC_SWEEP_WORD * 32);
    step("fabric reset sweep: one reset a cycle over a store read");
    for (int lane = 0; lane < 8; lane++) begin
      lane_value[lane] = store_pattern(FABRIC_SWEEP_WORD, lane) ^ 32'h0F0F_0000;
      reg_write(word_address + 16'(4 * lane), lane_value[lane]);
    end

    // Length of the read's data phase, with no reset
    reg_read(word_address + 16'd12, data);
    length = u_ahb.last_phase;
    if (data !== lane_value[3])
      fail($sformatf("fabric reset sweep: lane 3 reads 0x%08h, expected 0x%08h", data, lane_value[3]));

    // Hold hresetn low for one cycle and then for two
    cut_off = 0;
    for (int step_count = 0; step_count < 2 * (length + 1); step_count++) begin
      bit next_write;
      int cycle;
      int width;
      cycle = step_count % (length + 1);
      width = 1 + step_count / (length + 1);
      what = $sformatf("fabric reset of width %0d, %0d cycles into a store read", width, cycle);
      next_write = cycle % 2 == 0;
      cut_seq = u_ahb.post(1'b0, word_address + 16'd12, 32'h0);
      @(posedge hclk iff u_ahb.dut_phase);
      repeat (cycle) @(posedge hclk);
      if (next_write)
        lane_value[6] = 32'hC0DE_0000 | 32'(cycle);
      next_seq = u_ahb.post(next_write, word_address + 16'd24, lane_value[6]);
      u_ahb.reset_bus(width, 1'b1);

      // The cut-off read is dropped, or it completed before the reset with its own data
      u_ahb.wait_done(cut_seq, response, data, cut);
      if (cut)
        cut_off++;
      else if (response !== OKAY || data !== lane_value[3])
        fail($sformatf("%s: the read completed with %s 0x%08h", what, response_name(response), data));

      // The transfer in the first cycle after the reset is performed once, with its own data
      u_ahb.wait_done(next_seq, response, data, cut);
      if (cut || response !== OKAY)
        fail($sformatf("%s: the %s in the first cycle after hresetn rose was refused", what,
                       next_write ? "write" : "read"));
      else if (!next_write && data !== lane_value[6])
        fail($sformatf("%s: lane 6 read in the first cycle after hresetn rose gave 0x%08h, expected 0x%08h", what,
                       data, lane_value[6]));
      if (cycle % 8 == 7 || cycle == length) begin
        for (int lane = 0; lane < 8; lane++)
          check_reg(word_address + 16'(4 * lane), lane_value[lane], what);
      end else begin
        check_reg(word_address + 16'd12, lane_value[3], what);
        check_reg(word_address + 16'd24, lane_value[6], what);
      end
      check_reg(IRQ_ENABLE, {26'h0, irq_enable_shadow}, what);
    end
    if (cut_off == 0)
      fail("fabric reset sweep: no store read was cut off");
    step($sformatf("fabric reset sweep: %0d resets over a data phase of %0d cycles, %0d reads cut off",
                   2 * (length + 1), length, cut_off));

    // While measuring, the per-tone unit reads 32 pilots in a row before each data symbol, so some
    // reads wait for the store long after the reset. Configuration and store writes are refused
    // then, so the transfer after each reset reads a word beyond N/4 or writes IRQ_ENABLE.
    step("fabric reset sweep: store reads while a packet of 47 symbols and 32 pilots is measured");
    word_address = STORE + 16'(FABRIC_BUSY_WORD * 32);
    for (int lane = 0; lane < 8; lane++) begin
      lane_value[lane] = store_pattern(FABRIC_BUSY_WORD, lane) ^ 32'h00F0_F000;
      reg_write(word_address + 16'(4 * lane), lane_value[lane]);
    end
    reg_write(FFT_SIZE, 32'd8);
    reg_write(LTF_START, 32'd0);
    reg_write(LTF_MODE, 32'd0);
    reg_write(DATA_START, 32'd256);
    reg_write(SYMBOL_STRIDE, 32'd256);
    reg_write(SYMBOL_COUNT, 32'd47);
    reg_write(PILOT_COUNT, 32'd32);
    reg_write(PASS_CONFIG, 32'd1);
    begin
      logic [63:0] header;
      header = '0;
      header[63:48] = 16'(expect_pushed);
      header[31:28] = 4'd8;
      header[27:24] = 4'd1;
      header[23:16] = 8'd47;
      header[13:0] = 14'(FABRIC_BUSY_SAMPLES);
      for (int w = 0; w < 11; w++)
        expect_words.push_back(w == 0 ? header : 64'h0);
      expect_mask.push_back(64'hFFFF_002F_FFFF_3FFF);
      expect_tag.push_back("silent packet measured across fabric resets");
      expect_pushed++;
    end
    target = summaries_checked + 1;
    for (int n = 0; n < FABRIC_BUSY_SAMPLES; n++)
      u_source.push({n == FABRIC_BUSY_SAMPLES - 1, n == 0, 36'h0});
    wait_status(32'h3, 32'h1, 20000, "silent packet captured");

    busy_resets = 0;
    while (summaries_checked < target && busy_resets < 4000) begin
      bit next_write;
      int cycle;
      cycle = busy_resets % 24;
      what = $sformatf("fabric reset %0d cycles into a store read while measuring", cycle);
      next_write = busy_resets % 2 == 1;
      cut_seq = u_ahb.post(1'b0, word_address + 16'd12, 32'h0);
      @(posedge hclk iff u_ahb.dut_phase);
      repeat (cycle) @(posedge hclk);
      if (next_write) begin
        irq_enable_value = irq_enable_value == 32'h01 ? 32'h03 : 32'h01;
        irq_writes_pending++;
        next_seq = u_ahb.post(1'b1, IRQ_ENABLE, irq_enable_value);
      end else begin
        next_seq = u_ahb.post(1'b0, word_address + 16'd24, 32'h0);
      end
      u_ahb.reset_bus(2, 1'b1);
      u_ahb.wait_done(cut_seq, response, data, cut);
      if (!cut && (response !== OKAY || data !== lane_value[3]))
        fail($sformatf("%s: the read completed with %s 0x%08h", what, response_name(response), data));
      u_ahb.wait_done(next_seq, response, data, cut);
      if (next_write) begin
        if (!cut && response === OKAY)
          note_write(IRQ_ENABLE, irq_enable_value);
        irq_writes_pending--;
      end
      if (cut || response !== OKAY)
        fail($sformatf("%s: the %s in the first cycle after hresetn rose was refused", what,
                       next_write ? "write" : "read"));
      else if (!next_write && data !== lane_value[6])
        fail($sformatf("%s: lane 6 read in the first cycle after hresetn rose gave 0x%08h, expected 0x%08h", what,
                       data, lane_value[6]));
      else if (next_write)
        check_reg(IRQ_ENABLE, irq_enable_value, what);
      busy_resets++;
    end
    wait_summaries(target, case_cycle_limit(), "silent packet measured across fabric resets");
    for (int lane = 0; lane < 8; lane++)
      check_reg(word_address + 16'(4 * lane), lane_value[lane], "after the fabric resets while measuring");
    step($sformatf("fabric reset sweep: %0d resets while measuring", busy_resets));
  endtask

  // Verdict

  function automatic void finish_run();
    int total;
    total = failures + u_ahb.failures + u_source.failures + u_sink.failures;
    $display("potomac_tb: %s: %0d AHB transfers (%0d ERROR, longest data phase %0d cycles), %0d beats,",
             test_name, u_ahb.dut_transfers, u_ahb.dut_errors, u_ahb.longest_phase, u_source.accepted);
    $display("potomac_tb: %s: %0d result words, %0d summaries, %0.0f ns simulated", test_name,
             u_sink.words_taken, summaries_checked, $realtime);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", total, test_name);
      foreach (reasons[k])
        $display("  %s", reasons[k]);
      foreach (u_ahb.reasons[k])
        $display("  ahb: %s", u_ahb.reasons[k]);
      foreach (u_source.reasons[k])
        $display("  capture: %s", u_source.reasons[k]);
      foreach (u_sink.reasons[k])
        $display("  result: %s", u_sink.reasons[k]);
    end
  endfunction

  function automatic real watchdog_ns(string name);
    case (name)
      "workload": return 4.0e6;
      "floor", "sizes", "ltf2x", "impair", "overflow", "malformed", "reset_core": return 2.0e6;
      default: return 1.0e6;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    if (test_name == "reset_fabric")
      hclk_phase = 0.05;
    else if (test_name == "reset_core")
      hclk_phase = 0.7;
    clocks_set = 1'b1;
    $display("potomac_tb: run %s, clk %0.3f ns, hclk %0.3f ns rising from %0.2f ns", test_name, clk_period,
             hclk_period, hclk_phase + hclk_period);
    case (test_name)
      "workload":     run_workload();
      "floor":        run_floor();
      "sizes":        run_sizes();
      "orders":       run_orders();
      "ltf2x":        run_ltf2x();
      "impair":       run_impair();
      "overflow":     run_overflow();
      "ahb":          run_ahb();
      "malformed":    run_malformed();
      "reset_core":   run_reset_core();
      "reset_fabric": run_reset_fabric();
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
    $finish;
  end

  // Watchdog
  initial begin
    wait (clocks_set);
    #(watchdog_ns(test_name));
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns(test_name)));
    finish_run();
    $finish;
  end

endmodule
