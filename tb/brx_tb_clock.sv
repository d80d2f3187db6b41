`timescale 1ns/1ps

// Bench clock with rising edge k at first_ps + floor(k * period_fs / 1000) ps
module brx_tb_clock (
  input  logic   run,
  input  longint first_ps,
  input  longint period_fs,
  output logic   clk
);

  longint edge_index;
  longint now_ps;
  longint rise_ps;
  longint next_ps;
  longint fall_ps;
  real    start_ns;

  initial begin
    clk = 1'b0;
    edge_index = 0;
    now_ps = 0;
    wait (run === 1'b1);
    start_ns = $realtime;
    now_ps = longint'(start_ns * 1000.0);

    forever begin
      rise_ps = first_ps + (edge_index * period_fs) / 1000;
      next_ps = first_ps + ((edge_index + 1) * period_fs) / 1000;
      fall_ps = rise_ps + (next_ps - rise_ps) / 2;

      // Delays are whole picoseconds, so the 1 ps precision keeps every edge exact.
      #(real'(rise_ps - now_ps) / 1000.0);
      clk = 1'b1;
      #(real'(fall_ps - rise_ps) / 1000.0);
      clk = 1'b0;

      now_ps = fall_ps;
      edge_index = edge_index + 1;
    end
  end

endmodule
