// ----------------------------------------------------------------------
// mw_delay_line.v   Advance-enabled delay line
// ----------------------------------------------------------------------

module mw_delay_line #(
    parameter WIDTH = 8,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire             advance,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] stage [0:DEPTH-1];

    integer index;

    always @(posedge clk) begin
        if (advance) begin
            stage[0] <= data_in;
            for (index = 1; index < DEPTH; index = index + 1) begin
                stage[index] <= stage[index-1];
            end
        end
    end

    assign data_out = stage[DEPTH-1];

endmodule
