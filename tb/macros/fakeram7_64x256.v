//------------------------------------------------------------------------------
// fakeram7_64x256.v
// Simulation model of the fakeram7_64x256 macro
//------------------------------------------------------------------------------

module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [5:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:63];

  // A write replaces the word (the kit model ORs it in) and the read port
  // returns the old word. Read data is X while the macro is deselected.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
