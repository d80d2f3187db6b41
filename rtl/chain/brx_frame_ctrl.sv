// Frame sequencer and chain settings.
// A slot counter is locked to the history strobe, and every step of a frame is
// decoded from it at a fixed edge. The settings written over the configuration
// bus are taken up at each frame start into the frame's context, which moves on
// with the frame so that overlapping frames keep their own gain, enable, mu and
// sample valid bit. Edge numbers below count from the bank read of weight 0.
module brx_frame_ctrl
  import brx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // edge -3: the history strobe, one cycle after the partition pin
  input  logic             history_valid,
  input  logic             frame_start,

  // registered configuration bus and gain state
  input  logic             cfg_we,
  input  logic [3:0]       cfg_addr,
  input  logic [23:0]      cfg_wdata,
  input  logic [7:0]       fcw_select,
  input  logic [2:0]       gain,

  // RX FIFO
  output logic             pop_req,
  input  logic             pop_valid,

  // read stage, edge -2+k
  output logic             read_enable,
  output logic [2:0]       read_gain,
  output logic [2:0]       read_index,

  // NCO and tap line
  output logic [7:0][23:0] fcw_setting,
  output logic             fcw_load,
  output logic             nco_step,
  output logic [2:0]       tone_select,
  output logic             tap_shift,
  output logic [2:0]       tap_select,

  // accumulate and residual
  output logic             acc_first,
  output logic             load_sum,
  output logic             load_error,
  output logic             residual_valid,

  // LMS tokens, edge 14+k and 16+k
  output logic [4:0]       lms_mu,
  output logic [2:0]       lms_gain,
  output logic [2:0]       lms_index,
  output logic             store_frame,
  output logic             store_enable,
  output logic             store_write,
  output logic [2:0]       store_gain,
  output logic [2:0]       store_index,
  output logic [7:0]       store_select,

  // status
  input  logic             write_out,
  output logic             enabled,
  output logic             drained
);

  // Slot is (e - 1) mod 8 in the cycle that ends with edge e of a frame.
  localparam logic [2:0] SLOT_TAKE_UP = 3'd4;
  localparam logic [2:0] SLOT_FCW_LOAD = 3'd5;
  localparam logic [2:0] SLOT_TAP_SHIFT = 3'd0;
  localparam logic [2:0] SLOT_NCO_STEP = 3'd4;
  localparam logic [2:0] SLOT_POP_REQ = 3'd1;
  localparam logic [2:0] SLOT_VALID = 3'd3;
  localparam logic [2:0] SLOT_ACC_FIRST = 3'd5;
  localparam logic [2:0] SLOT_SUM = 3'd5;
  localparam logic [2:0] SLOT_ERROR = 3'd6;
  localparam logic [2:0] SLOT_RESIDUAL = 3'd7;

  logic [2:0] slot;
  logic       locked;
  logic       frame_shift;
  logic [2:0] slot_next;

  assign frame_shift = frame_start || slot == SLOT_TAKE_UP;
  assign slot_next = frame_shift ? SLOT_TAKE_UP + 3'd1 : slot + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
      locked <= 1'b0;
    end else begin
      slot <= slot_next;
      locked <= locked || frame_start;
    end
  end

  // settings
  logic       ctrl_enable;
  logic [4:0] ctrl_mu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_mu <= 5'd0;
    end else if (cfg_we && cfg_addr == CFG_CTRL) begin
      ctrl_enable <= cfg_wdata[0];
      ctrl_mu <= cfg_wdata[12:8];
    end
  end

  // frequency settings, one gate each
  for (genvar j = 0; j < 8; j++) begin : g_fcw_setting
    logic setting_clk;

    brx_clkgate u_gate (
      .clk     (clk),
      .enable  (fcw_select[j] || !rst_n),
      .scan_en (scan_en),
      .gclk    (setting_clk)
    );

    always_ff @(posedge setting_clk) begin
      if (!rst_n) begin
        fcw_setting[j] <= 24'd0;
      end else begin
        fcw_setting[j] <= cfg_wdata;
      end
    end
  end

  // Frame contexts: 0 from edge -3 to 5, 1 from 5 to 13, 2 from 13 to 21.
  // Context 0 holds the settings in effect, so it keeps them across a missing
  // strobe and only its active bit drops.
  logic       active0;
  logic       enable0;
  logic [4:0] mu0;
  logic [2:0] gain0;
  logic [1:0] dwell;
  logic       active1;
  logic       enable1;
  logic [4:0] mu1;
  logic [2:0] gain1;
  logic       valid1;
  logic       active2;
  logic       enable2;
  logic [4:0] mu2;
  logic [2:0] gain2;
  logic       valid2;
  logic       active0_next;

  assign active0_next = frame_shift ? frame_start : active0;

  // Strobes registered one cycle ahead, each equal to its slot decode, so
  // that they can drive clock gate enables.
  logic shift_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_due <= 1'b0;
      tap_shift <= 1'b0;
      nco_step <= 1'b0;
      fcw_load <= 1'b0;
      load_sum <= 1'b0;
      load_error <= 1'b0;
    end else begin
      shift_due <= history_valid || slot_next == SLOT_TAKE_UP;
      tap_shift <= slot_next == SLOT_TAP_SHIFT && active0_next;
      nco_step <= slot_next == SLOT_NCO_STEP && active0_next;
      fcw_load <= slot_next == SLOT_FCW_LOAD;
      load_sum <= slot_next == SLOT_SUM;
      load_error <= slot_next == SLOT_ERROR;
    end
  end

  logic context_clk;

  brx_clkgate u_context_gate (
    .clk     (clk),
    .enable  (shift_due || !rst_n),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  // The gain state moves only after three frames in the current one.
  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      active0 <= 1'b0;
      enable0 <= 1'b0;
      mu0 <= 5'd0;
      gain0 <= 3'd0;
      dwell <= 2'd0;
    end else begin
      active0 <= frame_start;
      if (frame_start) begin
        enable0 <= ctrl_enable;
        mu0 <= ctrl_mu;
        if (dwell == 2'd3 && gain != gain0) begin
          gain0 <= gain;
          dwell <= 2'd1;
        end else if (dwell != 2'd3) begin
          dwell <= dwell + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      active1 <= 1'b0;
      enable1 <= 1'b0;
      mu1 <= 5'd0;
      gain1 <= 3'd0;
      active2 <= 1'b0;
      enable2 <= 1'b0;
      mu2 <= 5'd0;
      gain2 <= 3'd0;
      valid2 <= 1'b0;
    end else begin
      active1 <= active0;
      enable1 <= enable0;
      mu1 <= mu0;
      gain1 <= gain0;
      active2 <= active1;
      enable2 <= enable1;
      mu2 <= mu1;
      gain2 <= gain1;
      valid2 <= valid1;
    end
  end

  // The sample valid bit also loads at the pop, so it stays on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else if (frame_shift) begin
      valid1 <= 1'b0;
    end else if (slot == SLOT_VALID) begin
      valid1 <= active1 && pop_valid;
    end
  end

  // read stage and references
  assign read_enable = active0 && enable0;
  assign read_gain = gain0;
  assign read_index = slot + 3'd3;
  assign tone_select = slot + 3'd2;
  assign tap_select = slot + 3'd7;

  // pop request, high in the cycle that ends with edge 11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_req <= 1'b0;
    end else begin
      pop_req <= slot == SLOT_POP_REQ && active1;
    end
  end

  assign acc_first = slot == SLOT_ACC_FIRST;
  assign residual_valid = slot == SLOT_RESIDUAL && active2 && valid2;

  // LMS tokens: edge 14+k from context 2, then two register stages to 16+k
  logic       token_frame;
  logic       token_enable;
  logic       token_valid;
  logic [2:0] token_gain;
  logic [2:0] token_index;
  logic [1:0] carry_frame;
  logic [1:0] carry_enable;
  logic [1:0] carry_write;
  logic [1:0][2:0] carry_gain;
  logic [1:0][2:0] carry_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_frame <= 1'b0;
      token_enable <= 1'b0;
      token_valid <= 1'b0;
      token_gain <= 3'd0;
      token_index <= 3'd0;
      lms_mu <= 5'd0;
      carry_frame <= '0;
      carry_enable <= '0;
      carry_write <= '0;
      carry_gain <= '0;
      carry_index <= '0;
      store_select <= 8'd0;
    end else begin
      token_frame <= active2;
      token_enable <= enable2;
      token_valid <= valid2;
      token_gain <= gain2;
      token_index <= slot + 3'd3;
      lms_mu <= mu2;
      carry_frame <= {carry_frame[0], token_frame};
      carry_enable <= {carry_enable[0], token_enable};
      carry_write <= {carry_write[0], token_frame && token_enable && token_valid};
      carry_gain <= {carry_gain[0], token_gain};
      carry_index <= {carry_index[0], token_index};
      store_select <= carry_write[0] ? 8'd1 << carry_index[0] : 8'd0;
    end
  end

  assign lms_gain = token_gain;
  assign lms_index = token_index;
  assign store_frame = carry_frame[1];
  assign store_enable = carry_enable[1];
  assign store_write = carry_write[1];
  assign store_gain = carry_gain[1];
  assign store_index = carry_index[1];

  // status: a write is in flight from the frame start to the output register
  logic in_flight;

  assign in_flight = (active0 && enable0)
                  || (active1 && enable1)
                  || (active2 && enable2)
                  || (token_frame && token_enable)
                  || (carry_frame[0] && carry_enable[0])
                  || (carry_frame[1] && carry_enable[1])
                  || write_out;

  assign enabled = enable0;
  assign drained = !enable0 && !in_flight;

endmodule
