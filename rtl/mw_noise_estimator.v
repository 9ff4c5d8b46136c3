// ----------------------------------------------------------------------
// mw_noise_estimator.v   3x3 median difference to gain index
// ----------------------------------------------------------------------

module mw_noise_estimator (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       advance,
    input  wire [9:0] above,
    input  wire [9:0] centre,
    input  wire [9:0] below,
    input  wire       left_edge,
    input  wire       right_edge,
    input  wire [2:0] noise_shift,
    output wire [4:0] index
);

    // The index of column c is on the output after this many advancing
    // cycles, counting the one that presents column c.
    localparam LATENCY = 3;

    function [9:0] distance;
        input [9:0] first;
        input [9:0] second;
        begin
            distance = (first < second) ? second - first : first - second;
        end
    endfunction

    // ------------------------------------------------------------------
    // Column window
    // ------------------------------------------------------------------

    reg [9:0] middle_above;
    reg [9:0] middle_centre;
    reg [9:0] middle_below;
    reg       middle_right_edge;
    reg [2:0] middle_shift;
    reg [9:0] left_above;
    reg [9:0] left_centre;
    reg [9:0] left_below;

    wire window_clk;
    wire index_clk;

    mw_clock_gate u_window_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    mw_clock_gate u_index_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (index_clk)
    );

    // The left column is replicated as it is loaded, so the left edge
    // costs nothing in the difference stage.
    always @(posedge window_clk) begin
        middle_above <= above;
        middle_centre <= centre;
        middle_below <= below;
        middle_right_edge <= right_edge;
        middle_shift <= noise_shift;
        left_above <= left_edge ? above : middle_above;
        left_centre <= left_edge ? centre : middle_centre;
        left_below <= left_edge ? below : middle_below;
    end

    // ------------------------------------------------------------------
    // Absolute differences, column c while c + 1 is presented
    // ------------------------------------------------------------------

    // Column c + 1 enters this stage straight from the ports, so the
    // caller drives above, centre and below from registers.
    wire [9:0] right_above = middle_right_edge ? middle_above : above;
    wire [9:0] right_centre = middle_right_edge ? middle_centre : centre;
    wire [9:0] right_below = middle_right_edge ? middle_below : below;

    wire [79:0] differences = {
        distance(middle_centre, right_below),
        distance(middle_centre, middle_below),
        distance(middle_centre, left_below),
        distance(middle_centre, right_centre),
        distance(middle_centre, left_centre),
        distance(middle_centre, right_above),
        distance(middle_centre, middle_above),
        distance(middle_centre, left_above)
    };

    // ------------------------------------------------------------------
    // Lower median
    // ------------------------------------------------------------------

    // Shift and clamp keep the order of the differences, so they are
    // applied ahead of the network, which then compares 5-bit values.
    wire [39:0] indices;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [9:0] shifted = differences[10*lane +: 10] >> middle_shift;
            assign indices[5*lane +: 5] = (shifted > 10'd31) ? 5'd31 : shifted[4:0];
        end
    endgenerate

    wire [4:0] median;

    mw_sort_network #(
        .WIDTH(5)
    ) u_sort (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (advance),
        .values  (indices),
        .median  (median)
    );

    reg [4:0] index_register;

    always @(posedge index_clk) begin
        index_register <= median;
    end

    assign index = index_register;

endmodule
