// ----------------------------------------------------------------------
// mw_control.v   Position counters, framing and row descriptors
// ----------------------------------------------------------------------

module mw_control #(
    parameter PASSES = 3
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        advance,
    input  wire [1:0]  kind,
    input  wire        last,
    input  wire [11:0] shadow_height,
    input  wire [3:0]  shadow_stripes,
    output reg  [9:0]  column,
    output reg  [2:0]  phase,
    output reg  [7:0]  group,
    output wire [7*(PASSES+3)-1:0] row_history,
    output wire        frame_begin,
    output wire        snapshot_copy,
    output wire [4:0]  framing_errors
);

    // beat kinds
    localparam [1:0] PIXEL = 2'b00;
    localparam [1:0] START = 2'b01;
    localparam [1:0] FLUSH = 2'b11;

    localparam DEPTH = PASSES + 3;

    reg        in_frame;
    reg [3:0]  stripe;
    reg [11:0] stripe_row;
    reg [11:0] frame_height;
    reg [3:0]  frame_stripes;
    reg [6:0]  history [0:DEPTH-1];
    reg        first_column;
    reg        last_column;

    wire row_start = advance & first_column;
    wire row_end   = advance & last_column;

    // row kind, decided by the beat in column 0
    wire start_beat   = (kind == START);
    wire pixel_beat   = (kind == PIXEL);
    wire flush_beat   = (kind == FLUSH);
    wire begins       = start_beat | (pixel_beat & ~in_frame);
    wire frame_row    = ~flush_beat;
    wire [11:0] height  = start_beat ? shadow_height : frame_height;
    wire [3:0]  stripes = start_beat ? shadow_stripes : frame_stripes;
    wire [11:0] row_now    = begins ? 12'd0 : stripe_row;
    wire [3:0]  stripe_now = begins ? 4'd0 : stripe;

    wire [6:0] frame_descriptor = {
        (stripe_now == 4'd0) & (row_now == 12'd0),
        stripe_now == stripes - 4'd1,
        stripe_now == 4'd0,
        row_now == height - 12'd2,
        row_now == height - 12'd1,
        row_now == 12'd0,
        1'b1
    };
    wire [6:0] new_descriptor = frame_row ? frame_descriptor : 7'b0000110;

    assign frame_begin   = row_start & begins;
    assign snapshot_copy = row_start & start_beat;

    // clock gates
    wire count_clk;
    wire frame_clk;
    wire size_clk;
    wire history_clk;

    mw_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (advance | reset),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    mw_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (row_start | (row_end & in_frame) | reset),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    mw_clock_gate u_size_gate (
        .clk       (clk),
        .enable    ((row_start & start_beat) | reset),
        .scan_en   (scan_en),
        .gated_clk (size_clk)
    );

    mw_clock_gate u_history_gate (
        .clk       (clk),
        .enable    (row_start | reset),
        .scan_en   (scan_en),
        .gated_clk (history_clk)
    );

    // input column counter, with the row's ends decoded one beat early
    always @(posedge count_clk) begin
        if (reset) begin
            column <= 10'd0;
            phase <= 3'd0;
            group <= 8'd0;
            first_column <= 1'b1;
            last_column <= 1'b0;
        end else begin
            first_column <= last_column;
            last_column <= (column == 10'd974);
            if (last_column) begin
                column <= 10'd0;
                phase <= 3'd0;
                group <= 8'd0;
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

    // frame state
    always @(posedge size_clk) begin
        if (reset) begin
            frame_height <= 12'd2160;
            frame_stripes <= 4'd4;
        end else begin
            frame_height <= shadow_height;
            frame_stripes <= shadow_stripes;
        end
    end

    always @(posedge frame_clk) begin
        if (reset) begin
            in_frame <= 1'b0;
            stripe <= 4'd0;
            stripe_row <= 12'd0;
        end else begin
            if (row_start) begin
                in_frame <= frame_row;
                stripe <= stripe_now;
                stripe_row <= row_now;
            end else begin
                if (stripe_row == frame_height - 12'd1) begin
                    stripe_row <= 12'd0;
                    if (stripe == frame_stripes - 4'd1) begin
                        in_frame <= 1'b0;
                    end else begin
                        stripe <= stripe + 4'd1;
                    end
                end else begin
                    stripe_row <= stripe_row + 12'd1;
                end
            end
        end
    end

    // row descriptors of the rows in flight
    integer index;

    always @(posedge history_clk) begin
        if (reset) begin
            for (index = 0; index < DEPTH; index = index + 1) begin
                history[index] <= 7'b0000110;
            end
        end else begin
            history[0] <= new_descriptor;
            for (index = 1; index < DEPTH; index = index + 1) begin
                history[index] <= history[index-1];
            end
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_history
            assign row_history[7*slot +: 7] = history[slot];
        end
    endgenerate

    // framing checks
    assign framing_errors[0] = advance & (last != last_column);
    assign framing_errors[1] = advance & ~first_column & start_beat;
    assign framing_errors[2] = row_start & in_frame & (start_beat | flush_beat);
    assign framing_errors[3] = row_start & pixel_beat & ~in_frame;
    assign framing_errors[4] = advance & ~first_column & (history[0][0] ? flush_beat : ~flush_beat);

endmodule
