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
  localparam int BANK   = DEPTH / 2;
  localparam int PTR_W  = $clog2(DEPTH);
  localparam int CNT_W  = $clog2(DEPTH + 1);
  localparam int OWED_W = $clog2(DEPTH + 3);

  //----------------------------------------------------------------------------
  // Transport registers
  //----------------------------------------------------------------------------

  logic [1:0]         transport_valid [N_LANES];
  lane_quote_t [1:0]  transport_quote [N_LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      transport_quote[l] <= quote[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (rst) begin
        transport_valid[l] <= 2'b00;
      end else begin
        transport_valid[l] <= quote_valid[l];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Queue state
  //----------------------------------------------------------------------------

  // Even and odd queue positions sit in separate banks, so the two head reads
  // of a cycle take one read from each bank.
  lane_quote_t        even_store [N_LANES][BANK];
  lane_quote_t        odd_store [N_LANES][BANK];
  logic [PTR_W-1:0]   read_ptr [N_LANES];
  logic [PTR_W-1:0]   write_ptr [N_LANES];
  logic [CNT_W-1:0]   count [N_LANES];
  logic [OWED_W-1:0]  owed [N_LANES];
  logic [1:0]         popped [N_LANES];
  logic [1:0]         credit [N_LANES];

  logic [N_LANES-1:0] priority_mask;
  logic               out_valid;
  logic               out_pair;
  logic [DATA_W-1:0]  out_data;

  //----------------------------------------------------------------------------
  // Arrivals and conflation
  //----------------------------------------------------------------------------

  // A second quote for the same (index, side) in one transfer supersedes the
  // first, which is dropped and credited here.
  logic               drop_first [N_LANES];
  logic [1:0]         arrive_count [N_LANES];
  lane_quote_t        arrive_first [N_LANES];
  lane_quote_t        arrive_second [N_LANES];

  lane_quote_t [1:0]  pair;
  logic [1:0]         pair_valid;

  always_comb begin
    pair       = '0;
    pair_valid = '0;
    for (int l = 0; l < N_LANES; l++) begin
      pair       = transport_quote[l];
      pair_valid = transport_valid[l];

      drop_first[l] = (pair_valid == 2'b11)
                    && (pair[0].index == pair[1].index)
                    && (pair[0].side == pair[1].side);
      if (drop_first[l]) begin
        pair_valid = 2'b10;
      end

      arrive_count[l]  = {1'b0, pair_valid[0]} + {1'b0, pair_valid[1]};
      arrive_first[l]  = pair_valid[0] ? pair[0] : pair[1];
      arrive_second[l] = pair[1];
    end
  end

  // An arrival overwrites the queued entry of its key, even one that leaves in
  // this cycle's beat, which then carries the new value. A key is therefore
  // never queued twice.
  logic               merge_first [N_LANES];
  logic               merge_second [N_LANES];
  logic [PTR_W-1:0]   merge_first_ptr [N_LANES];
  logic [PTR_W-1:0]   merge_second_ptr [N_LANES];
  logic [1:0]         append_count [N_LANES];
  lane_quote_t        append_first [N_LANES];

  logic [DEPTH-1:0]   occupied;
  logic [PTR_W-1:0]   offset;
  lane_quote_t        stored;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [INDEX_W:0] quote_key(input lane_quote_t value);
    return {value.index, value.side};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    occupied = '0;
    offset   = '0;
    stored   = '0;

    for (int l = 0; l < N_LANES; l++) begin
      merge_first[l]      = 1'b0;
      merge_second[l]     = 1'b0;
      merge_first_ptr[l]  = '0;
      merge_second_ptr[l] = '0;

      for (int p = 0; p < DEPTH; p++) begin
        offset      = PTR_W'(p) - read_ptr[l];
        occupied[p] = CNT_W'(offset) < count[l];
        stored      = (p % 2 == 1) ? odd_store[l][p / 2] : even_store[l][p / 2];
        if (occupied[p] && arrive_count[l] != 2'd0 && quote_key(stored) == quote_key(arrive_first[l])) begin
          merge_first[l]     = 1'b1;
          merge_first_ptr[l] = PTR_W'(p);
        end
        if (occupied[p] && arrive_count[l] == 2'd2 && quote_key(stored) == quote_key(arrive_second[l])) begin
          merge_second[l]     = 1'b1;
          merge_second_ptr[l] = PTR_W'(p);
        end
      end

      append_count[l] = arrive_count[l] - {1'b0, merge_first[l]} - {1'b0, merge_second[l]};
      append_first[l] = merge_first[l] ? arrive_second[l] : arrive_first[l];
    end
  end

  //----------------------------------------------------------------------------
  // Queue heads
  //----------------------------------------------------------------------------

  lane_quote_t        head_first [N_LANES];
  lane_quote_t        head_second [N_LANES];
  logic [N_LANES-1:0] has_one;
  logic [N_LANES-1:0] has_two;
  logic [N_LANES-1:0] lone;

  logic [PTR_W-1:0]   second_ptr;
  logic [PTR_W-2:0]   next_row;
  lane_quote_t        queue_first;
  lane_quote_t        queue_second;

  always_comb begin
    second_ptr   = '0;
    next_row     = '0;
    queue_first  = '0;
    queue_second = '0;

    for (int l = 0; l < N_LANES; l++) begin
      second_ptr = read_ptr[l] + PTR_W'(1);
      next_row   = read_ptr[l][PTR_W-1:1] + (PTR_W - 1)'(1);
      if (read_ptr[l][0]) begin
        queue_first  = odd_store[l][read_ptr[l][PTR_W-1:1]];
        queue_second = even_store[l][next_row];
      end else begin
        queue_first  = even_store[l][read_ptr[l][PTR_W-1:1]];
        queue_second = odd_store[l][read_ptr[l][PTR_W-1:1]];
      end

      // Values merged this cycle
      if (merge_first[l] && merge_first_ptr[l] == read_ptr[l]) begin
        queue_first = arrive_first[l];
      end else if (merge_second[l] && merge_second_ptr[l] == read_ptr[l]) begin
        queue_first = arrive_second[l];
      end
      if (merge_first[l] && merge_first_ptr[l] == second_ptr) begin
        queue_second = arrive_first[l];
      end else if (merge_second[l] && merge_second_ptr[l] == second_ptr) begin
        queue_second = arrive_second[l];
      end

      // Queue first, then the arrivals that were not merged
      head_first[l] = (count[l] != '0) ? queue_first : append_first[l];
      if (count[l] >= CNT_W'(2)) begin
        head_second[l] = queue_second;
      end else if (count[l] == CNT_W'(1)) begin
        head_second[l] = append_first[l];
      end else begin
        head_second[l] = arrive_second[l];
      end

      // Counted before conflation, corrected below when an arrival merges
      // into a lone queued quote
      has_one[l] = (count[l] != '0) || (arrive_count[l] != 2'd0);
      has_two[l] = (count[l] >= CNT_W'(2))
                || (count[l] == CNT_W'(1) && arrive_count[l] != 2'd0)
                || (arrive_count[l] == 2'd2);
      lone[l]    = (count[l] == CNT_W'(1)) && (append_count[l] == 2'd0);
    end
  end

  //----------------------------------------------------------------------------
  // Round robin over lanes, two quotes per beat
  //----------------------------------------------------------------------------

  // The second pick is the first of the remaining lanes in the same rotation,
  // or the first lane again when it alone holds two.
  logic [N_LANES-1:0] first_pick;
  logic [N_LANES-1:0] second_pick;
  logic [N_LANES-1:0] remaining;
  logic               first_found;
  logic               second_found;
  logic               second_same;
  logic               second_real;
  logic [LANE_W-1:0]  first_lane;
  logic [LANE_W-1:0]  second_lane;
  logic [1:0]         proposed [N_LANES];

  always_comb begin
    first_pick = '0;
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (has_one[l]) begin
        first_pick = N_LANES'(1) << l;
      end
    end
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (has_one[l] && priority_mask[l]) begin
        first_pick = N_LANES'(1) << l;
      end
    end

    // Second pick from the remaining lanes
    remaining   = has_one & ~first_pick;
    second_pick = '0;
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (remaining[l]) begin
        second_pick = N_LANES'(1) << l;
      end
    end
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (remaining[l] && priority_mask[l]) begin
        second_pick = N_LANES'(1) << l;
      end
    end

    first_found  = first_pick != '0;
    second_found = second_pick != '0;
    second_same  = first_found && !second_found && ((has_two & first_pick) != '0);
    second_real  = second_found || (second_same && ((lone & first_pick) == '0));

    first_lane  = '0;
    second_lane = '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (first_pick[l]) begin
        first_lane = LANE_W'(l);
      end
      if (second_pick[l]) begin
        second_lane = LANE_W'(l);
      end
      proposed[l] = 2'd0;
      if (first_pick[l]) begin
        proposed[l] = (second_same && second_real) ? 2'd2 : 2'd1;
      end else if (second_pick[l]) begin
        proposed[l] = 2'd1;
      end
    end
  end

  logic               out_free;

  assign out_free = !out_valid || strat_out_ready;

  //----------------------------------------------------------------------------
  // Queue update
  //----------------------------------------------------------------------------

  // Arrivals that are not merged are written at the tail even when the beat
  // takes them at once, and the pop then steps over them. Popped quotes are
  // credited a cycle later to keep the pop off the credit adder.
  logic               beat_ready;
  logic [1:0]         pop [N_LANES];
  logic [OWED_W-1:0]  owed_total [N_LANES];
  logic [PTR_W-1:0]   first_target;
  logic [PTR_W-1:0]   second_target;
  logic [DEPTH-1:0]   write_enable [N_LANES];
  logic [DEPTH-1:0]   write_second [N_LANES];

  always_comb begin
    beat_ready    = out_free && first_found;
    first_target  = '0;
    second_target = '0;

    for (int l = 0; l < N_LANES; l++) begin
      pop[l]        = beat_ready ? proposed[l] : 2'd0;
      owed_total[l] = owed[l]
                    + OWED_W'(popped[l])
                    + OWED_W'(drop_first[l])
                    + OWED_W'(merge_first[l])
                    + OWED_W'(merge_second[l]);

      first_target = merge_first[l] ? merge_first_ptr[l] : write_ptr[l];
      if (merge_second[l]) begin
        second_target = merge_second_ptr[l];
      end else if (merge_first[l]) begin
        second_target = write_ptr[l];
      end else begin
        second_target = write_ptr[l] + PTR_W'(1);
      end

      for (int p = 0; p < DEPTH; p++) begin
        write_second[l][p] = (arrive_count[l] == 2'd2) && (second_target == PTR_W'(p));
        write_enable[l][p] = write_second[l][p]
                          || ((arrive_count[l] != 2'd0) && (first_target == PTR_W'(p)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      for (int e = 0; e < BANK; e++) begin
        if (write_enable[l][2 * e]) begin
          even_store[l][e] <= write_second[l][2 * e] ? arrive_second[l] : arrive_first[l];
        end
        if (write_enable[l][2 * e + 1]) begin
          odd_store[l][e] <= write_second[l][2 * e + 1] ? arrive_second[l] : arrive_first[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (rst) begin
        read_ptr[l]  <= '0;
        write_ptr[l] <= '0;
        count[l]     <= '0;
        owed[l]      <= '0;
        popped[l]    <= 2'd0;
        credit[l]    <= 2'd0;
      end else begin
        popped[l]    <= pop[l];
        read_ptr[l]  <= read_ptr[l] + PTR_W'(pop[l]);
        write_ptr[l] <= write_ptr[l] + PTR_W'(append_count[l]);
        // The late pop only selects among precomputed counts
        case (pop[l])
          2'd0:    count[l] <= count[l] + CNT_W'(append_count[l]);
          2'd1:    count[l] <= count[l] + CNT_W'(append_count[l]) - CNT_W'(1);
          default: count[l] <= count[l] + CNT_W'(append_count[l]) - CNT_W'(2);
        endcase
        if (owed_total[l] >= OWED_W'(2)) begin
          credit[l] <= 2'd2;
          owed[l]   <= owed_total[l] - OWED_W'(2);
        end else begin
          credit[l] <= owed_total[l][1:0];
          owed[l]   <= '0;
        end
      end
    end
  end

  assign quote_credit = credit;

  //----------------------------------------------------------------------------
  // Output register
  //----------------------------------------------------------------------------

  lane_quote_t        slot_first;
  lane_quote_t        slot_second;
  logic [LANE_W-1:0]  slot_second_lane;
  logic [LANE_W-1:0]  last_lane;
  out_quote_t         out_first;
  out_quote_t         out_second;
  logic [DATA_W-1:0]  beat;

  always_comb begin
    slot_first  = '0;
    slot_second = '0;
    for (int l = 0; l < N_LANES; l++) begin
      slot_first  = slot_first | ({$bits(lane_quote_t){first_pick[l]}} & head_first[l]);
      slot_second = slot_second | ({$bits(lane_quote_t){first_pick[l] && second_same}} & head_second[l])
                                | ({$bits(lane_quote_t){second_pick[l]}} & head_first[l]);
    end
    slot_second_lane = second_same ? first_lane : second_lane;
    last_lane        = second_found ? second_lane : first_lane;

    out_first            = '0;
    out_first.valid      = 1'b1;
    out_first.generation = slot_first.generation;
    out_first.side       = slot_first.side;
    out_first.strategy   = {first_lane, slot_first.index};
    out_first.level      = slot_first.level;

    out_second            = '0;
    out_second.valid      = 1'b1;
    out_second.generation = slot_second.generation;
    out_second.side       = slot_second.side;
    out_second.strategy   = {slot_second_lane, slot_second.index};
    out_second.level      = slot_second.level;

    beat          = '0;
    beat[159:156] = PKT_IMPLIED_OUT;
    beat[71:0]    = out_first;
    if (second_real) begin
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
      out_valid     <= 1'b0;
      out_pair      <= 1'b0;
      priority_mask <= '1;
      quotes_sent   <= 2'd0;
    end else begin
      if (out_free) begin
        out_valid <= first_found;
        out_pair  <= second_real;
      end
      if (beat_ready) begin
        for (int l = 0; l < N_LANES; l++) begin
          priority_mask[l] <= LANE_W'(l) > last_lane;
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

  //----------------------------------------------------------------------------
  // Idle
  //----------------------------------------------------------------------------

  always_comb begin
    idle = 1'b1;
    for (int l = 0; l < N_LANES; l++) begin
      if (transport_valid[l] != 2'b00 || count[l] != '0 || owed[l] != '0
          || popped[l] != 2'd0 || credit[l] != 2'd0) begin
        idle = 1'b0;
      end
    end
  end

endmodule
