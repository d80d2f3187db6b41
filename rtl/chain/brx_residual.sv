// Residual: slice sums, rounding, subtract from the RX sample, saturate
module brx_residual
  import brx_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         load_sum,
  input  logic                         load_error,
  input  logic [31:0]                  sample,
  input  logic [N_SLICE-1:0][19:0]     acc_high_i,
  input  logic [N_SLICE-1:0][19:0]     acc_high_q,
  input  logic [N_SLICE-1:0][18:0]     acc_low_i,
  input  logic [N_SLICE-1:0][18:0]     acc_low_q,
  input  logic [N_SLICE-1:0]           acc_carry_i,
  input  logic [N_SLICE-1:0]           acc_carry_q,
  output logic [31:0]                  error
);

  // Each slice sum is high * 2^19 + carry * 2^19 + low, so
  // (y + 2^15) >>> 16 = 8 * (sum of high and carry) + ((sum of low + 2^15) >> 16).
  // Edge 14 forms r - 8 * (high and carry) and the rounded low part, edge 15
  // subtracts the low part and saturates.
  logic signed [25:0] coarse_i;
  logic signed [25:0] coarse_q;
  logic [21:0]        fine_i;
  logic [21:0]        fine_q;

  always_comb begin
    coarse_i = 26'($signed(sample[31:16]));
    coarse_q = 26'($signed(sample[15:0]));
    fine_i = 22'd32768;
    fine_q = 22'd32768;
    for (int s = 0; s < N_SLICE; s++) begin
      coarse_i = coarse_i - (26'($signed(acc_high_i[s])) <<< 3) - (26'(acc_carry_i[s]) <<< 3);
      coarse_q = coarse_q - (26'($signed(acc_high_q[s])) <<< 3) - (26'(acc_carry_q[s]) <<< 3);
      fine_i = fine_i + 22'(acc_low_i[s]);
      fine_q = fine_q + 22'(acc_low_q[s]);
    end
  end

  logic signed [25:0] difference_i;
  logic signed [25:0] difference_q;
  logic [5:0]         round_i;
  logic [5:0]         round_q;
  logic               sum_clk;

  brx_clkgate u_sum_gate (
    .clk     (clk),
    .enable  (load_sum),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    difference_i <= coarse_i;
    difference_q <= coarse_q;
    round_i <= fine_i[21:16];
    round_q <= fine_q[21:16];
  end

  // saturate to 16 bits
  logic signed [25:0] value_i;
  logic signed [25:0] value_q;
  logic [15:0]        error_i;
  logic [15:0]        error_q;

  always_comb begin
    value_i = difference_i - 26'(round_i);
    value_q = difference_q - 26'(round_q);
    error_i = value_i[15:0];
    if (value_i > 26'sd32767) begin
      error_i = 16'h7fff;
    end else if (value_i < -26'sd32768) begin
      error_i = 16'h8000;
    end
    error_q = value_q[15:0];
    if (value_q > 26'sd32767) begin
      error_q = 16'h7fff;
    end else if (value_q < -26'sd32768) begin
      error_q = 16'h8000;
    end
  end

  logic error_clk;

  brx_clkgate u_error_gate (
    .clk     (clk),
    .enable  (load_error),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= {error_i, error_q};
  end

endmodule
