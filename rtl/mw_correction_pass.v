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

    always @(posedge clk) begin
        if (advance) begin
            if (difference > 14'sd2047) begin
                residual <= 12'd2047;
            end else if (difference < -14'sd2047) begin
                residual <= -12'sd2047;
            end else begin
                residual <= difference[11:0];
            end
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

    always @(posedge clk) begin
        if (advance) begin
            residual_below <= residual;
            residual_above <= stored_residual;
        end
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

    always @(posedge clk) begin
        if (advance) begin
            upsampled[0] <= here;
            upsampled[1] <= pair_across[12:1];
            upsampled[2] <= pair_down[12:1];
            upsampled[3] <= four[13:2];
        end
    end

    // ------------------------------------------------------------------
    // gain, loaded as a frame's first row reaches this stage
    // ------------------------------------------------------------------

    reg [7:0] gains [0:31];
    reg [7:0] gain;

    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 32; entry = entry + 1) begin
            if (reset) begin
                gains[entry] <= 8'd128;
            end else if (up_load & row_in[FIRST_ROW]) begin
                gains[entry] <= snapshot_gains[8*entry +: 8];
            end
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            gain <= gains[index_in];
        end
    end

    // the product is formed as two partial products, added with the
    // stored estimate in the next stage
    reg signed [16:0] product_low  [0:3];
    reg signed [16:0] product_high [0:3];

    integer lane;

    always @(posedge clk) begin
        if (advance) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                product_low[lane]  <= upsampled[lane] * $signed({1'b0, gain[3:0]});
                product_high[lane] <= upsampled[lane] * $signed({1'b0, gain[7:4]});
            end
        end
    end

    // ------------------------------------------------------------------
    // add back and clamp
    // ------------------------------------------------------------------

    reg [47:0] estimate [0:3];

    always @(posedge clk) begin
        if (advance) begin
            estimate[0] <= stored_quad;
            estimate[1] <= estimate[0];
            estimate[2] <= estimate[1];
            estimate[3] <= estimate[2];
        end
    end

    reg signed [20:0] product     [0:3];
    reg signed [12:0] correction  [0:3];
    reg signed [13:0] sum         [0:3];
    reg        [47:0] corrected;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            product[lane] = product_low[lane] + (product_high[lane] <<< 4) + 21'sd128;
            correction[lane] = product[lane][20:8];
            sum[lane] = $signed({2'b00, estimate[3][12*lane +: 12]}) + correction[lane];
            if (sum[lane] < 0) begin
                corrected[12*lane +: 12] = 12'd0;
            end else if (sum[lane] > 14'sd4095) begin
                corrected[12*lane +: 12] = 12'd4095;
            end else begin
                corrected[12*lane +: 12] = sum[lane][11:0];
            end
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            quad_out <= corrected;
        end
    end

endmodule
