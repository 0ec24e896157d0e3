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
  output logic              update_credit,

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

  localparam int SLOTS       = DISPATCH_DEPTH;
  localparam int SLOT_W      = $clog2(SLOTS);
  localparam int GUARD_DEPTH = 4;
  localparam int CREDIT_W    = 4;
  localparam int BOOKS       = UPDATE_DEPTH;
  localparam int BOOK_W      = (BOOKS > 1) ? $clog2(BOOKS) : 1;
  localparam int COUNT_W     = $clog2(BOOKS + 1);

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

  // Evaluation fields that travel with each pass
  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic               quoting;
    logic               update;
    logic [BOOK_W-1:0]  book;
    logic               x_is_a;
    logic               t_is_x;
    logic [LEG_W-1:0]   leg_x;
    logic [LEG_W-1:0]   leg_y;
    logic [3:0]         ratio_x;
    logic [3:0]         ratio_y;
    logic               enable;
    qty_t               qty_cap;
  } pass_t;

  typedef logic signed [33:0] product_t;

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

  // Ratios travel one-hot (bit k for a ratio of k + 1), so that the wide
  // selects map onto AND-OR cells.
  function automatic logic [3:0] ratio_onehot(input logic [1:0] ratio_m1);
    return 4'b0001 << ratio_m1;
  endfunction

  // Price times a ratio, from the price and its triple
  function automatic product_t ratio_product(input price_t price, input product_t triple, input logic [3:0] ratio);
    product_t wide;
    wide = product_t'(price);
    return (wide & {34{ratio[0]}}) | ((wide <<< 1) & {34{ratio[1]}})
         | (triple & {34{ratio[2]}}) | ((wide <<< 2) & {34{ratio[3]}});
  endfunction

  // Quantity over a ratio, from the quantity and its third
  function automatic qty_t ratio_part(input qty_t qty, input qty_t third, input logic [3:0] ratio);
    return (qty & {QTY_W{ratio[0]}}) | ((qty >> 1) & {QTY_W{ratio[1]}})
         | (third & {QTY_W{ratio[2]}}) | ((qty >> 2) & {QTY_W{ratio[3]}});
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
  function automatic logic fits_frame(input logic signed [34:0] sum, input logic negate);
    logic top_equal;
    logic low_zero;
    top_equal = (sum[34:31] == 4'b0000) || (sum[34:31] == 4'b1111);
    low_zero  = sum[30:0] == '0;
    if (!negate) begin
      return top_equal;
    end
    return (top_equal && !(sum[31] && low_zero)) || (sum[34:31] == 4'b0001 && low_zero);
  endfunction

  // Two's complement negation
  function automatic price_t negate(input price_t price);
    logic [31:0] carry;
    carry[0] = 1'b1;
    for (int i = 1; i < 32; i++) begin
      carry[i] = carry[i-1] & !price[i-1];
    end
    return ~price ^ carry;
  endfunction

  // Order key of a combination: valid, then price the better way up, then
  // quantity. Keys of two invalid combinations compare at random, which no
  // winner depends on.
  function automatic logic [55:0] order_key(input combination_t combo, input logic lower);
    logic [32:0] price;
    price = {!combo.price[32], combo.price[31:0]};
    return {combo.valid, lower ? ~price : price, combo.qty};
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
  // Dispatch queue
  //----------------------------------------------------------------------------

  // The tail slot is the transport register of the dispatch link. It is
  // written in every cycle in which it is free, and the valid is only
  // registered, so the long wire ends on flops. The pointers count an
  // arrival a cycle late. An entry frees its slot and returns its credit
  // when it issues.
  header_t              slot_header [SLOTS];
  logic                 arrived;
  logic [SLOT_W-1:0]    tail;
  logic [SLOT_W-1:0]    tail_now;
  logic [SLOT_W-1:0]    head;
  logic [SLOT_W:0]      queued;
  logic [SLOT_W:0]      queued_now;
  header_t              head_entry;
  logic                 head_valid;
  logic                 take_entry;

  // Pointers corrected by the arrival, and the head entry
  always_comb begin
    tail_now   = tail + SLOT_W'(arrived);
    queued_now = queued + (SLOT_W+1)'(arrived);
    head_entry = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_entry = head_entry | (slot_header[i] & {$bits(header_t){head == SLOT_W'(i)}});
    end
    head_valid = queued_now != '0;
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (tail_now == SLOT_W'(i) && queued_now != (SLOT_W+1)'(SLOTS)) begin
        slot_header[i] <= {dispatch.strat_update, dispatch.rescan, dispatch.index, dispatch.walk_leg};
      end
    end
  end

  // Pointers and credit pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      arrived         <= 1'b0;
      tail            <= '0;
      head            <= '0;
      queued          <= '0;
      dispatch_credit <= 1'b0;
    end else begin
      arrived         <= dispatch_valid;
      tail            <= tail_now;
      head            <= head + SLOT_W'(take_entry);
      queued          <= queued_now - (SLOT_W+1)'(take_entry);
      dispatch_credit <= take_entry;
    end
  end

  //----------------------------------------------------------------------------
  // Strategy update books
  //----------------------------------------------------------------------------

  // Books of strategy updates have their own slots and credit, and the
  // header stays in the dispatch queue to keep its place among the walk
  // entries. The tail book slot is the transport register as above. Both
  // passes of an update take the book at S1, and the second pass frees the
  // slot there, so slots are freed in order.
  book_t                held_book [BOOKS];
  logic                 book_arrived;
  logic [BOOK_W-1:0]    book_tail;
  logic [BOOK_W-1:0]    book_tail_now;
  logic [BOOK_W-1:0]    book_issue;
  logic [COUNT_W-1:0]   books;
  logic [COUNT_W-1:0]   books_now;
  logic                 book_release;

  // Pointers corrected by the arrival. With a single slot they stay at zero.
  function automatic logic [BOOK_W-1:0] book_step(input logic [BOOK_W-1:0] slot, input logic step);
    return (BOOKS > 1) ? slot + BOOK_W'(step) : '0;
  endfunction

  always_comb begin
    book_tail_now = book_step(book_tail, book_arrived);
    books_now     = books + COUNT_W'(book_arrived);
  end

  // Books
  always_ff @(posedge clk) begin
    for (int i = 0; i < BOOKS; i++) begin
      if (book_tail_now == BOOK_W'(i) && books_now != COUNT_W'(BOOKS)) begin
        held_book[i] <= dispatch.strat_book;
      end
    end
  end

  // Pointers and credit pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      book_arrived  <= 1'b0;
      book_tail     <= '0;
      book_issue    <= '0;
      books         <= '0;
      update_credit <= 1'b0;
    end else begin
      book_arrived  <= dispatch_valid && dispatch.strat_update;
      book_tail     <= book_tail_now;
      book_issue    <= book_step(book_issue, take_entry && head_entry.strat_update);
      books         <= books_now - COUNT_W'(book_release);
      update_credit <= book_release;
    end
  end

  //----------------------------------------------------------------------------
  // Definition writes
  //----------------------------------------------------------------------------

  // A written definition is evaluated once, as a strategy update is, with
  // the real book from the strategy book. Its index stays in the transport
  // register, since no other write comes before the block is idle.
  logic                def_valid;
  logic [INDEX_W-1:0]  def_index;
  strat_def_t          def_data;
  logic                refresh_valid;
  logic                issue;
  logic                issue_refresh;

  // Capture
  always_ff @(posedge clk) begin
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
  end

  // Write and evaluation requests
  always_ff @(posedge clk) begin
    if (rst) begin
      def_valid     <= 1'b0;
      refresh_valid <= 1'b0;
    end else begin
      def_valid     <= def_write_valid;
      refresh_valid <= def_valid || (refresh_valid && !(issue && issue_refresh));
    end
  end

  //----------------------------------------------------------------------------
  // Broadcasts
  //----------------------------------------------------------------------------

  // A broadcast takes the leg port in its arrival cycle, and an implied one
  // also in the next, so the merge write finds the implied half still in
  // the transport register. The hub sends at most one broadcast in any two
  // consecutive cycles.
  logic              arrival;
  logic              arrival_full;
  logic [LEG_W-1:0]  arrival_leg;
  leg_view_t         arrival_view;
  logic              merge_write;
  logic              full_write;
  logic              merge_read;
  logic              port_free;

  // Capture
  always_ff @(posedge clk) begin
    if (broadcast_valid) begin
      arrival_full <= broadcast.full;
      arrival_leg  <= broadcast.leg;
      arrival_view <= {broadcast.record.implied, broadcast.record.real_book};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival     <= 1'b0;
      merge_write <= 1'b0;
    end else begin
      arrival     <= broadcast_valid;
      merge_write <= merge_read;
    end
  end

  // Port operations
  always_comb begin
    full_write = arrival && arrival_full && !clearing;
    merge_read = arrival && !arrival_full && !clearing;
    port_free  = !clearing && !arrival && !merge_write;
  end

  //----------------------------------------------------------------------------
  // Stage registers
  //----------------------------------------------------------------------------

  // L: issued, definition read, leg reads to do
  logic                l_valid;
  logic                l_first;
  logic                l_walk;
  logic                l_update;
  logic [BOOK_W-1:0]   l_book;
  logic                l_rescan;
  logic                l_need_y;
  logic                l_second;
  logic [INDEX_W-1:0]  l_index;
  logic [LEG_W-1:0]    l_walk_leg;
  logic [LEG_W-1:0]    l_leg_x;
  logic [LEG_W-1:0]    l_leg_y;
  logic                l_x_is_a;
  logic [3:0]          l_ratio_x;
  logic [3:0]          l_ratio_y;
  logic                l_enable;
  qty_t                l_qty_cap;

  // A: word of the last port operation on the leg macro output
  logic                a_x;
  logic                a_y;
  logic                a_full;
  logic                a_merge;
  logic [LEG_W-1:0]    a_leg;
  logic                a_wait;
  pass_t               a_pass;

  // X view, written at the end of A
  product_t [1:0]      x_real_product;
  product_t [1:0]      x_implied_product;
  price_t [1:0]        x_implied_price;
  qty_t [1:0]          x_real_part;
  qty_t [1:0]          x_implied_part;
  qty_t [1:0]          x_implied_qty;
  logic [1:0]          x_usable;
  logic [1:0]          x_same_source;
  logic [1:0]          x_lower_source;

  // S1: sums, quantity limits, candidate numerators
  logic                s1_valid;
  pass_t               s1_pass;

  // S2: best side, change detection, candidate filter
  logic                s2_valid;
  logic [INDEX_W-1:0]  s2_index;
  logic                s2_quoting;
  logic                s2_update;
  logic                s2_x_is_a;
  logic                s2_t_is_a;
  logic                s2_enable;
  logic [3:0]          s2_ratio_t;
  logic [LEG_W-1:0]    s2_leg_t;
  logic [LEG_W-1:0]    s2_leg_o;
  book_t               s2_real;
  out_level_t [1:0]    s2_out;
  combination_t [5:0]  s2_combo_n;
  candidate_work_t [1:0] s2_work;

  // Book write-backs. The newest S2 result stands in the result registers,
  // with its offer side and index in the quote registers, and is pending
  // when it changed the book. It moves on to the write-back registers, which
  // alone drive the macro's data pins.
  logic                wb_valid;
  logic                res_pending;
  book_t               res_real_n;
  out_level_t          res_bid_n;
  logic                wb_pending;
  book_t               wb_real_n;
  out_level_t          wb_bid_n;
  out_level_t          wb_offer_n;
  logic [INDEX_W-1:0]  wb_index;
  logic                wb_load;
  logic                wb_hold_read;

  // Output credits
  logic [CREDIT_W-1:0] quote_free;
  logic [CREDIT_W-1:0] candidate_free;
  logic [1:0]          cands_unused;
  logic [1:0]          quote_return;
  logic [1:0][1:0]     candidate_return;
  logic                guard_overflow;

  //----------------------------------------------------------------------------
  // Walk register
  //----------------------------------------------------------------------------

  // The register holds the newest record of one leg, Y of every evaluation,
  // with the third of each quantity and the triple of each price. It is
  // written from the A stage only: a Y read loads it, and a broadcast of its
  // leg is applied in the cycle after the broadcast's port operation. A
  // broadcast of another leg replaces it when no evaluation depends on it.
  // Leg reads are in order, and no Y read is made while an older evaluation
  // waits in the A stage, so a load never reaches an older evaluation.
  logic              walk_valid;
  logic [LEG_W-1:0]  walk_leg;
  leg_view_t         walk_view;
  qty_t [3:0]        walk_third;
  product_t [3:0]    walk_triple;

  /* verilator lint_off UNUSEDSIGNAL */
  leg_record_t       leg_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  leg_view_t         a_word;
  qty_t [3:0]        a_qty;
  wire qty_t [3:0]   a_third;
  product_t [3:0]    a_triple;
  logic              walk_apply;
  logic              walk_replace;
  logic              walk_load;
  logic              walk_next_valid;
  logic [LEG_W-1:0]  walk_next_leg;

  // Word on the A stage
  always_comb begin
    a_word.real_book = a_full ? arrival_view.real_book : leg_rdata.real_book;
    a_word.implied   = (a_full || a_merge) ? arrival_view.implied : leg_rdata.implied;
    a_qty[0] = a_word.real_book.bid.qty;
    a_qty[1] = a_word.real_book.offer.qty;
    a_qty[2] = a_word.implied.bid.level.qty;
    a_qty[3] = a_word.implied.offer.level.qty;
    a_triple[0] = 3 * product_t'(a_word.real_book.bid.price);
    a_triple[1] = 3 * product_t'(a_word.real_book.offer.price);
    a_triple[2] = 3 * product_t'(a_word.implied.bid.level.price);
    a_triple[3] = 3 * product_t'(a_word.implied.offer.level.price);
  end

  for (genvar k = 0; k < 4; k++) begin : g_third
    ipe_ratio_divide #(
      .WIDTH  (QTY_W),
      .SIGNED (1'b0)
    ) u_third (
      .value    (a_qty[k]),
      .ratio    (4'b0100),
      .quotient (a_third[k])
    );
  end

  // Loads and the next leg
  always_comb begin
    walk_apply   = (a_full || a_merge) && walk_valid && walk_leg == a_leg;
    walk_replace = (a_full || a_merge) && !walk_apply
                && !(l_valid && !l_need_y) && !a_wait
                && !(head_valid && !head_entry.strat_update && walk_valid && head_entry.walk_leg == walk_leg);
    walk_load       = a_y || walk_apply || walk_replace;
    walk_next_valid = walk_valid || walk_load;
    walk_next_leg   = walk_load ? a_leg : walk_leg;
  end

  // Record, thirds and triples
  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_view   <= a_word;
      walk_third  <= a_third;
      walk_triple <= a_triple;
    end
  end

  // Leg
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
      walk_leg   <= '0;
    end else if (walk_load) begin
      walk_valid <= 1'b1;
      walk_leg   <= a_leg;
    end
  end

  //----------------------------------------------------------------------------
  // Issue
  //----------------------------------------------------------------------------

  // An entry issues once the L stage is free in the next cycle
  logic                read_x;
  logic                read_y;
  logic                l_done;
  logic                hit;
  logic [INDEX_W-1:0]  issue_index;

  // Issue condition
  always_comb begin
    issue_refresh = refresh_valid;
    issue_index   = issue_refresh ? def_index : head_entry.index;
    hit           = walk_next_valid && walk_next_leg == head_entry.walk_leg;
    l_done        = read_x && (l_walk || l_second);
    issue         = !clearing && !def_valid && (!l_valid || l_done)
                 && (issue_refresh || head_valid);
    take_entry    = issue && !issue_refresh;
  end

  // Started evaluations
  always_ff @(posedge clk) begin
    if (rst) begin
      eval_started <= 1'b0;
    end else begin
      eval_started <= issue;
    end
  end

  //----------------------------------------------------------------------------
  // L stage: leg reads
  //----------------------------------------------------------------------------

  // In its first cycle the stage takes the definition from the macro output.
  // The X leg address is then leg A, or for a walk the other leg, which is
  // the XOR of both legs and the walked leg, so the macro-to-macro path has
  // no compare. A walk entry whose leg is not in the walk register, and
  // every two-pass evaluation, first reads Y into the walk register. A
  // two-pass evaluation then reads X twice, once for each leg's candidates.
  /* verilator lint_off UNUSEDSIGNAL */
  strat_def_t          def_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LEG_W-1:0]    cur_leg_x;
  logic [LEG_W-1:0]    cur_leg_y;
  logic                cur_x_is_a;
  logic [3:0]          cur_ratio_x;
  logic [3:0]          cur_ratio_y;
  logic                cur_enable;
  qty_t                cur_qty_cap;
  logic                quoting;
  logic                fv_blocked;
  logic                interlock;
  logic                credits_ok;
  logic                a_quote_ok;
  logic                book_busy;
  logic                wb_write;

  // Definition fields of the stage
  always_comb begin
    if (l_first) begin
      cur_x_is_a  = !l_walk || def_rdata.leg_a != l_walk_leg;
      cur_leg_x   = l_walk ? def_rdata.leg_a ^ def_rdata.leg_b ^ l_walk_leg : def_rdata.leg_a;
      cur_leg_y   = l_walk ? l_walk_leg : def_rdata.leg_b;
      cur_ratio_x = ratio_onehot(cur_x_is_a ? def_rdata.ratio_a_m1 : def_rdata.ratio_b_m1);
      cur_ratio_y = ratio_onehot(cur_x_is_a ? def_rdata.ratio_b_m1 : def_rdata.ratio_a_m1);
      cur_enable  = def_rdata.enable;
      cur_qty_cap = def_rdata.qty_cap;
    end else begin
      cur_x_is_a  = l_x_is_a;
      cur_leg_x   = l_leg_x;
      cur_leg_y   = l_leg_y;
      cur_ratio_x = l_ratio_x;
      cur_ratio_y = l_ratio_y;
      cur_enable  = l_enable;
      cur_qty_cap = l_qty_cap;
    end
  end

  // A pending write-back takes the book port when no book read wants it,
  // when a pending result is about to be replaced by S2, or when the waiting
  // book read is of a strategy with a pending write, which the read then
  // waits for. A pending result moves on whenever the write-back registers
  // are free or being written, so S2 never replaces it unwritten. Every term
  // is a register, since the decision drives the macro's pins.
  always_comb begin
    a_quote_ok   = !a_pass.quoting || quote_free + CREDIT_W'(quote_return) >= CREDIT_W'(2);
    wb_valid     = wb_pending || res_pending;
    wb_hold_read = (a_x || a_wait)
                && ((wb_pending && a_pass.index == wb_index)
                 || (res_pending && a_pass.index == quote[1].index));
    wb_write     = wb_pending
                && (!((a_x || a_wait) && a_quote_ok) || (res_pending && s2_valid) || wb_hold_read);
    wb_load      = res_pending && (!wb_pending || wb_write);
  end

  // Read decisions, all from registers. An X read needs the X view free in
  // the next cycle, the candidate credits of its pass, and no older
  // evaluation of the same strategy between its X read and S2, whose
  // write-back the book read would miss. A quoting pass takes its two quote
  // credits with its book read, which waits for them in stage A. No X read
  // is made during a guard overflow (see below).
  always_comb begin
    book_busy  = clearing || wb_write || wb_hold_read;
    fv_blocked = (a_x || a_wait) && (book_busy || !a_quote_ok);
    quoting    = l_walk || !l_second;
    interlock  = !l_second && (((a_x || a_wait) && a_pass.index == l_index)
                            || (s1_valid && s1_pass.index == l_index));
    credits_ok = candidate_free + CREDIT_W'(cands_unused) >= CREDIT_W'(2);
    read_y     = l_valid && l_need_y && port_free && !fv_blocked;
    read_x     = l_valid && !l_need_y && port_free && !fv_blocked && !interlock && credits_ok
              && !guard_overflow;
  end

  // Stage registers
  always_ff @(posedge clk) begin
    if (issue) begin
      l_walk     <= !issue_refresh && !head_entry.strat_update;
      l_update   <= !issue_refresh && head_entry.strat_update;
      l_book     <= book_issue;
      l_rescan   <= !issue_refresh && head_entry.rescan;
      l_index    <= issue_index;
      l_walk_leg <= head_entry.walk_leg;
    end
    if (l_first) begin
      l_x_is_a  <= cur_x_is_a;
      l_leg_x   <= cur_leg_x;
      l_leg_y   <= cur_leg_y;
      l_ratio_x <= cur_ratio_x;
      l_ratio_y <= cur_ratio_y;
      l_enable  <= cur_enable;
      l_qty_cap <= cur_qty_cap;
    end
  end

  // A Y read is skipped when the walk register already holds the leg
  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid  <= 1'b0;
      l_first  <= 1'b0;
      l_need_y <= 1'b0;
      l_second <= 1'b0;
    end else if (issue) begin
      l_valid  <= 1'b1;
      l_first  <= 1'b1;
      l_need_y <= issue_refresh || head_entry.strat_update || !hit;
      l_second <= 1'b0;
    end else begin
      l_valid  <= l_valid && !l_done;
      l_first  <= 1'b0;
      l_need_y <= l_need_y && !read_y && !(walk_next_valid && walk_next_leg == cur_leg_y);
      l_second <= l_second || (read_x && !l_walk);
    end
  end

  //----------------------------------------------------------------------------
  // A stage: leg word, X view, book read
  //----------------------------------------------------------------------------

  pass_t  l_pass;
  logic   book_read;

  // Fields of the pass and the book read
  always_comb begin
    l_pass.index   = l_index;
    l_pass.quoting = quoting;
    l_pass.update  = l_update;
    l_pass.book    = l_book;
    l_pass.x_is_a  = cur_x_is_a;
    l_pass.t_is_x  = l_walk ? !l_rescan : !l_second;
    l_pass.leg_x   = cur_leg_x;
    l_pass.leg_y   = cur_leg_y;
    l_pass.ratio_x = cur_ratio_x;
    l_pass.ratio_y = cur_ratio_y;
    l_pass.enable  = cur_enable;
    l_pass.qty_cap = cur_qty_cap;
    book_read      = (a_x || a_wait) && !book_busy && a_quote_ok;
  end

  // Operation leg and pass
  always_ff @(posedge clk) begin
    if (read_x || read_y) begin
      a_leg <= read_x ? cur_leg_x : cur_leg_y;
    end else if (arrival) begin
      a_leg <= arrival_leg;
    end
    if (read_x) begin
      a_pass <= l_pass;
    end
  end

  // Operation type
  always_ff @(posedge clk) begin
    if (rst) begin
      a_x     <= 1'b0;
      a_y     <= 1'b0;
      a_full  <= 1'b0;
      a_merge <= 1'b0;
      a_wait  <= 1'b0;
    end else begin
      a_x     <= read_x;
      a_y     <= read_y;
      a_full  <= full_write;
      a_merge <= merge_read;
      a_wait  <= (a_x || a_wait) && !book_read;
    end
  end

  // X view from the macro output
  always_ff @(posedge clk) begin
    if (a_x) begin
      for (int side = 0; side < 2; side++) begin
        implied_level_t implied;
        implied                 = (side == 0) ? leg_rdata.implied.bid : leg_rdata.implied.offer;
        x_real_product[side]    <= ratio_product((side == 0) ? leg_rdata.real_book.bid.price
                                                             : leg_rdata.real_book.offer.price,
                                                 a_triple[side], a_pass.ratio_x);
        x_implied_product[side] <= ratio_product(implied.level.price, a_triple[2+side], a_pass.ratio_x);
        x_implied_price[side]   <= implied.level.price;
        x_implied_qty[side]     <= implied.level.qty;
        x_usable[side]          <= implied.origin != a_pass.leg_y;
        x_same_source[side]     <= implied.source == {LANE_ID, a_pass.index};
        x_lower_source[side]    <= {LANE_ID, a_pass.index} < implied.source;
        x_real_part[side]       <= ratio_part(a_qty[side], a_third[side], a_pass.ratio_x);
        x_implied_part[side]    <= ratio_part(a_qty[2+side], a_third[2+side], a_pass.ratio_x);
      end
    end
  end

  // S1 control
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= book_read;
    end
  end

  always_ff @(posedge clk) begin
    if (book_read) begin
      s1_pass <= a_pass;
    end
  end

  assign book_release = s1_valid && s1_pass.update && !s1_pass.quoting;

  //----------------------------------------------------------------------------
  // S1: sums, quantity limits, candidate numerators
  //----------------------------------------------------------------------------

  // The X leg is the one read from the macro and the walk register holds Y.
  // When X is leg B, the sums are the strategy's sides negated and swapped.
  /* verilator lint_off UNUSEDSIGNAL */
  strat_record_t         book_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  level_t [1:0]          y_real;
  implied_level_t [1:0]  y_implied;
  qty_t [1:0]            y_real_part;
  qty_t [1:0]            y_implied_part;
  product_t [1:0]        y_real_product;
  product_t [1:0]        y_implied_product;
  book_t                 update_book;
  book_t                 s1_real;
  combination_t [5:0]    combo_next;
  candidate_work_t [1:0] work_next;
  logic                  s1_t_is_a;

  // Y levels, parts and products, strategy book
  always_comb begin
    y_real[0]         = walk_view.real_book.bid;
    y_real[1]         = walk_view.real_book.offer;
    y_implied[0]      = walk_view.implied.bid;
    y_implied[1]      = walk_view.implied.offer;
    for (int side = 0; side < 2; side++) begin
      y_real_part[side]       = ratio_part(y_real[side].qty, walk_third[side], s1_pass.ratio_y);
      y_implied_part[side]    = ratio_part(y_implied[side].level.qty, walk_third[2+side], s1_pass.ratio_y);
      y_real_product[side]    = ratio_product(y_real[side].price, walk_triple[side], s1_pass.ratio_y);
      y_implied_product[side] = ratio_product(y_implied[side].level.price, walk_triple[2+side], s1_pass.ratio_y);
    end
    update_book = '0;
    for (int i = 0; i < BOOKS; i++) begin
      update_book = update_book | (held_book[i] & {$bits(book_t){s1_pass.book == BOOK_W'(i)}});
    end
    s1_real   = s1_pass.update ? update_book : book_rdata.real_book;
    s1_t_is_a = s1_pass.t_is_x == s1_pass.x_is_a;
  end

  // Implied-out combinations
  always_comb begin
    product_t            price_x [3];
    product_t            price_y [3];
    qty_t                part_x [3];
    qty_t                part_y [3];
    logic                present_x [3];
    logic                present_y [3];
    logic                usable [3];
    logic signed [34:0]  sum;
    qty_t                qty;
    combination_t        combo;
    // Per side: both real, X implied with Y real, X real with Y implied
    for (int side = 0; side < 2; side++) begin
      price_x[0] = x_real_product[side];
      part_x[0]  = min_of(x_real_part[side], s1_pass.qty_cap);
      price_y[0] = y_real_product[1-side];
      part_y[0]  = y_real_part[1-side];
      usable[0]  = 1'b1;
      price_x[1] = x_implied_product[side];
      part_x[1]  = min_of(x_implied_part[side], s1_pass.qty_cap);
      price_y[1] = price_y[0];
      part_y[1]  = part_y[0];
      usable[1]  = x_usable[side];
      price_x[2] = price_x[0];
      part_x[2]  = part_x[0];
      price_y[2] = y_implied_product[1-side];
      part_y[2]  = y_implied_part[1-side];
      usable[2]  = y_implied[1-side].origin != s1_pass.leg_x;

      present_x[0] = x_real_part[side] != '0;
      present_x[1] = x_implied_part[side] != '0;
      present_x[2] = present_x[0];
      present_y[0] = part_y[0] != '0;
      present_y[1] = present_y[0];
      present_y[2] = part_y[2] != '0;

      // Sum, quantity and validity. A quantity is zero when either part or
      // the cap is, which is found without waiting for the minimum.
      for (int k = 0; k < 3; k++) begin
        sum = 35'(price_x[k]) - 35'(price_y[k]);
        qty = min_of(part_x[k], part_y[k]);
        combo.valid = s1_pass.enable && usable[k] && present_x[k] && present_y[k] && s1_pass.qty_cap != '0
                   && fits_frame(sum, !s1_pass.x_is_a);
        combo.price = sum[32:0];
        combo.qty   = qty;
        combo_next[3*side+k] = combo;
      end
    end
  end

  // Candidates for leg T. The numerator is the other leg's real price times
  // its ratio, plus the strategy's price when T is A or minus it when T is
  // B, plus the ceiling bias on the offer side.
  always_comb begin
    product_t            other_product;
    qty_t                other_part;
    level_t              strat_level;
    logic [3:1]          ratio_t;
    logic [STRAT_W-1:0]  own_id;
    candidate_work_t     work;
    logic [1:0]          ceil_bias;
    own_id    = {LANE_ID, s1_pass.index};
    ratio_t   = s1_pass.t_is_x ? s1_pass.ratio_x[3:1] : s1_pass.ratio_y[3:1];
    ceil_bias = {ratio_t[3] | ratio_t[2], ratio_t[3] | ratio_t[1]};
    for (int side = 0; side < 2; side++) begin
      other_product  = s1_pass.t_is_x ? y_real_product[side] : x_real_product[side];
      other_part     = s1_pass.t_is_x ? y_real_part[side] : x_real_part[side];
      strat_level    = s1_t_is_a ? ((side == 0) ? s1_real.bid : s1_real.offer)
                                 : ((side == 0) ? s1_real.offer : s1_real.bid);
      work.numerator = 35'(other_product)
                     + (35'(strat_level.price) ^ {35{!s1_t_is_a}}) + 35'(!s1_t_is_a)
                     + ((side == 1) ? 35'(ceil_bias) : 35'sd0);
      work.limit     = min_of(strat_level.qty, other_part);
      if (s1_pass.t_is_x) begin
        work.best_price   = x_implied_price[side];
        work.best_qty     = x_implied_qty[side];
        work.same_source  = x_same_source[side];
        work.lower_source = x_lower_source[side];
      end else begin
        work.best_price   = y_implied[side].level.price;
        work.best_qty     = y_implied[side].level.qty;
        work.same_source  = y_implied[side].source == own_id;
        work.lower_source = own_id < y_implied[side].source;
      end
      work_next[side] = work;
    end
  end

  // S2 registers
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_index   <= s1_pass.index;
      s2_quoting <= s1_pass.quoting;
      s2_update  <= s1_pass.update;
      s2_x_is_a  <= s1_pass.x_is_a;
      s2_t_is_a  <= s1_t_is_a;
      s2_enable  <= s1_pass.enable;
      s2_ratio_t <= s1_pass.t_is_x ? s1_pass.ratio_x : s1_pass.ratio_y;
      s2_leg_t   <= s1_pass.t_is_x ? s1_pass.leg_x : s1_pass.leg_y;
      s2_leg_o   <= s1_pass.t_is_x ? s1_pass.leg_y : s1_pass.leg_x;
      s2_real    <= s1_real;
      s2_out     <= {book_rdata.out_offer, book_rdata.out_bid};
      s2_combo_n <= ~combo_next;
      s2_work    <= work_next;
    end
  end

  // S2 control
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  //----------------------------------------------------------------------------
  // S2: best side, change detection, candidate filter
  //----------------------------------------------------------------------------

  out_level_t [1:0]  framed;
  out_level_t [1:0]  winner;
  logic [1:0]        changed;
  logic              write_back;

  // Ties between the first generation and either second-generation
  // combination go to the first, which is the lower generation.
  always_comb begin
    combination_t  both_real;
    combination_t  x_implied_combo;
    combination_t  y_implied_combo;
    logic [55:0]   both_real_key;
    logic [55:0]   x_implied_key;
    logic [55:0]   y_implied_key;
    logic          first_wins;
    logic          second_wins;
    logic          third_wins;
    logic          lower;
    out_level_t    level;
    logic          empty;
    logic          same;
    logic          direct;
    logic          negated;

    // Best combination in the frame
    for (int side = 0; side < 2; side++) begin
      both_real       = ~s2_combo_n[3*side];
      x_implied_combo = ~s2_combo_n[3*side+1];
      y_implied_combo = ~s2_combo_n[3*side+2];
      lower           = side == 1;
      both_real_key   = order_key(both_real, lower);
      x_implied_key   = order_key(x_implied_combo, lower);
      y_implied_key   = order_key(y_implied_combo, lower);
      first_wins      = both_real.valid && x_implied_key <= both_real_key && y_implied_key <= both_real_key;
      second_wins     = !first_wins && x_implied_combo.valid && y_implied_key <= x_implied_key;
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
      level.level.price = negate(level.level.price);
      winner[side]      = s2_x_is_a ? framed[side] : level;
    end

    // The change test takes the frame's winner before negation. A negated
    // price equals the stored one when their sum is zero, which is tested
    // without a carry chain. Two empty sides are equal whatever their other
    // fields, because the clear sweep writes only the quantities.
    for (int side = 0; side < 2; side++) begin
      level   = s2_x_is_a ? framed[side] : framed[1-side];
      empty   = level.generation == 2'd0 && s2_out[side].level.qty == '0;
      same    = level.generation == s2_out[side].generation && level.level.qty == s2_out[side].level.qty;
      direct  = level.level.price == s2_out[side].level.price;
      negated = (level.level.price ^ s2_out[side].level.price)
             == ((level.level.price | s2_out[side].level.price) << 1);
      changed[side] = s2_valid && s2_quoting
                   && !(empty || (same && ((direct && s2_x_is_a) || (negated && !s2_x_is_a))));
    end
    write_back = s2_valid && s2_quoting && (changed != 2'b00 || s2_update);
  end

  // Output and write-back registers hold inverted data, so that each flop's
  // inverting output drives the port or the macro pin without an inverter.
  lane_quote_t [1:0]  quote_n;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      quote_n[0] <= ~(changed[0] ? {winner[0].generation, 1'b0, s2_index, winner[0].level}
                                 : {winner[1].generation, 1'b1, s2_index, winner[1].level});
      quote_n[1] <= ~{winner[1].generation, 1'b1, s2_index, winner[1].level};
    end
    if (s2_valid) begin
      res_real_n <= ~s2_real;
      res_bid_n  <= ~winner[0];
    end
    if (wb_load) begin
      wb_real_n  <= res_real_n;
      wb_bid_n   <= res_bid_n;
      wb_offer_n <= ~{quote[1].generation, quote[1].level};
      wb_index   <= quote[1].index;
    end
  end

  assign quote = ~quote_n;

  // Quote valids and change pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      quote_valid  <= 2'b00;
      res_pending  <= 1'b0;
      wb_pending   <= 1'b0;
      eval_changed <= 1'b0;
    end else begin
      quote_valid  <= {changed[0] && changed[1], changed[0] || changed[1]};
      res_pending  <= s2_valid ? write_back : (res_pending && !wb_load);
      wb_pending   <= wb_load || (wb_pending && !wb_write);
      eval_changed <= changed != 2'b00;
    end
  end

  // Candidate prices and quantities
  wire [1:0][34:0]  candidate_quotient;
  level_t [1:0]     candidate_level;
  logic [1:0]       present;
  logic [1:0]       guard;
  logic [1:0]       forward;

  for (genvar side = 0; side < 2; side++) begin : g_quotient
    ipe_ratio_divide #(
      .WIDTH  (35),
      .SIGNED (1'b1)
    ) u_price (
      .value    (s2_work[side].numerator),
      .ratio    (s2_ratio_t),
      .quotient (candidate_quotient[side])
    );
  end

  // A candidate goes on if it can change the best of its leg and side as the
  // leg copy holds it, or if the stale-copy guard names its source.
  always_comb begin
    candidate_work_t    work;
    level_t             level;
    logic signed [3:0]  high;
    logic signed [3:0]  ratio;
    logic               in_range;
    logic [23:0]        product;
    logic               best_present;
    logic               price_above;
    logic               price_equal;
    logic               price_below;
    logic               better;
    logic               differs;
    for (int side = 0; side < 2; side++) begin
      work         = s2_work[side];
      ratio        = {1'b0, s2_ratio_t[3], s2_ratio_t[2] | s2_ratio_t[1], s2_ratio_t[2] | s2_ratio_t[0]};
      high         = work.numerator[34:31];
      in_range     = high >= -ratio && high < ratio;
      product      = qty_times_ratio(work.limit, s2_ratio_t);
      present[side] = s2_enable && work.limit != '0 && in_range;
      level.qty     = (product > 24'(QTY_MAX)) ? QTY_MAX : product[QTY_W-1:0];
      level.price   = price_t'(candidate_quotient[side]);
      candidate_level[side] = level;

      best_present = work.best_qty != '0;
      price_equal  = level.price == work.best_price;
      price_above  = level.price > work.best_price;
      price_below  = !price_above && !price_equal;
      better       = !best_present
                  || ((side == 1) ? price_below : price_above)
                  || (price_equal && (level.qty > work.best_qty
                                      || (level.qty == work.best_qty && work.lower_source)));
      differs      = !price_equal || level.qty != work.best_qty;
      forward[side] = s2_valid && (guard[side]
                   || (work.same_source && best_present && (!present[side] || differs))
                   || (present[side] && better));
    end
  end

  //----------------------------------------------------------------------------
  // Quote credits
  //----------------------------------------------------------------------------

  // An evaluation holds two quote credits from its X read, so its quotes
  // always leave together in the cycle after S2. Credits that S2 leaves
  // unused count at once, and returned credits in the cycle they arrive.
  logic [1:0] quotes_unused;

  always_comb begin
    quotes_unused = (s2_valid && s2_quoting) ? 2'(!changed[0]) + 2'(!changed[1]) : 2'd0;
  end

  // Quote credits
  always_ff @(posedge clk) begin
    if (rst) begin
      quote_free   <= CREDIT_W'(QUOTE_DEPTH);
      quote_return <= '0;
    end else begin
      quote_return <= quote_credit;
      quote_free   <= quote_free
                    - ((book_read && a_pass.quoting) ? CREDIT_W'(2) : CREDIT_W'(0))
                    + CREDIT_W'(quotes_unused) + CREDIT_W'(quote_return);
    end
  end

  //----------------------------------------------------------------------------
  // Candidate output
  //----------------------------------------------------------------------------

  // Every pass holds two candidate credits from its X read, so its
  // candidates leave together in the cycle after S2. Credits that S2 leaves
  // unused are registered in cands_unused, which the X read's credit check
  // adds, so they serve the X read in the cycle after S2 and eight credits
  // keep one X read a cycle. Returned credits are counted two cycles late,
  // when the broadcast that a decision caused is in the leg copy and the
  // walk register.
  candidate_t [1:0]    candidate_n;
  logic [CREDIT_W-1:0] outstanding;
  logic                sent_t_is_a;

  // Candidate registers
  always_ff @(posedge clk) begin
    candidate_n[0] <= ~{1'b0, s2_leg_t, s2_leg_o, s2_index,
                        candidate_level[0].qty & {QTY_W{present[0]}}, candidate_level[0].price};
    candidate_n[1] <= ~{1'b1, s2_leg_t, s2_leg_o, s2_index,
                        candidate_level[1].qty & {QTY_W{present[1]}}, candidate_level[1].price};
    sent_t_is_a    <= s2_t_is_a;
  end

  assign candidate = ~candidate_n;

  // Candidate valids and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid  <= 2'b00;
      candidate_free   <= CREDIT_W'(CANDIDATE_DEPTH);
      candidate_return <= '0;
      cands_unused     <= '0;
      outstanding      <= '0;
    end else begin
      candidate_valid  <= forward;
      candidate_return <= {candidate_return[0], candidate_credit};
      cands_unused     <= s2_valid ? 2'(!forward[0]) + 2'(!forward[1]) : 2'd0;
      candidate_free   <= candidate_free
                        - (read_x ? CREDIT_W'(2) : CREDIT_W'(0))
                        + CREDIT_W'(cands_unused) + CREDIT_W'(candidate_return[1]);
      outstanding      <= outstanding + CREDIT_W'(candidate_valid[0]) + CREDIT_W'(candidate_valid[1])
                        - CREDIT_W'(candidate_return[1]);
    end
  end

  //----------------------------------------------------------------------------
  // Stale-copy guard
  //----------------------------------------------------------------------------

  // An entry names a strategy, leg and side whose candidate was sent and not
  // yet answered. It is written from the output registers, which is in time
  // because an evaluation of the same strategy reaches S2 at least three
  // cycles later. Credits come back in any order, so the entries are cleared
  // together once every sent candidate is settled and every pass then in
  // flight, which may hold an older leg copy, has passed S2. An overflow
  // guards every candidate until then, and it also stops X reads. Otherwise
  // the candidates that it forwards would keep the lane unsettled and the
  // overflow would never end. With no new pass, the passes in flight drain
  // and their credits return, so the entries clear within one round trip.
  localparam int GUARD_W  = $clog2(GUARD_DEPTH + 1);
  localparam int GUARD_AW = $clog2(GUARD_DEPTH);

  logic [GUARD_DEPTH-1:0]  guard_valid;
  logic [INDEX_W-1:0]      guard_index [GUARD_DEPTH];
  logic [3:0]              guard_mask [GUARD_DEPTH];
  logic [GUARD_W-1:0]      guard_count;
  logic [2:0]              in_flight;
  logic [2:0]              in_flight_next;
  logic [2:0]              drain;
  logic                    unsettled;
  logic                    guard_clear;
  logic [3:0]              sent_mask;

  // Match, new entry and drain count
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
    sent_mask                       = '0;
    sent_mask[{sent_t_is_a, 1'b0}]  = candidate_valid[0];
    sent_mask[{sent_t_is_a, 1'b1}]  = candidate_valid[1];
    in_flight_next = in_flight + 3'(read_x) - 3'(s2_valid);
    unsettled      = outstanding != '0 || candidate_valid != 2'b00;
    guard_clear    = !unsettled && drain == '0;
  end

  // Entries
  always_ff @(posedge clk) begin
    if (candidate_valid != 2'b00 && guard_count < GUARD_W'(GUARD_DEPTH)) begin
      guard_index[guard_count[GUARD_AW-1:0]] <= candidate[0].index;
      guard_mask[guard_count[GUARD_AW-1:0]]  <= sent_mask;
    end
  end

  // Passes in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      drain     <= '0;
    end else begin
      in_flight <= in_flight_next;
      if (unsettled) begin
        drain <= in_flight_next;
      end else if (drain != '0 && s2_valid) begin
        drain <= drain - 3'd1;
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst || guard_clear) begin
      guard_valid    <= '0;
      guard_count    <= '0;
      guard_overflow <= 1'b0;
    end else if (candidate_valid != 2'b00) begin
      if (guard_count < GUARD_W'(GUARD_DEPTH)) begin
        guard_valid[guard_count[GUARD_AW-1:0]] <= 1'b1;
        guard_count                            <= guard_count + GUARD_W'(1);
      end else begin
        guard_overflow <= 1'b1;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Memories
  //----------------------------------------------------------------------------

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

  // Definition port
  always_comb begin
    def_ce           = clearing || def_valid || issue;
    def_we           = clearing || def_valid;
    def_addr         = clearing ? clear_addr : (def_valid ? def_index : issue_index);
    def_wdata        = def_data;
    def_wdata.enable = def_data.enable && !clearing;
  end

  // Book port. The clear sweep writes only the quantities, since an empty
  // level's other fields have no meaning.
  always_comb begin
    book_ce              = clearing || wb_write || book_read;
    book_we              = clearing || wb_write;
    book_addr            = clearing ? clear_addr : (wb_write ? wb_index : a_pass.index);
    book_wdata           = '0;
    book_wdata.real_book = ~wb_real_n;
    book_wdata.out_bid   = ~wb_bid_n;
    book_wdata.out_offer = ~wb_offer_n;
    if (clearing) begin
      book_wdata.real_book.bid.qty   = '0;
      book_wdata.real_book.offer.qty = '0;
      book_wdata.out_bid.level.qty   = '0;
      book_wdata.out_offer.level.qty = '0;
    end
  end

  // Leg-copy port. The merge write takes its real half straight from the
  // macro output of the read in the previous cycle.
  always_comb begin
    leg_ce              = clearing || arrival || merge_write || read_x || read_y;
    leg_we              = clearing || full_write || merge_write;
    leg_wdata           = '0;
    leg_wdata.implied   = arrival_view.implied;
    if (clearing) begin
      leg_wdata.implied.bid.level.qty   = '0;
      leg_wdata.implied.offer.level.qty = '0;
    end
    leg_wdata.real_book = (arrival_view.real_book & {$bits(book_t){full_write}})
                        | (leg_rdata.real_book & {$bits(book_t){merge_write}});
    if (clearing) begin
      leg_addr = clear_addr[LEG_W-1:0];
    end else if (arrival || merge_write) begin
      leg_addr = arrival_leg;
    end else if (read_y) begin
      leg_addr = cur_leg_y;
    end else begin
      leg_addr = cur_leg_x;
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
  // Hub rules
  //----------------------------------------------------------------------------

  // The schedules above rely on at most one broadcast in two consecutive
  // cycles and on dispatch entries and update books only against a credit.
  assert property (@(posedge clk) disable iff (rst) !(broadcast_valid && arrival));
  assert property (@(posedge clk) disable iff (rst) !(dispatch_valid && queued_now == (SLOT_W+1)'(SLOTS)));
  assert property (@(posedge clk) disable iff (rst)
                   !(dispatch_valid && dispatch.strat_update && books_now == COUNT_W'(BOOKS)));

  //----------------------------------------------------------------------------
  // Idle
  //----------------------------------------------------------------------------

  // Nothing queued, in flight or owed
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !clearing && queued == '0 && books == '0 && !book_arrived && !update_credit
           && !def_valid && !refresh_valid
           && !arrival && !merge_write && !l_valid
           && !a_x && !a_y && !a_full && !a_merge && !a_wait
           && !s1_valid && !s2_valid && !wb_valid && !arrived
           && quote_valid == 2'b00 && candidate_valid == 2'b00
           && quote_free == CREDIT_W'(QUOTE_DEPTH) && candidate_free == CREDIT_W'(CANDIDATE_DEPTH)
           && cands_unused == 2'b00
           && quote_return == 2'b00 && candidate_return == '0;
    end
  end

endmodule
