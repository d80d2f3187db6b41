// Brisling-RXIC chain partition.
// The chain locks an 8-cycle frame grid to the history strobe and runs one
// frame per beat: it shifts the history word into the tap line, steps the NCO,
// pops one RX FIFO entry, multiplies eight weights per slice by their
// references, subtracts the sum from the sample and sends the weights back
// through the LMS update. Frames overlap, and each step sits at a fixed edge
// from the bank read of weight 0 so that the top can keep its registers next to
// the weight macros.
module brx_chain
  import brx_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rx_clk,
  input  logic                    core_rst_n,
  input  logic                    rx_rst_n,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [KP-1:0]           scan_in,
  output logic [KP-1:0]           scan_out,
  input  logic [31:0]             rx_data,
  input  logic                    rx_valid,
  output logic [31:0]             res_data,
  output logic                    res_valid,
  input  logic [63:0]             txh_data,
  input  logic                    txh_valid,
  input  logic                    cfg_we,
  input  logic [3:0]              cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 31:24 hold no chain setting
  input  logic [31:0]             cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]              gain,
  output logic                    sts_under,
  output logic                    sts_over,
  output logic                    sts_enabled,
  output logic                    sts_drained,
  output logic [6*N_SLICE-1:0]    wrd_addr,
  output logic [N_SLICE-1:0]      wrd_en,
  input  logic [64*N_SLICE-1:0]   wrd_data,
  output logic [6*N_SLICE-1:0]    wwr_addr,
  output logic [N_SLICE-1:0]      wwr_en,
  output logic [64*N_SLICE-1:0]   wwr_data
);

  // Scan chains are stitched by the flow, which also connects scan_en to the
  // scan flops. Here it reaches only the clock gates.
  /* verilator lint_off UNUSEDSIGNAL */
  logic          scan_unused;
  assign scan_unused = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // resets
  logic rst_n;
  logic fifo_rst_raw_n;
  logic fifo_wrst_n;
  logic fifo_rrst_n;

  brx_rst_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  // The lane FIFO is cleared by either reset, on both sides.
  assign fifo_rst_raw_n = rx_rst_n & core_rst_n;

  brx_rst_sync u_fifo_write_rst_sync (
    .clk         (rx_clk),
    .rst_n_async (fifo_rst_raw_n),
    .scan_mode   (scan_mode),
    .rst_n       (fifo_wrst_n)
  );

  brx_rst_sync u_fifo_read_rst_sync (
    .clk         (core_clk),
    .rst_n_async (fifo_rst_raw_n),
    .scan_mode   (scan_mode),
    .rst_n       (fifo_rrst_n)
  );

  // input registers
  logic                  frame_start;
  logic [63:0]           history_word;
  logic                  cfg_we_q;
  logic [3:0]            cfg_addr_q;
  logic [23:0]           cfg_wdata_q;
  logic [2:0]            gain_q;
  logic [7:0]            fcw_select;
  logic [N_SLICE-1:0][63:0] weight_read;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      cfg_we_q <= 1'b0;
      cfg_addr_q <= 4'd0;
      gain_q <= 3'd0;
      fcw_select <= 8'd0;
    end else begin
      frame_start <= txh_valid;
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      gain_q <= gain;
      for (int j = 0; j < 8; j++) begin
        fcw_select[j] <= cfg_we && cfg_addr == CFG_FCW0 + 4'(j);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_wdata_q <= cfg_wdata[23:0];
    weight_read <= wrd_data;
  end

  // The history word is gated by txh_valid itself, which comes straight from
  // the top's last bus register.
  logic history_clk;

  brx_clkgate u_history_gate (
    .clk     (core_clk),
    .enable  (txh_valid),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_word <= txh_data;
  end

  // RX lane FIFO
  logic        pop_req;
  logic [32:0] fifo_rdata;
  logic        fifo_popped;
  logic        fifo_under;
  logic        fifo_over;
  logic        pop_valid;

  brx_afifo #(
    .GATE_READ (1'b1)
  ) u_rx_fifo (
    .wclk    (rx_clk),
    .wrst_n  (fifo_wrst_n),
    .scan_en (scan_en),
    .wdata   ({rx_valid, rx_valid ? rx_data : 32'd0}),
    .rclk    (core_clk),
    .rrst_n  (fifo_rrst_n),
    .pop_req (pop_req),
    .rdata   (fifo_rdata),
    .popped  (fifo_popped),
    .under   (fifo_under),
    .over    (fifo_over)
  );

  assign pop_valid = fifo_popped && fifo_rdata[32];

  // frame sequencer
  logic             read_enable;
  logic [2:0]       read_gain;
  logic [2:0]       read_index;
  logic [7:0][23:0] fcw_setting;
  logic             fcw_load;
  logic             nco_step;
  logic [2:0]       tone_select;
  logic             tap_shift;
  logic [2:0]       tap_select;
  logic             acc_first;
  logic             load_sum;
  logic             load_error;
  logic             residual_valid;
  logic [4:0]       lms_mu;
  logic [2:0]       lms_gain;
  logic [2:0]       lms_index;
  logic             store_frame;
  logic             store_enable;
  logic             store_write;
  logic [2:0]       store_gain;
  logic [2:0]       store_index;
  logic [7:0]       store_select;
  logic             write_out;
  logic             enabled;
  logic             drained;

  brx_frame_ctrl u_frame_ctrl (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .history_valid  (txh_valid),
    .frame_start    (frame_start),
    .cfg_we         (cfg_we_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .fcw_select     (fcw_select),
    .gain           (gain_q),
    .pop_req        (pop_req),
    .pop_valid      (pop_valid),
    .read_enable    (read_enable),
    .read_gain      (read_gain),
    .read_index     (read_index),
    .fcw_setting    (fcw_setting),
    .fcw_load       (fcw_load),
    .nco_step       (nco_step),
    .tone_select    (tone_select),
    .tap_shift      (tap_shift),
    .tap_select     (tap_select),
    .acc_first      (acc_first),
    .load_sum       (load_sum),
    .load_error     (load_error),
    .residual_valid (residual_valid),
    .lms_mu         (lms_mu),
    .lms_gain       (lms_gain),
    .lms_index      (lms_index),
    .store_frame    (store_frame),
    .store_enable   (store_enable),
    .store_write    (store_write),
    .store_gain     (store_gain),
    .store_index    (store_index),
    .store_select   (store_select),
    .write_out      (write_out),
    .enabled        (enabled),
    .drained        (drained)
  );

  // weight reads, edge -2+k
  logic [3:0] read_enable_delay;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wrd_addr <= '0;
      wrd_en <= '0;
      read_enable_delay <= '0;
    end else begin
      wrd_addr <= {N_SLICE{read_gain, read_index}};
      wrd_en <= {N_SLICE{read_enable}};
      read_enable_delay <= {read_enable_delay[2:0], wrd_en[0]};
    end
  end

  // references
  logic [31:0] tap_term;
  logic [31:0] tone_term;

  brx_taps u_taps (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .word    (history_word),
    .shift   (tap_shift),
    .select  (tap_select),
    .term    (tap_term)
  );

  brx_nco u_nco (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fcw_setting (fcw_setting),
    .fcw_load    (fcw_load),
    .step        (nco_step),
    .select      (tone_select),
    .tone        (tone_term)
  );

  // slices
  logic [N_SLICE-1:0][19:0] acc_high_i;
  logic [N_SLICE-1:0][19:0] acc_high_q;
  logic [N_SLICE-1:0][18:0] acc_low_i;
  logic [N_SLICE-1:0][18:0] acc_low_q;
  logic [N_SLICE-1:0]       acc_carry_i;
  logic [N_SLICE-1:0]       acc_carry_q;
  logic [31:0]              error;

  for (genvar s = 0; s < N_SLICE; s++) begin : g_slice
    brx_slice u_slice (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .weight_read  (weight_read[s]),
      .mac_enable   (read_enable_delay[3]),
      .term         (s == 0 ? tap_term : tone_term),
      .acc_first    (acc_first),
      .acc_high_i   (acc_high_i[s]),
      .acc_high_q   (acc_high_q[s]),
      .acc_low_i    (acc_low_i[s]),
      .acc_low_q    (acc_low_q[s]),
      .acc_carry_i  (acc_carry_i[s]),
      .acc_carry_q  (acc_carry_q[s]),
      .lms_mu       (lms_mu),
      .lms_gain     (lms_gain),
      .lms_index    (lms_index),
      .error_neg_i  (error[31]),
      .error_neg_q  (error[15]),
      .store_frame  (store_frame),
      .store_enable (store_enable),
      .store_write  (store_write),
      .store_gain   (store_gain),
      .store_index  (store_index),
      .store_select (store_select),
      .wwr_en       (wwr_en[s]),
      .wwr_addr     (wwr_addr[6*s +: 6]),
      .wwr_data     (wwr_data[64*s +: 64])
    );
  end

  assign write_out = |wwr_en;

  // residual
  brx_residual u_residual (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .load_sum    (load_sum),
    .load_error  (load_error),
    .sample      (fifo_rdata[31:0]),
    .acc_high_i  (acc_high_i),
    .acc_high_q  (acc_high_q),
    .acc_low_i   (acc_low_i),
    .acc_low_q   (acc_low_q),
    .acc_carry_i (acc_carry_i),
    .acc_carry_q (acc_carry_q),
    .error       (error)
  );

  // output registers, the residual at edge 16
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 32'd0;
      sts_under <= 1'b0;
      sts_over <= 1'b0;
      sts_enabled <= 1'b0;
      sts_drained <= 1'b0;
    end else begin
      res_valid <= residual_valid;
      res_data <= residual_valid ? error : 32'd0;
      sts_under <= fifo_under;
      sts_over <= fifo_over;
      sts_enabled <= enabled;
      sts_drained <= drained;
    end
  end

  // pop to partition output, and the figure at the start of a run of residuals
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1) res_valid == $past(pop_valid, 5)) else $error("brx_chain: residual not 5 edges after a valid pop");

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1) !(res_valid && !$past(res_valid, 8)) || $past(pop_valid, 5)) if ($sampled(res_valid) && !$past(res_valid, 8)) $display("FIGURE rx_to_residual_cycles %0d", brx_pkg::POP_TO_PORT_EDGES);

  // weight write 19 edges after its read, per slice
  for (genvar s = 0; s < N_SLICE; s++) begin : g_loop_check
    assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1) wwr_en[s] |-> $past(wrd_en[s], 19) && $past(wrd_addr[6*s +: 6], 19) == wwr_addr[6*s +: 6]) else $error("brx_chain: weight write of slice %0d not 19 edges after its read", s);
  end

  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1) !(wwr_en[0] && wwr_addr[2:0] == 3'd0 && !$past(wwr_en[0], 8)) || ($past(wrd_en[0], 19) && $past(wrd_addr[5:0], 19) == wwr_addr[5:0])) if ($sampled(wwr_en[0]) && $sampled(wwr_addr[2:0]) == 3'd0 && !$past(wwr_en[0], 8)) $display("FIGURE weight_loop_cycles %0d", brx_pkg::WEIGHT_LOOP_EDGES + 1);

  // Once locked, a history strobe must fall on the frame grid. A missing one
  // only makes an inactive frame.
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1) u_frame_ctrl.locked && frame_start |-> u_frame_ctrl.slot == u_frame_ctrl.SLOT_TAKE_UP) else $error("brx_chain: history strobe off the frame grid");

  assert property (@(posedge core_clk) N_SLICE == 1 || N_SLICE == 2) else $error("brx_chain: references exist for one or two slices only");

endmodule
