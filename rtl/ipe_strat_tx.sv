//------------------------------------------------------------------------------
// ipe_strat_tx.sv
// Strategy link egress with per-lane conflating queues
//------------------------------------------------------------------------------

module ipe_strat_tx
  import ipe_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [1:0]          quote_valid [N_LANES],
  input  lane_quote_t [1:0]   quote [N_LANES],
  output logic [1:0]          quote_credit [N_LANES],

  output logic                strat_out_valid,
  output logic [DATA_W-1:0]   strat_out_data,
  input  logic                strat_out_ready,

  output logic [1:0]          quotes_sent,
  output logic                idle
);

  localparam int DEPTH  = QUOTE_DEPTH;
  localparam int PTR_W  = $clog2(DEPTH);
  localparam int ROW_W  = PTR_W - 1;
  localparam int CNT_W  = $clog2(DEPTH + 1);
  localparam int OWED_W = $clog2(DEPTH + 1);

  logic               out_valid;
  logic               out_pair;
  logic [DATA_W-1:0]  out_data;
  logic               out_free;
  logic               beat_ready;

  logic [N_LANES-1:0] has_one;
  logic [N_LANES-1:0] has_two;
  logic [N_LANES-1:0] first_pick;
  logic [N_LANES-1:0] second_pick;
  logic               second_same;
  lane_quote_t        slot_first [N_LANES];
  lane_quote_t        slot_second [N_LANES];
  logic [N_LANES-1:0] queue_empty;

  assign out_free   = !out_valid || strat_out_ready;
  assign beat_ready = out_free && has_one != '0;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [INDEX_W:0] quote_key(input lane_quote_t value);
    return {value.index, value.side};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The index of a pair is taken from slot 0 alone
  function automatic lane_quote_t entry_data(input lane_quote_t first, input lane_quote_t second,
                                             input logic use_second);
    lane_quote_t value;
    value       = use_second ? second : first;
    value.index = first.index;
    return value;
  endfunction

  //----------------------------------------------------------------------------
  // Lane queues
  //----------------------------------------------------------------------------

  // The queue is the transport register: quotes are written straight from the
  // lane output. Both quotes of a transfer come from one evaluation, so they
  // share the strategy index and differ in side. A quote whose (index, side)
  // is queued overwrites that entry unless the entry leaves in this cycle's
  // beat, in which case the quote is appended behind it.
  for (genvar l = 0; l < N_LANES; l++) begin : g_queue
    lane_quote_t         store [DEPTH];
    logic [DEPTH-1:0]    held;
    logic [PTR_W-1:0]    read_ptr;
    logic [PTR_W-1:0]    write_ptr;
    logic [CNT_W-1:0]    count;
    logic [OWED_W-1:0]   owed;
    logic [1:0]          credit;
    logic [2:0]          returned;

    lane_quote_t         first;
    /* verilator lint_off UNUSEDSIGNAL */
    lane_quote_t         second;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                first_valid;
    logic                second_valid;
    logic [1:0]          pop;
    logic [DEPTH-1:0]    leaving;
    logic [DEPTH-1:0]    first_hit;
    logic [DEPTH-1:0]    second_hit;
    logic                first_append;
    logic                second_append;
    logic [PTR_W-1:0]    second_ptr;
    logic [DEPTH-1:0]    first_write;
    logic [DEPTH-1:0]    second_write;
    logic [DEPTH-1:0]    appended;
    logic [2:0]          returning;
    logic [OWED_W-1:0]   owed_total;

    always_comb begin
      first        = quote[l][0];
      second       = quote[l][1];
      first_valid  = quote_valid[l][0];
      second_valid = quote_valid[l][1];

      pop = 2'd0;
      if (beat_ready && first_pick[l]) begin
        pop = second_same ? 2'd2 : 2'd1;
      end else if (beat_ready && second_pick[l]) begin
        pop = 2'd1;
      end

      // Conflation
      for (int e = 0; e < DEPTH; e++) begin
        leaving[e]    = (pop != 2'd0 && PTR_W'(e) == read_ptr)
                     || (pop == 2'd2 && PTR_W'(e) == read_ptr + PTR_W'(1));
        first_hit[e]  = first_valid && held[e] && !leaving[e]
                     && quote_key(store[e]) == {first.index, first.side};
        second_hit[e] = second_valid && held[e] && !leaving[e]
                     && quote_key(store[e]) == {first.index, second.side};
      end

      // Appends at the tail
      first_append  = first_valid && first_hit == '0;
      second_append = second_valid && second_hit == '0;
      second_ptr    = write_ptr + PTR_W'(first_append);
      for (int e = 0; e < DEPTH; e++) begin
        first_write[e]  = first_hit[e] || (first_append && PTR_W'(e) == write_ptr);
        second_write[e] = second_hit[e] || (second_append && PTR_W'(e) == second_ptr);
        appended[e]     = (first_append && PTR_W'(e) == write_ptr)
                       || (second_append && PTR_W'(e) == second_ptr);
      end

      // Popped and overwritten quotes are credited a cycle later, which keeps
      // strat_out_ready and the key compare off the credit adder.
      returning  = 3'(pop) + 3'(first_valid && !first_append) + 3'(second_valid && !second_append);
      owed_total = owed + OWED_W'(returned);
    end

    // Entries
    always_ff @(posedge clk) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (first_write[e] || second_write[e]) begin
          store[e] <= entry_data(first, second, second_write[e]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held      <= '0;
        read_ptr  <= '0;
        write_ptr <= '0;
        count     <= '0;
        owed      <= '0;
        credit    <= 2'd0;
        returned  <= '0;
      end else begin
        returned  <= returning;
        held      <= (held & ~leaving) | appended;
        read_ptr  <= read_ptr + PTR_W'(pop);
        write_ptr <= write_ptr + PTR_W'(first_append) + PTR_W'(second_append);
        // The late pop only selects among precomputed counts
        case (pop)
          2'd0:    count <= count + CNT_W'(first_append) + CNT_W'(second_append);
          2'd1:    count <= count + CNT_W'(first_append) + CNT_W'(second_append) - CNT_W'(1);
          default: count <= count + CNT_W'(first_append) + CNT_W'(second_append) - CNT_W'(2);
        endcase
        if (owed_total >= OWED_W'(2)) begin
          owed   <= owed_total - OWED_W'(2);
          credit <= 2'd2;
        end else begin
          owed   <= '0;
          credit <= owed_total[1:0];
        end
      end
    end

    // Head and next sit in different banks of even and odd positions
    logic [ROW_W-1:0]  even_row;
    lane_quote_t       even_out;
    lane_quote_t       odd_out;

    always_comb begin
      even_row = read_ptr[PTR_W-1:1] + ROW_W'(read_ptr[0]);
      even_out = store[2 * even_row];
      odd_out  = store[2 * read_ptr[PTR_W-1:1] + 1];
    end

    assign slot_first[l]   = read_ptr[0] ? odd_out : even_out;
    assign slot_second[l]  = (read_ptr[0] ^ (second_same && first_pick[l])) ? odd_out : even_out;
    assign has_one[l]      = count != '0;
    assign has_two[l]      = count > CNT_W'(1);
    assign quote_credit[l] = credit;
    assign queue_empty[l]  = count == '0 && returned == '0 && owed == '0 && credit == 2'd0;
  end

  //----------------------------------------------------------------------------
  // Round robin over lanes, two quotes per beat
  //----------------------------------------------------------------------------

  // The second quote comes from the next lane in the rotation, or from the
  // first lane again when it alone holds two.
  logic [N_LANES-1:0] favoured;
  logic [N_LANES-1:0] remaining;
  logic               second_found;
  logic [LANE_W-1:0]  first_lane;
  logic [LANE_W-1:0]  second_lane;
  logic [LANE_W-1:0]  last_lane;

  always_comb begin
    first_pick = '0;
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (has_one[l]) begin
        first_pick = N_LANES'(1) << l;
      end
    end
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (has_one[l] && favoured[l]) begin
        first_pick = N_LANES'(1) << l;
      end
    end

    remaining   = has_one & ~first_pick;
    second_pick = '0;
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (remaining[l]) begin
        second_pick = N_LANES'(1) << l;
      end
    end
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (remaining[l] && favoured[l]) begin
        second_pick = N_LANES'(1) << l;
      end
    end

    second_found = second_pick != '0;
    second_same  = !second_found && (has_two & first_pick) != '0;

    first_lane  = '0;
    second_lane = '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (first_pick[l]) begin
        first_lane = LANE_W'(l);
      end
      if (second_pick[l]) begin
        second_lane = LANE_W'(l);
      end
    end
    last_lane = second_found ? second_lane : first_lane;
  end

  //----------------------------------------------------------------------------
  // Output register
  //----------------------------------------------------------------------------

  lane_quote_t        chosen_first;
  lane_quote_t        chosen_second;
  logic [LANE_W-1:0]  chosen_second_lane;
  out_quote_t         out_first;
  out_quote_t         out_second;
  logic [DATA_W-1:0]  beat;

  always_comb begin
    chosen_first       = slot_first[first_lane];
    chosen_second_lane = second_same ? first_lane : second_lane;
    chosen_second      = slot_second[chosen_second_lane];

    out_first            = '0;
    out_first.valid      = 1'b1;
    out_first.generation = chosen_first.generation;
    out_first.side       = chosen_first.side;
    out_first.strategy   = {first_lane, chosen_first.index};
    out_first.level      = chosen_first.level;

    out_second            = '0;
    out_second.valid      = 1'b1;
    out_second.generation = chosen_second.generation;
    out_second.side       = chosen_second.side;
    out_second.strategy   = {chosen_second_lane, chosen_second.index};
    out_second.level      = chosen_second.level;

    beat          = '0;
    beat[159:156] = PKT_IMPLIED_OUT;
    beat[71:0]    = out_first;
    if (second_found || second_same) begin
      beat[143:72] = out_second;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      out_data <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      out_pair    <= 1'b0;
      favoured    <= '1;
      quotes_sent <= 2'd0;
    end else begin
      if (out_free) begin
        out_valid <= has_one != '0;
        out_pair  <= second_found || second_same;
      end
      if (beat_ready) begin
        for (int l = 0; l < N_LANES; l++) begin
          favoured[l] <= LANE_W'(l) > last_lane;
        end
      end
      if (out_valid && strat_out_ready) begin
        quotes_sent <= out_pair ? 2'd2 : 2'd1;
      end else begin
        quotes_sent <= 2'd0;
      end
    end
  end

  assign strat_out_valid = out_valid;
  assign strat_out_data  = out_data;
  assign idle            = &queue_empty;

endmodule
