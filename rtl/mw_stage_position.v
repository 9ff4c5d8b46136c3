// ----------------------------------------------------------------------
// mw_stage_position.v   Column count and row flags of one stage
// ----------------------------------------------------------------------

// After the advance that takes input column s, the stage holds column
// s - LAG of its row, so LAG is the stage's distance from the input.
module mw_stage_position #(
    parameter LAG = 1
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    input  wire       advance,
    input  wire [6:0] row_in,
    output reg  [9:0] column,
    output reg  [2:0] phase,
    output reg  [7:0] group,
    output reg  [6:0] row,
    output wire       row_load,
    output reg        left_edge,
    output reg        right_edge,
    output reg        right_next
);

    // row descriptor bits
    localparam FRAME_ROW    = 0;
    localparam TOP          = 1;
    localparam BOTTOM       = 2;
    localparam SECOND_LAST  = 3;
    localparam FIRST_STRIPE = 4;
    localparam LAST_STRIPE  = 5;
    localparam FIRST_ROW    = 6;

    localparam [9:0] START_COLUMN = 975 - LAG;
    localparam [2:0] START_PHASE  = (START_COLUMN == 975) ? 0 : START_COLUMN % 5;
    localparam [7:0] START_GROUP  = START_COLUMN / 5;

    wire last_column = (column == 10'd975);

    // the row descriptor is taken as the stage enters column 0
    assign row_load = advance & last_column;

    wire position_clk;

    mw_clock_gate u_gate (
        .clk       (clk),
        .enable    (advance | reset),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
    );

    always @(posedge position_clk) begin
        if (reset) begin
            column <= START_COLUMN;
            phase <= START_PHASE;
            group <= START_GROUP;
            row <= 7'b0000110;
        end else begin
            if (last_column) begin
                column <= 10'd0;
                phase <= 3'd0;
                group <= 8'd0;
                row <= row_in;
            end else begin
                column <= column + 10'd1;
                if (phase == 3'd4) begin
                    phase <= 3'd0;
                    group <= group + 8'd1;
                end else begin
                    phase <= phase + 3'd1;
                end
            end
        end
    end

    // segment boundaries: stripe ends, and frame edges in the outer
    // stripes, decoded for the column that the coming advance enters
    wire [9:0] next_column = last_column ? 10'd0 : column + 10'd1;
    wire [6:0] next_row    = last_column ? row_in : row;

    always @(posedge position_clk) begin
        if (reset) begin
            left_edge <= (START_COLUMN == 10'd0);
            right_edge <= (START_COLUMN == 10'd975);
            right_next <= (START_COLUMN == 10'd974);
        end else begin
            left_edge <= (next_column == 10'd0)
                       | (next_row[FIRST_STRIPE] & (next_column == 10'd8))
                       | (next_row[LAST_STRIPE] & (next_column == 10'd968));
            right_edge <= (next_column == 10'd975)
                        | (next_row[FIRST_STRIPE] & (next_column == 10'd7))
                        | (next_row[LAST_STRIPE] & (next_column == 10'd967));
            right_next <= (next_column == 10'd974)
                        | (next_row[FIRST_STRIPE] & (next_column == 10'd6))
                        | (next_row[LAST_STRIPE] & (next_column == 10'd966));
        end
    end

endmodule
