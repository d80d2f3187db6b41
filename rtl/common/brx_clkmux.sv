// Test clock mux, scan_clk replaces the functional clock in scan mode
module brx_clkmux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic scan_mode,
  output logic clk
);

  assign clk = scan_mode ? clk_test : clk_func;

endmodule
