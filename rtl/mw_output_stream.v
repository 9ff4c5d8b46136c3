// ----------------------------------------------------------------------
// mw_output_stream.v   East output stream: rounding, packing, status
// ----------------------------------------------------------------------

module mw_output_stream #(
    parameter LAG = 22
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        reset_valid,
    input  wire        scan_en,
    input  wire        advance,
    input  wire [6:0]  row_in,
    input  wire [47:0] quad_in,
    input  wire        status_valid,
    input  wire [63:0] status_word,
    output reg  [63:0] m_axis_tdata,
    output reg  [1:0]  m_axis_tuser,
    output reg         m_axis_tlast,
    output reg         m_axis_tvalid
);

    // row descriptor bits
    localparam FRAME_ROW = 0;
    localparam FIRST_ROW = 6;

    wire [9:0] column;
    wire [2:0] phase;
    wire [7:0] group;
    wire [6:0] row;
    wire       row_load;
    wire       left_edge;
    wire       right_edge;
    wire       right_next;

    // position of the quad that leaves at the coming advance
    mw_stage_position #(
        .LAG(LAG)
    ) u_position (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (advance),
        .row_in     (row_in),
        .column     (column),
        .phase      (phase),
        .group      (group),
        .row        (row),
        .row_load   (row_load),
        .left_edge  (left_edge),
        .right_edge (right_edge),
        .right_next (right_next)
    );

    // final rounding to 10 bits
    reg [63:0] packed_quad;

    integer lane;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            if (quad_in[12*lane +: 12] >= 12'd4094) begin
                packed_quad[16*lane +: 16] = 16'd1023;
            end else begin
                packed_quad[16*lane +: 16] = {6'd0, quad_in[12*lane+2 +: 10] + {9'd0, quad_in[12*lane+1]}};
            end
        end
    end

    // sideband
    always @(posedge clk) begin
        if (reset) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser <= 2'b00;
            m_axis_tlast <= 1'b0;
        end else if (advance) begin
            m_axis_tvalid <= row[FRAME_ROW] & ~reset_valid;
            m_axis_tuser <= {1'b0, row[FIRST_ROW] & (column == 10'd0)};
            m_axis_tlast <= (column == 10'd975);
        end else begin
            m_axis_tvalid <= status_valid & ~reset_valid;
            m_axis_tuser <= {status_valid, 1'b0};
            m_axis_tlast <= status_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            m_axis_tdata <= packed_quad;
        end else if (status_valid) begin
            m_axis_tdata <= status_word;
        end
    end

endmodule
