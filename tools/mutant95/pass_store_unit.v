// ----------------------------------------------------------------------
// pass_store_unit.v   Pass 3 store as a top for the cut check
// ----------------------------------------------------------------------

module mutant95_unit (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    input  wire [47:0] quad_in,
    input  wire [11:0] residual_in,
    output wire [47:0] stored_quad,
    output wire [11:0] stored_residual
);

    // LAG of g_pass[2] in the top level
    mw_pass_store #(
        .LAG(17)
    ) u_pass_store (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .advance         (advance),
        .quad_in         (quad_in),
        .residual_in     (residual_in),
        .stored_quad     (stored_quad),
        .stored_residual (stored_residual)
    );

endmodule
