// Tone NCO: eight 24-bit phase accumulators and one complex tone per cycle.
// Each accumulator steps once per frame, the low 12 bits in one cycle and the
// high 12 bits with the saved carry in the next. The tone pipeline picks one
// phase per cycle and reads sine and cosine from the quarter-wave table in
// four register stages.
module brx_nco (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0][23:0] fcw_setting,
  input  logic             fcw_load,
  input  logic             step,
  input  logic [2:0]       select,
  output logic [31:0]      tone
);

  // frequency words in effect
  logic [7:0][23:0] fcw;
  logic             fcw_clk;

  brx_clkgate u_fcw_gate (
    .clk     (clk),
    .enable  (fcw_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (fcw_clk)
  );

  always_ff @(posedge fcw_clk) begin
    if (!rst_n) begin
      fcw <= '0;
    end else begin
      fcw <= fcw_setting;
    end
  end

  // phase accumulators, low halves and carries, then high halves a cycle later
  logic [7:0][11:0] phase_low;
  logic [7:0][11:0] phase_high;
  logic [7:0]       carry;
  logic             step_high;
  logic             low_clk;
  logic             high_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_high <= 1'b0;
    end else begin
      step_high <= step;
    end
  end

  brx_clkgate u_low_gate (
    .clk     (clk),
    .enable  (step || !rst_n),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  brx_clkgate u_high_gate (
    .clk     (clk),
    .enable  (step_high || !rst_n),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      phase_low <= '0;
      carry <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        {carry[j], phase_low[j]} <= 13'(phase_low[j]) + 13'(fcw[j][11:0]);
      end
    end
  end

  always_ff @(posedge high_clk) begin
    if (!rst_n) begin
      phase_high <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        phase_high[j] <= phase_high[j] + fcw[j][23:12] + 12'(carry[j]);
      end
    end
  end

  // phase select, phi = phase[23:14]
  logic [9:0] phase;

  always_ff @(posedge clk) begin
    phase <= phase_high[select][11:2];
  end

  // quadrant folding
  logic [7:0] sine_addr;
  logic [7:0] cosine_addr;
  logic [1:0] negate_early;

  always_ff @(posedge clk) begin
    sine_addr <= phase[8] ? ~phase[7:0] : phase[7:0];
    cosine_addr <= phase[8] ? phase[7:0] : ~phase[7:0];
    negate_early <= {phase[9] ^ phase[8], phase[9]};
  end

  // table reads
  logic [14:0] sine_table;
  logic [14:0] cosine_table;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic [1:0]  negate;

  brx_tone_table u_sine_table (
    .addr  (sine_addr),
    .value (sine_table)
  );

  brx_tone_table u_cosine_table (
    .addr  (cosine_addr),
    .value (cosine_table)
  );

  always_ff @(posedge clk) begin
    sine_magnitude <= sine_table;
    cosine_magnitude <= cosine_table;
    negate <= negate_early;
  end

  // sign, cosine in I and sine in Q
  always_ff @(posedge clk) begin
    tone[31:16] <= negate[1] ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    tone[15:0] <= negate[0] ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  end

endmodule
