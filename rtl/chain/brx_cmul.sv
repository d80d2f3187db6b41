// Complex multiply of a weight by a reference, three register stages
module brx_cmul (
  input  logic               clk,
  input  logic signed [17:0] weight_i,
  input  logic signed [17:0] weight_q,
  input  logic signed [15:0] ref_i,
  input  logic signed [15:0] ref_q,
  output logic signed [34:0] product_i,
  output logic signed [34:0] product_q
);

  // The reference is split into a signed upper byte and an unsigned lower byte,
  // so each stage holds one 18 x 8 multiply or one adder of about 27 bits.
  logic signed [8:0]  ref_i_low;
  logic signed [8:0]  ref_q_low;
  logic signed [7:0]  ref_i_high;
  logic signed [7:0]  ref_q_high;

  assign ref_i_low = $signed({1'b0, ref_i[7:0]});
  assign ref_q_low = $signed({1'b0, ref_q[7:0]});
  assign ref_i_high = ref_i[15:8];
  assign ref_q_high = ref_q[15:8];

  // partial products
  logic signed [26:0] ii_low;
  logic signed [26:0] qq_low;
  logic signed [26:0] iq_low;
  logic signed [26:0] qi_low;
  logic signed [25:0] ii_high;
  logic signed [25:0] qq_high;
  logic signed [25:0] iq_high;
  logic signed [25:0] qi_high;

  always_ff @(posedge clk) begin
    ii_low <= 27'(weight_i) * 27'(ref_i_low);
    qq_low <= 27'(weight_q) * 27'(ref_q_low);
    iq_low <= 27'(weight_i) * 27'(ref_q_low);
    qi_low <= 27'(weight_q) * 27'(ref_i_low);
    ii_high <= 26'(weight_i) * 26'(ref_i_high);
    qq_high <= 26'(weight_q) * 26'(ref_q_high);
    iq_high <= 26'(weight_i) * 26'(ref_q_high);
    qi_high <= 26'(weight_q) * 26'(ref_i_high);
  end

  // real and imaginary parts by byte
  logic signed [27:0] real_low;
  logic signed [27:0] imag_low;
  logic signed [26:0] real_high;
  logic signed [26:0] imag_high;

  always_ff @(posedge clk) begin
    real_low <= 28'(ii_low) - 28'(qq_low);
    imag_low <= 28'(iq_low) + 28'(qi_low);
    real_high <= 27'(ii_high) - 27'(qq_high);
    imag_high <= 27'(iq_high) + 27'(qi_high);
  end

  // recombine
  always_ff @(posedge clk) begin
    product_i <= (35'(real_high) <<< 8) + 35'(real_low);
    product_q <= (35'(imag_high) <<< 8) + 35'(imag_low);
  end

endmodule
