// Simulation model of the 256x64 single-port SRAM macro

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // An unknown enable or address corrupts the whole array, as the macro gives no guarantee then.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0 && (we_in !== 1'b0 || $isunknown(addr_in))) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
    end
  end

  // read data, old word on a write, unknown when not enabled
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
