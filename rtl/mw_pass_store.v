// ----------------------------------------------------------------------
// mw_pass_store.v   Estimate and residual line store of one pass
// ----------------------------------------------------------------------

// LAG is the distance of the pass's first stage from the input. The quad
// row of the previous estimate is kept five columns a word, even output
// columns in one SRAM and odd ones in the other (words 0 to 194): a word is
// read in phase 4 of the group before its own and rewritten with the next
// row in phase 1 of the group after. The residual row is kept ten columns
// a word in words 196 to 244, even words in the first SRAM: read in phase 2
// of odd groups, written in phase 2 of even groups. Column 975 of both rows
// is kept in registers.
module mw_pass_store #(
    parameter LAG = 7
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        advance,
    input  wire [47:0] quad_in,
    input  wire [11:0] residual_in,
    output reg  [47:0] stored_quad,
    output reg  [11:0] stored_residual
);

    // column slots of a word
    function [23:0] pick_pair;
        input [119:0] word;
        input [2:0]   slot;
        begin
            case (slot)
                3'd0:    pick_pair = word[23:0];
                3'd1:    pick_pair = word[47:24];
                3'd2:    pick_pair = word[71:48];
                3'd3:    pick_pair = word[95:72];
                default: pick_pair = word[119:96];
            endcase
        end
    endfunction

    function [11:0] pick_residual;
        input [119:0] word;
        input [3:0]   slot;
        begin
            case (slot)
                4'd0:    pick_residual = word[11:0];
                4'd1:    pick_residual = word[23:12];
                4'd2:    pick_residual = word[35:24];
                4'd3:    pick_residual = word[47:36];
                4'd4:    pick_residual = word[59:48];
                4'd5:    pick_residual = word[71:60];
                4'd6:    pick_residual = word[83:72];
                4'd7:    pick_residual = word[95:84];
                4'd8:    pick_residual = word[107:96];
                default: pick_residual = word[119:108];
            endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // positions
    // ------------------------------------------------------------------

    // column that the first stage takes at the coming advance
    wire [9:0] take_column;
    wire [2:0] take_phase;
    wire [7:0] take_group;

    // column held by the first stage
    wire [9:0] held_column;
    wire [2:0] held_phase;
    wire [7:0] held_group;

    // column held by the residual stage
    wire [9:0] residual_column;
    wire [2:0] residual_phase;
    wire [7:0] residual_group;

    wire [6:0] unused_row    [0:2];
    wire       unused_load   [0:2];
    wire       unused_left   [0:2];
    wire       unused_right  [0:2];
    wire       unused_next   [0:2];

    mw_stage_position #(
        .LAG(LAG - 1)
    ) u_take_position (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (advance),
        .row_in     (7'd0),
        .column     (take_column),
        .phase      (take_phase),
        .group      (take_group),
        .row        (unused_row[0]),
        .row_load   (unused_load[0]),
        .left_edge  (unused_left[0]),
        .right_edge (unused_right[0]),
        .right_next (unused_next[0])
    );

    mw_stage_position #(
        .LAG(LAG)
    ) u_held_position (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (advance),
        .row_in     (7'd0),
        .column     (held_column),
        .phase      (held_phase),
        .group      (held_group),
        .row        (unused_row[1]),
        .row_load   (unused_load[1]),
        .left_edge  (unused_left[1]),
        .right_edge (unused_right[1]),
        .right_next (unused_next[1])
    );

    mw_stage_position #(
        .LAG(LAG + 1)
    ) u_residual_position (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (advance),
        .row_in     (7'd0),
        .column     (residual_column),
        .phase      (residual_phase),
        .group      (residual_group),
        .row        (unused_row[2]),
        .row_load   (unused_load[2]),
        .left_edge  (unused_left[2]),
        .right_edge (unused_right[2]),
        .right_next (unused_next[2])
    );

    // ------------------------------------------------------------------
    // estimate row
    // ------------------------------------------------------------------

    reg  [119:0] capture_even;
    reg  [119:0] capture_odd;
    reg          read_quad_q;
    wire [127:0] read_data_even;
    wire [127:0] read_data_odd;
    reg  [119:0] write_even;
    reg  [119:0] write_odd;
    reg  [47:0]  last_quad;

    wire take_last   = (take_column == 10'd975);
    wire take_first  = (take_column == 10'd0);
    wire [2:0] slot  = take_phase;
    wire [2:0] fill  = (take_phase == 3'd0) ? 3'd4 : take_phase - 3'd1;

    wire read_quad   = advance & (((take_phase == 3'd4) & (take_group != 8'd194)) | take_last);
    wire [7:0] read_quad_word = take_last ? 8'd0 : take_group + 8'd1;
    wire write_quad  = advance & (take_phase == 3'd1);
    wire [7:0] write_quad_word = (take_group == 8'd0) ? 8'd194 : take_group - 8'd1;

    // the word read at the advance before is taken straight from the macro
    wire [119:0] current_even = read_quad_q ? read_data_even[119:0] : capture_even;
    wire [119:0] current_odd  = read_quad_q ? read_data_odd[119:0] : capture_odd;
    wire [23:0]  even_pair = pick_pair(current_even, slot);
    wire [23:0]  odd_pair  = pick_pair(current_odd, slot);

    // clock gates of the estimate row
    wire       stored_clk;
    wire       last_quad_clk;
    wire [4:0] write_quad_clk;

    mw_clock_gate u_stored_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (stored_clk)
    );

    mw_clock_gate u_last_quad_gate (
        .clk       (clk),
        .enable    (advance & take_first),
        .scan_en   (scan_en),
        .gated_clk (last_quad_clk)
    );

    // quad order: (2r,2c), (2r,2c+1), (2r+1,2c), (2r+1,2c+1)
    always @(posedge stored_clk) begin
        if (take_last) begin
            stored_quad <= last_quad;
        end else begin
            stored_quad <= {odd_pair[23:12], even_pair[23:12], odd_pair[11:0], even_pair[11:0]};
        end
    end

    always @(posedge last_quad_clk) begin
        last_quad <= quad_in;
    end

    genvar quad_fill;
    generate
        for (quad_fill = 0; quad_fill < 5; quad_fill = quad_fill + 1) begin : g_quad_slot
            mw_clock_gate u_gate (
                .clk       (clk),
                .enable    (advance & ~take_first & (fill == quad_fill)),
                .scan_en   (scan_en),
                .gated_clk (write_quad_clk[quad_fill])
            );

            always @(posedge write_quad_clk[quad_fill]) begin
                write_even[24*quad_fill +: 24] <= {quad_in[35:24], quad_in[11:0]};
                write_odd[24*quad_fill +: 24]  <= {quad_in[47:36], quad_in[23:12]};
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // residual row
    // ------------------------------------------------------------------

    reg  [119:0] capture_low;
    reg  [119:0] capture_high;
    reg  [119:0] write_residual;
    reg  [11:0]  last_residual;
    reg          residual_pending;
    reg  [6:0]   pending_word;

    wire [3:0] held_slot     = (held_group[0] ? 4'd5 : 4'd0) + {1'b0, held_phase};
    wire       held_last     = (held_column == 10'd975);
    wire [3:0] residual_slot = (residual_group[0] ? 4'd5 : 4'd0) + {1'b0, residual_phase};
    wire [6:0] residual_word = residual_group[7:1];
    wire       residual_last = (residual_column == 10'd975);
    wire       word_complete = (residual_slot == 4'd9) | ((residual_word == 7'd97) & (residual_slot == 4'd4));

    wire [119:0] residual_capture = held_group[1] ? capture_high : capture_low;

    // word m is read in phase 2 of group 2m-1, word 0 at column 973 of the row before
    wire read_residual = advance & (((take_phase == 3'd2) & take_group[0]) | (take_column == 10'd973));
    wire [6:0] read_residual_word = (take_column == 10'd973) ? 7'd0 : (take_group[7:1] + 7'd1);
    wire write_residual_now = advance & residual_pending & (take_phase == 3'd2) & ~take_group[0];

    // clock gates of the residual row
    wire       last_residual_clk;
    wire       pending_clk;
    wire [9:0] write_residual_clk;

    mw_clock_gate u_last_residual_gate (
        .clk       (clk),
        .enable    (advance & residual_last),
        .scan_en   (scan_en),
        .gated_clk (last_residual_clk)
    );

    mw_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (advance | reset),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    always @(posedge stored_clk) begin
        if (held_last) begin
            stored_residual <= last_residual;
        end else begin
            stored_residual <= pick_residual(residual_capture, held_slot);
        end
    end

    always @(posedge last_residual_clk) begin
        last_residual <= residual_in;
    end

    genvar residual_fill;
    generate
        for (residual_fill = 0; residual_fill < 10; residual_fill = residual_fill + 1) begin : g_residual_slot
            mw_clock_gate u_gate (
                .clk       (clk),
                .enable    (advance & ~residual_last & (residual_slot == residual_fill)),
                .scan_en   (scan_en),
                .gated_clk (write_residual_clk[residual_fill])
            );

            always @(posedge write_residual_clk[residual_fill]) begin
                write_residual[12*residual_fill +: 12] <= residual_in;
            end
        end
    endgenerate

    always @(posedge pending_clk) begin
        if (reset) begin
            residual_pending <= 1'b0;
        end else if (~residual_last & word_complete) begin
            residual_pending <= 1'b1;
            pending_word <= residual_word;
        end else if (write_residual_now) begin
            residual_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // SRAM ports
    // ------------------------------------------------------------------

    // The write data select fans out to 240 pins, so it comes from a
    // register that holds take_phase == 1, decoded one advance ahead.
    localparam [9:0] TAKE_START = 975 - (LAG - 1);

    reg quad_phase;

    always @(posedge pending_clk) begin
        if (reset) begin
            quad_phase <= (TAKE_START % 5 == 1);
        end else begin
            quad_phase <= (take_phase == 3'd0) & ~take_last;
        end
    end

 
    wire read_low   = read_residual & ~read_residual_word[0];
    wire read_high  = read_residual & read_residual_word[0];
    wire write_low  = write_residual_now & ~pending_word[0];
    wire write_high = write_residual_now & pending_word[0];

    wire [7:0] read_residual_address  = 8'd196 + {2'd0, read_residual_word[6:1]};
    wire [7:0] write_residual_address = 8'd196 + {2'd0, pending_word[6:1]};

    wire        enable_even  = read_quad | write_quad | read_low | write_low;
    wire        write_even_q = write_quad | write_low;
    wire [7:0]  address_even = read_quad ? read_quad_word
                             : (write_quad ? write_quad_word
                             : (read_low ? read_residual_address : write_residual_address));
    wire [127:0] data_even   = quad_phase ? {8'd0, write_even} : {8'd0, write_residual};

    wire        enable_odd   = read_quad | write_quad | read_high | write_high;
    wire        write_odd_q  = write_quad | write_high;
    wire [7:0]  address_odd  = read_quad ? read_quad_word
                             : (write_quad ? write_quad_word
                             : (read_high ? read_residual_address : write_residual_address));
    wire [127:0] data_odd    = quad_phase ? {8'd0, write_odd} : {8'd0, write_residual};

    mw_sram u_sram_even (
        .clk        (clk),
        .enable     (enable_even),
        .write      (write_even_q),
        .address    (address_even),
        .write_data (data_even),
        .read_data  (read_data_even)
    );

    mw_sram u_sram_odd (
        .clk        (clk),
        .enable     (enable_odd),
        .write      (write_odd_q),
        .address    (address_odd),
        .write_data (data_odd),
        .read_data  (read_data_odd)
    );

    // read data is valid for one cycle only, so it is captured by the
    // delayed read strobe whether or not the pipeline advances
    reg read_low_q;
    reg read_high_q;

    always @(posedge clk) begin
        if (reset) begin
            read_quad_q <= 1'b0;
            read_low_q <= 1'b0;
            read_high_q <= 1'b0;
        end else begin
            read_quad_q <= read_quad;
            read_low_q <= read_low;
            read_high_q <= read_high;
        end
    end

    // capture gates, two for each word
    wire [3:0] capture_quad_clk;
    wire [1:0] capture_low_clk;
    wire [1:0] capture_high_clk;

    mw_clock_gate u_capture_quad_gate [3:0] (
        .clk       (clk),
        .enable    (read_quad_q),
        .scan_en   (scan_en),
        .gated_clk (capture_quad_clk)
    );

    mw_clock_gate u_capture_low_gate [1:0] (
        .clk       (clk),
        .enable    (read_low_q),
        .scan_en   (scan_en),
        .gated_clk (capture_low_clk)
    );

    mw_clock_gate u_capture_high_gate [1:0] (
        .clk       (clk),
        .enable    (read_high_q),
        .scan_en   (scan_en),
        .gated_clk (capture_high_clk)
    );

    always @(posedge capture_quad_clk[0]) capture_even[59:0]   <= read_data_even[59:0];
    always @(posedge capture_quad_clk[1]) capture_even[119:60] <= read_data_even[119:60];
    always @(posedge capture_quad_clk[2]) capture_odd[59:0]    <= read_data_odd[59:0];
    always @(posedge capture_quad_clk[3]) capture_odd[119:60]  <= read_data_odd[119:60];
    always @(posedge capture_low_clk[0])  capture_low[59:0]    <= read_data_even[59:0];
    always @(posedge capture_low_clk[1])  capture_low[119:60]  <= read_data_even[119:60];
    always @(posedge capture_high_clk[0]) capture_high[59:0]   <= read_data_odd[59:0];
    always @(posedge capture_high_clk[1]) capture_high[119:60] <= read_data_odd[119:60];

endmodule
