// TX sample FIFO, popped once a beat in slot 0

module brx_tx_intake (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        scan_en,
  input  logic [31:0] tx_data,
  input  logic        tx_valid,
  input  logic        clk,
  input  logic        rd_rst_n,
  input  logic [2:0]  slot,
  output logic [31:0] sample,
  output logic        under_event,
  output logic        over_event
);

  logic [32:0] wdata;
  logic [32:0] rdata;
  logic        popped;
  logic        under;
  logic        over;

  assign wdata = {tx_valid, tx_valid ? tx_data : 32'b0};

  brx_afifo u_fifo (
    .wclk    (tx_clk),
    .wrst_n  (tx_rst_n),
    .scan_en (scan_en),
    .wdata   (wdata),
    .rclk    (clk),
    .rrst_n  (rd_rst_n),
    .pop_req (slot == 3'd0),
    .rdata   (rdata),
    .popped  (popped),
    .under   (under),
    .over    (over)
  );

  // A popped entry with tx_valid low already carries zero data.
  assign sample = rdata[31:0];

  // The flags hold for the whole beat, so they count once, in the slot after the decision.
  assign under_event = under && slot == 3'd1;
  assign over_event = over && slot == 3'd1;

  wire unused_ok = &{1'b0, rdata[32], popped};

endmodule
