// Library clock gate as a box, so the proof can turn its flops into enable flops.
(* blackbox *)
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
