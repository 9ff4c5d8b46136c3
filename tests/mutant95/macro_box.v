// ----------------------------------------------------------------------
// macro_box.v   SRAM macro as an empty box for the miter
// ----------------------------------------------------------------------

(* blackbox *)
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output wire [127:0] rd_out
);
endmodule
