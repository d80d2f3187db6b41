// MAC slice with its LMS update and forwarding entries.
// Each cycle one weight from the bank is multiplied by its reference and added
// into the frame's sum. Fourteen cycles later the same weight is updated by the
// sign-error LMS step and sent back to the bank. The step is added to the newest
// value of the weight, which is the forwarding entry when one of the two previous
// frames wrote it with the same gain state, and the bank read otherwise.
module brx_slice (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // edge 2+k: weight read, reference and whether the read was enabled
  input  logic [63:0]        weight_read,
  input  logic               mac_enable,
  input  logic [31:0]        term,
  input  logic               acc_first,
  output logic signed [19:0] acc_high_i,
  output logic signed [19:0] acc_high_q,
  output logic [18:0]        acc_low_i,
  output logic [18:0]        acc_low_q,
  output logic               acc_carry_i,
  output logic               acc_carry_q,

  // edge 14+k token
  input  logic [4:0]         lms_mu,
  input  logic [2:0]         lms_gain,
  input  logic [2:0]         lms_index,

  // residual sign, held from edge 15 to 23
  input  logic               error_neg_i,
  input  logic               error_neg_q,

  // edge 16+k token, and the one-hot store index a cycle ahead of it
  input  logic               store_frame,
  input  logic               store_enable,
  input  logic               store_write,
  input  logic [2:0]         store_gain,
  input  logic [2:0]         store_index,
  input  logic [7:0]         store_select,
  output logic               wwr_en,
  output logic [5:0]         wwr_addr,
  output logic [63:0]        wwr_data
);

  localparam int WEIGHT_DELAY = 12;
  localparam int TERM_DELAY = 11;

  // multiply, edges 3 to 5
  logic signed [17:0] mac_weight_i;
  logic signed [17:0] mac_weight_q;
  logic signed [34:0] product_i;
  logic signed [34:0] product_q;

  assign mac_weight_i = mac_enable ? weight_read[63:46] : 18'sd0;
  assign mac_weight_q = mac_enable ? weight_read[31:14] : 18'sd0;

  brx_cmul u_cmul (
    .clk       (clk),
    .weight_i  (mac_weight_i),
    .weight_q  (mac_weight_q),
    .ref_i     (term[31:16]),
    .ref_q     (term[15:0]),
    .product_i (product_i),
    .product_q (product_q)
  );

  // Accumulate, edges 6 to 13. The sum is kept in a 19-bit low part and a high
  // part, and the low part's carry goes into the high part one cycle later, so
  // no adder is wider than 20 bits. The last carry is left for the residual.
  always_ff @(posedge clk) begin
    if (acc_first) begin
      acc_low_i <= product_i[18:0];
      acc_low_q <= product_q[18:0];
      acc_high_i <= 20'($signed(product_i[34:19]));
      acc_high_q <= 20'($signed(product_q[34:19]));
      acc_carry_i <= 1'b0;
      acc_carry_q <= 1'b0;
    end else begin
      {acc_carry_i, acc_low_i} <= 20'(acc_low_i) + 20'(product_i[18:0]);
      {acc_carry_q, acc_low_q} <= 20'(acc_low_q) + 20'(product_q[18:0]);
      acc_high_i <= acc_high_i + 20'($signed(product_i[34:19])) + 20'(acc_carry_i);
      acc_high_q <= acc_high_q + 20'($signed(product_q[34:19])) + 20'(acc_carry_q);
    end
  end

  // bank read and reference held for the update
  logic [WEIGHT_DELAY-1:0][63:0] weight_delay;
  logic [TERM_DELAY-1:0][31:0]   term_delay;

  always_ff @(posedge clk) begin
    weight_delay <= {weight_delay[WEIGHT_DELAY-2:0], weight_read};
    term_delay <= {term_delay[TERM_DELAY-2:0], term};
  end

  // edge 14+k: xi + xq and xi - xq
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic signed [17:0] term_sum;
  logic signed [17:0] term_diff;

  assign held_i = term_delay[TERM_DELAY-1][31:16];
  assign held_q = term_delay[TERM_DELAY-1][15:0];

  always_ff @(posedge clk) begin
    term_sum <= 18'(held_i) + 18'(held_q);
    term_diff <= 18'(held_i) - 18'(held_q);
  end

  // forwarding entries
  logic [7:0][63:0] entry_value;
  logic [7:0][2:0]  entry_gain;
  logic [7:0][1:0]  entry_recent;
  logic             hit;

  assign hit = (entry_recent[lms_index] != 2'b00) && (entry_gain[lms_index] == lms_gain);

  // edge 15+k: step scaled by mu, and the value it is added to
  logic [33:0] step_mask;
  logic signed [33:0] shifted_sum;
  logic signed [33:0] shifted_diff;
  logic               sticky_sum;
  logic               sticky_diff;
  logic [63:0]        base;

  assign step_mask = (34'd1 << lms_mu) - 34'd1;

  always_ff @(posedge clk) begin
    shifted_sum <= $signed({term_sum, 16'd0}) >>> lms_mu;
    shifted_diff <= $signed({term_diff, 16'd0}) >>> lms_mu;
    sticky_sum <= ({term_sum, 16'd0} & step_mask) != 34'd0;
    sticky_diff <= ({term_diff, 16'd0} & step_mask) != 34'd0;
    base <= hit ? entry_value[lms_index] : weight_delay[WEIGHT_DELAY-1];
  end

  // Edge 16+k: pick the step by the residual signs and add the low halves.
  // A negated step is formed as ~s plus 1 unless bits were shifted out, because
  // (-d) >>> mu = -(d >>> mu) - sticky.
  logic        same_sign;
  logic [33:0] step_i;
  logic [33:0] step_q;
  logic        step_carry_i;
  logic        step_carry_q;
  logic        low_carry_i;
  logic        low_carry_q;
  logic [15:0] low_i;
  logic [15:0] low_q;
  logic [15:0] base_high_i;
  logic [15:0] base_high_q;
  logic [17:0] step_high_i;
  logic [17:0] step_high_q;

  always_comb begin
    same_sign = error_neg_i == error_neg_q;
    step_i = same_sign ? shifted_sum : shifted_diff;
    step_carry_i = error_neg_i && !(same_sign ? sticky_sum : sticky_diff);
    if (error_neg_i) begin
      step_i = ~step_i;
    end
    step_q = same_sign ? shifted_diff : shifted_sum;
    step_carry_q = error_neg_q && !(same_sign ? sticky_diff : sticky_sum);
    if (error_neg_q) begin
      step_q = ~step_q;
    end
  end

  always_ff @(posedge clk) begin
    {low_carry_i, low_i} <= 17'(base[47:32]) + 17'(step_i[15:0]) + 17'(step_carry_i);
    {low_carry_q, low_q} <= 17'(base[15:0]) + 17'(step_q[15:0]) + 17'(step_carry_q);
    base_high_i <= base[63:48];
    base_high_q <= base[31:16];
    step_high_i <= step_i[33:16];
    step_high_q <= step_q[33:16];
  end

  // edge 17+k: high halves, saturate to 32 bits
  logic [18:0] high_i;
  logic [18:0] high_q;
  logic [31:0] updated_i;
  logic [31:0] updated_q;

  always_comb begin
    high_i = 19'($signed(base_high_i)) + 19'($signed(step_high_i)) + 19'(low_carry_i);
    high_q = 19'($signed(base_high_q)) + 19'($signed(step_high_q)) + 19'(low_carry_q);
    updated_i = {high_i[15:0], low_i};
    if (high_i[18:15] != {4{high_i[18]}}) begin
      updated_i = high_i[18] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    updated_q = {high_q[15:0], low_q};
    if (high_q[18:15] != {4{high_q[18]}}) begin
      updated_q = high_q[18] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wwr_en <= 1'b0;
      wwr_addr <= 6'd0;
    end else begin
      wwr_en <= store_write;
      wwr_addr <= {store_gain, store_index};
    end
  end

  always_ff @(posedge clk) begin
    wwr_data <= {updated_i, updated_q};
  end

  // A disabled frame clears the entry in its own update slot, after the
  // previous frame's write to it, so the clear keeps frame order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_recent <= '0;
    end else if (store_frame) begin
      if (!store_enable) begin
        entry_recent[store_index] <= 2'b00;
      end else begin
        entry_recent[store_index] <= {entry_recent[store_index][0], store_write};
      end
    end
  end

  // entry values and gain states, one gate each
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic entry_clk;

    brx_clkgate u_gate (
      .clk     (clk),
      .enable  (store_select[k]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value[k] <= {updated_i, updated_q};
      entry_gain[k] <= store_gain;
    end
  end

endmodule
