// ============================================================================
// register.v
// Cut point standing for one register bit
// ============================================================================

(* blackbox *)
module proof_register (
  input  D,
  output Q
);
endmodule
