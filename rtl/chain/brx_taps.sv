// Reference tap line of slice 0: four history words, serialized one term per cycle
module brx_taps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] word,
  input  logic        shift,
  input  logic [2:0]  select,
  output logic [31:0] term
);

  logic [3:0][63:0] tap;
  logic             tap_clk;

  brx_clkgate u_tap_gate (
    .clk     (clk),
    .enable  (shift || !rst_n),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!rst_n) begin
      tap <= '0;
    end else begin
      tap <= {tap[2:0], word};
    end
  end

  // references 0 to 3 are t2 of taps 0 to 3, references 4 to 7 are t3
  always_ff @(posedge clk) begin
    term <= select[2] ? tap[select[1:0]][63:32] : tap[select[1:0]][31:0];
  end

endmodule
