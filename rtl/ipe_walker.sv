//------------------------------------------------------------------------------
// ipe_walker.sv
// Fan-out walks, lane dispatch and leg broadcasts
//------------------------------------------------------------------------------

module ipe_walker
  import ipe_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic                             clk,
  input  logic                             rst,

  input  logic                             update_valid,
  input  logic [LEG_W-1:0]                 update_leg,
  input  book_t                            update_book,
  output logic                             update_taken,

  input  logic                             strat_valid,
  input  logic [LANE_W-1:0]                strat_lane,
  input  logic [INDEX_W-1:0]               strat_index,
  input  book_t                            strat_book,
  output logic                             strat_taken,

  input  leg_entry_t [NUM_LEGS-1:0]        leg_table,
  input  logic                             fanout_write_valid,
  input  logic [FANOUT_AW-1:0]             fanout_write_address,
  input  fanout_word_t                     fanout_write_data,

  input  logic                             implied_valid,
  input  logic [LEG_W-1:0]                 implied_leg,
  input  logic                             implied_rescan,
  output logic                             implied_taken,
  output logic                             steal_valid,
  output logic [LEG_W-1:0]                 steal_leg,
  input  implied_book_t                    steal_half,

  output logic [N_LANES-1:0]               dispatch_valid,
  output dispatch_t [N_LANES-1:0]          dispatch,
  input  logic [N_LANES-1:0]               dispatch_credit,
  input  logic [N_LANES-1:0]               update_credit,
  output logic                             broadcast_valid,
  output broadcast_t                       broadcast,

  output logic                             clear_done,
  output logic                             idle
);

  localparam int BANKS        = 4;
  localparam int ROW_W        = FANOUT_AW - 2;
  localparam int SLOTS        = 3;
  localparam int FILL_W       = $clog2(SLOTS + 2);
  localparam int SLOT_ENTRIES = 2 * ENTRIES;
  localparam int POSITIONS    = SLOTS * SLOT_ENTRIES;
  localparam int CREDIT_W     = $clog2(DISPATCH_DEPTH + 1);
  localparam int BOOK_W       = $clog2(UPDATE_DEPTH + 1);
  localparam int PAIR_W       = FANOUT_AW - 1;

  //----------------------------------------------------------------------------
  // Clear sweep
  //----------------------------------------------------------------------------

  logic              sweep_active;
  logic [ROW_W-1:0]  sweep_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_row    <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + ROW_W'(1);
      if (sweep_row == ROW_W'(CLEAR_CYCLES - 1)) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign clear_done = !sweep_active;

  //----------------------------------------------------------------------------
  // State
  //----------------------------------------------------------------------------

  // Pending walks
  logic [NUM_LEGS-1:0]   pending_walk;
  logic [NUM_LEGS-1:0]   pending_rescan;
  logic                  pick_valid;
  logic                  pick_stale;
  logic [LEG_W-1:0]      pick_leg;
  logic [LEG_W-1:0]      pick_base;
  logic                  ingress_turn;
  logic                  update_first;

  // Read stage
  logic                  read_active;
  logic [FANOUT_AW-1:0]  read_address;
  logic [LEG_W-1:0]      read_leg;
  logic                  read_rescan;
  logic [PAIR_W-1:0]     read_pairs;

  // Words on the bank outputs
  logic                  fetch_valid;
  logic                  fetch_first;
  logic                  fetch_dead;
  logic [1:0]            fetch_bank;
  logic [LEG_W-1:0]      fetch_leg;
  logic                  fetch_rescan;

  // Word pairs being dispatched
  logic [POSITIONS-1:0]                 slot_pending;
  logic [POSITIONS-1:0][LANE_W-1:0]     slot_lane;
  logic [POSITIONS-1:0][INDEX_W-1:0]    slot_index;
  logic [SLOTS-1:0][LEG_W-1:0]          slot_leg;
  logic [SLOTS-1:0]                     slot_rescan;
  // Bit j * SLOTS + s: the pair in slot j was loaded before the one in slot s
  logic [SLOTS*SLOTS-1:0]               slot_ahead;

  // Lane side
  logic [N_LANES-1:0]                 credit_return;
  logic [N_LANES-1:0][CREDIT_W-1:0]   credit;
  logic [N_LANES-1:0]                 book_return;
  logic [N_LANES-1:0][BOOK_W-1:0]     book_credit;
  logic [N_LANES-1:0]                 strat_first;
  logic [N_LANES-1:0][INDEX_W+LEG_W+1:0] dispatch_head;
  book_t                              dispatch_book;

  //----------------------------------------------------------------------------
  // Leg search over the pending vectors
  //----------------------------------------------------------------------------

  function automatic logic [LEG_W:0] first_leg(input logic [NUM_LEGS-1:0] request);
    logic [7:0]  group_any;
    logic [2:0]  group;
    logic [7:0]  members;
    logic [2:0]  member;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |request[8*g +: 8];
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    members = request[8*group +: 8];
    member  = '0;
    for (int m = 7; m >= 0; m--) begin
      if (members[m]) begin
        member = 3'(m);
      end
    end
    return {|group_any, group, member};
  endfunction

  function automatic logic [LEG_W:0] next_leg(input logic [NUM_LEGS-1:0] request,
                                              input logic [LEG_W-1:0]    base);
    logic [LEG_W:0] upper;
    upper = first_leg(request & ({NUM_LEGS{1'b1}} << base));
    return upper[LEG_W] ? upper : first_leg(request);
  endfunction

  //----------------------------------------------------------------------------
  // Walk start
  //----------------------------------------------------------------------------

  logic [SLOTS-1:0]      slot_busy;
  logic                  slot_room;
  logic [FILL_W-1:0]     slot_fill;
  logic                  read_allowed;
  logic                  start_ready;
  logic                  bus_free;
  logic                  pick_usable;
  logic                  select_update;
  logic                  update_wants;
  logic                  update_go;
  logic                  pending_go;
  logic                  start_go;
  logic [LEG_W-1:0]      start_leg;
  leg_entry_t            start_entry;
  logic [NUM_LEGS-1:0]   start_mask;
  logic                  start_rescan;
  logic [NUM_LEGS-1:0]   rescan_mask;
  logic [LEG_W:0]        pick_next;
  logic                  full_pending;
  logic [LEG_W-1:0]      full_leg;
  logic [NUM_LEGS-1:0]   implied_mask;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = |slot_pending[s*SLOT_ENTRIES +: SLOT_ENTRIES];
    end

    // A read is issued only if its pair is sure to find a free slot
    slot_fill = FILL_W'(fetch_valid);
    for (int s = 0; s < SLOTS; s++) begin
      slot_fill = slot_fill + FILL_W'(slot_busy[s]);
    end
    slot_room    = slot_fill <= FILL_W'(SLOTS - 1);
    read_allowed = slot_room && !sweep_active && !fanout_write_valid;
    start_ready  = read_allowed && !read_active;
    bus_free     = !broadcast_valid;

    // Pending walks and leg updates take turns, and so do leg updates and
    // implied-half broadcasts when both want the bus. Everything here comes
    // from registers, because it steers the bank addresses and the table
    // read of the broadcast.
    pick_usable   = pick_valid && !pick_stale;
    select_update = update_valid && (ingress_turn || !pick_usable);
    update_wants  = select_update && start_ready && !full_pending;
    implied_taken = implied_valid && bus_free && !full_pending && !(update_wants && update_first);
    update_go     = update_wants && !implied_taken;
    pending_go    = pick_usable && !select_update && start_ready;
    start_go      = update_go || pending_go;
    update_taken  = update_go;

    start_leg    = select_update ? update_leg : pick_leg;
    start_entry  = leg_table[start_leg];

    // A pending walk is a rescan when the leg's rescan bit is set, and only
    // then clears that bit. Other walks leave it for a later rescan.
    start_mask = '0;
    if (start_go) begin
      start_mask[start_leg] = 1'b1;
    end
    start_rescan = pending_go && pending_rescan[pick_leg];
    rescan_mask  = start_rescan ? start_mask : '0;

    // Pending bits go out with the taken broadcast, never ahead of it
    implied_mask = '0;
    if (implied_taken) begin
      implied_mask[implied_leg] = 1'b1;
    end

    pick_next = next_leg(pending_walk | pending_rescan, pick_base);
  end

  // The pick is made from registers only. It is stale for one cycle when the
  // leg it names has just been walked.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_walk   <= '0;
      pending_rescan <= '0;
      pick_valid     <= 1'b0;
      pick_stale     <= 1'b0;
      pick_leg       <= '0;
      pick_base      <= '0;
      ingress_turn   <= 1'b1;
      update_first   <= 1'b1;
    end else begin
      pending_walk   <= (pending_walk & ~start_mask) | implied_mask;
      pending_rescan <= (pending_rescan & ~rescan_mask) | (implied_rescan ? implied_mask : '0);
      pick_valid     <= pick_next[LEG_W];
      pick_stale     <= start_go && start_leg == pick_next[LEG_W-1:0];
      pick_leg       <= pick_next[LEG_W-1:0];
      if (pending_go) begin
        pick_base    <= pick_leg + LEG_W'(1);
        ingress_turn <= 1'b1;
      end else if (update_go) begin
        ingress_turn <= 1'b0;
      end
      if (update_go) begin
        update_first <= 1'b0;
      end else if (implied_taken) begin
        update_first <= 1'b1;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Broadcast bus
  //----------------------------------------------------------------------------

  // A leg update's full broadcast reads the table in the cycle after its walk
  // starts, which no implied broadcast can take, so the record still reaches
  // the lanes a cycle ahead of the walk's first dispatch entry. The bus then
  // rests for a cycle after every broadcast.
  always_comb begin
    steal_valid = full_pending || implied_taken;
    steal_leg   = full_pending ? full_leg : implied_leg;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full_pending    <= 1'b0;
      broadcast_valid <= 1'b0;
    end else begin
      full_pending    <= update_go;
      broadcast_valid <= steal_valid;
    end
  end

  // The real book is loaded as the walk starts. No broadcast is launched in
  // that cycle, and the lanes take any earlier one at that same edge.
  always_ff @(posedge clk) begin
    if (update_go) begin
      full_leg                   <= update_leg;
      broadcast.record.real_book <= update_book;
    end
    if (steal_valid) begin
      broadcast.full             <= full_pending;
      broadcast.leg              <= steal_leg;
      broadcast.record.reserved  <= '0;
      broadcast.record.implied   <= steal_half;
    end
  end

  //----------------------------------------------------------------------------
  // Fan-out reads
  //----------------------------------------------------------------------------

  logic                  issue_first;
  logic                  issue_next;
  logic                  issue;
  logic [FANOUT_AW-1:0]  issue_address;
  logic                  list_end;

  always_comb begin
    issue_first   = start_go && start_entry.valid;
    issue_next    = read_active && read_allowed;
    issue         = issue_first || issue_next;
    issue_address = read_active ? read_address : start_entry.start;
  end

  // A list with no last flag ends after the whole fan-out space, so that a bad
  // table entry cannot hold the block busy.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (issue_first) begin
      read_active <= 1'b1;
    end else if (list_end || (issue_next && read_pairs == '1)) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= issue_address + FANOUT_AW'(2);
    end
    if (issue_first) begin
      read_leg    <= start_leg;
      read_rescan <= start_rescan;
      read_pairs <= PAIR_W'(1);
    end else if (issue_next) begin
      read_pairs <= read_pairs + PAIR_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_first <= issue_first;
      fetch_bank  <= issue_address[1:0];
      fetch_leg    <= read_active ? read_leg : start_leg;
      fetch_rescan <= read_active ? read_rescan : start_rescan;
    end
  end

  //----------------------------------------------------------------------------
  // Fan-out banks
  //----------------------------------------------------------------------------

  logic [BANKS-1:0]              bank_ce;
  logic [BANKS-1:0]              bank_we;
  logic [BANKS-1:0][ROW_W-1:0]   bank_row;
  logic [63:0]                   bank_wdata;
  logic [BANKS-1:0][63:0]        bank_rdata;
  logic [1:0]                    second_bank;

  // The second word of a pair wraps to the next row only in bank 0
  always_comb begin
    second_bank = issue_address[1:0] + 2'd1;
    bank_wdata  = sweep_active ? '0 : fanout_write_data;
    for (int j = 0; j < BANKS; j++) begin
      if (sweep_active) begin
        bank_ce[j]  = 1'b1;
        bank_we[j]  = 1'b1;
        bank_row[j] = sweep_row;
      end else if (fanout_write_valid) begin
        bank_ce[j]  = fanout_write_address[1:0] == 2'(j);
        bank_we[j]  = 1'b1;
        bank_row[j] = fanout_write_address[FANOUT_AW-1:2];
      end else begin
        bank_ce[j]  = issue && (issue_address[1:0] == 2'(j) || second_bank == 2'(j));
        bank_we[j]  = 1'b0;
        bank_row[j] = issue_address[FANOUT_AW-1:2];
        if (j == 0 && issue_address[1:0] == 2'd3) begin
          bank_row[j] = issue_address[FANOUT_AW-1:2] + ROW_W'(1);
        end
      end
    end
  end

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    ipe_sram_256x64 u_fanout_ram (
      .clk   (clk),
      .ce    (bank_ce[j]),
      .we    (bank_we[j]),
      .addr  (bank_row[j]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[j])
    );
  end

  //----------------------------------------------------------------------------
  // Word pair intake
  //----------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  fanout_word_t                              word_first;
  fanout_word_t                              word_second;
  /* verilator lint_on UNUSEDSIGNAL */
  fanout_entry_t [SLOT_ENTRIES-1:0]          fresh_entry;
  logic [SLOT_ENTRIES-1:0]                   fresh_pending;
  logic                                      accept;
  logic [SLOTS-1:0]                          load_slot;

  always_comb begin
    fanout_entry_t entry;

    word_first  = bank_rdata[fetch_bank];
    word_second = bank_rdata[fetch_bank + 2'd1];
    fresh_entry = {word_second.entry, word_first.entry};

    // Words after the one flagged last belong to other lists
    for (int e = 0; e < SLOT_ENTRIES; e++) begin
      entry            = fresh_entry[e];
      fresh_pending[e] = entry.valid && entry.lane < LANE_W'(N_LANES);
      if (e >= ENTRIES && word_first.last) begin
        fresh_pending[e] = 1'b0;
      end
    end

    accept    = fetch_valid && (fetch_first || !fetch_dead);
    list_end  = accept && (word_first.last || word_second.last);
    // The lowest free slot takes the pair (one-hot)
    load_slot = ~slot_busy & (slot_busy + SLOTS'(1));
  end

  // The pair read after the last word is still on its way when the end is
  // seen, and is dropped here.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_dead <= 1'b0;
    end else if (accept) begin
      fetch_dead <= word_first.last || word_second.last;
    end
  end

  //----------------------------------------------------------------------------
  // Dispatch select
  //----------------------------------------------------------------------------

  logic [N_LANES-1:0]                  walk_want;
  logic [N_LANES-1:0][POSITIONS-1:0]   walk_position;
  logic [N_LANES-1:0][INDEX_W-1:0]     walk_index;
  logic [N_LANES-1:0][LEG_W-1:0]       walk_leg;
  logic [N_LANES-1:0]                  walk_rescan;

  // Entries of the oldest pair go first, so a lane sees its list in order
  for (genvar l = 0; l < N_LANES; l++) begin : g_select
    logic [POSITIONS-1:0]     match;
    logic [SLOTS-1:0]         slot_match;
    logic [SLOTS-1:0]         slot_chosen;
    logic [LEG_W-1:0]         chosen_leg;
    logic                     chosen_rescan;
    logic [SLOT_ENTRIES-1:0]  chosen_match;
    logic [SLOT_ENTRIES-1:0]  chosen_first;
    logic [POSITIONS-1:0]     position;
    logic [INDEX_W-1:0]       index;

    always_comb begin
      for (int p = 0; p < POSITIONS; p++) begin
        match[p] = slot_pending[p] && slot_lane[p] == LANE_W'(l);
      end
      for (int s = 0; s < SLOTS; s++) begin
        slot_match[s] = |match[s*SLOT_ENTRIES +: SLOT_ENTRIES];
      end
      chosen_leg    = '0;
      chosen_rescan = 1'b0;
      chosen_match  = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_chosen[s] = slot_match[s];
        for (int j = 0; j < SLOTS; j++) begin
          if (j != s && slot_match[j] && slot_ahead[j*SLOTS+s]) begin
            slot_chosen[s] = 1'b0;
          end
        end
        if (slot_chosen[s]) begin
          chosen_leg    = chosen_leg | slot_leg[s];
          chosen_rescan = chosen_rescan | slot_rescan[s];
          chosen_match  = chosen_match | match[s*SLOT_ENTRIES +: SLOT_ENTRIES];
        end
      end
      chosen_first = chosen_match & (~chosen_match + SLOT_ENTRIES'(1));
      position     = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_chosen[s]) begin
          position[s*SLOT_ENTRIES +: SLOT_ENTRIES] = chosen_first;
        end
      end

      index = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        if (position[p]) begin
          index = index | slot_index[p];
        end
      end
    end

    assign walk_want[l]     = |match;
    assign walk_position[l] = position;
    assign walk_index[l]    = index;
    assign walk_leg[l]      = chosen_leg;
    assign walk_rescan[l]   = chosen_rescan;
  end

  logic [N_LANES-1:0]    strat_want;
  logic [N_LANES-1:0]    credit_ok;
  logic [N_LANES-1:0]    strat_go;
  logic [N_LANES-1:0]    walk_go;
  logic [POSITIONS-1:0]  slot_sent;

  // Strategy updates and walk entries alternate on a lane they both want.
  // An update also needs a book credit of its lane.
  always_comb begin
    slot_sent = '0;
    for (int l = 0; l < N_LANES; l++) begin
      strat_want[l] = strat_valid && strat_lane == LANE_W'(l) && book_credit[l] != '0;
      credit_ok[l]  = credit[l] != '0;
      strat_go[l]   = credit_ok[l] && strat_want[l] && (!walk_want[l] || strat_first[l]);
      walk_go[l]    = credit_ok[l] && walk_want[l] && !strat_go[l];
      if (walk_go[l]) begin
        slot_sent = slot_sent | walk_position[l];
      end
    end
    strat_taken = |strat_go;
  end

  //----------------------------------------------------------------------------
  // Slots
  //----------------------------------------------------------------------------

  logic [POSITIONS-1:0]  slot_left;
  logic [POSITIONS-1:0]  slot_fresh;

  // A pair is always loaded into an empty slot
  always_comb begin
    slot_left  = slot_pending & ~slot_sent;
    for (int s = 0; s < SLOTS; s++) begin
      slot_fresh[s*SLOT_ENTRIES +: SLOT_ENTRIES] = load_slot[s] ? fresh_pending : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pending <= '0;
      slot_ahead   <= '0;
    end else begin
      slot_pending <= accept ? slot_left | slot_fresh : slot_left;
      // The loaded pair is younger than every other
      if (accept) begin
        for (int j = 0; j < SLOTS; j++) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (load_slot[j]) begin
              slot_ahead[j*SLOTS+s] <= 1'b0;
            end else if (load_slot[s]) begin
              slot_ahead[j*SLOTS+s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (load_slot[s]) begin
          slot_leg[s]    <= fetch_leg;
          slot_rescan[s] <= fetch_rescan;
        end
      end
      for (int p = 0; p < POSITIONS; p++) begin
        if (load_slot[p / SLOT_ENTRIES]) begin
          slot_lane[p]  <= fresh_entry[p % SLOT_ENTRIES].lane;
          slot_index[p] <= fresh_entry[p % SLOT_ENTRIES].index;
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Dispatch registers and credits
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_valid <= '0;
      credit_return  <= '0;
      book_return    <= '0;
      strat_first    <= '1;
      for (int l = 0; l < N_LANES; l++) begin
        credit[l]      <= CREDIT_W'(DISPATCH_DEPTH);
        book_credit[l] <= BOOK_W'(UPDATE_DEPTH);
      end
    end else begin
      dispatch_valid <= strat_go | walk_go;
      credit_return  <= dispatch_credit;
      book_return    <= update_credit;
      for (int l = 0; l < N_LANES; l++) begin
        credit[l]      <= credit[l] - CREDIT_W'(strat_go[l] || walk_go[l]) + CREDIT_W'(credit_return[l]);
        book_credit[l] <= book_credit[l] - BOOK_W'(strat_go[l]) + BOOK_W'(book_return[l]);
        if (strat_want[l] && walk_want[l] && credit_ok[l]) begin
          strat_first[l] <= !strat_first[l];
        end
      end
    end
  end

  // One strategy update is dispatched per cycle at most, so its book
  // register serves all lanes.
  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (strat_go[l]) begin
        dispatch_head[l] <= {1'b1, 1'b0, strat_index, LEG_W'(0)};
      end else if (walk_go[l]) begin
        dispatch_head[l] <= {1'b0, walk_rescan[l], walk_index[l], walk_leg[l]};
      end
    end
    if (strat_taken) begin
      dispatch_book <= strat_book;
    end
  end

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      dispatch[l] = {dispatch_head[l], dispatch_book};
    end
  end

  //----------------------------------------------------------------------------
  // Idle
  //----------------------------------------------------------------------------

  logic  quiet;

  always_comb begin
    quiet = !sweep_active && !read_active && !fetch_valid && slot_busy == '0
         && pending_walk == '0 && pending_rescan == '0
         && !broadcast_valid && dispatch_valid == '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (credit[l] != CREDIT_W'(DISPATCH_DEPTH) || book_credit[l] != BOOK_W'(UPDATE_DEPTH)) begin
        quiet = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= quiet;
    end
  end

endmodule
