//------------------------------------------------------------------------------
// ipe_leg_tx.sv
// Leg link egress for implied-in quotes and status
//------------------------------------------------------------------------------

module ipe_leg_tx
  import ipe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [1:0]          in_quote_valid,
  input  in_quote_t [1:0]     in_quote,
  output logic                in_quote_ready,

  input  logic                status_valid,
  input  logic [DATA_W-1:0]   status_beat,
  output logic                status_ready,

  output logic                leg_out_valid,
  output logic [DATA_W-1:0]   leg_out_data,
  input  logic                leg_out_ready
);

  localparam int DEPTH = 4;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH + 1);

  //----------------------------------------------------------------------------
  // State
  //----------------------------------------------------------------------------

  in_quote_t          store [DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [CNT_W-1:0]   count;

  logic               status_held;
  logic [DATA_W-1:0]  status_data;
  logic               last_was_status;

  logic               out_valid;
  logic [DATA_W-1:0]  out_data;

  //----------------------------------------------------------------------------
  // Quote sequence: queue first, then this cycle's input
  //----------------------------------------------------------------------------

  logic [1:0]         push_count;
  in_quote_t          push_first;
  in_quote_t          push_second;
  in_quote_t          head_first;
  in_quote_t          head_second;
  logic [1:0]         available;

  always_comb begin
    push_count  = 2'd0;
    if (in_quote_ready) begin
      push_count = {1'b0, in_quote_valid[0]} + {1'b0, in_quote_valid[1]};
    end
    push_first  = in_quote_valid[0] ? in_quote[0] : in_quote[1];
    push_second = in_quote[1];

    head_first  = (count != '0) ? store[read_ptr] : push_first;
    if (count >= CNT_W'(2)) begin
      head_second = store[read_ptr + PTR_W'(1)];
    end else if (count == CNT_W'(1)) begin
      head_second = push_first;
    end else begin
      head_second = push_second;
    end

    if (count >= CNT_W'(2) || (count == CNT_W'(1) && push_count != 2'd0)) begin
      available = 2'd2;
    end else if (count == '0) begin
      available = push_count;
    end else begin
      available = 2'd1;
    end
  end

  //----------------------------------------------------------------------------
  // Beat selection
  //----------------------------------------------------------------------------

  logic               out_free;
  logic               send_status;
  logic               send_quotes;
  logic [1:0]         take_count;
  logic [DATA_W-1:0]  quote_beat;

  // A waiting status beat goes ahead of quotes that arrive this cycle, so the
  // choice depends on registers only and the late quote valid reaches just
  // the slot contents and out_valid.
  always_comb begin
    out_free    = !out_valid || leg_out_ready;
    send_status = status_held && (count == '0 || !last_was_status);
    send_quotes = !send_status && (available != 2'd0);
    take_count  = (out_free && !send_status) ? available : 2'd0;

    quote_beat           = '0;
    quote_beat[159:156]  = PKT_IMPLIED_IN;
    quote_beat[63:0]     = head_first;
    if (available == 2'd2) begin
      quote_beat[127:64] = head_second;
    end
  end

  //----------------------------------------------------------------------------
  // Quote queue
  //----------------------------------------------------------------------------

  logic [CNT_W-1:0]   count_next;

  assign count_next = count + CNT_W'(push_count) - CNT_W'(take_count);

  // Every accepted quote is written at the tail, even one that leaves at once.
  // The read pointer then skips it, which keeps the queue order without a
  // separate bypass path.
  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      store[write_ptr] <= push_first;
    end
    if (push_count == 2'd2) begin
      store[write_ptr + PTR_W'(1)] <= push_second;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr       <= '0;
      write_ptr      <= '0;
      count          <= '0;
      in_quote_ready <= 1'b1;
    end else begin
      read_ptr       <= read_ptr + PTR_W'(take_count);
      write_ptr      <= write_ptr + PTR_W'(push_count);
      count          <= count_next;
      in_quote_ready <= count_next <= CNT_W'(DEPTH - 2);
    end
  end

  //----------------------------------------------------------------------------
  // Status buffer
  //----------------------------------------------------------------------------

  assign status_ready = !status_held;

  always_ff @(posedge clk) begin
    if (status_valid && status_ready) begin
      status_data <= status_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_held <= 1'b0;
    end else if (status_valid && status_ready) begin
      status_held <= 1'b1;
    end else if (out_free && send_status) begin
      status_held <= 1'b0;
    end
  end

  //----------------------------------------------------------------------------
  // Output register
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= send_status ? status_data : quote_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid       <= 1'b0;
      last_was_status <= 1'b0;
    end else if (out_free) begin
      out_valid       <= send_status || send_quotes;
      if (send_status || send_quotes) begin
        last_was_status <= send_status;
      end
    end
  end

  assign leg_out_valid = out_valid;
  assign leg_out_data  = out_data;

endmodule
