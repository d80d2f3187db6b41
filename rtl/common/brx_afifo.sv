// Asynchronous FIFO of 8 entries x 33 bits with Gray pointers and a refill rule.
// The write side writes on every wclk edge out of reset unless it sees the FIFO
// full. The read side decides only at an rclk edge with pop_req high, from the
// occupancy it sees through the synchronized write pointer: it refills until it
// sees four entries, then pops one entry per request, re-centres by discarding
// when it sees seven or more (over) and drops back to refill when empty (under).
// The Gray read pointer that the write side sees moves one code per rclk edge,
// so a discard reaches it over up to four edges.
module brx_afifo #(
  parameter bit GATE_READ = 1'b0
) (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        scan_en,
  input  logic [32:0] wdata,
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        pop_req,
  output logic [32:0] rdata,
  output logic        popped,
  output logic        under,
  output logic        over
);

  function automatic logic [3:0] bin_to_gray(input logic [3:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [3:0] gray_to_bin(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  logic [7:0][32:0] entry;
  logic [3:0]  read_bin;
  logic [3:0]  read_gray;

  // write side
  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic       write_in_reset;
  logic [3:0] read_gray_at_write;
  logic [3:0] read_bin_at_write;
  logic       full;

  brx_sync #(.WIDTH(4)) u_read_ptr_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_at_write)
  );

  // The write side sees the read pointer up to three pops late, so it counts
  // 11 as full. A limit of 8 here would drop samples without a status bit long
  // before the read side could see seven entries and re-centre.
  assign read_bin_at_write = gray_to_bin(read_gray_at_write);
  assign full = (write_bin - read_bin_at_write) >= 4'd11;

  // write pointer, also as one entry strobe per slot
  logic [7:0] write_select;

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_bin <= 4'd0;
      write_gray <= 4'd0;
      write_select <= 8'd1;
    end else if (!full) begin
      write_bin <= write_bin + 4'd1;
      write_gray <= bin_to_gray(write_bin + 4'd1);
      write_select <= {write_select[6:0], write_select[7]};
    end
  end

  // The gate of the entry at the write pointer is open in reset and while the
  // FIFO is seen full too, because full comes from a synchronizer and can't be
  // registered a cycle ahead. The entry keeps its own write condition.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clk;

    brx_clkgate u_gate (
      .clk     (wclk),
      .enable  (write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (wrst_n && !full) begin
        entry[i] <= wdata;
      end
    end
  end

  always_ff @(posedge wclk) begin
    write_in_reset <= !wrst_n;
  end

  // read side
  logic [3:0] write_gray_at_read;
  logic       write_reset_at_read;
  logic [3:0] write_bin_seen;
  logic [3:0] occupancy;
  logic       refill;
  logic       await_write_reset;
  logic       hold;
  logic       decide;
  logic       take;
  logic       take_under;
  logic       take_over;
  logic [2:0] take_index;
  logic [3:0] read_bin_next;

  brx_sync #(.WIDTH(4)) u_write_ptr_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_at_read)
  );

  brx_sync #(.WIDTH(1)) u_write_reset_sync (
    .clk (rclk),
    .d   (write_in_reset),
    .q   (write_reset_at_read)
  );

  // A short reset can release the read side before the write side has entered
  // its own reset, so the read side stays held until it has seen the write side
  // in reset. This relies on both resets coming from one source and on rclk
  // being the faster clock, so that the read side never leaves reset last.
  always_ff @(posedge rclk) begin
    if (write_reset_at_read) begin
      await_write_reset <= 1'b0;
    end else if (!rrst_n) begin
      await_write_reset <= 1'b1;
    end
  end

  assign hold = !rrst_n || await_write_reset || write_reset_at_read;
  assign write_bin_seen = gray_to_bin(write_gray_at_read);
  assign occupancy = write_bin_seen - read_bin;
  assign decide = pop_req && !hold;

  // decision table
  always_comb begin
    take = 1'b0;
    take_under = 1'b0;
    take_over = 1'b0;
    take_index = read_bin[2:0];
    read_bin_next = read_bin;
    if (refill) begin
      if (occupancy >= 4'd4) begin
        take = 1'b1;
        read_bin_next = read_bin + 4'd1;
      end
    end else if (occupancy == 4'd0) begin
      take_under = 1'b1;
    end else if (occupancy <= 4'd6) begin
      take = 1'b1;
      read_bin_next = read_bin + 4'd1;
    end else begin
      // Keep the newest five: skip to write - 5, pop it and leave four behind.
      take = 1'b1;
      take_over = 1'b1;
      take_index = 3'(write_bin_seen - 4'd5);
      read_bin_next = write_bin_seen - 4'd4;
    end
  end

  always_ff @(posedge rclk) begin
    if (hold) begin
      read_bin <= 4'd0;
      refill <= 1'b1;
    end else if (decide) begin
      read_bin <= read_bin_next;
      refill <= (refill && !take) || take_under;
    end
  end

  // published read pointer
  // A discard moves read_bin by three or four entries. The write side samples
  // read_gray through a plain synchronizer, which is only safe for one bit
  // change per edge, so the published position steps once at each pop and
  // then once per edge until it reaches read_bin. A beat has eight edges, so
  // it catches up before the next request. read_gray only feeds the
  // synchronizer, so that hold buffers on its crossing stay off this loop.
  logic [3:0] publish_bin;
  logic [3:0] publish_next;

  assign publish_next = (publish_bin != read_bin || (decide && take)) ? publish_bin + 4'd1 : publish_bin;

  always_ff @(posedge rclk) begin
    if (hold) begin
      publish_bin <= 4'd0;
      read_gray <= 4'd0;
    end else begin
      publish_bin <= publish_next;
      read_gray <= bin_to_gray(publish_next);
    end
  end

  always_ff @(posedge rclk) begin
    popped <= decide && take;
    under <= decide && take_under;
    over <= decide && take_over;
  end

  // An RX FIFO's request is a register, so its read data sits behind a clock
  // gate on that request. The TX request is a slot decode, so the TX FIFO
  // keeps the load mux.
  logic read_clk;
  logic load_rdata;

  if (GATE_READ) begin : g_read_gate
    brx_clkgate u_read_gate (
      .clk     (rclk),
      .enable  (pop_req),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );
    assign load_rdata = 1'b1;
  end else begin : g_read_clock
    assign read_clk = rclk;
    assign load_rdata = pop_req;
  end

  // rdata changes only at a request, so a pop decided just before the read side
  // enters reset keeps its entry while the chain or term generator uses it
  always_ff @(posedge read_clk) begin
    if (load_rdata) begin
      rdata <= (decide && take) ? entry[take_index] : 33'd0;
    end
  end

  // one Gray bit change per edge out of reset
  // The two registers agree from the first reset on. A simulation from a
  // random state can start them apart, and the check waits for that reset.
  always_ff @(posedge rclk) begin
    if (!hold && read_gray == bin_to_gray(publish_bin)) begin
      assert ($countones(read_gray ^ bin_to_gray(publish_next)) <= 1) else $error("brx_afifo: read pointer changes by %0d bits in one edge", $countones(read_gray ^ bin_to_gray(publish_next)));
    end
  end

  assert property (@(posedge rclk) disable iff (hold) pop_req |-> occupancy <= 4'd8) else $error("brx_afifo: occupancy %0d above 8", occupancy);

endmodule
