//------------------------------------------------------------------------------
// ipe_leg_tx.sv
// Leg link egress for implied-in quotes and status
//------------------------------------------------------------------------------

module ipe_leg_tx
  import ipe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                stop,

  input  logic [1:0]          in_quote_valid,
  input  in_quote_t [1:0]     in_quote,
  output logic                in_quote_ready,

  input  logic                status_valid,
  input  logic [DATA_W-1:0]   status_beat,
  output logic                status_taken,

  output logic                leg_out_valid,
  output logic [DATA_W-1:0]   leg_out_data,
  input  logic                leg_out_ready
);

  localparam int DEPTH = 4;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH + 1);

  // Queued quote, without the fields that are constant
  typedef struct packed {
    logic              side;
    logic [LEG_W-1:0]  leg;
    level_t            level;
  } entry_t;

  function automatic in_quote_t slot(input entry_t value);
    in_quote_t result;
    result            = '0;
    result.valid      = 1'b1;
    result.generation = 2'd1;
    result.side       = value.side;
    result.leg        = value.leg;
    result.level      = value.level;
    return result;
  endfunction

  //----------------------------------------------------------------------------
  // State
  //----------------------------------------------------------------------------

  entry_t             store [DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [CNT_W-1:0]   count;
  logic               last_was_status;
  logic               out_valid;
  logic [DATA_W-1:0]  out_data;

  //----------------------------------------------------------------------------
  // Quote sequence: queue first, then this cycle's input
  //----------------------------------------------------------------------------

  logic [1:0]         push_count;
  entry_t             push_first;
  entry_t             push_second;
  entry_t             head_first;
  entry_t             head_second;
  logic [1:0]         available;

  always_comb begin
    push_count  = 2'(in_quote_valid[0]) + 2'(in_quote_valid[1]);
    push_first  = in_quote_valid[0] ? {in_quote[0].side, in_quote[0].leg, in_quote[0].level}
                                    : {in_quote[1].side, in_quote[1].leg, in_quote[1].level};
    push_second = {in_quote[1].side, in_quote[1].leg, in_quote[1].level};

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
  // choice depends on registers only. The port ready reaches only the output
  // register enable and the pointer updates.
  always_comb begin
    out_free     = !out_valid || leg_out_ready;
    send_status  = status_valid && (count == '0 || !last_was_status);
    send_quotes  = !send_status && (available != 2'd0);
    take_count   = (out_free && !send_status) ? available : 2'd0;
    status_taken = out_free && send_status;

    quote_beat           = '0;
    quote_beat[159:156]  = PKT_IMPLIED_IN;
    quote_beat[63:0]     = slot(head_first);
    if (available == 2'd2) begin
      quote_beat[127:64] = slot(head_second);
    end
  end

  //----------------------------------------------------------------------------
  // Quote queue
  //----------------------------------------------------------------------------

  logic [CNT_W-1:0]   count_next;

  assign count_next = count + CNT_W'(push_count) - CNT_W'(take_count);

  // Every accepted quote is written at the tail, even one that leaves at once.
  // The read pointer then skips it, which keeps the queue order without a
  // separate bypass path. The ready to u_leg_best leaves out this cycle's
  // beat, so that the port ready does not reach it.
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
      in_quote_ready <= count + CNT_W'(push_count) <= CNT_W'(DEPTH - 2);
    end
  end

  //----------------------------------------------------------------------------
  // Output register
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= send_status ? status_beat : quote_beat;
    end
  end

  // The stop input clears the valid in the cycle after rst_n is sampled low
  always_ff @(posedge clk) begin
    if (rst || stop) begin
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
