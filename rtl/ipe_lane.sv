//------------------------------------------------------------------------------
// ipe_lane.sv
// Evaluation lane: implied-out sides and implied-in candidates
//------------------------------------------------------------------------------

module ipe_lane
  import ipe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst,
  output logic              clear_done,
  output logic              idle,

  input  logic              dispatch_valid,
  input  dispatch_t         dispatch,
  output logic              dispatch_credit,

  input  logic              broadcast_valid,
  input  broadcast_t        broadcast,

  input  logic              def_write_valid,
  input  def_write_t        def_write,

  output logic [1:0]        quote_valid,
  output lane_quote_t [1:0] quote,
  input  logic [1:0]        quote_credit,

  output logic [1:0]        candidate_valid,
  output candidate_t [1:0]  candidate,
  input  logic [1:0]        candidate_credit,

  output logic              eval_started,
  output logic              eval_changed
);

  //----------------------------------------------------------------------------
  // Local types and sizes
  //----------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = DISPATCH_DEPTH - 1;
  localparam int GUARD_DEPTH = 8;
  localparam int CREDIT_W    = 4;

  localparam logic [LANE_W-1:0] LANE_ID = LANE_W'(LANE);
  localparam qty_t              QTY_MAX = '1;

  typedef struct packed {
    logic               strat_update;
    logic               rescan;
    logic [INDEX_W-1:0] index;
    logic [LEG_W-1:0]   walk_leg;
  } header_t;

  typedef struct packed {
    implied_book_t implied;
    book_t         real_book;
  } leg_view_t;

  typedef struct packed {
    logic [LEG_W-1:0] leg_a;
    logic [LEG_W-1:0] leg_b;
    logic [1:0]       ratio_a_m1;
    logic [1:0]       ratio_b_m1;
    logic             enable;
    qty_t             qty_cap;
  } definition_t;

  typedef struct packed {
    logic               valid;
    logic signed [32:0] price;
    qty_t               qty;
  } combination_t;

  typedef struct packed {
    logic signed [34:0] numerator;
    qty_t               limit;
    price_t             best_price;
    qty_t               best_qty;
    logic               same_source;
    logic               lower_source;
  } candidate_work_t;

  //----------------------------------------------------------------------------
  // Arithmetic helpers
  //----------------------------------------------------------------------------

  // Ratios leave the definition stage one-hot (bit k for a ratio of k + 1),
  // and the stage registers hold wide selects as complementary pairs. Both
  // let the wide muxes map onto AND-OR cells.
  function automatic logic [3:0] ratio_onehot(input logic [1:0] ratio_m1);
    return 4'b0001 << ratio_m1;
  endfunction

  // A product by a ratio of 1 to 4 is the sum of a first and a second term,
  // so that a whole price sum maps onto one carry-save tree.
  function automatic logic signed [35:0] ratio_first(input price_t price, input logic [3:0] ratio);
    logic signed [35:0] wide;
    wide = 36'(price);
    return (wide & {36{ratio[0] | ratio[2]}}) | ((wide <<< 1) & {36{ratio[1]}})
         | ((wide <<< 2) & {36{ratio[3]}});
  endfunction

  function automatic logic signed [35:0] ratio_second(input price_t price, input logic three);
    logic signed [35:0] wide;
    wide = 36'(price);
    return (wide <<< 1) & {36{three}};
  endfunction

  function automatic logic [23:0] qty_times_ratio(input qty_t qty, input logic [3:0] ratio);
    logic [23:0] wide;
    wide = 24'(qty);
    return (wide & {24{ratio[0]}}) | ((wide << 1) & {24{ratio[1]}})
         | ((wide + (wide << 1)) & {24{ratio[2]}}) | ((wide << 2) & {24{ratio[3]}});
  endfunction

  function automatic qty_t min_of(input qty_t first, input qty_t second);
    return (first < second) ? first : second;
  endfunction

  // A sum in the frame of the first-read leg is the negated strategy price
  // when that leg is B, and then must fit with its sign turned.
  function automatic logic fits_frame(input logic signed [35:0] sum, input logic negate);
    logic top_equal;
    logic low_zero;
    top_equal = (sum[35:31] == 5'b00000) || (sum[35:31] == 5'b11111);
    low_zero  = sum[30:0] == '0;
    if (!negate) begin
      return top_equal;
    end
    return (top_equal && !(sum[31] && low_zero)) || (sum[35:31] == 5'b00001 && low_zero);
  endfunction

  function automatic logic ahead(input combination_t first, input combination_t second, input logic lower);
    logic price_ahead;
    price_ahead = lower ? (first.price < second.price) : (first.price > second.price);
    return first.valid && (!second.valid || price_ahead || (first.price == second.price && first.qty > second.qty));
  endfunction

  //----------------------------------------------------------------------------
  // Reset and memory clear
  //----------------------------------------------------------------------------

  logic       clearing;
  logic [7:0] clear_addr;

  // Sweep over all addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hff) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Transport registers
  //----------------------------------------------------------------------------

  logic                transport_valid;
  logic                transport_taken;
  dispatch_t           transport_entry;
  logic                def_valid;
  logic [INDEX_W-1:0]  def_index;
  strat_def_t          def_data;
  logic [1:0]          quote_return;
  logic [2:0][1:0]     candidate_return;

  logic                arrival;
  logic                full_write;
  logic                merge_read;
  logic                merge_write;
  logic                early_access;
  logic                arrival_full;
  logic [LEG_W-1:0]    arrival_leg;
  leg_view_t           arrival_view;
  logic [LEG_W-1:0]    merge_leg;
  implied_book_t       merge_half;

  // Captured data
  always_ff @(posedge clk) begin
    if (dispatch_valid) begin
      transport_entry <= dispatch;
    end
    if (def_write_valid) begin
      def_index           <= def_write.index;
      def_data            <= '0;
      def_data.qty_cap    <= def_write.definition.qty_cap;
      def_data.kind       <= def_write.definition.kind;
      def_data.enable     <= def_write.definition.enable;
      def_data.ratio_b_m1 <= def_write.definition.ratio_b_m1;
      def_data.ratio_a_m1 <= def_write.definition.ratio_a_m1;
      def_data.leg_b      <= def_write.definition.leg_b;
      def_data.leg_a      <= def_write.definition.leg_a;
    end
    if (broadcast_valid) begin
      arrival_full <= broadcast.full;
      arrival_leg  <= broadcast.leg;
      arrival_view <= {broadcast.record.implied, broadcast.record.real_book};
    end
    if (merge_read || (early_access && !arrival_full)) begin
      merge_leg  <= arrival_leg;
      merge_half <= arrival_view.implied;
    end
  end

  // Valids and credit returns. Candidate credits are counted three cycles
  // late, when the broadcast that a decision caused is in the leg copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid  <= 1'b0;
      def_valid        <= 1'b0;
      quote_return     <= '0;
      candidate_return <= '0;
      arrival        <= 1'b0;
      full_write       <= 1'b0;
      merge_read       <= 1'b0;
      merge_write      <= 1'b0;
    end else begin
      transport_valid  <= dispatch_valid || (transport_valid && !transport_taken);
      def_valid        <= def_write_valid;
      quote_return     <= quote_credit;
      candidate_return <= {candidate_return[1:0], candidate_credit};
      arrival        <= broadcast_valid;
      full_write       <= arrival && arrival_full && !clearing && !early_access;
      merge_read       <= arrival && !arrival_full && !clearing && !early_access;
      merge_write      <= merge_read || (early_access && !arrival_full);
    end
  end

  //----------------------------------------------------------------------------
  // Dispatch queue
  //----------------------------------------------------------------------------

  // A strategy update always passes through the queue and leaves it in the
  // cycle after issue, when its book is copied into the pipeline.
  header_t                 queue_header [QUEUE_DEPTH];
  book_t                   queue_book [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  queue_head;
  logic [2:0]              queue_tail;
  logic [2:0]              queue_count;
  header_t                 head;
  book_t                   head_book;
  logic                    head_valid;
  logic                    head_from_queue;
  logic                    issue;
  logic                    queue_push;
  logic                    queue_pop;

  logic                p1_valid;
  logic                p1_update;
  logic                p1_walk;

  function automatic logic [2:0] queue_next(input logic [2:0] pointer);
    return (pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Head of the queue
  always_comb begin
    head_from_queue = (queue_count != 3'd0);
    head_valid      = head_from_queue || transport_valid;
    head            = {transport_entry.strat_update, transport_entry.rescan,
                       transport_entry.index, transport_entry.walk_leg};
    head_book       = '0;
    if (head_from_queue) begin
      head = '0;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_book = head_book | (queue_book[i] & {$bits(book_t){queue_head[i]}});
      if (head_from_queue) begin
        head = head | (queue_header[i] & {$bits(header_t){queue_head[i]}});
      end
    end
  end

  // A full queue leaves the eighth entry in the transport register, where it
  // stays until a slot frees. The hub has no credit left to overwrite it.
  assign queue_push = transport_valid && !(issue && !head_from_queue && !transport_entry.strat_update)
                   && (queue_count != 3'(QUEUE_DEPTH) || queue_pop);
  assign transport_taken = queue_push || (issue && !head_from_queue);
  assign queue_pop  = (issue && head_from_queue && !head.strat_update) || (p1_valid && p1_update);

  // Entries
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_header[queue_tail] <= {transport_entry.strat_update, transport_entry.rescan,
                                   transport_entry.index, transport_entry.walk_leg};
      if (transport_entry.strat_update) begin
        queue_book[queue_tail] <= transport_entry.strat_book;
      end
    end
  end

  // Pointers, the head one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= QUEUE_DEPTH'(1);
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
      if (queue_push) begin
        queue_tail <= queue_next(queue_tail);
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  //----------------------------------------------------------------------------
  // Pipeline registers
  //----------------------------------------------------------------------------

  // P1: definition and book words on the macro outputs
  logic                p1_rescan;
  logic                p1_miss;
  logic [INDEX_W-1:0]  p1_index;
  logic [LEG_W-1:0]    p1_walk_leg;

  // P2: first leg on the macro output, second leg read of an update
  logic                p2_valid;
  logic                p2_first;
  logic                p2_wait;
  logic                p2_tail;
  logic                p2_update;
  logic                p2_x_is_a;
  logic                p2_t_is_x;
  logic [INDEX_W-1:0]  p2_index;
  definition_t         p2_def;
  book_t               p2_real;
  out_level_t [1:0]    p2_out;

  // Stage 1 inputs
  logic                s1_valid;
  logic                s1_second;
  logic                s1_update;
  logic                s1_x_is_a;
  logic                s1_x_is_b;
  logic                s1_t_is_x;
  logic                s1_t_is_y;
  logic                s1_t_is_a;
  logic                s1_t_is_b;
  logic [3:0]          s1_ratio_x;
  logic [3:0]          s1_ratio_y;
  logic [3:0]          s1_ratio_t;
  logic [3:0]          s1_ratio_o;
  logic [LEG_W-1:0]    s1_leg_x;
  logic [LEG_W-1:0]    s1_leg_y;
  logic                s1_enable;
  qty_t                s1_qty_cap;
  logic [INDEX_W-1:0]  s1_index;
  book_t               s1_real;
  out_level_t [1:0]    s1_out;
  leg_view_t           first_view;

  // Stage 2 inputs
  logic                s2_valid;
  logic                s2_second;
  logic                s2_update;
  logic                s2_x_is_a;
  logic                s2_x_is_b;
  logic                s2_t_is_a;
  logic                s2_enable;
  logic [3:0]          s2_ratio_t;
  logic [LEG_W-1:0]    s2_leg_t;
  logic [LEG_W-1:0]    s2_leg_o;
  logic [INDEX_W-1:0]  s2_index;
  book_t               s2_real;
  out_level_t [1:0]    s2_out;
  combination_t [5:0]  s2_combo;
  candidate_work_t [1:0] s2_work;

  logic                write_back;
  out_level_t [1:0]    winner;

  // Output credits
  logic [CREDIT_W-1:0] quote_free;
  logic [CREDIT_W-1:0] candidate_free;

  //----------------------------------------------------------------------------
  // Leg-copy schedule of broadcasts
  //----------------------------------------------------------------------------

  // A broadcast takes the leg port in its arrival cycle if no read needs the
  // port then, else in the cycle after (full write or merge read). A merge
  // also takes the cycle after its read. Nothing issues that would need the
  // port in those cycles, so a read for a later dispatch entry always finds
  // the record written.
  logic  whole_write;
  logic  half_read;
  logic  port_busy_now;
  logic  port_busy_next;

  // Port use now and in the next cycle
  always_comb begin
    early_access   = arrival && !clearing && !p1_valid && !(p2_valid && p2_wait)
                  && !full_write && !merge_read && !merge_write;
    whole_write    = full_write || (early_access && arrival_full);
    half_read      = merge_read || (early_access && !arrival_full);
    port_busy_now  = whole_write || half_read || merge_write;
    port_busy_next = (arrival && !early_access) || half_read;
  end

  //----------------------------------------------------------------------------
  // Walk register
  //----------------------------------------------------------------------------

  // The register holds the newest record of one leg and is the second leg of
  // every evaluation, so a walk entry that finds its leg here reads only the
  // other leg. Its leg must not change under an evaluation that still uses
  // it, nor while the queue head wants it.
  logic              walk_valid;
  logic [LEG_W-1:0]  walk_leg;
  leg_view_t         walk_view;
  logic [1:0]        user_history;
  /* verilator lint_off UNUSEDSIGNAL */
  leg_record_t       leg_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic              miss_load;
  logic              second_load;
  logic              walk_locked;
  logic              full_load;
  logic              merge_load;
  logic              walk_next_valid;
  logic [LEG_W-1:0]  walk_next_leg;
  logic              apply;
  logic              apply_full;
  logic              real_from_ram;
  logic              real_from_arrival;
  logic              implied_from_ram;
  logic              implied_from_arrival;
  logic              implied_from_merge;

  // Loads and the next leg
  always_comb begin
    miss_load   = p1_valid && p1_miss;
    second_load = p2_valid && p2_tail;
    walk_locked = user_history != 2'b00 || (s1_valid && s1_update && !s1_second)
               || (head_valid && !head.strat_update && walk_valid && head.walk_leg == walk_leg);
    full_load   = arrival && arrival_full && !miss_load && !second_load
               && ((walk_valid && walk_leg == arrival_leg) || !walk_locked);
    merge_load  = merge_write && !miss_load && !second_load
               && ((walk_valid && walk_leg == merge_leg) || !walk_locked);

    walk_next_valid = walk_valid || miss_load || second_load || full_load || merge_load;
    if (miss_load) begin
      walk_next_leg = p1_walk_leg;
    end else if (second_load) begin
      walk_next_leg = p2_def.leg_b;
    end else if (full_load) begin
      walk_next_leg = arrival_leg;
    end else if (merge_load) begin
      walk_next_leg = merge_leg;
    end else begin
      walk_next_leg = walk_leg;
    end

    // A broadcast of the held leg is applied in its first two cycles, on top
    // of any load, because a macro read in that window misses its write.
    apply                = (arrival || full_write || merge_read) && walk_next_valid
                        && arrival_leg == walk_next_leg;
    apply_full           = apply && arrival_full;
    real_from_ram        = (miss_load || second_load || merge_load) && !apply_full;
    real_from_arrival    = apply_full;
    implied_from_ram     = (miss_load || second_load) && !apply;
    implied_from_arrival = apply;
    implied_from_merge   = merge_load && !apply;
  end

  // Record, the macro output through one AND-OR level
  always_ff @(posedge clk) begin
    if (real_from_ram || real_from_arrival) begin
      walk_view.real_book <= (leg_rdata.real_book & {$bits(book_t){real_from_ram}})
                           | (arrival_view.real_book & {$bits(book_t){real_from_arrival}});
    end
    if (implied_from_ram || implied_from_arrival || implied_from_merge) begin
      walk_view.implied <= (leg_rdata.implied & {$bits(implied_book_t){implied_from_ram}})
                         | (arrival_view.implied & {$bits(implied_book_t){implied_from_arrival}})
                         | (merge_half & {$bits(implied_book_t){implied_from_merge}});
    end
  end

  // Leg and recent users
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid   <= 1'b0;
      walk_leg     <= '0;
      user_history <= '0;
    end else begin
      walk_valid   <= walk_next_valid;
      walk_leg     <= walk_next_leg;
      user_history <= {user_history[0], issue && !head.strat_update};
    end
  end

  //----------------------------------------------------------------------------
  // Issue
  //----------------------------------------------------------------------------

  logic        hit;
  logic        issue_ready;
  logic        front_busy;
  logic        miss_blocked;
  logic        interlock;
  logic        credits_ok;

  // A strategy update reads its second leg in P2, as soon as the port is
  // free. Nothing issues until that read is done, and a miss not until the
  // leg is in the walk register. Returned quote credits count in the cycle
  // they arrive, which shortens their hold by a cycle.
  always_comb begin
    hit          = !head.strat_update && walk_next_valid && walk_next_leg == head.walk_leg;
    front_busy   = (p1_valid && p1_update) || (p2_valid && p2_update && !p2_tail);
    miss_blocked = port_busy_now || p1_valid || (p2_valid && p2_update);
    interlock    = (p1_valid && p1_update && p1_index == head.index)
                || (p2_valid && p2_update && p2_index == head.index)
                || (s1_valid && s1_update && s1_index == head.index)
                || (s2_valid && s2_update && s2_index == head.index);
    credits_ok   = quote_free + CREDIT_W'(quote_return) >= CREDIT_W'(2)
                && candidate_free >= (head.strat_update ? CREDIT_W'(4) : CREDIT_W'(2));
    issue_ready  = head_valid && !clearing && !def_valid && !front_busy && !interlock
                && !port_busy_next && credits_ok && (head.strat_update || hit || !miss_blocked);
  end

  // A write-back in stage 2 takes the book port from the evaluation that
  // would issue in the same cycle, which then waits.
  assign issue = issue_ready && !write_back;

  // P1 registers
  always_ff @(posedge clk) begin
    if (issue) begin
      p1_update   <= head.strat_update;
      p1_walk     <= !head.strat_update;
      p1_rescan   <= head.rescan;
      p1_miss     <= !head.strat_update && !hit;
      p1_index    <= head.index;
      p1_walk_leg <= head.walk_leg;
    end
  end

  // Issue pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid        <= 1'b0;
      eval_started    <= 1'b0;
      dispatch_credit <= 1'b0;
    end else begin
      p1_valid        <= issue;
      eval_started    <= issue;
      dispatch_credit <= (issue && !head.strat_update) || (p1_valid && p1_update);
    end
  end

  //----------------------------------------------------------------------------
  // Memories
  //----------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  strat_def_t          def_rdata;
  strat_record_t       book_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                def_ce;
  logic                def_we;
  logic [INDEX_W-1:0]  def_addr;
  strat_def_t          def_wdata;
  logic                book_ce;
  logic                book_we;
  logic [INDEX_W-1:0]  book_addr;
  strat_record_t       book_wdata;
  logic                leg_ce;
  logic                leg_we;
  logic [LEG_W-1:0]    leg_addr;
  leg_record_t         leg_wdata;
  logic [LEG_W-1:0]    first_leg;
  logic                second_read;

  // Definition port
  always_comb begin
    def_ce    = clearing || def_valid || issue_ready;
    def_we    = clearing || def_valid;
    def_addr  = clearing ? clear_addr : (def_valid ? def_index : head.index);
    def_wdata = clearing ? strat_def_t'(0) : def_data;
  end

  // Book port
  always_comb begin
    book_ce    = clearing || write_back || issue_ready;
    book_we    = clearing || write_back;
    book_addr  = clearing ? clear_addr : (write_back ? s2_index : head.index);
    book_wdata = '0;
    if (!clearing) begin
      book_wdata.real_book = s2_real;
      book_wdata.out_bid   = winner[0];
      book_wdata.out_offer = winner[1];
    end
  end

  // Leg-copy port. The first leg address is taken from the definition
  // macro's output through a 6-bit compare and a 2:1 mux, because a register
  // there would add a cycle to every evaluation.
  always_comb begin
    if (p1_update) begin
      first_leg = def_rdata.leg_a;
    end else begin
      first_leg = (def_rdata.leg_a == p1_walk_leg) ? def_rdata.leg_b : def_rdata.leg_a;
    end
    second_read = p2_valid && p2_wait && !port_busy_now;

    // The merge write takes its real half straight from the macro output of
    // the read in the previous cycle, through one AND-OR level only.
    leg_ce              = 1'b1;
    leg_we              = 1'b0;
    leg_addr            = first_leg;
    leg_wdata           = '0;
    leg_wdata.implied   = (arrival_view.implied & {$bits(implied_book_t){whole_write}})
                        | (merge_half & {$bits(implied_book_t){merge_write}});
    leg_wdata.real_book = (arrival_view.real_book & {$bits(book_t){whole_write}})
                        | (leg_rdata.real_book & {$bits(book_t){merge_write}});
    if (clearing) begin
      leg_we   = 1'b1;
      leg_addr = clear_addr[LEG_W-1:0];
    end else if (whole_write) begin
      leg_we   = 1'b1;
      leg_addr = arrival_leg;
    end else if (half_read) begin
      leg_addr = arrival_leg;
    end else if (merge_write) begin
      leg_we   = 1'b1;
      leg_addr = merge_leg;
    end else if (second_read) begin
      leg_addr = p2_def.leg_b;
    end else if (p1_valid) begin
      leg_addr = first_leg;
    end else if (issue_ready && !head.strat_update && !hit) begin
      leg_addr = head.walk_leg;
    end else begin
      leg_ce = 1'b0;
    end
  end

  ipe_sram_256x64 u_def_ram (
    .clk   (clk),
    .ce    (def_ce),
    .we    (def_we),
    .addr  (def_addr),
    .wdata (def_wdata),
    .rdata (def_rdata)
  );

  ipe_sram_256x256 u_book_ram (
    .clk   (clk),
    .ce    (book_ce),
    .we    (book_we),
    .addr  (book_addr),
    .wdata (book_wdata),
    .rdata (book_rdata)
  );

  ipe_sram_64x256 u_leg_ram (
    .clk   (clk),
    .ce    (leg_ce),
    .we    (leg_we),
    .addr  (leg_addr),
    .wdata (leg_wdata),
    .rdata (leg_rdata)
  );

  //----------------------------------------------------------------------------
  // Definition and book stage
  //----------------------------------------------------------------------------

  logic  s1_load;

  always_comb begin
    s1_load = p2_valid && (!p2_update || p2_tail);
  end

  // Stage 2 forwards its sides to every younger evaluation of the same
  // strategy, changed or not, since an unchanged winner equals the stored
  // word. The match is found a cycle ahead, so the selects are registers.
  logic                p2_take_winner;
  logic                p2_take_ram;
  logic                s1_take_winner;
  logic                s1_take_p2;
  logic                s2_take_winner;
  logic                s2_take_s1;
  logic                next_first_pass;
  logic                p2_next_valid;
  logic                p2_next_update;
  logic [INDEX_W-1:0]  p2_next_index;
  logic                s1_next_load;
  logic                s1_next_valid;
  logic [INDEX_W-1:0]  s1_next_index;

  // Occupants of the next cycle
  always_comb begin
    next_first_pass = s1_valid && !s1_second;
    p2_next_valid   = p1_valid || (p2_valid && !s1_load);
    p2_next_update  = p1_valid ? p1_update : p2_update;
    p2_next_index   = p1_valid ? p1_index : p2_index;
    s1_next_load    = p2_next_valid && (!p2_next_update || second_read);
    s1_next_valid   = s1_load || (s1_valid && s1_update && !s1_second);
    s1_next_index   = s1_load ? p2_index : s1_index;
  end

  // Forwarding selects
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_take_winner <= 1'b0;
      p2_take_ram    <= 1'b0;
      s1_take_winner <= 1'b0;
      s1_take_p2     <= 1'b0;
      s2_take_winner <= 1'b0;
      s2_take_s1     <= 1'b0;
    end else begin
      p2_take_winner <= next_first_pass && s1_index == (issue ? head.index : p2_index)
                     && (issue || (p2_valid && !s1_load));
      p2_take_ram    <= issue && !(next_first_pass && s1_index == head.index);
      s1_take_winner <= s1_next_load && next_first_pass && s1_index == p2_next_index;
      s1_take_p2     <= s1_next_load && !(next_first_pass && s1_index == p2_next_index);
      s2_take_winner <= s1_next_valid && next_first_pass && s1_index == s1_next_index;
      s2_take_s1     <= s1_next_valid && !(next_first_pass && s1_index == s1_next_index);
    end
  end

  // P2 registers
  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_update <= p1_update;
      p2_index  <= p1_index;
      p2_x_is_a <= p1_update || def_rdata.leg_a != p1_walk_leg;
      p2_t_is_x <= p1_update || !p1_rescan;
      p2_def    <= {def_rdata.leg_a, def_rdata.leg_b, def_rdata.ratio_a_m1, def_rdata.ratio_b_m1,
                    def_rdata.enable, def_rdata.qty_cap};
      p2_real   <= (head_book & {$bits(book_t){p1_update}})
                 | (book_rdata.real_book & {$bits(book_t){p1_walk}});
    end
    if (p2_take_winner || p2_take_ram) begin
      p2_out <= (winner & {$bits(p2_out){p2_take_winner}})
              | ({book_rdata.out_offer, book_rdata.out_bid} & {$bits(p2_out){p2_take_ram}});
    end
    if (p2_valid && p2_first) begin
      first_view <= {leg_rdata.implied, leg_rdata.real_book};
    end
  end

  // P2 control
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
      p2_wait  <= 1'b0;
      p2_tail  <= 1'b0;
    end else begin
      p2_valid <= p1_valid || (p2_valid && !s1_load);
      p2_first <= p1_valid;
      p2_wait  <= p1_valid ? p1_update : (p2_wait && !second_read);
      p2_tail  <= second_read;
    end
  end

  // One-hot ratios
  logic [3:0]  ratio_a;
  logic [3:0]  ratio_b;
  logic        load_t_is_a;

  always_comb begin
    ratio_a     = ratio_onehot(p2_def.ratio_a_m1);
    ratio_b     = ratio_onehot(p2_def.ratio_b_m1);
    load_t_is_a = p2_t_is_x == p2_x_is_a;
  end

  // S1 registers. The second pass of a strategy update swaps the legs.
  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_update  <= p2_update;
      s1_index   <= p2_index;
      s1_x_is_a  <= p2_x_is_a;
      s1_x_is_b  <= !p2_x_is_a;
      s1_t_is_x  <= p2_t_is_x;
      s1_t_is_y  <= !p2_t_is_x;
      s1_t_is_a  <= load_t_is_a;
      s1_t_is_b  <= !load_t_is_a;
      s1_ratio_x <= p2_x_is_a ? ratio_a : ratio_b;
      s1_ratio_y <= p2_x_is_a ? ratio_b : ratio_a;
      s1_ratio_t <= load_t_is_a ? ratio_a : ratio_b;
      s1_ratio_o <= load_t_is_a ? ratio_b : ratio_a;
      s1_leg_x   <= p2_x_is_a ? p2_def.leg_a : p2_def.leg_b;
      s1_leg_y   <= p2_x_is_a ? p2_def.leg_b : p2_def.leg_a;
      s1_enable  <= p2_def.enable;
      s1_qty_cap <= p2_def.qty_cap;
      s1_real    <= p2_real;
      s1_out     <= (winner & {$bits(s1_out){s1_take_winner}})
                  | (p2_out & {$bits(s1_out){s1_take_p2}});
    end else if (s1_valid && s1_update) begin
      s1_t_is_x  <= !s1_t_is_x;
      s1_t_is_y  <= !s1_t_is_y;
      s1_t_is_a  <= !s1_t_is_a;
      s1_t_is_b  <= !s1_t_is_b;
      s1_ratio_t <= s1_ratio_o;
      s1_ratio_o <= s1_ratio_t;
    end
  end

  // S1 control
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid  <= 1'b0;
      s1_second <= 1'b0;
    end else begin
      s1_valid  <= s1_load || (s1_valid && s1_update && !s1_second);
      s1_second <= !s1_load && s1_valid && s1_update && !s1_second;
    end
  end

  //----------------------------------------------------------------------------
  // Stage 1: sums, quantity limits, candidate numerators
  //----------------------------------------------------------------------------

  // The first-read leg is X and the walk register holds Y. When X is leg B,
  // the sums are the strategy's sides negated and swapped.
  level_t [1:0]         x_real;
  level_t [1:0]         y_real;
  implied_level_t [1:0] x_implied;
  implied_level_t [1:0] y_implied;
  level_t [1:0]         s_real;
  qty_t [1:0]           x_real_qty;
  qty_t [1:0]           x_implied_qty;
  qty_t [1:0]           y_real_qty;
  qty_t [1:0]           y_implied_qty;
  wire qty_t [1:0]      x_real_part;
  wire qty_t [1:0]      x_implied_part;
  wire qty_t [1:0]      y_real_part;
  wire qty_t [1:0]      y_implied_part;

  // Levels of both legs and the strategy
  always_comb begin
    x_real[0]    = first_view.real_book.bid;
    x_real[1]    = first_view.real_book.offer;
    y_real[0]    = walk_view.real_book.bid;
    y_real[1]    = walk_view.real_book.offer;
    x_implied[0] = first_view.implied.bid;
    x_implied[1] = first_view.implied.offer;
    y_implied[0] = walk_view.implied.bid;
    y_implied[1] = walk_view.implied.offer;
    s_real[0]    = s1_real.bid;
    s_real[1]    = s1_real.offer;
    for (int side = 0; side < 2; side++) begin
      x_real_qty[side]    = x_real[side].qty;
      x_implied_qty[side] = x_implied[side].level.qty;
      y_real_qty[side]    = y_real[side].qty;
      y_implied_qty[side] = y_implied[side].level.qty;
    end
  end

  // Leg quantities over the leg ratio
  for (genvar side = 0; side < 2; side++) begin : g_part
    ipe_ratio_divide #(
      .WIDTH  (QTY_W),
      .SIGNED (1'b0)
    ) u_x_real (
      .value    (x_real_qty[side]),
      .ratio    (s1_ratio_x),
      .quotient (x_real_part[side])
    );

    ipe_ratio_divide #(
      .WIDTH  (QTY_W),
      .SIGNED (1'b0)
    ) u_x_implied (
      .value    (x_implied_qty[side]),
      .ratio    (s1_ratio_x),
      .quotient (x_implied_part[side])
    );

    ipe_ratio_divide #(
      .WIDTH  (QTY_W),
      .SIGNED (1'b0)
    ) u_y_real (
      .value    (y_real_qty[side]),
      .ratio    (s1_ratio_y),
      .quotient (y_real_part[side])
    );

    ipe_ratio_divide #(
      .WIDTH  (QTY_W),
      .SIGNED (1'b0)
    ) u_y_implied (
      .value    (y_implied_qty[side]),
      .ratio    (s1_ratio_y),
      .quotient (y_implied_part[side])
    );
  end

  // Implied-out combinations
  combination_t [5:0]  combo_next;

  always_comb begin
    price_t              price_x [3];
    price_t              price_y [3];
    qty_t                part_x [3];
    qty_t                part_y [3];
    logic                usable [3];
    logic signed [35:0]  sum;
    qty_t                qty;
    combination_t        combo;
    // Per side: both real, X implied with Y real, X real with Y implied
    for (int side = 0; side < 2; side++) begin
      price_x[0] = x_real[side].price;
      part_x[0]  = min_of(x_real_part[side], s1_qty_cap);
      price_y[0] = y_real[1-side].price;
      part_y[0]  = y_real_part[1-side];
      usable[0]  = 1'b1;
      price_x[1] = x_implied[side].level.price;
      part_x[1]  = min_of(x_implied_part[side], s1_qty_cap);
      price_y[1] = price_y[0];
      part_y[1]  = part_y[0];
      usable[1]  = x_implied[side].origin != s1_leg_y;
      price_x[2] = price_x[0];
      part_x[2]  = part_x[0];
      price_y[2] = y_implied[1-side].level.price;
      part_y[2]  = y_implied_part[1-side];
      usable[2]  = y_implied[1-side].origin != s1_leg_x;

      // Sum, quantity and validity
      for (int k = 0; k < 3; k++) begin
        sum = ratio_first(price_x[k], s1_ratio_x) + ratio_second(price_x[k], s1_ratio_x[2])
            - ratio_first(price_y[k], s1_ratio_y) - ratio_second(price_y[k], s1_ratio_y[2]);
        qty = min_of(part_x[k], part_y[k]);
        combo.valid = s1_enable && usable[k] && qty != '0 && fits_frame(sum, s1_x_is_b);
        combo.price = sum[32:0];
        combo.qty   = qty;
        combo_next[3*side+k] = combo;
      end
    end
  end

  // Candidates for leg T, divided in stage 2. The numerator is the other
  // leg's real price times its ratio, plus the strategy's price when T is A
  // or minus it when T is B.
  candidate_work_t [1:0] work_next;

  always_comb begin
    price_t              other_price;
    qty_t                other_part;
    level_t              strat_level;
    level_t              best;
    logic [STRAT_W-1:0]  best_source;
    logic [STRAT_W-1:0]  own_id;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0]  numerator;
    /* verilator lint_on UNUSEDSIGNAL */
    candidate_work_t     work;
    logic [1:0]          ceil_bias;
    own_id     = {LANE_ID, s1_index};
    ceil_bias  = {s1_ratio_t[3] | s1_ratio_t[2], s1_ratio_t[3] | s1_ratio_t[1]};
    for (int side = 0; side < 2; side++) begin
      other_price = (y_real[side].price & {32{s1_t_is_x}}) | (x_real[side].price & {32{s1_t_is_y}});
      other_part  = (y_real_part[side] & {QTY_W{s1_t_is_x}}) | (x_real_part[side] & {QTY_W{s1_t_is_y}});
      strat_level = (s_real[side] & {$bits(level_t){s1_t_is_a}})
                  | (s_real[1-side] & {$bits(level_t){s1_t_is_b}});
      best        = (x_implied[side].level & {$bits(level_t){s1_t_is_x}})
                  | (y_implied[side].level & {$bits(level_t){s1_t_is_y}});
      best_source = (x_implied[side].source & {STRAT_W{s1_t_is_x}})
                  | (y_implied[side].source & {STRAT_W{s1_t_is_y}});
      numerator   = ratio_first(other_price, s1_ratio_o) + ratio_second(other_price, s1_ratio_o[2])
                  + (36'(strat_level.price) ^ {36{s1_t_is_b}}) + 36'(s1_t_is_b)
                  + ((side == 1) ? 36'(ceil_bias) : 36'sd0);
      work.numerator    = numerator[34:0];
      work.limit        = min_of(strat_level.qty, other_part);
      work.best_price   = best.price;
      work.best_qty     = best.qty;
      work.same_source  = best_source == own_id;
      work.lower_source = own_id < best_source;
      work_next[side]   = work;
    end
  end

  // S2 registers
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_update  <= s1_update;
      s2_index   <= s1_index;
      s2_x_is_a  <= s1_x_is_a;
      s2_x_is_b  <= s1_x_is_b;
      s2_t_is_a  <= s1_t_is_a;
      s2_enable  <= s1_enable;
      s2_ratio_t <= s1_ratio_t;
      s2_leg_t   <= s1_t_is_x ? s1_leg_x : s1_leg_y;
      s2_leg_o   <= s1_t_is_x ? s1_leg_y : s1_leg_x;
      s2_real    <= s1_real;
      s2_out     <= (winner & {$bits(s2_out){s2_take_winner}})
                  | (s1_out & {$bits(s2_out){s2_take_s1}});
      s2_combo   <= combo_next;
      s2_work    <= work_next;
    end
  end

  // S2 control
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid  <= 1'b0;
      s2_second <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s2_second <= s1_second;
    end
  end

  //----------------------------------------------------------------------------
  // Stage 2: best side, change detection, candidate filter
  //----------------------------------------------------------------------------

  logic                first_pass;
  out_level_t [1:0]    framed;
  logic [1:0]          changed;

  // Ties between the first generation and either second-generation
  // combination go to the first, which is the lower generation.
  always_comb begin
    combination_t  both_real;
    combination_t  x_implied_combo;
    combination_t  y_implied_combo;
    logic          first_wins;
    logic          second_wins;
    logic          third_wins;
    logic          lower;
    out_level_t    level;
    logic          same;
    logic          direct;
    logic          negated;
    first_pass = s2_valid && !s2_second;

    // Best combination in the frame
    for (int side = 0; side < 2; side++) begin
      both_real       = s2_combo[3*side];
      x_implied_combo = s2_combo[3*side+1];
      y_implied_combo = s2_combo[3*side+2];
      lower           = side == 1;
      first_wins      = both_real.valid && !ahead(x_implied_combo, both_real, lower)
                     && !ahead(y_implied_combo, both_real, lower);
      second_wins     = !first_wins && x_implied_combo.valid
                     && !ahead(y_implied_combo, x_implied_combo, lower);
      third_wins      = !first_wins && !second_wins && y_implied_combo.valid;
      framed[side]    = ({2'd1, both_real.qty, both_real.price[31:0]}
                         & {$bits(out_level_t){first_wins}})
                      | ({2'd2, x_implied_combo.qty, x_implied_combo.price[31:0]}
                         & {$bits(out_level_t){second_wins}})
                      | ({2'd2, y_implied_combo.qty, y_implied_combo.price[31:0]}
                         & {$bits(out_level_t){third_wins}});
    end

    // Sides of the strategy
    for (int side = 0; side < 2; side++) begin
      level             = framed[1-side];
      level.level.price = -level.level.price;
      winner[side]      = (framed[side] & {$bits(out_level_t){s2_x_is_a}})
                        | (level & {$bits(out_level_t){s2_x_is_b}});
    end

    // The change test takes the frame's winner before negation. A negated
    // price equals the stored one when their sum is zero, which is tested
    // without a carry chain.
    for (int side = 0; side < 2; side++) begin
      level   = s2_x_is_a ? framed[side] : framed[1-side];
      same    = level.generation == s2_out[side].generation && level.level.qty == s2_out[side].level.qty;
      direct  = level.level.price == s2_out[side].level.price;
      negated = (level.level.price ^ s2_out[side].level.price)
             == ((level.level.price | s2_out[side].level.price) << 1);
      changed[side] = first_pass && !(same && ((direct && s2_x_is_a) || (negated && s2_x_is_b)));
    end
  end

  // Candidate prices
  logic [1:0][34:0]    candidate_numerator;
  wire [1:0][34:0]     candidate_quotient;
  logic [1:0]          guard;
  logic [1:0]          forward;
  level_t [1:0]        candidate_level;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      candidate_numerator[side] = s2_work[side].numerator;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_quotient
    ipe_ratio_divide #(
      .WIDTH  (35),
      .SIGNED (1'b1)
    ) u_price (
      .value    (candidate_numerator[side]),
      .ratio    (s2_ratio_t),
      .quotient (candidate_quotient[side])
    );
  end

  // Candidate filter
  always_comb begin
    candidate_work_t     work;
    price_t              quotient;
    logic signed [3:0]   high;
    logic signed [3:0]   ratio;
    logic                in_range;
    logic                present;
    logic [23:0]         product;
    qty_t                qty;
    logic                best_present;
    logic                price_above;
    logic                price_equal;
    logic                price_below;
    logic                better;
    logic                differs;
    for (int side = 0; side < 2; side++) begin
      work         = s2_work[side];
      ratio        = {1'b0, s2_ratio_t[3], s2_ratio_t[2] | s2_ratio_t[1],
                      s2_ratio_t[2] | s2_ratio_t[0]};
      high         = work.numerator[34:31];
      in_range     = high >= -ratio && high < ratio;
      present      = s2_enable && work.limit != '0 && in_range;
      product      = qty_times_ratio(work.limit, s2_ratio_t);
      qty          = (product > 24'(QTY_MAX)) ? QTY_MAX : product[QTY_W-1:0];
      quotient     = price_t'(candidate_quotient[side]);
      best_present = work.best_qty != '0;
      price_equal  = quotient == work.best_price;
      price_above  = quotient > work.best_price;
      price_below  = !price_above && !price_equal;
      better       = !best_present
                  || ((side == 1) ? price_below : price_above)
                  || (price_equal && (qty > work.best_qty || (qty == work.best_qty && work.lower_source)));
      differs      = !price_equal || qty != work.best_qty;
      forward[side] = s2_valid && (guard[side]
                   || (work.same_source && best_present && (!present || differs))
                   || (present && better));
      candidate_level[side] = present ? {qty, quotient} : '0;
    end
  end

  //----------------------------------------------------------------------------
  // Write-back
  //----------------------------------------------------------------------------

  // Book word written from stage 2
  assign write_back = first_pass && (changed != 2'b00 || s2_update);

  // Change counter pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      eval_changed <= 1'b0;
    end else begin
      eval_changed <= changed != 2'b00;
    end
  end

  //----------------------------------------------------------------------------
  // Quote output
  //----------------------------------------------------------------------------

  // Two quote credits are held from issue, so the quotes of an evaluation
  // always leave together in the cycle after stage 2.
  logic [1:0] quotes_used;

  always_comb begin
    quotes_used = 2'(changed[0]) + 2'(changed[1]);
  end

  // Quote registers
  always_ff @(posedge clk) begin
    quote[0] <= changed[0] ? {winner[0].generation, 1'b0, s2_index, winner[0].level}
                           : {winner[1].generation, 1'b1, s2_index, winner[1].level};
    quote[1] <= {winner[1].generation, 1'b1, s2_index, winner[1].level};
  end

  // Quote valids and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      quote_valid <= 2'b00;
      quote_free  <= CREDIT_W'(QUOTE_DEPTH);
    end else begin
      quote_valid <= {changed[0] && changed[1], changed[0] || changed[1]};
      quote_free  <= quote_free
                   - (issue ? CREDIT_W'(2) : CREDIT_W'(0))
                   + (first_pass ? CREDIT_W'(2) - CREDIT_W'(quotes_used) : CREDIT_W'(0))
                   + CREDIT_W'(quote_return);
    end
  end

  //----------------------------------------------------------------------------
  // Candidate output
  //----------------------------------------------------------------------------

  // Every pass holds two candidate credits from issue, so its candidates
  // leave in the cycle after stage 2, the bid in slot 0 and the offer in
  // slot 1.
  logic [1:0]          emitted;
  logic [CREDIT_W-1:0] outstanding;
  logic [CREDIT_W-1:0] reserve;

  // Credit counts
  always_comb begin
    emitted = 2'(forward[0]) + 2'(forward[1]);
    reserve = head.strat_update ? CREDIT_W'(4) : CREDIT_W'(2);
  end

  // Candidate registers
  always_ff @(posedge clk) begin
    candidate[0] <= {1'b0, s2_leg_t, s2_leg_o, s2_index, candidate_level[0]};
    candidate[1] <= {1'b1, s2_leg_t, s2_leg_o, s2_index, candidate_level[1]};
  end

  // Candidate valids and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 2'b00;
      candidate_free  <= CREDIT_W'(CANDIDATE_DEPTH);
      outstanding     <= '0;
    end else begin
      candidate_valid <= forward;
      candidate_free  <= candidate_free
                       - (issue ? reserve : CREDIT_W'(0))
                       + (s2_valid ? CREDIT_W'(2) - CREDIT_W'(emitted) : CREDIT_W'(0))
                       + CREDIT_W'(candidate_return[2]);
      outstanding     <= outstanding + CREDIT_W'(emitted) - CREDIT_W'(candidate_return[2]);
    end
  end

  //----------------------------------------------------------------------------
  // Stale-copy guard
  //----------------------------------------------------------------------------

  // Credits come back in any order, so the entries are cleared together once
  // every forwarded candidate is settled and every evaluation then in
  // flight, which may hold an older leg copy, has passed stage 2. An
  // overflow guards every candidate until then.
  logic [GUARD_DEPTH-1:0]  guard_valid;
  logic [INDEX_W-1:0]      guard_index [GUARD_DEPTH];
  logic [3:0]              guard_mask [GUARD_DEPTH];
  logic                    guard_overflow;
  logic [3:0]              guard_count;
  logic [2:0]              in_flight;
  logic [2:0]              in_flight_next;
  logic [2:0]              drain;
  logic                    finished;
  logic                    unsettled;
  logic [3:0]              new_mask;

  // Match and drain count
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      guard[side] = guard_overflow;
      for (int i = 0; i < GUARD_DEPTH; i++) begin
        if (guard_valid[i] && guard_index[i] == s2_index
            && guard_mask[i][{s2_t_is_a, 1'(side)}]) begin
          guard[side] = 1'b1;
        end
      end
    end
    new_mask                    = '0;
    new_mask[{s2_t_is_a, 1'b0}] = forward[0];
    new_mask[{s2_t_is_a, 1'b1}] = forward[1];
    finished       = s2_valid && (!s2_update || s2_second);
    in_flight_next = in_flight + 3'(issue) - 3'(finished);
    unsettled      = outstanding != '0 || forward != 2'b00;
  end

  // Entries
  always_ff @(posedge clk) begin
    if (forward != 2'b00 && guard_count < 4'(GUARD_DEPTH)) begin
      guard_index[guard_count[2:0]] <= s2_index;
      guard_mask[guard_count[2:0]]  <= new_mask;
    end
  end

  // Evaluations in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      drain     <= '0;
    end else begin
      in_flight <= in_flight_next;
      if (unsettled) begin
        drain <= in_flight_next;
      end else if (drain != '0 && finished) begin
        drain <= drain - 3'd1;
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst || (!unsettled && drain == '0)) begin
      guard_valid    <= '0;
      guard_count    <= '0;
      guard_overflow <= 1'b0;
    end else if (forward != 2'b00) begin
      if (guard_count < 4'(GUARD_DEPTH)) begin
        guard_valid[guard_count[2:0]] <= 1'b1;
        guard_count                   <= guard_count + 4'd1;
      end else begin
        guard_overflow <= 1'b1;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Idle
  //----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !clearing && !transport_valid && queue_count == 3'd0 && !def_valid
           && !arrival && !full_write && !merge_read && !merge_write
           && !p1_valid && !p2_valid && !s1_valid && !s2_valid
           && quote_valid == 2'b00 && candidate_valid == 2'b00
           && quote_free == CREDIT_W'(QUOTE_DEPTH) && candidate_free == CREDIT_W'(CANDIDATE_DEPTH)
           && quote_return == 2'b00 && candidate_return == '0;
    end
  end

endmodule
