// ============================================================================
// cut_rtl.v
// RTL registers cut into single-bit points
// ============================================================================

// Each bit gets its own cell under the register's name, so that the
// evert step names its ports after the register and the bit.
(* techmap_celltype = "$dff" *)
module proof_cut_dff (CLK, D, Q);
  parameter WIDTH        = 1;
  parameter CLK_POLARITY = 1'b1;

  input              CLK;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  genvar i;
  for (i = 0; i < WIDTH; i = i + 1) begin : bit
    proof_register cut (
      .D (D[i]),
      .Q (Q[i])
    );
  end
endmodule
