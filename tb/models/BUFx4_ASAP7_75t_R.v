// Behavioural model of the kit's x4 buffer for local simulation

module BUFx4_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = A;

endmodule
