// Second- and third-order TX terms. The sample is held for a whole beat, so
// the three stages below settle well before the history write of the next
// beat. Each stage has at most one multiplier or one wide adder.

module brx_termgen (
  input  logic        clk,
  input  logic [31:0] sample,
  output logic [63:0] word
);

  logic signed [15:0] xi;
  logic signed [15:0] xq;

  assign xi = sample[31:16];
  assign xq = sample[15:0];

  // squares
  logic [31:0]        square_i;
  logic [31:0]        square_q;
  logic signed [15:0] xi_1;
  logic signed [15:0] xq_1;

  always_ff @(posedge clk) begin
    square_i <= 32'(xi * xi);
    square_q <= 32'(xq * xq);
    xi_1 <= xi;
    xq_1 <= xq;
  end

  // power, p = (xi^2 + xq^2) >>> 17, 0 to 16384
  logic [31:0]        power_sum;
  logic [15:0]        power;
  logic signed [15:0] xi_2;
  logic signed [15:0] xq_2;

  assign power_sum = square_i + square_q;

  always_ff @(posedge clk) begin
    power <= {1'b0, power_sum[31:17]};
    xi_2 <= xi_1;
    xq_2 <= xq_1;
  end

  // cubic term, x * p
  logic signed [29:0] cube_i;
  logic signed [29:0] cube_q;
  logic [15:0]        power_3;

  always_ff @(posedge clk) begin
    cube_i <= 30'(xi_2 * $signed(power));
    cube_q <= 30'(xq_2 * $signed(power));
    power_3 <= power;
  end

  // {t3, t2}, t3 = (x * p) >>> 14, t2 = {p, 0}
  assign word = {cube_i[29:14], cube_q[29:14], power_3, 16'd0};

  wire unused_ok = &{1'b0, power_sum[16:0], cube_i[13:0], cube_q[13:0]};

endmodule
