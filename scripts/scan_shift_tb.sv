// Scan shift through every chain of a final netlist
`timescale 1ns/1ps

// partition port widths: the released gain state and weight address
`ifndef SCAN_GAIN_BITS
`define SCAN_GAIN_BITS 3
`endif
`ifndef SCAN_WEIGHT_ADDRESS_BITS
`define SCAN_WEIGHT_ADDRESS_BITS 6
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  // Long enough for the longest allowed chain and as many bits again to compare.
  localparam int CYCLES = 540;
  localparam real PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs held at rest
  logic core_rst_n = 1'b1;

`ifdef SCAN_PARTITION
  // The partition has no test clock mux, so scan_clk drives both clock pins.
  wire core_clk = scan_clk;
  wire rx_clk = scan_clk;
  logic rx_rst_n = 1'b1;
  logic [31:0] rx_data = '0;
  logic rx_valid = 1'b0;
  wire [31:0] res_data;
  wire res_valid;
  logic [63:0] txh_data = '0;
  logic txh_valid = 1'b0;
  logic cfg_we = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [`SCAN_GAIN_BITS-1:0] gain = '0;
  wire sts_under, sts_over, sts_enabled, sts_drained;
  wire [2*`SCAN_WEIGHT_ADDRESS_BITS-1:0] wrd_addr, wwr_addr;
  wire [1:0] wrd_en, wwr_en;
  logic [127:0] wrd_data = '0;
  wire [127:0] wwr_data;

  brx_chain dut (.*);
`else
  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0, rx_clk1 = 1'b0, rx_clk2 = 1'b0, rx_clk3 = 1'b0;
  logic rx_rst_n0 = 1'b1, rx_rst_n1 = 1'b1, rx_rst_n2 = 1'b1, rx_rst_n3 = 1'b1;
  logic [31:0] rx_data0 = '0, rx_data1 = '0, rx_data2 = '0, rx_data3 = '0;
  logic rx_valid0 = 1'b0, rx_valid1 = 1'b0, rx_valid2 = 1'b0, rx_valid3 = 1'b0;
  wire [31:0] res_data0, res_data1, res_data2, res_data3;
  wire res_valid0, res_valid1, res_valid2, res_valid3;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b1;
  logic [31:0] tx_data = '0;
  logic tx_valid = 1'b0;
  logic pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;

  brisling_rxic dut (.*);
`endif

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // Each chain gets its own pseudo-random bits. The inputs change and the
  // outputs are sampled at the falling edge, half a period from the shift.
  int trace;
  logic [31:0] state [CHAINS];

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "scan_shift_tb: +trace=FILE is missing");
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", path);
    end
    $fdisplay(trace, "# scan shift trace written by scripts/scan_shift_tb.sv: cycle, then per chain the bit in and the bit out");
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0405 + 1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      string line;
      @(negedge scan_clk);
      line = $sformatf("%0d", cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        line = {line, $sformatf(" %b%b", state[chain][0], scan_out[chain])};
        scan_in[chain] = state[chain][0];
      end
      $fdisplay(trace, "%s", line);
    end
    $fclose(trace);
    $finish;
  end

endmodule
