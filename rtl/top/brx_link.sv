// Registered buses between the top and one chain: history, settings, gain,
// status and the residual port

module brx_link #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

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

  // history bus
  brx_pipe #(.WIDTH(64), .DEPTH(STAGES)) u_txh_data (
    .clk (clk),
    .d   (hist_data),
    .q   (txh_data)
  );

  brx_pipe_rst #(.WIDTH(1), .DEPTH(STAGES)) u_txh_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hist_valid),
    .q     (txh_valid)
  );

  // configuration bus and gain
  logic [23:0] cfg_data;

  brx_pipe_rst #(.WIDTH(1), .DEPTH(STAGES)) u_cfg_we (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (set_we),
    .q     (cfg_we)
  );

  brx_pipe #(.WIDTH(28), .DEPTH(STAGES)) u_cfg_data (
    .clk (clk),
    .d   ({set_addr, set_data}),
    .q   ({cfg_addr, cfg_data})
  );

  assign cfg_wdata = {8'd0, cfg_data};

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
