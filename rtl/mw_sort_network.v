// ----------------------------------------------------------------------
// mw_sort_network.v   Odd-even merge network of eight, lower median
// ----------------------------------------------------------------------

module mw_sort_network #(
    parameter WIDTH = 10
) (
    input  wire               clk,
    input  wire               scan_en,
    input  wire               advance,
    input  wire [8*WIDTH-1:0] values,
    output wire [WIDTH-1:0]   median
);

    function [WIDTH-1:0] smaller;
        input [WIDTH-1:0] first;
        input [WIDTH-1:0] second;
        begin
            smaller = (second < first) ? second : first;
        end
    endfunction

    function [WIDTH-1:0] larger;
        input [WIDTH-1:0] first;
        input [WIDTH-1:0] second;
        begin
            larger = (second < first) ? first : second;
        end
    endfunction

    // ------------------------------------------------------------------
    // Layer 1, sorted pairs
    // ------------------------------------------------------------------

    wire [WIDTH-1:0] pair0 = smaller(values[WIDTH-1:0], values[1*WIDTH +: WIDTH]);
    wire [WIDTH-1:0] pair1 = larger(values[WIDTH-1:0], values[1*WIDTH +: WIDTH]);
    wire [WIDTH-1:0] pair2 = smaller(values[2*WIDTH +: WIDTH], values[3*WIDTH +: WIDTH]);
    wire [WIDTH-1:0] pair3 = larger(values[2*WIDTH +: WIDTH], values[3*WIDTH +: WIDTH]);
    wire [WIDTH-1:0] pair4 = smaller(values[4*WIDTH +: WIDTH], values[5*WIDTH +: WIDTH]);
    wire [WIDTH-1:0] pair5 = larger(values[4*WIDTH +: WIDTH], values[5*WIDTH +: WIDTH]);
    wire [WIDTH-1:0] pair6 = smaller(values[6*WIDTH +: WIDTH], values[7*WIDTH +: WIDTH]);
    wire [WIDTH-1:0] pair7 = larger(values[6*WIDTH +: WIDTH], values[7*WIDTH +: WIDTH]);

    // ------------------------------------------------------------------
    // Layer 2
    // ------------------------------------------------------------------

    wire [WIDTH-1:0] outer0 = smaller(pair0, pair2);
    wire [WIDTH-1:0] outer1 = smaller(pair1, pair3);
    wire [WIDTH-1:0] outer2 = larger(pair0, pair2);
    wire [WIDTH-1:0] outer3 = larger(pair1, pair3);
    wire [WIDTH-1:0] outer4 = smaller(pair4, pair6);
    wire [WIDTH-1:0] outer5 = smaller(pair5, pair7);
    wire [WIDTH-1:0] outer6 = larger(pair4, pair6);
    wire [WIDTH-1:0] outer7 = larger(pair5, pair7);

    // ------------------------------------------------------------------
    // Layer 3, sorted fours
    // ------------------------------------------------------------------

    // The only pipeline register follows layer 3. With the differences
    // in front and the shift behind, this splits the estimator evenly.
    reg [WIDTH-1:0] four0;
    reg [WIDTH-1:0] four1;
    reg [WIDTH-1:0] four2;
    reg [WIDTH-1:0] four3;
    reg [WIDTH-1:0] four4;
    reg [WIDTH-1:0] four5;
    reg [WIDTH-1:0] four6;
    reg [WIDTH-1:0] four7;

    wire fours_clk;

    mw_clock_gate u_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (fours_clk)
    );

    always @(posedge fours_clk) begin
        four0 <= outer0;
        four1 <= smaller(outer1, outer2);
        four2 <= larger(outer1, outer2);
        four3 <= outer3;
        four4 <= outer4;
        four5 <= smaller(outer5, outer6);
        four6 <= larger(outer5, outer6);
        four7 <= outer7;
    end

    // ------------------------------------------------------------------
    // Layer 4, merge of the fours
    // ------------------------------------------------------------------

    // Only the elements that can reach output 3 are formed in layers 4
    // to 6. The other halves of these layers would be dead logic.
    wire [WIDTH-1:0] merge2 = smaller(four2, four6);
    wire [WIDTH-1:0] merge3 = smaller(four3, four7);
    wire [WIDTH-1:0] merge4 = larger(four0, four4);
    wire [WIDTH-1:0] merge5 = larger(four1, four5);

    // ------------------------------------------------------------------
    // Layers 5 and 6, element 3
    // ------------------------------------------------------------------

    wire [WIDTH-1:0] final3 = smaller(merge3, merge5);
    wire [WIDTH-1:0] final4 = larger(merge2, merge4);

    assign median = smaller(final3, final4);

endmodule
