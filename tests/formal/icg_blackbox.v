// Clock gate as a black box, for clock_gates.py

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
endmodule
