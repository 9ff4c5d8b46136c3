// ----------------------------------------------------------------------
// mw_input_store.v   Input row and noise index line store
// ----------------------------------------------------------------------

// SRAM 0 holds input rows t-1 and t-2, SRAM 1 rows t-3 and t-4, five
// columns of both rows a word (words 0 to 194). Each word is read in phase 0
// of its group and written back one row further down in phase 1 of the next
// group. Words 196 to 244 hold the noise index rows of the two rows above
// the estimator's, ten columns a word, even words in SRAM 0 and odd words in
// SRAM 1. Column 975 of every stored row is kept in registers.
module mw_input_store (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        advance,
    input  wire [9:0]  column,
    input  wire [2:0]  phase,
    input  wire [7:0]  group,
    input  wire [9:0]  sample,
    input  wire [4:0]  index_live,
    output reg  [9:0]  row0,
    output reg  [9:0]  row1,
    output reg  [9:0]  row2,
    output reg  [9:0]  row3,
    output reg  [9:0]  row4,
    output reg  [4:0]  index_row0,
    output reg  [4:0]  index_row1,
    output reg  [4:0]  index_row2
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

    function [9:0] pick_index;
        input [99:0] word;
        input [3:0]  slot;
        begin
            case (slot)
                4'd0:    pick_index = word[9:0];
                4'd1:    pick_index = word[19:10];
                4'd2:    pick_index = word[29:20];
                4'd3:    pick_index = word[39:30];
                4'd4:    pick_index = word[49:40];
                4'd5:    pick_index = word[59:50];
                4'd6:    pick_index = word[69:60];
                4'd7:    pick_index = word[79:70];
                4'd8:    pick_index = word[89:80];
                default: pick_index = word[99:90];
            endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // input rows
    // ------------------------------------------------------------------

    reg  [9:0]   previous_sample;
    reg  [119:0] capture_upper;
    reg  [119:0] capture_lower;
    reg  [119:0] write_upper;
    reg  [119:0] write_lower;
    reg  [19:0]  last_upper;
    reg  [19:0]  last_lower;
    reg          read_rows_q;

    wire [127:0] read_data_upper;
    wire [127:0] read_data_lower;

    wire       wrap = (column == 10'd0);
    wire [2:0] slot = (phase == 3'd0) ? 3'd4 : phase - 3'd1;

    // the word read at the advance before is taken straight from the macro
    wire [119:0] current_upper = read_rows_q ? read_data_upper[119:0] : capture_upper;
    wire [119:0] current_lower = read_rows_q ? read_data_lower[119:0] : capture_lower;
    wire [23:0]  word_upper = pick_pair(current_upper, slot);
    wire [23:0]  word_lower = pick_pair(current_lower, slot);

    wire [9:0] next_row1 = wrap ? last_upper[9:0]   : word_upper[11:2];
    wire [9:0] next_row2 = wrap ? last_upper[19:10] : word_upper[23:14];
    wire [9:0] next_row3 = wrap ? last_lower[9:0]   : word_lower[11:2];
    wire [9:0] next_row4 = wrap ? last_lower[19:10] : word_lower[23:14];

    wire read_rows  = advance & (phase == 3'd0) & (column != 10'd975);
    wire write_rows = advance & (phase == 3'd1);
    wire [7:0] write_word = (group == 8'd0) ? 8'd194 : group - 8'd1;

    // clock gates of the rows
    wire       rows_clk;
    wire       last_clk;
    wire [4:0] write_clk;

    mw_clock_gate u_rows_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (rows_clk)
    );

    mw_clock_gate u_last_gate (
        .clk       (clk),
        .enable    (advance & wrap),
        .scan_en   (scan_en),
        .gated_clk (last_clk)
    );

    // aligned column of rows t to t-4
    always @(posedge rows_clk) begin
        previous_sample <= sample;
        row0 <= previous_sample;
        row1 <= next_row1;
        row2 <= next_row2;
        row3 <= next_row3;
        row4 <= next_row4;
    end

    // column 975 bypasses the SRAMs
    always @(posedge last_clk) begin
        last_upper <= {last_upper[9:0], previous_sample};
        last_lower <= {last_lower[9:0], last_upper[19:10]};
    end

    // words to write, one row further down, a gate for each slot
    genvar fill;
    generate
        for (fill = 0; fill < 5; fill = fill + 1) begin : g_write_slot
            mw_clock_gate u_gate (
                .clk       (clk),
                .enable    (advance & ~wrap & (slot == fill)),
                .scan_en   (scan_en),
                .gated_clk (write_clk[fill])
            );

            always @(posedge write_clk[fill]) begin
                write_upper[24*fill +: 24] <= {next_row1, 2'b00, previous_sample, 2'b00};
                write_lower[24*fill +: 24] <= {next_row3, 2'b00, next_row2, 2'b00};
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // noise index rows
    // ------------------------------------------------------------------

    wire [9:0] index_column;
    wire [2:0] index_phase;
    wire [7:0] index_group;
    wire [6:0] unused_row;
    wire       unused_load;
    wire       unused_left;
    wire       unused_right;
    wire       unused_next;

    // counts the column that the index stage takes at the coming advance
    mw_stage_position #(
        .LAG(7)
    ) u_index_position (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .advance    (advance),
        .row_in     (7'd0),
        .column     (index_column),
        .phase      (index_phase),
        .group      (index_group),
        .row        (unused_row),
        .row_load   (unused_load),
        .left_edge  (unused_left),
        .right_edge (unused_right),
        .right_next (unused_next)
    );

    reg  [99:0] capture_even;
    reg  [99:0] capture_odd;
    reg  [99:0] write_index;
    reg  [9:0]  last_index;
    reg  [3:0]  held_slot;
    reg  [6:0]  held_word;
    reg         held_valid;
    reg         index_pending;
    reg  [6:0]  pending_word;
    reg  [1:0]  read_index_q;

    wire [3:0] take_slot = (index_group[0] ? 4'd5 : 4'd0) + {1'b0, index_phase};
    wire       take_last = (index_column == 10'd975);
    wire [9:0] taken     = pick_index(index_group[1] ? capture_odd : capture_even, take_slot);

    // word m is read in phase 2 of group 2m-1, word 0 in phase 2 of group 0
    wire [6:0] read_word  = group[0] ? (group[7:1] + 7'd1) : 7'd0;
    wire       read_index = advance & (phase == 3'd2) & (group[0] | (group == 8'd0));

    // clock gates of the index rows
    wire       index_clk;
    wire       last_index_clk;
    wire       held_clk;
    wire [9:0] write_index_clk;

    mw_clock_gate u_index_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (index_clk)
    );

    mw_clock_gate u_last_index_gate (
        .clk       (clk),
        .enable    (advance & take_last),
        .scan_en   (scan_en),
        .gated_clk (last_index_clk)
    );

    mw_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (advance | reset),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge index_clk) begin
        index_row0 <= index_live;
        index_row1 <= take_last ? last_index[4:0] : taken[4:0];
        index_row2 <= take_last ? last_index[9:5] : taken[9:5];
    end

    always @(posedge last_index_clk) begin
        last_index <= {last_index[4:0], index_live};
    end

    // collect the written word from the index stage, one advance later
    always @(posedge held_clk) begin
        held_slot <= take_slot;
        held_word <= index_group[7:1];
        pending_word <= held_word;
        if (reset) begin
            held_valid <= 1'b0;
            index_pending <= 1'b0;
        end else begin
            held_valid <= ~take_last;
            index_pending <= held_valid & ((held_slot == 4'd9) | ((held_word == 7'd97) & (held_slot == 4'd4)));
        end
    end

    genvar index_fill;
    generate
        for (index_fill = 0; index_fill < 10; index_fill = index_fill + 1) begin : g_index_slot
            mw_clock_gate u_gate (
                .clk       (clk),
                .enable    (advance & held_valid & (held_slot == index_fill)),
                .scan_en   (scan_en),
                .gated_clk (write_index_clk[index_fill])
            );

            always @(posedge write_index_clk[index_fill]) begin
                write_index[10*index_fill +: 10] <= {index_row1, index_row0};
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // SRAM ports
    // ------------------------------------------------------------------

    // The write data select fans out to 240 pins, so it comes from a
    // register that holds phase == 1, decoded one advance ahead.
    reg rows_phase;

    always @(posedge held_clk) begin
        if (reset) begin
            rows_phase <= 1'b0;
        end else begin
            rows_phase <= (phase == 3'd0) & (column != 10'd975);
        end
    end

    wire write_even = advance & index_pending & ~pending_word[0];
    wire write_odd  = advance & index_pending & pending_word[0];
    wire read_even  = read_index & ~read_word[0];
    wire read_odd   = read_index & read_word[0];

    wire [7:0] index_read_address  = 8'd196 + {2'd0, read_word[6:1]};
    wire [7:0] index_write_address = 8'd196 + {2'd0, pending_word[6:1]};

    wire        enable_upper  = read_rows | write_rows | read_even | write_even;
    wire        write_upper_q = write_rows | write_even;
    wire [7:0]  address_upper = (read_rows | write_rows) ? (read_rows ? group : write_word)
                              : (read_even ? index_read_address : index_write_address);
    wire [127:0] data_upper   = rows_phase ? {8'd0, write_upper} : {28'd0, write_index};

    wire        enable_lower  = read_rows | write_rows | read_odd | write_odd;
    wire        write_lower_q = write_rows | write_odd;
    wire [7:0]  address_lower = (read_rows | write_rows) ? (read_rows ? group : write_word)
                              : (read_odd ? index_read_address : index_write_address);
    wire [127:0] data_lower   = rows_phase ? {8'd0, write_lower} : {28'd0, write_index};

    mw_sram u_sram_upper (
        .clk        (clk),
        .enable     (enable_upper),
        .write      (write_upper_q),
        .address    (address_upper),
        .write_data (data_upper),
        .read_data  (read_data_upper)
    );

    mw_sram u_sram_lower (
        .clk        (clk),
        .enable     (enable_lower),
        .write      (write_lower_q),
        .address    (address_lower),
        .write_data (data_lower),
        .read_data  (read_data_lower)
    );

    // read data is valid for one cycle only, so it is captured by the
    // delayed read strobe whether or not the pipeline advances
    always @(posedge clk) begin
        if (reset) begin
            read_rows_q <= 1'b0;
            read_index_q <= 2'b00;
        end else begin
            read_rows_q <= read_rows;
            read_index_q <= {read_odd, read_even};
        end
    end

    // capture gates, two for each word
    wire [3:0] capture_rows_clk;
    wire [1:0] capture_even_clk;
    wire [1:0] capture_odd_clk;

    mw_clock_gate u_capture_rows_gate [3:0] (
        .clk       (clk),
        .enable    (read_rows_q),
        .scan_en   (scan_en),
        .gated_clk (capture_rows_clk)
    );

    mw_clock_gate u_capture_even_gate [1:0] (
        .clk       (clk),
        .enable    (read_index_q[0]),
        .scan_en   (scan_en),
        .gated_clk (capture_even_clk)
    );

    mw_clock_gate u_capture_odd_gate [1:0] (
        .clk       (clk),
        .enable    (read_index_q[1]),
        .scan_en   (scan_en),
        .gated_clk (capture_odd_clk)
    );

    always @(posedge capture_rows_clk[0]) capture_upper[59:0]   <= read_data_upper[59:0];
    always @(posedge capture_rows_clk[1]) capture_upper[119:60] <= read_data_upper[119:60];
    always @(posedge capture_rows_clk[2]) capture_lower[59:0]   <= read_data_lower[59:0];
    always @(posedge capture_rows_clk[3]) capture_lower[119:60] <= read_data_lower[119:60];
    always @(posedge capture_even_clk[0]) capture_even[49:0]    <= read_data_upper[49:0];
    always @(posedge capture_even_clk[1]) capture_even[99:50]   <= read_data_upper[99:50];
    always @(posedge capture_odd_clk[0])  capture_odd[49:0]     <= read_data_lower[49:0];
    always @(posedge capture_odd_clk[1])  capture_odd[99:50]    <= read_data_lower[99:50];

endmodule
