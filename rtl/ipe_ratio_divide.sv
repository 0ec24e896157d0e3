//------------------------------------------------------------------------------
// ipe_ratio_divide.sv
// Floor division by a leg ratio of 1 to 4
//------------------------------------------------------------------------------

module ipe_ratio_divide #(
  parameter int WIDTH  = 22,
  parameter bit SIGNED = 1'b0
) (
  input  logic [WIDTH-1:0] value,
  input  logic [3:0]       ratio,
  output logic [WIDTH-1:0] quotient
);

  // A signed value is offset by 3 * 2^(WIDTH-1), which keeps it positive and
  // moves the quotient by exactly 2^(WIDTH-1). The offset costs no adder.
  localparam int UW     = SIGNED ? WIDTH + 1 : WIDTH;
  localparam int DIGITS = (UW + 1) / 2;
  localparam int LEVELS = $clog2(DIGITS);

  logic [2*DIGITS-1:0] dividend;
  logic [2*DIGITS-1:0] third;
  logic [2:0]          residue [DIGITS];
  logic [WIDTH-1:0]    by_three;
  logic [WIDTH-1:0]    by_two;
  logic [WIDTH-1:0]    by_four;

  // Residues are one-hot (bit k for k mod 3), so a sum of two is one AND-OR
  // level.
  function automatic logic [2:0] add_mod3(input logic [2:0] a, input logic [2:0] b);
    return {(a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]),
            (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]),
            (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1])};
  endfunction

  // Offset dividend
  if (SIGNED) begin : g_signed
    assign dividend = (2*DIGITS)'({1'b1, ~value[WIDTH-1], value[WIDTH-2:0]});
  end else begin : g_unsigned
    assign dividend = (2*DIGITS)'(value);
  end

  // Radix-4 digits are 1 mod 3, so the remainder above each digit is the sum
  // of the higher digits mod 3. The sums are formed by a Sklansky prefix from
  // the top digit down.
  always_comb begin
    logic [1:0] digit;
    for (int i = 0; i < DIGITS; i++) begin
      digit      = dividend[2*i +: 2];
      residue[i] = {digit == 2'd2, digit == 2'd1, digit == 2'd0 || digit == 2'd3};
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int rank = 0; rank < DIGITS; rank++) begin
        if (((rank >> level) & 1) == 1) begin
          residue[DIGITS-1-rank] = add_mod3(residue[DIGITS-1-rank],
                                            residue[DIGITS-1-(((rank >> level) << level) - 1)]);
        end
      end
    end
  end

  // Quotient digits of (4 * remainder + digit) / 3
  always_comb begin
    logic [2:0] above;
    logic [1:0] digit;
    for (int i = 0; i < DIGITS; i++) begin
      above        = (i == DIGITS - 1) ? 3'b001 : residue[i+1];
      digit        = dividend[2*i +: 2];
      third[2*i+1] = (above[1] & digit[1]) | above[2];
      third[2*i]   = (above[0] & digit[1] & digit[0]) | (above[1] & !digit[1])
                   | (above[2] & (digit[1] | digit[0]));
    end
  end

  // Ratio select. The ratio is one-hot (bit k for a ratio of k + 1), so
  // the select maps onto AND-OR cells.
  always_comb begin
    by_three = third[WIDTH-1:0];
    if (SIGNED) begin
      by_three[WIDTH-1] = ~third[WIDTH-1];
      by_two            = {value[WIDTH-1], value[WIDTH-1:1]};
      by_four           = {{2{value[WIDTH-1]}}, value[WIDTH-1:2]};
    end else begin
      by_two            = {1'b0, value[WIDTH-1:1]};
      by_four           = {2'b00, value[WIDTH-1:2]};
    end
    quotient = (value & {WIDTH{ratio[0]}}) | (by_two & {WIDTH{ratio[1]}})
             | (by_three & {WIDTH{ratio[2]}}) | (by_four & {WIDTH{ratio[3]}});
  end

endmodule
