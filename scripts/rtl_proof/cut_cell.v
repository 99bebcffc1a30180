// ============================================================================
// cut_cell.v
// Flip-flop state of a Liberty cell cut
// ============================================================================

// A cell whose Liberty model keeps the inverted state (IQN) is cut on the
// true state, so that both sides of the proof share one polarity.
(* techmap_celltype = "$_DFF_P_" *)
module proof_cut_cell (C, D, Q);
  input  C;
  input  D;
  output Q;

`ifdef INVERTED_STATE
  wire state;

  proof_register _TECHMAP_REPLACE_ (
    .D (~D),
    .Q (state)
  );

  assign Q = ~state;
`else
  proof_register _TECHMAP_REPLACE_ (
    .D (D),
    .Q (Q)
  );
`endif
endmodule
