//------------------------------------------------------------------------------
// ipe_lane_stall_probe.sv
// Counts, cycle by cycle, what each lane's L stage does while the bench's
// workload window is open (ipe_tb.pace_enable). Bound into ipe_lane by
// scripts/stall_probe.sh; no part of the bench or of any check.
//------------------------------------------------------------------------------

bind ipe_lane ipe_lane_stall_probe u_stall_probe (.*);

module ipe_lane_stall_probe (
  input logic clk,
  input logic l_valid,
  input logic l_need_y,
  input logic read_x,
  input logic read_y,
  input logic port_free,
  input logic fv_blocked,
  input logic interlock,
  input logic credits_ok,
  input logic guard_overflow
);
  longint cycles, x_reads, y_reads, port, book, interlocked, credits, guarded, idle;

  // One use per cycle, in this order of precedence. fv_blocked covers both
  // a book port taken by a write-back and a pass waiting in stage A for its
  // quote credits (the RTL of run R25) or for the book port (earlier RTL).
  always @(posedge clk) begin
    if ($root.ipe_tb.pace_enable) begin
      cycles++;
      if (!l_valid)            idle++;
      else if (read_x)         x_reads++;
      else if (read_y)         y_reads++;
      else if (!port_free)     port++;
      else if (fv_blocked)     book++;
      else if (l_need_y)       y_reads++;
      else if (interlock)      interlocked++;
      else if (!credits_ok)    credits++;
      else if (guard_overflow) guarded++;
    end
  end

  final begin
    $display("PROBE %m cycles %0d x_read %0d y_read %0d broadcast %0d stage_a %0d interlock %0d credits %0d guard %0d idle %0d",
             cycles, x_reads, y_reads, port, book, interlocked, credits, guarded, idle);
  end
endmodule
