`timescale 1ns/1ps

// Brisling-RXIC top-level self-checking testbench
module brx_tb;

  import brx_pkg::*;

  // record limits
  localparam int MAX_SAMPLES = 262144;
  localparam int MAX_RESIDUALS = 262144;
  localparam int MAX_APB = 4096;
  localparam int MAX_RESETS = 1024;
  localparam int PARAM_WORDS = 24;
  localparam int MAX_CLOCK_CHANGES = 64;
  localparam int CHANGES_PER_CLOCK = 8;
  localparam logic [31:0] CASE_MAGIC = 32'hB5C0_0001;

  // bench timing
  localparam longint DRIVE_DELAY_PS = 100;
  // The longest access (a weight access behind a drain) takes under 20 pclk cycles.
  localparam int APB_TIMEOUT_CYCLES = 200;
  localparam longint WATCHDOG_MIN_NS = 2000;

  // A residual only counts towards cycles_per_residual once its lane has been
  // valid for 12 beats. That is longer than a sample can take from the lane to
  // the residual port (7 entries in the FIFO, synchronizer, beat and pop to port),
  // so every residual in the window comes from a sample of the same stretch.
  localparam int STRETCH_LAG_CYCLES = 96;

  // clock index
  localparam int CLK_CORE = 0;
  localparam int CLK_RX0 = 1;
  localparam int CLK_TX = 5;
  localparam int CLK_PCLK = 6;
  localparam int CLK_SCAN = 7;
  localparam int N_CLOCKS = 8;

  // design ports
  wire                     core_clk;
  logic                    core_rst_n;
  wire  [N_CHAIN-1:0]      rx_clk;
  logic [N_CHAIN-1:0]      rx_rst_n;
  logic [31:0]             rx_data [N_CHAIN];
  logic [N_CHAIN-1:0]      rx_valid;
  wire  [31:0]             res_data [N_CHAIN];
  wire  [N_CHAIN-1:0]      res_valid;
  wire                     tx_clk;
  logic                    tx_rst_n;
  logic [31:0]             tx_data;
  logic                    tx_valid;
  wire                     pclk;
  logic                    apb_presetn;
  logic                    apb_psel;
  logic                    apb_penable;
  logic                    apb_pwrite;
  logic [11:0]             apb_paddr;
  logic [31:0]             apb_pwdata;
  logic [3:0]              apb_pstrb;
  logic [2:0]              apb_pprot;
  wire  [31:0]             apb_prdata;
  wire                     apb_pready;
  wire                     apb_pslverr;
  wire                     scan_clk;
  logic                    scan_mode;
  logic                    scan_en;
  logic [NS-1:0]           scan_in;
  wire  [NS-1:0]           scan_out;

  brisling_rxic dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_data0    (rx_data[0]),
    .rx_valid0   (rx_valid[0]),
    .res_data0   (res_data[0]),
    .res_valid0  (res_valid[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_data1    (rx_data[1]),
    .rx_valid1   (rx_valid[1]),
    .res_data1   (res_data[1]),
    .res_valid1  (res_valid[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_data2    (rx_data[2]),
    .rx_valid2   (rx_valid[2]),
    .res_data2   (res_data[2]),
    .res_valid2  (res_valid[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst_n3   (rx_rst_n[3]),
    .rx_data3    (rx_data[3]),
    .rx_valid3   (rx_valid[3]),
    .res_data3   (res_data[3]),
    .res_valid3  (res_valid[3]),
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_rst_n),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .pclk        (pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case records
  logic [31:0]  params        [PARAM_WORDS];
  logic [32:0]  rx_record     [N_CHAIN * MAX_SAMPLES];
  logic [32:0]  tx_record     [MAX_SAMPLES];
  logic [31:0]  res_record    [N_CHAIN * MAX_RESIDUALS];
  logic [127:0] apb_record    [MAX_APB];
  logic [63:0]  reset_record  [MAX_RESETS];
  logic [95:0]  clock_record  [MAX_CLOCK_CHANGES];

  string  run_name = "";
  string  cases_root = "";
  string  case_dir = "";
  int     max_errors = 1;
  int     error_count = 0;
  string  first_error = "";
  bit     finished = 1'b0;

  longint core_period_ps = 0;
  longint end_ps = 0;
  int     res_expected [N_CHAIN];
  int     apb_count = 0;
  int     reset_count = 0;
  int     sample_count = 0;
  int     clock_change_count = 0;

  bit     loaded = 1'b0;
  bit     clocks_run = 1'b0;
  bit     core_released = 1'b0;
  bit     apb_done = 1'b0;
  int     apb_index = 0;
  longint clock_first_ps [N_CLOCKS];
  longint clock_period_fs [N_CLOCKS];
  int     clock_changes [N_CLOCKS];
  logic [CHANGES_PER_CLOCK-1:0][63:0] clock_change_ps [N_CLOCKS];
  logic [CHANGES_PER_CLOCK-1:0][63:0] clock_change_fs [N_CLOCKS];

  int     lane_edge [N_CHAIN];
  int     tx_edge = 0;
  longint core_edge = 0;
  int     res_seen [N_CHAIN];
  bit     stretch_on [N_CHAIN];
  longint stretch_start_ps [N_CHAIN];
  bit     stretch_has_residual [N_CHAIN];
  longint stretch_last_edge [N_CHAIN];
  longint longest_gap = 0;
  bit     gap_measured = 1'b0;

  // clocks
  brx_tb_clock #(.CHANGES(CHANGES_PER_CLOCK)) u_core_clock (
    .run       (clocks_run),
    .first_ps  (clock_first_ps[CLK_CORE]),
    .period_fs (clock_period_fs[CLK_CORE]),
    .changes   (clock_changes[CLK_CORE]),
    .change_ps (clock_change_ps[CLK_CORE]),
    .change_fs (clock_change_fs[CLK_CORE]),
    .clk       (core_clk)
  );

  for (genvar c = 0; c < N_CHAIN; c++) begin : g_rx_clock
    brx_tb_clock #(.CHANGES(CHANGES_PER_CLOCK)) u_rx_clock (
      .run       (clocks_run),
      .first_ps  (clock_first_ps[CLK_RX0 + c]),
      .period_fs (clock_period_fs[CLK_RX0 + c]),
      .changes   (clock_changes[CLK_RX0 + c]),
      .change_ps (clock_change_ps[CLK_RX0 + c]),
      .change_fs (clock_change_fs[CLK_RX0 + c]),
      .clk       (rx_clk[c])
    );
  end

  brx_tb_clock #(.CHANGES(CHANGES_PER_CLOCK)) u_tx_clock (
    .run       (clocks_run),
    .first_ps  (clock_first_ps[CLK_TX]),
    .period_fs (clock_period_fs[CLK_TX]),
    .changes   (clock_changes[CLK_TX]),
    .change_ps (clock_change_ps[CLK_TX]),
    .change_fs (clock_change_fs[CLK_TX]),
    .clk       (tx_clk)
  );

  brx_tb_clock #(.CHANGES(CHANGES_PER_CLOCK)) u_pclk_clock (
    .run       (clocks_run),
    .first_ps  (clock_first_ps[CLK_PCLK]),
    .period_fs (clock_period_fs[CLK_PCLK]),
    .changes   (clock_changes[CLK_PCLK]),
    .change_ps (clock_change_ps[CLK_PCLK]),
    .change_fs (clock_change_fs[CLK_PCLK]),
    .clk       (pclk)
  );

  brx_tb_clock #(.CHANGES(CHANGES_PER_CLOCK)) u_scan_clock (
    .run       (clocks_run),
    .first_ps  (clock_first_ps[CLK_SCAN]),
    .period_fs (clock_period_fs[CLK_SCAN]),
    .changes   (clock_changes[CLK_SCAN]),
    .change_ps (clock_change_ps[CLK_SCAN]),
    .change_fs (clock_change_fs[CLK_SCAN]),
    .clk       (scan_clk)
  );

  // The clock that each domain sees, as the test clock muxes pass it. The case
  // changes scan_mode only while every clock is low.
  wire               core_clock_seen = scan_mode ? scan_clk : core_clk;
  wire [N_CHAIN-1:0] lane_clock_seen = scan_mode ? {N_CHAIN{scan_clk}} : rx_clk;
  wire               tx_clock_seen = scan_mode ? scan_clk : tx_clk;
  wire               apb_clock_seen = scan_mode ? scan_clk : pclk;

  // time and reporting
  // Inside an expression, $realtime is taken as an integer by Verilator 5.046 and
  // loses its picoseconds, so it is read into a real variable first.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  task automatic wait_until_ps(longint target_ps);
    if (target_ps > now_ps())
      #(real'(target_ps - now_ps()) / 1000.0);
  endtask

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      // $fatal, so that the exit status shows the failure even with a raised error limit
      $fatal(1, "BENCH FAIL %s", reason);
    end
    // Hold the caller so that nothing after a failure runs.
    wait (finished == 1'b0);
  endtask

  task automatic report(string what);
    string line;
    line = $sformatf("run %s time %0t %s", run_name, $realtime, what);
    $display("ERROR %s", line);
    error_count = error_count + 1;
    if (error_count == 1)
      first_error = line;
    if (error_count >= max_errors)
      fail(first_error);
  endtask

  // case files
  function automatic bit is_hex_digit(byte ch);
    return (ch >= "0" && ch <= "9") || (ch >= "a" && ch <= "f") || (ch >= "A" && ch <= "F");
  endfunction

  // Counts the lines that hold a record, or returns -1 for a missing file.
  function automatic int count_records(string path);
    int    fd;
    int    count;
    int    position;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(line, fd) > 0) begin
      position = 0;
      while (position < line.len() && (line[position] == " " || line[position] == "\t"))
        position++;
      if (position < line.len() && is_hex_digit(line[position]))
        count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic string check_file(string name, int expected, int limit);
    string path;
    int    found;
    path = {case_dir, "/", name};
    if (expected < 0 || expected > limit)
      return $sformatf("%s: %0d records expected, the bench holds at most %0d", path, expected, limit);
    found = count_records(path);
    if (found < 0)
      return $sformatf("%s: missing", path);
    if (found != expected)
      return $sformatf("%s: %0d records, params.hex says %0d", path, found, expected);
    return "";
  endfunction

  // clock changes, each clock's in time order
  task automatic load_clock_changes();
    logic [95:0] record;
    int          clock;
    longint      previous_ps [N_CLOCKS];
    for (int i = 0; i < N_CLOCKS; i++) begin
      clock_changes[i] = 0;
      previous_ps[i] = -1;
    end
    for (int i = 0; i < clock_change_count; i++) begin
      record = clock_record[i];
      clock = int'(record[95:88]);
      if ($isunknown(record) || clock >= N_CLOCKS || clock_changes[clock] >= CHANGES_PER_CLOCK
          || longint'(record[87:40]) <= previous_ps[clock]
          || (record[39:0] != 40'd0 && record[39:0] < 40'(2 * (DRIVE_DELAY_PS + 1) * 1000)))
        fail($sformatf("clocks.hex record %0d cannot be used: %h", i, record));
      clock_change_ps[clock][clock_changes[clock]] = 64'(record[87:40]);
      clock_change_fs[clock][clock_changes[clock]] = 64'(record[39:0]);
      clock_changes[clock] = clock_changes[clock] + 1;
      previous_ps[clock] = longint'(record[87:40]);
    end
  endtask

  task automatic load_case();
    string  problem;
    string  path;
    real    period_ns;
    string  period_text;
    real    case_period_ns;
    longint total;

    for (int i = 0; i < PARAM_WORDS; i++)
      params[i] = 32'd0;

    path = {case_dir, "/params.hex"};
    problem = check_file("params.hex", PARAM_WORDS, PARAM_WORDS);
    if (problem != "")
      fail(problem);
    $readmemh(path, params);
    if (params[0] !== CASE_MAGIC)
      fail($sformatf("%s: magic %h, expected %h", path, params[0], CASE_MAGIC));

    // core_clk period against the sign-off request
    core_period_ps = longint'(params[1]);
    if (core_period_ps <= 0)
      fail($sformatf("%s: core_clk period of %0d ps", path, core_period_ps));
    case_period_ns = real'(core_period_ps) / 1000.0;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
      if (period_ns <= 0.0)
        fail($sformatf("+period_ns=%s cannot be read", period_text));
      if (case_period_ns > period_ns * 1.01 || case_period_ns < period_ns * 0.99)
        fail($sformatf("core_clk period of the case %0.3f ns is not within 1%% of +period_ns=%0.5f",
                       case_period_ns, period_ns));
      $display("NOTE core_clk period %0d ps, requested %0.5f ns", core_period_ps, period_ns);
    end else begin
      $display("NOTE no +period_ns given, core_clk period %0d ps from the case", core_period_ps);
    end

    clock_period_fs[CLK_CORE] = core_period_ps * 1000;
    clock_first_ps[CLK_CORE] = longint'(params[2]);
    for (int c = 0; c < N_CHAIN; c++) begin
      clock_period_fs[CLK_RX0 + c] = longint'(params[3 + c]);
      clock_first_ps[CLK_RX0 + c] = longint'(params[7 + c]);
    end
    clock_period_fs[CLK_TX] = longint'(params[11]);
    clock_first_ps[CLK_TX] = longint'(params[12]);
    clock_period_fs[CLK_PCLK] = longint'(params[13]) * 1000;
    clock_first_ps[CLK_PCLK] = longint'(params[14]);
    for (int i = 0; i < CLK_SCAN; i++)
      if (clock_period_fs[i] < 2 * (DRIVE_DELAY_PS + 1) * 1000)
        fail($sformatf("%s: clock %0d has a period of %0d fs", path, i, clock_period_fs[i]));

    end_ps = longint'(params[15]) * 1000;
    if (end_ps <= 0)
      fail($sformatf("%s: run end of %0d ns", path, params[15]));
    for (int c = 0; c < N_CHAIN; c++)
      res_expected[c] = int'(params[16 + c]);
    apb_count = int'(params[20]);
    reset_count = int'(params[21]);
    sample_count = int'(params[22]);
    clock_change_count = int'(params[23]);

    // record files
    for (int c = 0; c < N_CHAIN; c++) begin
      problem = check_file($sformatf("rx%0d.hex", c), sample_count, MAX_SAMPLES);
      if (problem != "")
        fail(problem);
      problem = check_file($sformatf("res%0d.hex", c), res_expected[c], MAX_RESIDUALS);
      if (problem != "")
        fail(problem);
    end
    problem = check_file("tx.hex", sample_count, MAX_SAMPLES);
    if (problem != "")
      fail(problem);
    problem = check_file("apb.hex", apb_count, MAX_APB);
    if (problem != "")
      fail(problem);
    problem = check_file("resets.hex", reset_count, MAX_RESETS);
    if (problem != "")
      fail(problem);
    problem = check_file("clocks.hex", clock_change_count, MAX_CLOCK_CHANGES);
    if (problem != "")
      fail(problem);

    for (int c = 0; c < N_CHAIN; c++) begin
      if (sample_count > 0)
        $readmemh($sformatf("%s/rx%0d.hex", case_dir, c), rx_record,
                  c * MAX_SAMPLES, c * MAX_SAMPLES + sample_count - 1);
      if (res_expected[c] > 0)
        $readmemh($sformatf("%s/res%0d.hex", case_dir, c), res_record,
                  c * MAX_RESIDUALS, c * MAX_RESIDUALS + res_expected[c] - 1);
    end
    if (sample_count > 0)
      $readmemh({case_dir, "/tx.hex"}, tx_record, 0, sample_count - 1);
    if (apb_count > 0)
      $readmemh({case_dir, "/apb.hex"}, apb_record, 0, apb_count - 1);
    if (reset_count > 0)
      $readmemh({case_dir, "/resets.hex"}, reset_record, 0, reset_count - 1);
    if (clock_change_count > 0)
      $readmemh({case_dir, "/clocks.hex"}, clock_record, 0, clock_change_count - 1);
    load_clock_changes();

    total = 0;
    for (int c = 0; c < N_CHAIN; c++)
      total = total + longint'(res_expected[c]);
    $display("NOTE run %s: %0d ns, %0d lane records, %0d residuals, %0d APB records, %0d reset records",
             run_name, params[15], sample_count, total, apb_count, reset_count);
  endtask

  // main sequence
  initial begin : main
    $timeformat(-9, 3, " ns", 0);

    core_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = 1'b0;
    apb_presetn = 1'b0;
    for (int c = 0; c < N_CHAIN; c++) begin
      rx_data[c] = 32'd0;
      res_expected[c] = 0;
      res_seen[c] = 0;
      lane_edge[c] = 0;
      stretch_on[c] = 1'b0;
      stretch_start_ps[c] = 0;
      stretch_has_residual[c] = 1'b0;
      stretch_last_edge[c] = 0;
    end
    rx_valid = '0;
    tx_data = 32'd0;
    tx_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    apb_pstrb = 4'd0;
    apb_pprot = 3'd0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < N_CLOCKS; i++) begin
      clock_first_ps[i] = 0;
      clock_period_fs[i] = (i == CLK_SCAN) ? 0 : 1000000;
      clock_changes[i] = 0;
    end

    if (!$value$plusargs("test=%s", run_name))
      fail("no +test=<run> given");
    void'($value$plusargs("max_errors=%d", max_errors));
    cases_root = "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    case_dir = {cases_root, "/", run_name};
    load_case();

    // record 0 of each lane is sampled by its first edge
    if (sample_count > 0) begin
      for (int c = 0; c < N_CHAIN; c++) begin
        rx_valid[c] = rx_record[c * MAX_SAMPLES][32];
        rx_data[c] = rx_record[c * MAX_SAMPLES][31:0];
      end
      tx_valid = tx_record[0][32];
      tx_data = tx_record[0][31:0];
    end

    loaded = 1'b1;
    clocks_run = 1'b1;

    wait_until_ps(end_ps);
    wait (apb_done === 1'b1);
    finish_run();
  end

  // watchdog
  initial begin : watchdog
    longint margin_ps;
    wait (loaded === 1'b1);
    margin_ps = end_ps / 10;
    if (margin_ps < WATCHDOG_MIN_NS * 1000)
      margin_ps = WATCHDOG_MIN_NS * 1000;
    wait_until_ps(end_ps + margin_ps);
    fail($sformatf("watchdog: run %s passed its end of %0d ns by %0d ns, APB record %0d of %0d still open",
                   run_name, end_ps / 1000, margin_ps / 1000, apb_index, apb_count));
  end

  // resets
  initial begin : resets
    logic [63:0] record;
    longint      previous_ps;
    longint      at_ps;
    previous_ps = 0;
    wait (loaded === 1'b1);
    for (int i = 0; i < reset_count; i++) begin
      record = reset_record[i];
      at_ps = longint'(record[47:0]);
      if ($isunknown(record) || record[63:56] > 8'd7 || record[55:48] > 8'd1 || at_ps < previous_ps)
        fail($sformatf("resets.hex record %0d cannot be used: %h", i, record));
      previous_ps = at_ps;
      wait_until_ps(at_ps);
      case (record[63:56])
        8'd0: core_rst_n = record[48];
        8'd1: rx_rst_n[0] = record[48];
        8'd2: rx_rst_n[1] = record[48];
        8'd3: rx_rst_n[2] = record[48];
        8'd4: rx_rst_n[3] = record[48];
        8'd5: tx_rst_n = record[48];
        8'd6: apb_presetn = record[48];
        default: begin
          if ({core_clk, rx_clk, tx_clk, pclk, scan_clk} !== '0)
            fail($sformatf("resets.hex record %0d changes scan_mode while a clock is high", i));
          scan_mode = record[48];
        end
      endcase
    end
  end

  // Outputs are judged from the first release of the core reset, because the
  // design starts from an unknown state and its outputs mean nothing before.
  always @(posedge core_rst_n)
    core_released = 1'b1;

  // throughput window
  task automatic close_stretch(int c);
    longint open_gap;
    if (stretch_on[c] && stretch_has_residual[c]) begin
      open_gap = core_edge - stretch_last_edge[c];
      if (open_gap > longest_gap)
        longest_gap = open_gap;
    end
    stretch_on[c] = 1'b0;
    stretch_has_residual[c] = 1'b0;
  endtask

  // lane and TX records, driven after the previous edge
  for (genvar c = 0; c < N_CHAIN; c++) begin : g_lane
    always @(posedge lane_clock_seen[c]) begin
      if (loaded) begin
        if (rx_valid[c] === 1'b1 && rx_rst_n[c] === 1'b1 && core_rst_n === 1'b1) begin
          if (!stretch_on[c]) begin
            stretch_on[c] = 1'b1;
            stretch_start_ps[c] = now_ps();
            stretch_has_residual[c] = 1'b0;
          end
        end else begin
          close_stretch(c);
        end

        lane_edge[c] = lane_edge[c] + 1;
        #(real'(DRIVE_DELAY_PS) / 1000.0);
        if (lane_edge[c] < sample_count) begin
          rx_valid[c] = rx_record[c * MAX_SAMPLES + lane_edge[c]][32];
          rx_data[c] = rx_record[c * MAX_SAMPLES + lane_edge[c]][31:0];
        end else begin
          rx_valid[c] = 1'b0;
          rx_data[c] = 32'd0;
        end
      end
    end

    always @(negedge rx_rst_n[c])
      close_stretch(c);
  end

  always @(negedge core_rst_n)
    for (int c = 0; c < N_CHAIN; c++)
      close_stretch(c);

  always @(posedge tx_clock_seen) begin
    if (loaded) begin
      tx_edge = tx_edge + 1;
      #(real'(DRIVE_DELAY_PS) / 1000.0);
      if (tx_edge < sample_count) begin
        tx_valid = tx_record[tx_edge][32];
        tx_data = tx_record[tx_edge][31:0];
      end else begin
        tx_valid = 1'b0;
        tx_data = 32'd0;
      end
    end
  end

  // residuals
  task automatic check_residual(int c);
    logic [31:0] expected;
    if ($isunknown(res_valid[c])) begin
      report($sformatf("chain %0d record %0d expected res_valid known seen %b", c, res_seen[c], res_valid[c]));
    end else if (res_valid[c]) begin
      if (res_seen[c] >= res_expected[c]) begin
        report($sformatf("chain %0d record %0d expected no further residual (%0d in the case) seen %h",
                         c, res_seen[c], res_expected[c], res_data[c]));
      end else begin
        expected = res_record[c * MAX_RESIDUALS + res_seen[c]];
        if (res_data[c] !== expected)
          report($sformatf("chain %0d record %0d expected %h seen %h", c, res_seen[c], expected, res_data[c]));
      end
      res_seen[c] = res_seen[c] + 1;

      if (stretch_on[c] && now_ps() >= stretch_start_ps[c] + STRETCH_LAG_CYCLES * core_period_ps) begin
        if (stretch_has_residual[c]) begin
          gap_measured = 1'b1;
          if (core_edge - stretch_last_edge[c] > longest_gap)
            longest_gap = core_edge - stretch_last_edge[c];
        end
        stretch_has_residual[c] = 1'b1;
        stretch_last_edge[c] = core_edge;
      end
    end
  endtask

  always @(posedge core_clock_seen) begin
    if (loaded) begin
      core_edge = core_edge + 1;
      if (core_released)
        for (int c = 0; c < N_CHAIN; c++)
          check_residual(c);
    end
  end

  // APB master
  function automatic bit apb_mapped(logic [11:0] address);
    logic [11:0] offset;
    if (address[1:0] != 2'd0)
      return 1'b0;
    if (address == 12'h000 || address == 12'h004 || address == 12'h008 ||
        address == 12'h010 || address == 12'h014 || address == 12'h018)
      return 1'b1;
    if (address >= 12'h100 && address < 12'h200) begin
      offset = (address - 12'h100) & 12'h03F;
      return offset <= 12'h024;
    end
    return 1'b0;
  endfunction

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    apb_pstrb = 4'd0;
  endtask

  initial begin : apb
    logic [127:0] record;
    longint       start_ps;
    logic [3:0]   operation;
    logic         error_expected;
    logic [11:0]  address;
    logic [3:0]   strobes;
    logic [31:0]  value_a;
    logic [31:0]  value_b;
    logic [31:0]  read_data;
    logic         error_seen;
    bit           at_edge;
    bit           abandoned;
    bit           decode_error;
    int           access_cycles;
    string        where;

    at_edge = 1'b0;
    wait (loaded === 1'b1);

    for (int i = 0; i < apb_count; i++) begin
      apb_index = i;
      record = apb_record[i];
      start_ps = longint'(record[127:96]) * 1000;
      operation = record[95:92];
      error_expected = record[88];
      address = record[87:76];
      strobes = record[75:72];
      value_a = record[63:32];
      value_b = record[31:0];
      if ($isunknown(record) || operation < 4'd1 || operation > 4'd4 || record[91:89] != 3'd0)
        fail($sformatf("apb.hex record %0d cannot be used: %h", i, record));
      decode_error = !apb_mapped(address) || (operation == 4'd1 && (strobes != 4'hF || address == 12'h000));
      where = $sformatf("chain - APB record %0d (op %0d at %h)", i, operation, address);

      // A master in reset starts nothing, so the setup phase also waits for apb_presetn.
      if (!(at_edge && now_ps() >= start_ps && apb_presetn === 1'b1)) begin
        if (at_edge) begin
          #(real'(DRIVE_DELAY_PS) / 1000.0);
          apb_idle();
        end
        do
          @(posedge apb_clock_seen);
        while (now_ps() < start_ps || apb_presetn !== 1'b1);
      end

      // setup phase
      #(real'(DRIVE_DELAY_PS) / 1000.0);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = address;
      apb_pwrite = (operation == 4'd1);
      apb_pwdata = (operation == 4'd1) ? value_a : 32'd0;
      apb_pstrb = (operation == 4'd1) ? strobes : 4'd0;
      @(posedge apb_clock_seen);

      // access phase
      abandoned = (apb_presetn !== 1'b1);
      access_cycles = 0;
      if (!abandoned) begin
        #(real'(DRIVE_DELAY_PS) / 1000.0);
        apb_penable = 1'b1;
        forever begin
          @(posedge apb_clock_seen);
          access_cycles++;
          if (apb_presetn !== 1'b1) begin
            abandoned = 1'b1;
            break;
          end
          if ($isunknown(apb_pready))
            report($sformatf("%s expected apb_pready known seen %b", where, apb_pready));
          if (apb_pready === 1'b1)
            break;
          if (access_cycles >= APB_TIMEOUT_CYCLES) begin
            report($sformatf("%s expected apb_pready within %0d cycles seen none", where, APB_TIMEOUT_CYCLES));
            break;
          end
        end
      end
      at_edge = 1'b1;

      if (abandoned) begin
        $display("NOTE run %s time %0t APB record %0d abandoned, apb_presetn asserted during the access",
                 run_name, $realtime, i);
        continue;
      end

      // compare
      read_data = apb_prdata;
      error_seen = apb_pslverr;
      if (error_seen !== error_expected)
        report($sformatf("%s expected pslverr %b seen %b", where, error_expected, error_seen));
      if (decode_error && (error_expected !== 1'b1 || access_cycles != 1))
        report($sformatf("%s expected an address or strobe error in the first access cycle (case pslverr %b) seen pslverr %b after %0d cycles",
                         where, error_expected, error_seen, access_cycles));
      if (address == 12'h000 && operation != 4'd1 && access_cycles != 1)
        report($sformatf("%s expected ID in the first access cycle seen %0d cycles", where, access_cycles));
      if (operation <= 4'd2 && value_b != 32'd0 && access_cycles != int'(value_b))
        report($sformatf("%s expected an access phase of %0d cycles seen %0d", where, value_b, access_cycles));
      if (operation != 4'd1 && error_expected == 1'b0) begin
        case (operation)
          4'd2:
            if (read_data !== value_a)
              report($sformatf("%s expected %h seen %h", where, value_a, read_data));
          4'd3:
            if (read_data !== value_a && read_data !== value_b)
              report($sformatf("%s expected %h or %h seen %h", where, value_a, value_b, read_data));
          default:
            if ((read_data & value_b) !== (value_a & value_b))
              report($sformatf("%s expected %h under mask %h seen %h", where, value_a, value_b, read_data));
        endcase
      end
    end

    if (at_edge) begin
      #(real'(DRIVE_DELAY_PS) / 1000.0);
      apb_idle();
    end
    apb_index = apb_count;
    apb_done = 1'b1;
  end

  // end of run
  task automatic finish_run();
    for (int c = 0; c < N_CHAIN; c++)
      if (res_seen[c] != res_expected[c])
        report($sformatf("chain %0d record %0d expected %0d residuals seen %0d", c, res_seen[c],
                         res_expected[c], res_seen[c]));
    if (error_count > 0)
      fail($sformatf("%0d errors, first: %s", error_count, first_error));

    if (run_name == "workload") begin
      for (int c = 0; c < N_CHAIN; c++)
        close_stretch(c);
      if (!gap_measured)
        fail("cycles_per_residual: no lane held its valid long enough to measure a gap");
      $display("FIGURE cycles_per_residual %0d", longest_gap);
    end

    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
