// Registered buses between the top and one chain: history, settings, gain,
// status and the residual port

module brx_link #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // history word from its read register
  input  logic [63:0] hist_data,
  input  logic        hist_valid,
  output logic [63:0] txh_data,
  output logic        txh_valid,

  // settings from the register block
  input  logic        set_we,
  input  logic [3:0]  set_addr,
  input  logic [23:0] set_data,
  input  logic [2:0]  gain_in,
  output logic        cfg_we,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic [2:0]  gain,

  // status from the chain, to the register block
  input  logic        sts_under,
  input  logic        sts_over,
  input  logic        sts_enabled,
  input  logic        sts_drained,
  output logic [3:0]  status,

  // residual
  input  logic [31:0] chain_res_data,
  input  logic        chain_res_valid,
  output logic [31:0] res_data,
  output logic        res_valid
);

  // History bus. A stage's word loads only with the valid bit of the stage
  // before it, so between words every stage holds the last one.
  logic [STAGES-1:0] txh_stage_valid;
  logic [STAGES-1:0][63:0] txh_stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txh_stage_valid <= '0;
    end
    else begin
      txh_stage_valid <= {txh_stage_valid[STAGES-2:0], hist_valid};
    end
  end

  for (genvar i = 0; i < STAGES; i++) begin : g_txh_stage
    logic        load;
    logic [63:0] word;
    logic        stage_clk;

    if (i == 0) begin : g_first
      assign load = hist_valid;
      assign word = hist_data;
    end
    else begin : g_later
      assign load = txh_stage_valid[i-1];
      assign word = txh_stage_data[i-1];
    end

    brx_clkgate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      txh_stage_data[i] <= word;
    end
  end

  assign txh_data = txh_stage_data[STAGES-1];
  assign txh_valid = txh_stage_valid[STAGES-1];

  // configuration bus, each stage gated by the write bit before it
  logic [STAGES-1:0] cfg_stage_we;
  logic [STAGES-1:0][27:0] cfg_stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_stage_we <= '0;
    end
    else begin
      cfg_stage_we <= {cfg_stage_we[STAGES-2:0], set_we};
    end
  end

  for (genvar i = 0; i < STAGES; i++) begin : g_cfg_stage
    logic        load;
    logic [27:0] word;
    logic        stage_clk;

    if (i == 0) begin : g_first
      assign load = set_we;
      assign word = {set_addr, set_data};
    end
    else begin : g_later
      assign load = cfg_stage_we[i-1];
      assign word = cfg_stage_data[i-1];
    end

    brx_clkgate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      cfg_stage_data[i] <= word;
    end
  end

  assign cfg_we = cfg_stage_we[STAGES-1];
  assign cfg_addr = cfg_stage_data[STAGES-1][27:24];
  assign cfg_wdata = {8'd0, cfg_stage_data[STAGES-1][23:0]};

  // gain
  brx_pipe_rst #(.WIDTH(3), .DEPTH(STAGES)) u_gain (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gain_in),
    .q     (gain)
  );

  // status
  brx_pipe_rst #(.WIDTH(4), .DEPTH(STAGES)) u_status (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({sts_drained, sts_enabled, sts_over, sts_under}),
    .q     (status)
  );

  // residual port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end
    else begin
      res_valid <= chain_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= chain_res_data;
  end

  // port one register behind the chain
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      a_res_valid : assert (res_valid === $past(chain_res_valid)) else $error("%m: res_valid differs from the chain output one edge earlier");
      a_res_data : assert (res_data === $past(chain_res_data)) else $error("%m: res_data differs from the chain output one edge earlier");
    end
  end

endmodule
