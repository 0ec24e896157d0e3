//------------------------------------------------------------------------------
// ipe_leg_rx.sv
// Leg link ingress queue and packet decode
//------------------------------------------------------------------------------

module ipe_leg_rx
  import ipe_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  accept_enable,
  input  logic                  stop,

  input  logic                  leg_in_valid,
  output logic                  leg_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DATA_W-1:0]     leg_in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  update_valid,
  output logic [LEG_W-1:0]      update_leg,
  output book_t                 update_book,
  input  logic                  update_taken,

  output logic                  config_valid,
  output logic [3:0]            config_table,
  output logic [STRAT_W-1:0]    config_address,
  output logic [63:0]           config_data,
  input  logic                  config_taken,

  output logic                  status_valid,
  output logic [3:0]            status_item,
  output logic [STRAT_W-1:0]    status_address,
  output logic [7:0]            status_tag,
  input  logic                  status_taken,

  output logic                  config_held,
  output logic                  update_accepted,
  output logic                  packet_dropped
);

  // Fields kept from a 160-bit packet
  typedef struct packed {
    logic [3:0]    kind;
    logic [15:0]   field;
    logic [7:0]    tag;
    logic [107:0]  payload;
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
    incoming   = {leg_in_data[159:156], leg_in_data[155:140], leg_in_data[139:132],
                  leg_in_data[107:0]};
    push       = leg_in_valid && leg_in_ready;
    pop        = held_valid[0] && (drop || update_taken || config_taken || status_taken);
    count_next = 2'(held_valid[0]) + 2'(held_valid[1]) + 2'(push) - 2'(pop);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid   <= 2'b00;
      leg_in_ready <= 1'b0;
    end else begin
      leg_in_ready <= !stop && accept_enable && count_next <= 2'd1;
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
  logic              kind_book;
  logic              kind_config;
  logic              kind_status;
  logic              table_known;

  always_comb begin
    head        = held[0];
    kind_book   = head.kind == PKT_BOOK;
    kind_config = head.kind == PKT_CONFIG;
    kind_status = head.kind == PKT_STATUS;

    case (head.field[15:12])
      CFG_DEFINITION: table_known = head.field[10:8] < LANE_W'(N_LANES);
      CFG_FANOUT:     table_known = 1'b1;
      CFG_LEG_TABLE:  table_known = 1'b1;
      default:        table_known = 1'b0;
    endcase

    update_valid   = held_valid[0] && kind_book;
    config_valid   = held_valid[0] && kind_config && table_known;
    status_valid   = held_valid[0] && kind_status;
    drop           = held_valid[0] && !(kind_book || (kind_config && table_known) || kind_status);

    update_leg     = head.field[15:10];
    update_book    = head.payload;
    config_table   = head.field[15:12];
    config_address = head.field[10:0];
    config_data    = head.payload[63:0];
    status_item    = head.field[15:12];
    status_address = head.field[10:0];
    status_tag     = head.tag;

    update_accepted = update_valid && update_taken;
    packet_dropped  = drop;
  end

  // Strategy ingress stops while a configuration write is queued. A strategy
  // update taken in the cycle a write arrives waits in u_strat_rx, and the
  // write is held until it has left.
  always_comb begin
    config_held = (held_valid[1] && held[1].kind == PKT_CONFIG)
               || (held_valid[0] && !pop && kind_config);
  end

endmodule
