// ============================================================================
// asap7_buffer.sv
// Buffer cell model for the counter proof
// ============================================================================

module BUFx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
