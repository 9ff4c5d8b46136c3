// ----------------------------------------------------------------------
// mw_interpolator.v   Initial 2x polyphase interpolator
// ----------------------------------------------------------------------

module mw_interpolator (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        advance,
    input  wire [6:0]  row_in,
    input  wire [35:0] snapshot_htaps,
    input  wire [35:0] snapshot_vtaps,
    input  wire [9:0]  row0,
    input  wire [9:0]  row1,
    input  wire [9:0]  row2,
    input  wire [9:0]  row3,
    output reg  [47:0] quad
);

    // row descriptor bits
    localparam TOP         = 1;
    localparam BOTTOM      = 2;
    localparam SECOND_LAST = 3;
    localparam FIRST_ROW   = 6;

    // ------------------------------------------------------------------
    // stage positions
    // ------------------------------------------------------------------

    wire [9:0] vertical_column;
    wire [2:0] vertical_phase;
    wire [7:0] vertical_group;
    wire [6:0] vertical_row;
    wire       vertical_load;
    wire       vertical_left;
    wire       vertical_right;
    wire       vertical_next;

    mw_stage_position #(
        .LAG(1)
    ) u_vertical_position (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (advance),
        .row_in     (row_in),
        .column     (vertical_column),
        .phase      (vertical_phase),
        .group      (vertical_group),
        .row        (vertical_row),
        .row_load   (vertical_load),
        .left_edge  (vertical_left),
        .right_edge (vertical_right),
        .right_next (vertical_next)
    );

    wire [9:0] across_column;
    wire [2:0] across_phase;
    wire [7:0] across_group;
    wire [6:0] across_row;
    wire       across_load;
    wire       across_left;
    wire       across_right;
    wire       across_next;

    mw_stage_position #(
        .LAG(4)
    ) u_across_position (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (advance),
        .row_in     (row_in),
        .column     (across_column),
        .phase      (across_phase),
        .group      (across_group),
        .row        (across_row),
        .row_load   (across_load),
        .left_edge  (across_left),
        .right_edge (across_right),
        .right_next (across_next)
    );

    wire [9:0] diagonal_column;
    wire [2:0] diagonal_phase;
    wire [7:0] diagonal_group;
    wire [6:0] diagonal_row;
    wire       diagonal_load;
    wire       diagonal_left;
    wire       diagonal_right;
    wire       diagonal_next;

    mw_stage_position #(
        .LAG(5)
    ) u_diagonal_position (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (advance),
        .row_in     (row_in),
        .column     (diagonal_column),
        .phase      (diagonal_phase),
        .group      (diagonal_group),
        .row        (diagonal_row),
        .row_load   (diagonal_load),
        .left_edge  (diagonal_left),
        .right_edge (diagonal_right),
        .right_next (diagonal_next)
    );

    // ------------------------------------------------------------------
    // active taps, loaded as a frame's first row reaches each stage
    // ------------------------------------------------------------------

    localparam [35:0] DEFAULT_TAPS = {9'h1F0, 9'h090, 9'h090, 9'h1F0};

    reg [35:0] vertical_taps;
    reg [35:0] across_taps;
    reg [35:0] diagonal_taps;

    wire vertical_taps_clk;
    wire across_taps_clk;
    wire diagonal_taps_clk;

    mw_clock_gate u_vertical_taps_gate (
        .clk       (clk),
        .enable    ((vertical_load & row_in[FIRST_ROW]) | reset),
        .scan_en   (scan_en),
        .gated_clk (vertical_taps_clk)
    );

    mw_clock_gate u_across_taps_gate (
        .clk       (clk),
        .enable    ((across_load & row_in[FIRST_ROW]) | reset),
        .scan_en   (scan_en),
        .gated_clk (across_taps_clk)
    );

    mw_clock_gate u_diagonal_taps_gate (
        .clk       (clk),
        .enable    ((diagonal_load & row_in[FIRST_ROW]) | reset),
        .scan_en   (scan_en),
        .gated_clk (diagonal_taps_clk)
    );

    always @(posedge vertical_taps_clk) begin
        vertical_taps <= reset ? DEFAULT_TAPS : snapshot_vtaps;
    end

    always @(posedge across_taps_clk) begin
        across_taps <= reset ? DEFAULT_TAPS : snapshot_htaps;
    end

    always @(posedge diagonal_taps_clk) begin
        diagonal_taps <= reset ? DEFAULT_TAPS : snapshot_htaps;
    end

    // ------------------------------------------------------------------
    // pipeline clock gates
    // ------------------------------------------------------------------

    // The windows share a gate with the register that feeds them, so
    // each shift link stays on one gated branch.
    localparam VERTICAL_LOW  = 0;
    localparam VERTICAL_HIGH = 1;
    localparam VERTICAL_RUN  = 2;
    localparam ACROSS_RUN    = 3;
    localparam ACROSS_LOW    = 4;
    localparam ACROSS_HIGH   = 5;
    localparam DIAGONAL_LOW  = 6;
    localparam DIAGONAL_HIGH = 7;
    localparam QUAD          = 8;

    wire [8:0] pipe_clk;

    mw_clock_gate u_pipe_gate [8:0] (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    // ------------------------------------------------------------------
    // vertical filter of the live column
    // ------------------------------------------------------------------

    // rows r-1 .. r+2 are row3 .. row0, replicated at the stripe's ends
    wire [9:0] vertical_above  = vertical_row[TOP] ? row2 : row3;
    wire [9:0] vertical_below  = vertical_row[BOTTOM] ? row2 : row1;
    wire [9:0] vertical_second = vertical_row[BOTTOM] ? row2 : (vertical_row[SECOND_LAST] ? row1 : row0);

    // each product is formed as two partial products, added in the next stage
    reg signed [14:0] vertical_low  [0:3];
    reg signed [14:0] vertical_high [0:3];
    reg        [11:0] vertical_sum;

    always @(posedge pipe_clk[VERTICAL_LOW]) begin
        vertical_low[0]  <= $signed(vertical_taps[8:0])   * $signed({1'b0, vertical_above[4:0]});
        vertical_low[1]  <= $signed(vertical_taps[17:9])  * $signed({1'b0, row2[4:0]});
        vertical_low[2]  <= $signed(vertical_taps[26:18]) * $signed({1'b0, vertical_below[4:0]});
        vertical_low[3]  <= $signed(vertical_taps[35:27]) * $signed({1'b0, vertical_second[4:0]});
    end

    always @(posedge pipe_clk[VERTICAL_HIGH]) begin
        vertical_high[0] <= $signed(vertical_taps[8:0])   * $signed({1'b0, vertical_above[9:5]});
        vertical_high[1] <= $signed(vertical_taps[17:9])  * $signed({1'b0, row2[9:5]});
        vertical_high[2] <= $signed(vertical_taps[26:18]) * $signed({1'b0, vertical_below[9:5]});
        vertical_high[3] <= $signed(vertical_taps[35:27]) * $signed({1'b0, vertical_second[9:5]});
    end

    wire signed [21:0] vertical_total = vertical_low[0] + vertical_low[1] + vertical_low[2] + vertical_low[3]
                                      + ((vertical_high[0] + vertical_high[1] + vertical_high[2] + vertical_high[3]) <<< 5)
                                      + 22'sd32;
    wire signed [15:0] vertical_round = vertical_total[21:6];

    always @(posedge pipe_clk[VERTICAL_RUN]) begin
        if (vertical_round < 0) begin
            vertical_sum <= 12'd0;
        end else if (vertical_round > 16'sd4095) begin
            vertical_sum <= 12'd4095;
        end else begin
            vertical_sum <= vertical_round[11:0];
        end
    end

    // ------------------------------------------------------------------
    // horizontal filter of row r
    // ------------------------------------------------------------------

    reg [9:0] across_window [0:3];
    reg [9:0] centre_delay;

    always @(posedge pipe_clk[ACROSS_RUN]) begin
        across_window[3] <= row2;
        across_window[2] <= across_window[3];
        across_window[1] <= across_window[2];
        across_window[0] <= across_window[1];
        centre_delay <= across_window[0];
    end

    // taps c-1 .. c+2 of the centre column across_window[1]
    wire [9:0] across_left_tap   = across_left ? across_window[1] : across_window[0];
    wire [9:0] across_right_tap  = across_right ? across_window[1] : across_window[2];
    wire [9:0] across_second_tap = across_right ? across_window[1] : (across_next ? across_window[2] : across_window[3]);

    reg signed [14:0] across_low  [0:3];
    reg signed [14:0] across_high [0:3];
    reg        [11:0] across_sum;

    always @(posedge pipe_clk[ACROSS_LOW]) begin
        across_low[0]  <= $signed(across_taps[8:0])   * $signed({1'b0, across_left_tap[4:0]});
        across_low[1]  <= $signed(across_taps[17:9])  * $signed({1'b0, across_window[1][4:0]});
        across_low[2]  <= $signed(across_taps[26:18]) * $signed({1'b0, across_right_tap[4:0]});
        across_low[3]  <= $signed(across_taps[35:27]) * $signed({1'b0, across_second_tap[4:0]});
    end

    always @(posedge pipe_clk[ACROSS_HIGH]) begin
        across_high[0] <= $signed(across_taps[8:0])   * $signed({1'b0, across_left_tap[9:5]});
        across_high[1] <= $signed(across_taps[17:9])  * $signed({1'b0, across_window[1][9:5]});
        across_high[2] <= $signed(across_taps[26:18]) * $signed({1'b0, across_right_tap[9:5]});
        across_high[3] <= $signed(across_taps[35:27]) * $signed({1'b0, across_second_tap[9:5]});
    end

    wire signed [21:0] across_total = across_low[0] + across_low[1] + across_low[2] + across_low[3]
                                    + ((across_high[0] + across_high[1] + across_high[2] + across_high[3]) <<< 5)
                                    + 22'sd32;
    wire signed [15:0] across_round = across_total[21:6];

    always @(posedge pipe_clk[ACROSS_RUN]) begin
        if (across_round < 0) begin
            across_sum <= 12'd0;
        end else if (across_round > 16'sd4095) begin
            across_sum <= 12'd4095;
        end else begin
            across_sum <= across_round[11:0];
        end
    end

    // ------------------------------------------------------------------
    // diagonal: horizontal filter of the vertical results
    // ------------------------------------------------------------------

    reg [11:0] diagonal_window [0:2];

    always @(posedge pipe_clk[VERTICAL_RUN]) begin
        diagonal_window[2] <= vertical_sum;
        diagonal_window[1] <= diagonal_window[2];
        diagonal_window[0] <= diagonal_window[1];
    end

    // taps c-1 .. c+2 of the centre column diagonal_window[1]
    wire [11:0] diagonal_left_tap   = diagonal_left ? diagonal_window[1] : diagonal_window[0];
    wire [11:0] diagonal_right_tap  = diagonal_right ? diagonal_window[1] : diagonal_window[2];
    wire [11:0] diagonal_second_tap = diagonal_right ? diagonal_window[1] : (diagonal_next ? diagonal_window[2] : vertical_sum);

    reg signed [15:0] diagonal_low  [0:3];
    reg signed [15:0] diagonal_high [0:3];

    always @(posedge pipe_clk[DIAGONAL_LOW]) begin
        diagonal_low[0]  <= $signed(diagonal_taps[8:0])   * $signed({1'b0, diagonal_left_tap[5:0]});
        diagonal_low[1]  <= $signed(diagonal_taps[17:9])  * $signed({1'b0, diagonal_window[1][5:0]});
        diagonal_low[2]  <= $signed(diagonal_taps[26:18]) * $signed({1'b0, diagonal_right_tap[5:0]});
        diagonal_low[3]  <= $signed(diagonal_taps[35:27]) * $signed({1'b0, diagonal_second_tap[5:0]});
    end

    always @(posedge pipe_clk[DIAGONAL_HIGH]) begin
        diagonal_high[0] <= $signed(diagonal_taps[8:0])   * $signed({1'b0, diagonal_left_tap[11:6]});
        diagonal_high[1] <= $signed(diagonal_taps[17:9])  * $signed({1'b0, diagonal_window[1][11:6]});
        diagonal_high[2] <= $signed(diagonal_taps[26:18]) * $signed({1'b0, diagonal_right_tap[11:6]});
        diagonal_high[3] <= $signed(diagonal_taps[35:27]) * $signed({1'b0, diagonal_second_tap[11:6]});
    end

    wire signed [23:0] diagonal_total = diagonal_low[0] + diagonal_low[1] + diagonal_low[2] + diagonal_low[3]
                                      + ((diagonal_high[0] + diagonal_high[1] + diagonal_high[2] + diagonal_high[3]) <<< 6)
                                      + 24'sd128;
    wire signed [15:0] diagonal_round = diagonal_total[23:8];

    reg [11:0] diagonal_clamped;

    always @(*) begin
        if (diagonal_round < 0) begin
            diagonal_clamped = 12'd0;
        end else if (diagonal_round > 16'sd4095) begin
            diagonal_clamped = 12'd4095;
        end else begin
            diagonal_clamped = diagonal_round[11:0];
        end
    end

    // ------------------------------------------------------------------
    // quad of column c: co-sited, horizontal, vertical, diagonal
    // ------------------------------------------------------------------

    always @(posedge pipe_clk[QUAD]) begin
        quad <= {diagonal_clamped, diagonal_window[0], across_sum, centre_delay, 2'b00};
    end

endmodule
