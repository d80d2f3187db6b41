// Core side of the register interface. It holds every register but ID, takes
// one request at a time from the APB handshake and answers it with the held
// read data and error. Chain settings are also sent on the configuration bus,
// and weight accesses run as operations on the engine bus to the weight ports.
// After the core reset the bank clear writes zero to every weight word and
// requests wait until it is done.

module brx_regs
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // handshake
  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,

  // settings
  output logic [2:0]  gain,
  output logic [31:0] delay,
  output logic [3:0]  set_we,
  output logic [3:0]  set_addr,
  output logic [23:0] set_data,

  // status, {drained, enabled, over, under} per chain
  input  logic [3:0]  status [4],
  input  logic        tx_under_event,
  input  logic        tx_over_event,

  // engine bus
  output logic        op_rd,
  output logic        op_wr,
  output logic        op_all,
  output logic [1:0]  op_chain,
  output logic [1:0]  op_slice,
  output logic [5:0]  op_addr,
  output logic [63:0] op_wdata,
  input  logic        answer_valid,
  input  logic [63:0] answer_data
);

  // The bank clear issues 64 writes and then waits until the last one has
  // reached the macros under chain 0.
  localparam int CLEAR_CYCLES = 72;

  // A CTRL write waits at least this long, so that a change of mu alone has
  // reached the chain and a new enable has had time to come back as status.
  localparam int CTRL_SETTLE = 24;

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    CTRL_WAIT,
    DRAIN_WAIT,
    OP_WAIT,
    ANSWER
  } state_t;

  state_t state;

  // accepted request
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_write;

  logic hit;
  logic is_id;
  logic is_gain;
  logic is_status;
  logic is_waddr;
  logic is_wdata0;
  logic is_wdata1;
  logic is_ctrl;
  logic is_delay;
  logic is_fcw;
  logic [1:0] chain;
  logic [2:0] tone;

  brx_reg_decode u_decode (
    .addr      (acc_addr),
    .hit       (hit),
    .is_id     (is_id),
    .is_gain   (is_gain),
    .is_status (is_status),
    .is_waddr  (is_waddr),
    .is_wdata0 (is_wdata0),
    .is_wdata1 (is_wdata1),
    .is_ctrl   (is_ctrl),
    .is_delay  (is_delay),
    .is_fcw    (is_fcw),
    .chain     (chain),
    .tone      (tone)
  );

  // registers
  logic [3:0]  rx_under;
  logic [3:0]  rx_over;
  logic        tx_under;
  logic        tx_over;
  logic [5:0]  weight_addr;
  logic [1:0]  weight_slice;
  logic [1:0]  weight_chain;
  logic [31:0] weight_low;
  logic [31:0] weight_high;
  logic [3:0]  ctrl_enable;
  logic [4:0]  ctrl_mu [4];
  logic [3:0][7:0]       delay_reg;
  logic [3:0][7:0][23:0] fcw;

  logic [3:0] chain_under;
  logic [3:0] chain_over;
  logic [3:0] chain_enabled;
  logic [3:0] chain_drained;

  for (genvar c = 0; c < 4; c++) begin : g_status
    assign chain_under[c] = status[c][0];
    assign chain_over[c] = status[c][1];
    assign chain_enabled[c] = status[c][2];
    assign chain_drained[c] = status[c][3];
    assign delay[8*c +: 8] = delay_reg[c];
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_gain) begin
      read_value = {29'd0, gain};
    end
    if (is_status) begin
      read_value = {12'd0, chain_drained, 6'd0, tx_over, tx_under, rx_over, rx_under};
    end
    if (is_waddr) begin
      read_value = {18'd0, weight_chain, 2'd0, weight_slice, 2'd0, weight_addr};
    end
    if (is_wdata1) begin
      read_value = weight_high;
    end
    if (is_ctrl) begin
      read_value = {19'd0, ctrl_mu[chain], 7'd0, ctrl_enable[chain]};
    end
    if (is_delay) begin
      read_value = {24'd0, delay_reg[chain]};
    end
    if (is_fcw) begin
      read_value = {8'd0, fcw[chain][tone]};
    end
  end

  logic weight_refused;
  logic weight_macro;
  logic status_clear;

  assign weight_refused = ctrl_enable[weight_chain] || {30'd0, weight_slice} >= N_SLICE;
  assign weight_macro = (is_wdata0 && !acc_write) || (is_wdata1 && acc_write);
  assign status_clear = state == EXEC && is_status && acc_write;

  // sticky status, an event in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_under <= 4'd0;
      rx_over <= 4'd0;
      tx_under <= 1'b0;
      tx_over <= 1'b0;
    end
    else begin
      rx_under <= (rx_under & ~(acc_wdata[3:0] & {4{status_clear}})) | chain_under;
      rx_over <= (rx_over & ~(acc_wdata[7:4] & {4{status_clear}})) | chain_over;
      tx_under <= (tx_under && !(acc_wdata[8] && status_clear)) || tx_under_event;
      tx_over <= (tx_over && !(acc_wdata[9] && status_clear)) || tx_over_event;
    end
  end

  // request engine and settings
  logic       armed;
  logic       clearing;
  logic [6:0] clear_count;
  logic [4:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      ack <= 1'b0;
      ack_err <= 1'b0;
      clearing <= 1'b1;
      clear_count <= 7'd0;
      settle <= 5'd0;
      op_rd <= 1'b0;
      op_wr <= 1'b0;
      set_we <= 4'd0;
      gain <= 3'd0;
      weight_high <= 32'd0;
      ctrl_enable <= 4'd0;
      for (int c = 0; c < 4; c++) begin
        ctrl_mu[c] <= 5'd0;
      end
    end
    else begin
      op_rd <= 1'b0;
      op_wr <= 1'b0;
      set_we <= 4'd0;

      if (!req) begin
        armed <= 1'b1;
      end

      // bank clear
      if (clearing) begin
        clear_count <= clear_count + 7'd1;
        if (clear_count < 7'd64) begin
          op_wr <= 1'b1;
        end
        if (clear_count == 7'(CLEAR_CYCLES - 1)) begin
          clearing <= 1'b0;
        end
      end

      case (state)
        IDLE: begin
          if (req && armed && !clearing) begin
            state <= EXEC;
          end
        end

        EXEC: begin
          state <= ANSWER;
          ack <= 1'b1;
          ack_err <= 1'b0;
          if (!hit || is_id) begin
            ack_err <= 1'b1;
          end
          else if ((is_wdata0 || is_wdata1) && weight_refused) begin
            ack_err <= 1'b1;
          end
          else if (weight_macro) begin
            state <= DRAIN_WAIT;
            ack <= 1'b0;
          end
          else if (acc_write) begin
            if (is_gain) begin
              gain <= acc_wdata[2:0];
            end
            if (is_fcw) begin
              set_we[chain] <= 1'b1;
            end
            if (is_ctrl) begin
              ctrl_enable[chain] <= acc_wdata[0];
              ctrl_mu[chain] <= acc_wdata[12:8];
              set_we[chain] <= 1'b1;
              settle <= 5'd0;
              state <= CTRL_WAIT;
              ack <= 1'b0;
            end
          end
        end

        CTRL_WAIT: begin
          if (settle != 5'(CTRL_SETTLE)) begin
            settle <= settle + 5'd1;
          end
          else if (chain_enabled[chain] == ctrl_enable[chain]) begin
            state <= ANSWER;
            ack <= 1'b1;
            ack_err <= 1'b0;
          end
        end

        DRAIN_WAIT: begin
          if (chain_drained[weight_chain]) begin
            state <= OP_WAIT;
            op_rd <= is_wdata0;
            op_wr <= is_wdata1;
          end
        end

        OP_WAIT: begin
          if (answer_valid) begin
            state <= ANSWER;
            ack <= 1'b1;
            ack_err <= 1'b0;
            if (is_wdata0) begin
              weight_high <= answer_data[63:32];
            end
          end
        end

        ANSWER: begin
          if (!req) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // accepted request, held until the next one
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      acc_addr <= req_addr;
      acc_wdata <= req_wdata;
      acc_write <= req_write;
    end
  end

  // answer data
  always_ff @(posedge clk) begin
    if (state == EXEC) begin
      ack_rdata <= acc_write ? 32'd0 : read_value;
    end
    if (state == OP_WAIT && answer_valid && !acc_write) begin
      ack_rdata <= answer_data[31:0];
    end
  end

  // engine operation fields, zero words while the bank clear runs
  always_ff @(posedge clk) begin
    if (clearing) begin
      op_all <= 1'b1;
      op_chain <= 2'd0;
      op_slice <= 2'd0;
      op_addr <= clear_count[5:0];
      op_wdata <= 64'd0;
    end
    else begin
      op_all <= 1'b0;
      op_chain <= weight_chain;
      op_slice <= weight_slice;
      op_addr <= weight_addr;
      op_wdata <= {acc_wdata, weight_low};
    end
  end

  // Clock gate enables of the settings, registered at the edge that starts
  // EXEC from the request being accepted, so each is high exactly in the EXEC
  // cycle in which its group loads.
  logic        req_hit;
  logic        req_is_id;
  logic        req_is_gain;
  logic        req_is_status;
  logic        req_is_waddr;
  logic        req_is_wdata0;
  logic        req_is_wdata1;
  logic        req_is_ctrl;
  logic        req_is_delay;
  logic        req_is_fcw;
  logic [1:0]  req_chain;
  logic [2:0]  req_tone;
  logic        exec_next;
  logic        exec_select;
  logic        weight_low_select;
  logic        waddr_select;
  logic [3:0]  delay_select;
  logic [3:0][7:0] fcw_select;

  brx_reg_decode u_request_decode (
    .addr      (req_addr),
    .hit       (req_hit),
    .is_id     (req_is_id),
    .is_gain   (req_is_gain),
    .is_status (req_is_status),
    .is_waddr  (req_is_waddr),
    .is_wdata0 (req_is_wdata0),
    .is_wdata1 (req_is_wdata1),
    .is_ctrl   (req_is_ctrl),
    .is_delay  (req_is_delay),
    .is_fcw    (req_is_fcw),
    .chain     (req_chain),
    .tone      (req_tone)
  );

  assign exec_next = state == IDLE && req && armed && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exec_select <= 1'b0;
      weight_low_select <= 1'b0;
      waddr_select <= 1'b0;
      delay_select <= 4'd0;
      fcw_select <= '0;
    end
    else begin
      exec_select <= exec_next;
      weight_low_select <= exec_next && req_write && req_is_wdata0 && !weight_refused;
      waddr_select <= exec_next && req_write && req_is_waddr;
      for (int c = 0; c < 4; c++) begin
        delay_select[c] <= exec_next && req_write && req_is_delay && req_chain == 2'(c);
        for (int j = 0; j < 8; j++) begin
          fcw_select[c][j] <= exec_next && req_write && req_is_fcw && req_chain == 2'(c) && req_tone == 3'(j);
        end
      end
    end
  end

  // settings bus
  logic set_clk;

  brx_clkgate u_set_gate (
    .clk     (clk),
    .enable  (exec_select),
    .scan_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_addr <= is_ctrl ? CFG_CTRL : CFG_FCW0 + 4'(tone);
    set_data <= is_ctrl ? {11'd0, acc_wdata[12:8], 7'd0, acc_wdata[0]} : acc_wdata[23:0];
  end

  // weight address and low data word
  logic waddr_clk;
  logic weight_low_clk;

  brx_clkgate u_waddr_gate (
    .clk     (clk),
    .enable  (waddr_select || !rst_n),
    .scan_en (scan_en),
    .gclk    (waddr_clk)
  );

  always_ff @(posedge waddr_clk) begin
    if (!rst_n) begin
      weight_addr <= 6'd0;
      weight_slice <= 2'd0;
      weight_chain <= 2'd0;
    end
    else begin
      weight_addr <= acc_wdata[5:0];
      weight_slice <= acc_wdata[9:8];
      weight_chain <= acc_wdata[13:12];
    end
  end

  brx_clkgate u_weight_low_gate (
    .clk     (clk),
    .enable  (weight_low_select || !rst_n),
    .scan_en (scan_en),
    .gclk    (weight_low_clk)
  );

  always_ff @(posedge weight_low_clk) begin
    if (!rst_n) begin
      weight_low <= 32'd0;
    end
    else begin
      weight_low <= acc_wdata;
    end
  end

  // delays and frequency words of each chain, one gate per register
  for (genvar c = 0; c < 4; c++) begin : g_chain
    logic delay_clk;

    brx_clkgate u_delay_gate (
      .clk     (clk),
      .enable  (delay_select[c] || !rst_n),
      .scan_en (scan_en),
      .gclk    (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (!rst_n) begin
        delay_reg[c] <= 8'd0;
      end
      else begin
        delay_reg[c] <= acc_wdata[7:0];
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_fcw
      logic fcw_clk;

      brx_clkgate u_gate (
        .clk     (clk),
        .enable  (fcw_select[c][j] || !rst_n),
        .scan_en (scan_en),
        .gclk    (fcw_clk)
      );

      always_ff @(posedge fcw_clk) begin
        if (!rst_n) begin
          fcw[c][j] <= 24'd0;
        end
        else begin
          fcw[c][j] <= acc_wdata[23:0];
        end
      end
    end
  end

  wire unused_ok = &{1'b0, req_hit, req_is_id, req_is_gain, req_is_status, req_is_wdata1, req_is_ctrl};

endmodule
