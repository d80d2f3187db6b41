// Reset synchronizer: asynchronous assertion into two stages, then two plain stages
module brx_rst_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The plain stages make the assertion seen by the domain synchronous as well.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign rst_n = stage4 | scan_mode;

endmodule
