// Simulation model of the 64x64 1R1W register file macro

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  logic collide;

  assign collide = ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in;

  // write, bitwise under the mask
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
    end
  end

  // read, unknown when not enabled or when the write hits the same word
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in) && !collide) begin
      rdata_out <= mem[raddr_in];
    end
    else begin
      rdata_out <= 'x;
    end
  end

  // The check starts once both enables have been low for eight edges in a
  // row, which the design's reset does. A netlist that starts from random
  // register values can show one quiet edge by chance before its reset.
  logic       checking;
  logic [3:0] quiet;

  initial begin
    checking = 1'b0;
    quiet = 4'd0;
  end

  always_ff @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      quiet <= quiet == 4'd8 ? quiet : quiet + 4'd1;
    end
    else begin
      quiet <= 4'd0;
    end
    if (quiet == 4'd8) begin
      checking <= 1'b1;
    end
  end

  // Both clocks are the same net in the design, so the check runs on the read clock.
  a_no_collide : assert property (@(posedge rclk) checking |-> !collide)
    else $error("fakeregfile_64x64 %m: read and write of address %0d on one edge", $sampled(raddr_in));

endmodule
