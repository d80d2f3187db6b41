`timescale 1ns/1ps

// Bench clock with rising edge k at first_ps + floor(k * period_fs / 1000) ps,
// stopped and restarted by a list of changes
module brx_tb_clock #(
  parameter int CHANGES = 8
) (
  input  logic   run,
  input  longint first_ps,
  input  longint period_fs,
  input  int     changes,
  input  logic [CHANGES-1:0][63:0] change_ps,
  input  logic [CHANGES-1:0][63:0] change_fs,
  output logic   clk
);

  longint edge_index;
  longint now_ps;
  longint segment_ps;
  longint segment_fs;
  longint rise_ps;
  longint next_ps;
  longint fall_ps;
  int     next_change;
  real    start_ns;

  // A change with a period of zero stops the clock: no rising edge at or after
  // its time. Any other change starts a stopped clock with its first rising
  // edge at that time.
  initial begin
    clk = 1'b0;
    edge_index = 0;
    now_ps = 0;
    next_change = 0;
    wait (run === 1'b1);
    start_ns = $realtime;
    now_ps = longint'(start_ns * 1000.0);
    segment_ps = first_ps;
    segment_fs = period_fs;

    forever begin
      if (segment_fs == 0) begin
        if (next_change >= changes)
          wait (1'b0);
        if (longint'(change_fs[next_change]) == 0) begin
          $display("BENCH FAIL %m: change %0d stops a stopped clock", next_change);
          $fatal(1, "BENCH FAIL %m: change %0d stops a stopped clock", next_change);
        end
        segment_ps = longint'(change_ps[next_change]);
        segment_fs = longint'(change_fs[next_change]);
        next_change = next_change + 1;
        edge_index = 0;
      end

      rise_ps = segment_ps + (edge_index * segment_fs) / 1000;
      if (next_change < changes && rise_ps >= longint'(change_ps[next_change])) begin
        if (longint'(change_fs[next_change]) != 0 || longint'(change_ps[next_change]) < now_ps) begin
          $display("BENCH FAIL %m: change %0d at %0d ps does not stop the clock after a fall", next_change,
                   longint'(change_ps[next_change]));
          $fatal(1, "BENCH FAIL %m: change %0d at %0d ps does not stop the clock after a fall", next_change,
                 longint'(change_ps[next_change]));
        end
        segment_fs = 0;
        next_change = next_change + 1;
      end
      else begin
        next_ps = segment_ps + ((edge_index + 1) * segment_fs) / 1000;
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
  end

endmodule
