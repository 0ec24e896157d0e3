//------------------------------------------------------------------------------
// ipe_strat_rx.sv
// Strategy link ingress queue and packet decode
//------------------------------------------------------------------------------

module ipe_strat_rx
  import ipe_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  accept_enable,
  input  logic                  stop,
  input  logic                  hold,

  input  logic                  strat_in_valid,
  output logic                  strat_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DATA_W-1:0]     strat_in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  strat_valid,
  output logic [LANE_W-1:0]     strat_lane,
  output logic [INDEX_W-1:0]    strat_index,
  output book_t                 strat_book,
  input  logic                  strat_taken,

  output logic                  empty,
  output logic                  update_accepted,
  output logic                  packet_dropped
);

  // Fields kept from a 160-bit packet
  typedef struct packed {
    logic [3:0]          kind;
    logic [STRAT_W-1:0]  strategy;
    book_t               book;
  } packet_t;

  //----------------------------------------------------------------------------
  // Input queue
  //----------------------------------------------------------------------------

  packet_t           incoming;
  packet_t [1:0]     held;
  logic [1:0]        held_valid;
  logic              push;
  logic              pop;
  logic              drop;
  logic [1:0]        count_next;

  always_comb begin
    incoming   = {strat_in_data[159:156], strat_in_data[155:145], strat_in_data[107:0]};
    push       = strat_in_valid && strat_in_ready;
    pop        = held_valid[0] && (drop || strat_taken);
    count_next = 2'(held_valid[0]) + 2'(held_valid[1]) + 2'(push) - 2'(pop);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid     <= 2'b00;
      strat_in_ready <= 1'b0;
    end else begin
      strat_in_ready <= !stop && accept_enable && !hold && count_next <= 2'd1;
      if (!held_valid[0] || pop) begin
        held_valid[0] <= held_valid[1] || push;
        held_valid[1] <= held_valid[1] && push;
      end else if (push) begin
        held_valid[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid[0] || pop) begin
      if (held_valid[1]) begin
        held[0] <= held[1];
      end else if (push) begin
        held[0] <= incoming;
      end
      if (held_valid[1] && push) begin
        held[1] <= incoming;
      end
    end else if (push) begin
      held[1] <= incoming;
    end
  end

  //----------------------------------------------------------------------------
  // Decode
  //----------------------------------------------------------------------------

  packet_t           head;
  logic              known;

  always_comb begin
    head  = held[0];
    known = head.kind == PKT_BOOK && head.strategy[STRAT_W-1:INDEX_W] < LANE_W'(N_LANES);

    strat_valid = held_valid[0] && known;
    drop        = held_valid[0] && !known;
    strat_lane  = head.strategy[STRAT_W-1:INDEX_W];
    strat_index = head.strategy[INDEX_W-1:0];
    strat_book  = head.book;

    empty           = !held_valid[0];
    update_accepted = strat_valid && strat_taken;
    packet_dropped  = drop;
  end

endmodule
