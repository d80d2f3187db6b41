// TX history. Every beat the term word of the previous beat is written in
// slot 0 at address W (the beat count mod 256), and chain c is read in slot
// 1+c at W minus its delay. A chain gets the zero word while fewer than
// delay + 1 words have been written since the core reset. The SRAM pins are
// loaded one slot ahead, so in reset they already hold the slot-0 write of
// beat 0, which stores the zero word.

module brx_txh
  import brx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slot,
  input  logic [63:0] term,
  input  logic [31:0] delay,
  output logic [3:0][63:0] read_data,
  output logic [3:0]  read_valid
);

  logic [7:0]  beat;
  logic [8:0]  written;
  logic [3:0][7:0] delay_beat;
  logic        primed;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic [3:0]  zero;

  logic [1:0] read_chain;

  assign read_chain = slot[1:0];

  // slot strobes registered one cycle ahead, for the clock gates
  logic       beat_end;
  logic [3:0] read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_end <= 1'b0;
      read_select <= 4'd0;
    end
    else begin
      beat_end <= slot == 3'd6;
      for (int c = 0; c < 4; c++) begin
        read_select[c] <= slot == 3'(c + 1);
      end
    end
  end

  // beat and fill count, once a beat
  logic count_clk;

  brx_clkgate u_count_gate (
    .clk     (clk),
    .enable  (beat_end || !rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      beat <= 8'd0;
      written <= 9'd0;
    end
    else begin
      beat <= beat + 8'd1;
      if (written != 9'(TXH_DEPTH)) begin
        written <= written + 9'd1;
      end
    end
  end

  // Delays in effect, one gate per chain, because each chain's register
  // is placed between its DELAY register and the read address logic.
  for (genvar c = 0; c < 4; c++) begin : g_delay
    logic delay_clk;

    brx_clkgate u_gate (
      .clk     (clk),
      .enable  (beat_end || !rst_n),
      .scan_en (scan_en),
      .gclk    (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (!rst_n) begin
        delay_beat[c] <= 8'd0;
      end
      else begin
        delay_beat[c] <= delay[8*c +: 8];
      end
    end
  end

  // SRAM control pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      ram_addr <= 8'd0;
    end
    else begin
      primed <= 1'b1;
      if (slot == 3'd7) begin
        ram_ce <= 1'b1;
        ram_we <= 1'b1;
        ram_addr <= beat + 8'd1;
      end
      else if (slot[2] == 1'b0) begin
        ram_ce <= 1'b1;
        ram_we <= 1'b0;
        ram_addr <= beat - delay_beat[read_chain];
      end
      else begin
        ram_ce <= 1'b0;
        ram_we <= 1'b0;
      end
    end
  end

  // write data, zero for the write of beat 0
  always_ff @(posedge clk) begin
    ram_wdata <= primed ? term : 64'd0;
  end

  // zero word while the fill count, this beat's word included, is at most the delay
  always_ff @(posedge clk) begin
    if (slot[2] == 1'b0) begin
      zero[read_chain] <= {1'b0, delay_beat[read_chain]} > written;
    end
  end

  brx_txh_ram u_txh_sram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // read registers, chain c in slot 2+c
  for (genvar c = 0; c < 4; c++) begin : g_read
    logic read_clk;

    brx_clkgate u_gate (
      .clk     (clk),
      .enable  (read_select[c]),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data[c] <= zero[c] ? 64'd0 : ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 4'd0;
    end
    else begin
      for (int c = 0; c < 4; c++) begin
        read_valid[c] <= slot == 3'(c + 2);
      end
    end
  end

endmodule
