// ----------------------------------------------------------------------
// meltwater.v   Meltwater-IBP top level
// ----------------------------------------------------------------------

module meltwater #(
    parameter PASSES       = 3,
    parameter STRIPE_WIDTH = 976
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] s_axis_tdata,
    input  wire [1:0]  s_axis_tuser,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    output wire [63:0] m_axis_tdata,
    output wire [1:0]  m_axis_tuser,
    output wire        m_axis_tlast,
    output wire        m_axis_tvalid,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // stage distances from the input, in position beats
    localparam FIRST_PASS_LAG = 7;
    localparam PASS_LAG       = 5;
    localparam INDEX_LAG      = 8;
    localparam OUTPUT_LAG     = FIRST_PASS_LAG + PASS_LAG * PASSES;
    localparam NOISE_LATENCY  = 3;

    // stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // reset tree
    // ------------------------------------------------------------------

    localparam UNITS = 6;

    reg             reset_first;
    reg [UNITS-1:0] reset_unit;

    always @(posedge clk) begin
        reset_first <= ~rst_n;
        reset_unit <= {UNITS{reset_first}};
    end

    // ready stays low while any register of the tree holds a reset
    wire ready_next = rst_n & ~reset_first & ~reset_unit[0];

    wire reset_input   = reset_unit[0];
    wire reset_config  = reset_unit[1];
    wire reset_control = reset_unit[2];
    wire reset_front   = reset_unit[3];
    wire reset_passes  = reset_unit[4];
    wire reset_output  = reset_unit[5];

    // m_axis_tvalid is also cleared from rst_n as it is sampled and from
    // the tree's first register, so that it is low from the edge that first
    // samples rst_n low and no beat due at the reset leaves.
    wire reset_valid   = reset_first | ~rst_n;

    // ------------------------------------------------------------------
    // input stream and configuration
    // ------------------------------------------------------------------

    wire [7:0]  advance;
    wire        command_valid;
    wire [1:0]  beat_kind;
    wire        beat_last;
    wire [15:0] beat_data;
    wire [9:0]  sample;

    mw_input_stream #(
        .COPIES(8)
    ) u_input_stream (
        .clk           (clk),
        .reset         (reset_input),
        .ready_next    (ready_next),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .advance       (advance),
        .command_valid (command_valid),
        .kind          (beat_kind),
        .last          (beat_last),
        .data          (beat_data),
        .sample        (sample)
    );

    wire [11:0]           shadow_height;
    wire [3:0]            shadow_stripes;
    wire [35:0]           snapshot_htaps;
    wire [35:0]           snapshot_vtaps;
    wire [2:0]            snapshot_shift;
    wire [256*PASSES-1:0] snapshot_gains;
    wire                  status_valid;
    wire [63:0]           status_word;
    wire                  frame_begin;
    wire                  snapshot_copy;
    wire [4:0]            framing_errors;

    mw_config #(
        .PASSES(PASSES)
    ) u_config (
        .clk            (clk),
        .reset          (reset_config),
        .scan_en        (scan_en),
        .command_valid  (command_valid),
        .command        (beat_data),
        .frame_begin    (frame_begin),
        .snapshot_copy  (snapshot_copy),
        .framing_errors (framing_errors),
        .shadow_height  (shadow_height),
        .shadow_stripes (shadow_stripes),
        .snapshot_htaps (snapshot_htaps),
        .snapshot_vtaps (snapshot_vtaps),
        .snapshot_shift (snapshot_shift),
        .snapshot_gains (snapshot_gains),
        .status_valid   (status_valid),
        .status_word    (status_word)
    );

    // ------------------------------------------------------------------
    // control
    // ------------------------------------------------------------------

    wire [9:0]              column;
    wire [2:0]              phase;
    wire [7:0]              group;
    wire [7*(PASSES+3)-1:0] row_history;

    mw_control #(
        .PASSES(PASSES)
    ) u_control (
        .clk            (clk),
        .reset          (reset_control),
        .scan_en        (scan_en),
        .advance        (advance[0]),
        .kind           (beat_kind),
        .last           (beat_last),
        .shadow_height  (shadow_height),
        .shadow_stripes (shadow_stripes),
        .column         (column),
        .phase          (phase),
        .group          (group),
        .row_history    (row_history),
        .frame_begin    (frame_begin),
        .snapshot_copy  (snapshot_copy),
        .framing_errors (framing_errors)
    );

    // ------------------------------------------------------------------
    // input line store
    // ------------------------------------------------------------------

    wire [9:0] row0;
    wire [9:0] row1;
    wire [9:0] row2;
    wire [9:0] row3;
    wire [9:0] row4;
    wire [4:0] index_live;
    wire [4:0] index_row0;
    wire [4:0] index_row1;
    wire [4:0] index_row2;

    mw_input_store u_input_store (
        .clk        (clk),
        .reset      (reset_front),
        .scan_en    (scan_en),
        .advance    (advance[1]),
        .column     (column),
        .phase      (phase),
        .group      (group),
        .sample     (sample),
        .index_live (index_live),
        .row0       (row0),
        .row1       (row1),
        .row2       (row2),
        .row3       (row3),
        .row4       (row4),
        .index_row0 (index_row0),
        .index_row1 (index_row1),
        .index_row2 (index_row2)
    );

    // ------------------------------------------------------------------
    // interpolator and noise estimator
    // ------------------------------------------------------------------

    wire [47:0] initial_quad;

    mw_interpolator u_interpolator (
        .clk            (clk),
        .reset          (reset_front),
        .scan_en        (scan_en),
        .advance        (advance[2]),
        .row_in         (row_history[7*2 +: 7]),
        .snapshot_htaps (snapshot_htaps),
        .snapshot_vtaps (snapshot_vtaps),
        .row0           (row0),
        .row1           (row1),
        .row2           (row2),
        .row3           (row3),
        .quad           (initial_quad)
    );

    // noise window of row t-3: rows t-4 to t-2, replicated at the stripe's ends
    localparam TOP    = 1;
    localparam BOTTOM = 2;
    localparam FIRST_ROW = 6;

    wire [9:0] noise_column;
    wire [2:0] noise_phase;
    wire [7:0] noise_group;
    wire [6:0] noise_row;
    wire       noise_load;
    wire       noise_left;
    wire       noise_right;
    wire       noise_next;

    mw_stage_position #(
        .LAG(1)
    ) u_noise_position (
        .clk        (clk),
        .reset      (reset_front),
        .scan_en    (scan_en),
        .advance    (advance[2]),
        .row_in     (row_history[7*3 +: 7]),
        .column     (noise_column),
        .phase      (noise_phase),
        .group      (noise_group),
        .row        (noise_row),
        .row_load   (noise_load),
        .left_edge  (noise_left),
        .right_edge (noise_right),
        .right_next (noise_next)
    );

    reg  [2:0] noise_shift;
    wire       noise_shift_clk;

    mw_clock_gate u_noise_shift_gate (
        .clk       (clk),
        .enable    ((noise_load & row_history[7*3 + FIRST_ROW]) | reset_front),
        .scan_en   (scan_en),
        .gated_clk (noise_shift_clk)
    );

    always @(posedge noise_shift_clk) begin
        noise_shift <= reset_front ? 3'd2 : snapshot_shift;
    end

    wire [4:0] noise_index;

    mw_noise_estimator u_noise_estimator (
        .clk         (clk),
        .scan_en     (scan_en),
        .advance     (advance[2]),
        .above       (noise_row[TOP] ? row3 : row4),
        .centre      (row3),
        .below       (noise_row[BOTTOM] ? row3 : row2),
        .left_edge   (noise_left),
        .right_edge  (noise_right),
        .noise_shift (noise_shift),
        .index       (noise_index)
    );

    // the index store takes the live index INDEX_LAG beats behind the input
    mw_delay_line #(
        .WIDTH(5),
        .DEPTH(INDEX_LAG - 2 - NOISE_LATENCY)
    ) u_index_delay (
        .clk      (clk),
        .scan_en  (scan_en),
        .advance  (advance[2]),
        .data_in  (noise_index),
        .data_out (index_live)
    );

    // ------------------------------------------------------------------
    // correction passes
    // ------------------------------------------------------------------

    wire [48*(PASSES+1)-1:0] estimate;
    wire [10*PASSES-1:0]     pass_sample;
    wire [5*PASSES-1:0]      pass_index;

    assign estimate[47:0] = initial_quad;

    // pass k corrects row t-2-k: its live input row is t-1-k, its index row t-2-k
    wire [29:0] stored_rows  = {row4, row3, initial_quad[11:2]};
    wire [14:0] index_rows   = {index_row2, index_row1, index_row0};

    assign pass_sample[9:0] = stored_rows[9:0];

    genvar lane;
    generate
        for (lane = 1; lane < PASSES; lane = lane + 1) begin : g_sample_delay
            mw_delay_line #(
                .WIDTH(10),
                .DEPTH(FIRST_PASS_LAG + PASS_LAG * lane - 1)
            ) u_sample_delay (
                .clk      (clk),
                .scan_en  (scan_en),
                .advance  (advance[7]),
                .data_in  (stored_rows[10*lane +: 10]),
                .data_out (pass_sample[10*lane +: 10])
            );
        end

        for (lane = 0; lane < PASSES; lane = lane + 1) begin : g_index_delay
            mw_delay_line #(
                .WIDTH(5),
                .DEPTH(FIRST_PASS_LAG + PASS_LAG * lane + 2 - INDEX_LAG)
            ) u_index_delay (
                .clk      (clk),
                .scan_en  (scan_en),
                .advance  (advance[7]),
                .data_in  (index_rows[5*lane +: 5]),
                .data_out (pass_index[5*lane +: 5])
            );
        end
    endgenerate

    genvar pass;
    generate
        for (pass = 0; pass < PASSES; pass = pass + 1) begin : g_pass
            wire [47:0] stored_quad;
            wire [11:0] stored_residual;
            wire [11:0] residual;

            mw_pass_store #(
                .LAG(FIRST_PASS_LAG + PASS_LAG * pass)
            ) u_pass_store (
                .clk             (clk),
                .reset           (reset_passes),
                .scan_en         (scan_en),
                .advance         (advance[3 + pass]),
                .quad_in         (estimate[48*pass +: 48]),
                .residual_in     (residual),
                .stored_quad     (stored_quad),
                .stored_residual (stored_residual)
            );

            mw_correction_pass #(
                .LAG(FIRST_PASS_LAG + PASS_LAG * pass)
            ) u_correction_pass (
                .clk             (clk),
                .reset           (reset_passes),
                .scan_en         (scan_en),
                .advance         (advance[3 + pass]),
                .row_in          (row_history[7*(3 + pass) +: 7]),
                .snapshot_gains  (snapshot_gains[256*pass +: 256]),
                .quad_in         (estimate[48*pass +: 48]),
                .sample_in       (pass_sample[10*pass +: 10]),
                .stored_quad     (stored_quad),
                .stored_residual (stored_residual),
                .index_in        (pass_index[5*pass +: 5]),
                .residual        (residual),
                .quad_out        (estimate[48*(pass+1) +: 48])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // output stream
    // ------------------------------------------------------------------

    mw_output_stream #(
        .LAG(OUTPUT_LAG)
    ) u_output_stream (
        .clk           (clk),
        .reset         (reset_output),
        .reset_valid   (reset_valid),
        .scan_en       (scan_en),
        .advance       (advance[6]),
        .row_in        (row_history[7*(PASSES+2) +: 7]),
        .quad_in       (estimate[48*PASSES +: 48]),
        .status_valid  (status_valid),
        .status_word   (status_word),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid)
    );

endmodule
