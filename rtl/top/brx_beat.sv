// Slot counter of the 8-cycle beat

module brx_beat (
  input  logic       clk,
  input  logic       rst_n,
  output logic [2:0] slot
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end
    else begin
      slot <= slot + 3'd1;
    end
  end

endmodule
