// Control outputs after reset, in four states, with every flop starting unknown
`timescale 1ns/1ps

module reset_xcheck_tb;
  import brx_pkg::*;

  // Every reset is held well past its minimum length, and the releases are
  // spread so that each domain leaves reset on its own.
  localparam real RESET_END = 100.0;
  localparam real CHECK_FROM = 300.0;
  localparam real RUN_END = 3300.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_clk0 = 1'b0, rx_clk1 = 1'b0, rx_clk2 = 1'b0, rx_clk3 = 1'b0;
  logic rx_rst_n0 = 1'b0, rx_rst_n1 = 1'b0, rx_rst_n2 = 1'b0, rx_rst_n3 = 1'b0;
  logic [31:0] rx_data0 = '0, rx_data1 = '0, rx_data2 = '0, rx_data3 = '0;
  logic rx_valid0 = 1'b0, rx_valid1 = 1'b0, rx_valid2 = 1'b0, rx_valid3 = 1'b0;
  wire [31:0] res_data0, res_data1, res_data2, res_data3;
  wire res_valid0, res_valid1, res_valid2, res_valid3;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b0;
  logic [31:0] tx_data = '0;
  logic tx_valid = 1'b0;
  logic pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [NS-1:0] scan_in = '0;
  wire [NS-1:0] scan_out;

  brisling_rxic dut (.*);

  // clocks
  always #0.5085 core_clk = ~core_clk;
  always #4.068 rx_clk0 = ~rx_clk0;
  always #4.069 rx_clk1 = ~rx_clk1;
  always #4.067 rx_clk2 = ~rx_clk2;
  always #4.070 rx_clk3 = ~rx_clk3;
  always #4.066 tx_clk = ~tx_clk;
  always #5.0 pclk = ~pclk;

  // resets
  initial begin
    #(RESET_END) core_rst_n = 1'b1;
    #3.1 rx_rst_n0 = 1'b1;
    #2.3 rx_rst_n1 = 1'b1;
    #4.7 rx_rst_n2 = 1'b1;
    #1.9 rx_rst_n3 = 1'b1;
    #5.3 tx_rst_n = 1'b1;
    #6.1 apb_presetn = 1'b1;
  end

  // checks, at every edge of each output's own clock
  int samples = 0;
  int unknown = 0;

  task automatic judge(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $error("reset_xcheck_tb: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if ($realtime >= CHECK_FROM) begin
      judge("res_valid0", res_valid0);
      judge("res_valid1", res_valid1);
      judge("res_valid2", res_valid2);
      judge("res_valid3", res_valid3);
    end
  end

  always @(posedge pclk) begin
    if ($realtime >= CHECK_FROM) begin
      judge("apb_pready", apb_pready);
      judge("apb_pslverr", apb_pslverr);
    end
  end

  // APB accesses, so that pready and pslverr also move
  task automatic access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                        output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'hF : 4'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1 && $realtime < RUN_END);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // The ID that the design under check must read, from its RTL
  logic [31:0] expected_id;

  initial begin
    logic [31:0] read_data;
    logic error;
    if (!$value$plusargs("id=%h", expected_id)) begin
      $fatal(1, "reset_xcheck_tb: no +id= given");
    end
    #(CHECK_FROM + 100.0);
    access(1'b0, 12'h000, '0, read_data, error);
    if (read_data !== expected_id || error !== 1'b0) begin
      $error("reset_xcheck_tb: ID read gave %h with pslverr %b", read_data, error);
      unknown++;
    end
    access(1'b1, 12'h004, 32'd5, read_data, error);
    access(1'b0, 12'h004, '0, read_data, error);
    if (read_data !== 32'd5 || error !== 1'b0) begin
      $error("reset_xcheck_tb: GAIN read back %h with pslverr %b", read_data, error);
      unknown++;
    end
    access(1'b0, 12'h00C, '0, read_data, error);
    if (error !== 1'b1) begin
      $error("reset_xcheck_tb: unmapped read gave pslverr %b", error);
      unknown++;
    end
  end

  initial begin
    #(RUN_END);
    if (samples == 0 || unknown > 0) begin
      $display("FAIL reset four-state: %0d of %0d control output samples unknown or wrong from %0.0f to %0.0f ns",
               unknown, samples, CHECK_FROM, RUN_END);
      $error("reset_xcheck_tb: failed");
    end
    else begin
      $display("PASS reset four-state: %0d control output samples known from %0.0f to %0.0f ns", samples, CHECK_FROM,
               RUN_END);
    end
    $finish;
  end

endmodule
