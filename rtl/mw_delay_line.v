// ----------------------------------------------------------------------
// mw_delay_line.v   Advance-clocked delay line
// ----------------------------------------------------------------------

module mw_delay_line #(
    parameter WIDTH = 8,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             advance,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    // A gate takes a slice of bits through every stage, so that each
    // stage-to-stage link stays on one gated branch.
    localparam SLICE  = (DEPTH >= 64) ? 1 : ((64 / DEPTH < WIDTH) ? 64 / DEPTH : WIDTH);
    localparam SLICES = (WIDTH + SLICE - 1) / SLICE;

    genvar slice;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
            localparam LOW  = slice * SLICE;
            localparam BITS = (LOW + SLICE > WIDTH) ? WIDTH - LOW : SLICE;

            wire slice_clk;

            mw_clock_gate u_gate (
                .clk       (clk),
                .enable    (advance),
                .scan_en   (scan_en),
                .gated_clk (slice_clk)
            );

            reg [BITS-1:0] stage [0:DEPTH-1];

            integer index;

            always @(posedge slice_clk) begin
                stage[0] <= data_in[LOW +: BITS];
                for (index = 1; index < DEPTH; index = index + 1) begin
                    stage[index] <= stage[index-1];
                end
            end

            assign data_out[LOW +: BITS] = stage[DEPTH-1];
        end
    endgenerate

endmodule
