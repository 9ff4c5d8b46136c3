// ----------------------------------------------------------------------
// mw_correction_pass.v   One back-projection correction pass
// ----------------------------------------------------------------------

// LAG is the distance of the first stage from the input; the corrected
// quad leaves LAG + 5 beats behind the input.
module mw_correction_pass #(
    parameter LAG = 7
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         advance,
    input  wire [6:0]   row_in,
    input  wire [255:0] snapshot_gains,
    input  wire [47:0]  quad_in,
    input  wire [9:0]   sample_in,
    input  wire [47:0]  stored_quad,
    input  wire [11:0]  stored_residual,
    input  wire [4:0]   index_in,
    output reg  [11:0]  residual,
    output reg  [47:0]  quad_out
);

    // row descriptor bits
    localparam BOTTOM    = 2;
    localparam FIRST_ROW = 6;

    // ------------------------------------------------------------------
    // residual of the live row
    // ------------------------------------------------------------------

    wire [13:0] box_sum = quad_in[11:0] + quad_in[23:12] + quad_in[35:24] + quad_in[47:36];
    wire [11:0] box     = (box_sum + 14'd2) >> 2;
    wire signed [13:0] difference = $signed({2'b00, sample_in, 2'b00}) - $signed({2'b00, box});

    // pipeline clock gates
    localparam RESIDUAL  = 0;
    localparam UPSAMPLE  = 1;
    localparam PRODUCT_A = 2;
    localparam PRODUCT_B = 3;
    localparam PRODUCT_C = 4;
    localparam QUAD      = 5;

    wire [5:0] pipe_clk;

    mw_clock_gate u_pipe_gate [5:0] (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    always @(posedge pipe_clk[RESIDUAL]) begin
        if (difference > 14'sd2047) begin
            residual <= 12'd2047;
        end else if (difference < -14'sd2047) begin
            residual <= -12'sd2047;
        end else begin
            residual <= difference[11:0];
        end
    end

    // ------------------------------------------------------------------
    // bilinear upsample of the residual
    // ------------------------------------------------------------------

    wire [9:0] up_column;
    wire [2:0] up_phase;
    wire [7:0] up_group;
    wire [6:0] up_row;
    wire       up_load;
    wire       up_left;
    wire       up_right;
    wire       up_next;

    mw_stage_position #(
        .LAG(LAG + 2)
    ) u_up_position (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (advance),
        .row_in     (row_in),
        .column     (up_column),
        .phase      (up_phase),
        .group      (up_group),
        .row        (up_row),
        .row_load   (up_load),
        .left_edge  (up_left),
        .right_edge (up_right),
        .right_next (up_next)
    );

    reg [11:0] residual_below;
    reg [11:0] residual_above;

    always @(posedge pipe_clk[RESIDUAL]) begin
        residual_below <= residual;
        residual_above <= stored_residual;
    end

    // e(r,c), e(r,c+1), e(r+1,c), e(r+1,c+1) with the edge rules applied
    wire signed [11:0] here       = residual_above;
    wire signed [11:0] right      = up_right ? residual_above : stored_residual;
    wire signed [11:0] below      = up_row[BOTTOM] ? residual_above : residual_below;
    wire signed [11:0] below_next = up_row[BOTTOM] ? right : (up_right ? below : residual);

    wire signed [12:0] pair_across = here + right + 13'sd1;
    wire signed [12:0] pair_down   = here + below + 13'sd1;
    wire signed [13:0] four        = here + right + below + below_next + 14'sd2;

    reg signed [11:0] upsampled [0:3];

    always @(posedge pipe_clk[UPSAMPLE]) begin
        upsampled[0] <= here;
        upsampled[1] <= pair_across[12:1];
        upsampled[2] <= pair_down[12:1];
        upsampled[3] <= four[13:2];
    end

    // ------------------------------------------------------------------
    // gain, loaded as a frame's first row reaches this stage
    // ------------------------------------------------------------------

    reg [255:0] gains;
    reg [7:0]   gain;

    wire [3:0] gains_clk;

    mw_clock_gate u_gains_gate [3:0] (
        .clk       (clk),
        .enable    ((up_load & row_in[FIRST_ROW]) | reset),
        .scan_en   (scan_en),
        .gated_clk (gains_clk)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_gain_bank
            always @(posedge gains_clk[bank]) begin
                gains[64*bank +: 64] <= reset ? {8{8'd128}} : snapshot_gains[64*bank +: 64];
            end
        end
    endgenerate

    reg [7:0] gain_entry;

    integer entry;

    always @(*) begin
        gain_entry = 8'd0;
        for (entry = 0; entry < 32; entry = entry + 1) begin
            if (index_in == entry) begin
                gain_entry = gains[8*entry +: 8];
            end
        end
    end

    always @(posedge pipe_clk[RESIDUAL]) begin
        gain <= gain_entry;
    end

    // the product is formed as two partial products, added with the
    // stored estimate in the next stage
    reg signed [16:0] product_low  [0:3];
    reg signed [16:0] product_high [0:3];

    wire signed [4:0] gain_low  = $signed({1'b0, gain[3:0]});
    wire signed [4:0] gain_high = $signed({1'b0, gain[7:4]});

    always @(posedge pipe_clk[PRODUCT_A]) begin
        product_low[0] <= upsampled[0] * gain_low;
        product_low[1] <= upsampled[1] * gain_low;
        product_low[2] <= upsampled[2] * gain_low;
    end

    always @(posedge pipe_clk[PRODUCT_B]) begin
        product_low[3]  <= upsampled[3] * gain_low;
        product_high[0] <= upsampled[0] * gain_high;
        product_high[1] <= upsampled[1] * gain_high;
    end

    always @(posedge pipe_clk[PRODUCT_C]) begin
        product_high[2] <= upsampled[2] * gain_high;
        product_high[3] <= upsampled[3] * gain_high;
    end

    // ------------------------------------------------------------------
    // add back and clamp
    // ------------------------------------------------------------------

    // the stored estimate waits four stages, a gate for each slice of bits
    wire [47:0] estimate_late;

    genvar slice;
    generate
        for (slice = 0; slice < 3; slice = slice + 1) begin : g_estimate
            wire slice_clk;

            mw_clock_gate u_gate (
                .clk       (clk),
                .enable    (advance),
                .scan_en   (scan_en),
                .gated_clk (slice_clk)
            );

            reg [15:0] estimate [0:3];

            always @(posedge slice_clk) begin
                estimate[0] <= stored_quad[16*slice +: 16];
                estimate[1] <= estimate[0];
                estimate[2] <= estimate[1];
                estimate[3] <= estimate[2];
            end

            assign estimate_late[16*slice +: 16] = estimate[3];
        end
    endgenerate

    reg signed [20:0] product     [0:3];
    reg signed [12:0] correction  [0:3];
    reg signed [13:0] sum         [0:3];
    reg        [47:0] corrected;

    integer lane;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            product[lane] = product_low[lane] + (product_high[lane] <<< 4) + 21'sd128;
            correction[lane] = product[lane][20:8];
            sum[lane] = $signed({2'b00, estimate_late[12*lane +: 12]}) + correction[lane];
            if (sum[lane] < 0) begin
                corrected[12*lane +: 12] = 12'd0;
            end else if (sum[lane] > 14'sd4095) begin
                corrected[12*lane +: 12] = 12'd4095;
            end else begin
                corrected[12*lane +: 12] = sum[lane][11:0];
            end
        end
    end

    always @(posedge pipe_clk[QUAD]) begin
        quad_out <= corrected;
    end

endmodule
