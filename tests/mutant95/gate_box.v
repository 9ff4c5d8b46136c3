// ----------------------------------------------------------------------
// gate_box.v   Clock gate cell as an empty box for the miter
// ----------------------------------------------------------------------

(* blackbox *)
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
endmodule
