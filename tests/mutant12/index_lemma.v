// ----------------------------------------------------------------------
// index_lemma.v   Index store model and invariants of the mutant 12 miter
// ----------------------------------------------------------------------

// Ports ending in _gold belong to the golden copy, _gate to the mutant.
// Every assertion here is proved in the same run as the miter.
module index_lemma (
    input wire         clk,
    input wire         rst_n,

    // reset tree, advance copies and positions of the golden copy
    input wire         reset_first,
    input wire [5:0]   reset_unit,
    input wire [7:0]   advance,
    input wire [9:0]   input_column,
    input wire [2:0]   input_phase,
    input wire [7:0]   input_group,
    input wire         first_column,
    input wire         last_column,
    input wire [9:0]   noise_column,
    input wire         noise_load,
    input wire [41:0]  row_history,
    input wire [9:0]   index_column,
    input wire [2:0]   index_phase,
    input wire [7:0]   index_group,
    input wire [29:0]  up_column,
    input wire [767:0] gains,
    input wire         read_rows_q,
    input wire [1:0]   read_index_q,
    input wire         held_valid,
    input wire [3:0]   held_slot,
    input wire [6:0]   held_word,
    input wire         index_pending,
    input wire [6:0]   pending_word,
    input wire         rows_phase,

    // index path of both copies
    input wire [2:0]   noise_shift_gold,
    input wire [2:0]   noise_shift_gate,
    input wire [2:0]   middle_shift_gold,
    input wire [2:0]   middle_shift_gate,
    input wire [39:0]  fours_gold,
    input wire [39:0]  fours_gate,
    input wire [4:0]   median_index_gold,
    input wire [4:0]   median_index_gate,
    input wire [14:0]  live_delay_gold,
    input wire [14:0]  live_delay_gate,
    input wire [4:0]   index_row0_gold,
    input wire [4:0]   index_row0_gate,
    input wire [4:0]   index_row1_gold,
    input wire [4:0]   index_row1_gate,
    input wire [4:0]   index_row2_gold,
    input wire [4:0]   index_row2_gate,
    input wire [9:0]   last_index_gold,
    input wire [9:0]   last_index_gate,
    input wire [99:0]  write_index_gold,
    input wire [99:0]  write_index_gate,
    input wire [99:0]  capture_even_gold,
    input wire [99:0]  capture_even_gate,
    input wire [99:0]  capture_odd_gold,
    input wire [99:0]  capture_odd_gate,
    input wire [4:0]   lane0_gold,
    input wire [4:0]   lane0_gate,
    input wire [29:0]  lane1_gold,
    input wire [29:0]  lane1_gate,
    input wire [54:0]  lane2_gold,
    input wire [54:0]  lane2_gate,

    // input store macros of both copies
    input wire         upper_ce_gold,
    input wire         upper_ce_gate,
    input wire         upper_we_gold,
    input wire         upper_we_gate,
    input wire [7:0]   upper_addr_gold,
    input wire [7:0]   upper_addr_gate,
    input wire [127:0] upper_wd_gold,
    input wire [127:0] upper_wd_gate,
    input wire [127:0] upper_rd_gold,
    input wire [127:0] upper_rd_gate,
    input wire         lower_ce_gold,
    input wire         lower_ce_gate,
    input wire         lower_we_gold,
    input wire         lower_we_gate,
    input wire [7:0]   lower_addr_gold,
    input wire [7:0]   lower_addr_gate,
    input wire [127:0] lower_wd_gold,
    input wire [127:0] lower_wd_gate,
    input wire [127:0] lower_rd_gold,
    input wire [127:0] lower_rd_gate
);

    localparam FIRST_ROW = 6;

    // ==================================================================
    // Start and reset
    // ==================================================================

    // cycles since the start, where rst_n is low, saturating at 3
    reg [1:0] settle = 2'd0;

    always @(posedge clk) begin
        if (settle != 2'd3) begin
            settle <= settle + 2'd1;
        end
    end

    always @* begin
        if (settle == 2'd0) begin
            assume (!rst_n);
        end
    end

    wire reset_front = reset_unit[3];

    // ==================================================================
    // Beats since the first frame row reached the noise stage
    // ==================================================================

    // Until that row is loaded, the two copies hold different noise
    // shifts. Rows counts the noise stage's row loads after it, so that
    // the beat count is 976 rows + noise column.
    reg       loaded = 1'b1;
    reg [1:0] rows   = 2'd3;

    wire first_load = noise_load & row_history[7*3 + FIRST_ROW];

    always @(posedge clk) begin
        if (reset_front) begin
            loaded <= 1'b0;
            rows <= 2'd0;
        end else if (~loaded & first_load) begin
            loaded <= 1'b1;
            rows <= 2'd0;
        end else if (loaded & noise_load & (rows != 2'd3)) begin
            rows <= rows + 2'd1;
        end
    end

    wire [11:0] beats = {rows, 10'd0} - {2'd0, rows, 6'd0} + {2'd0, rows, 4'd0} + {2'd0, noise_column};

    // the copies may differ here only up to beat limit
    function early;
        input [11:0] limit;
        begin
            early = ~loaded | ((rows != 2'd3) & (beats <= limit));
        end
    endfunction

    // ==================================================================
    // Model of the input store macros
    // ==================================================================

    // Each copy reads its own data, equal in the fields that were written
    // equal. Low fields hold the newer index row of a word.
    localparam [127:0] LOW_FIELDS = {28'd0, {10{5'd0, 5'b11111}}};

    reg [255:0] upper_low_same  = {256{1'b1}};
    reg [255:0] upper_high_same = {256{1'b1}};
    reg [255:0] lower_low_same  = {256{1'b1}};
    reg [255:0] lower_high_same = {256{1'b1}};
    reg         upper_read      = 1'b0;
    reg         lower_read      = 1'b0;
    reg [7:0]   upper_address   = 8'd0;
    reg [7:0]   lower_address   = 8'd0;

    wire [127:0] upper_change = upper_wd_gold ^ upper_wd_gate;
    wire [127:0] lower_change = lower_wd_gold ^ lower_wd_gate;

    always @(posedge clk) begin
        upper_read <= upper_ce_gold & ~upper_we_gold;
        lower_read <= lower_ce_gold & ~lower_we_gold;
        upper_address <= upper_addr_gold;
        lower_address <= lower_addr_gold;
        if (upper_ce_gold & upper_we_gold) begin
            upper_low_same[upper_addr_gold] <= ((upper_change & LOW_FIELDS) == 128'd0);
            upper_high_same[upper_addr_gold] <= ((upper_change & ~LOW_FIELDS) == 128'd0);
        end
        if (lower_ce_gold & lower_we_gold) begin
            lower_low_same[lower_addr_gold] <= ((lower_change & LOW_FIELDS) == 128'd0);
            lower_high_same[lower_addr_gold] <= ((lower_change & ~LOW_FIELDS) == 128'd0);
        end
    end

    // A read leaves the word unchanged, so the flags of the read word are
    // still those of the read in the cycle after it.
    wire [127:0] upper_mask = (upper_low_same[upper_address] ? LOW_FIELDS : 128'd0)
                            | (upper_high_same[upper_address] ? ~LOW_FIELDS : 128'd0);
    wire [127:0] lower_mask = (lower_low_same[lower_address] ? LOW_FIELDS : 128'd0)
                            | (lower_high_same[lower_address] ? ~LOW_FIELDS : 128'd0);

    // Until the first reset is through, both macros have seen the same
    // accesses on the same contents, so they show the same outputs.
    always @* begin
        if (settle != 2'd3) begin
            assume ((upper_rd_gold == upper_rd_gate) && (lower_rd_gold == lower_rd_gate));
        end
        if (upper_read) begin
            assume (((upper_rd_gold ^ upper_rd_gate) & upper_mask) == 128'd0);
        end
        if (lower_read) begin
            assume (((lower_rd_gold ^ lower_rd_gate) & lower_mask) == 128'd0);
        end
        assert ((upper_ce_gold == upper_ce_gate) && (upper_we_gold == upper_we_gate)
             && (upper_addr_gold == upper_addr_gate));
        assert ((lower_ce_gold == lower_ce_gate) && (lower_we_gold == lower_we_gate)
             && (lower_addr_gold == lower_addr_gate));
    end

    // every capture follows a read, of an input word for the rows
    wire index_word_upper = (upper_address >= 8'd196) && (upper_address <= 8'd244);
    wire index_word_lower = (lower_address >= 8'd196) && (lower_address <= 8'd244);
    wire captures = (~read_rows_q | (upper_read & lower_read & ~index_word_upper & ~index_word_lower))
                  & (~read_index_q[0] | upper_read)
                  & (~read_index_q[1] | lower_read);

    // ==================================================================
    // Positions
    // ==================================================================

    function consistent;
        input [9:0] column;
        input [2:0] phase;
        input [7:0] group;
        begin
            consistent = (column <= 10'd975) && (phase <= 3'd4)
                      && ({2'b00, column} == {2'b00, group, 2'b00} + {4'd0, group} + {9'd0, phase});
        end
    endfunction

    // column of a stage that is behind the input counter by distance
    function [9:0] behind;
        input [9:0] column;
        input [9:0] distance;
        reg   [10:0] sum;
        begin
            sum = {1'b0, column} + 11'd976 - {1'b0, distance};
            behind = (sum >= 11'd976) ? sum - 11'd976 : sum;
        end
    endfunction

    // the index word collected from the index stage
    wire [9:0] held_column    = behind(index_column, 10'd1);
    wire [9:0] pending_column = behind(index_column, 10'd2);
    wire       pending_done   = (pending_column == 10'd974) || ((pending_column % 10) == 10'd9);

    // only the first advance after a reset collects nothing
    wire collect = ((held_valid == (index_column != 10'd0)) | (~loaded & ~held_valid & (index_column == 10'd968)))
                 & (~held_valid | ((held_slot == held_column % 10) && (held_word == held_column / 10)))
                 & (index_pending == pending_done)
                 & (~index_pending | (pending_word == pending_column / 10))
                 & (rows_phase == (input_phase == 3'd1));

    wire positions = consistent(input_column, input_phase, input_group)
                  && consistent(index_column, index_phase, index_group)
                  && (first_column == (input_column == 10'd0))
                  && (last_column == (input_column == 10'd975))
                  && (noise_column == behind(input_column, 10'd2))
                  && (index_column == behind(input_column, 10'd8))
                  && (up_column[9:0] == behind(input_column, 10'd10))
                  && (up_column[19:10] == behind(input_column, 10'd15))
                  && (up_column[29:20] == behind(input_column, 10'd20));

    // ==================================================================
    // First frame row in the row history
    // ==================================================================

    // The row history moves at input column 0 (noise column 974) and the
    // noise stage loads its row one beat later.
    wire moved = (noise_column == 10'd975);
    wire [2:0] first_rows = {row_history[7*5 + FIRST_ROW], row_history[7*4 + FIRST_ROW],
                             row_history[7*3 + FIRST_ROW]};
    wire [2:0] newest_old = loaded ? {1'b0, rows} + {2'b00, moved} : 3'd0;

    reg history_clear;
    integer slot;

    always @* begin
        history_clear = 1'b1;
        slot = 0;
        if (!loaded) begin
            history_clear = ~first_rows[1] & ~first_rows[2] & (~first_rows[0] | moved);
        end else if (rows != 2'd3) begin
            for (slot = 0; slot < 3; slot = slot + 1) begin
                if ((slot > newest_old) && first_rows[slot]) begin
                    history_clear = 1'b0;
                end
            end
        end
    end

    // gains leave the reset value only from the first frame row on
    wire [2:0] gains_reset;
    genvar pass;
    generate
        for (pass = 0; pass < 3; pass = pass + 1) begin : g_gains
            assign gains_reset[pass] = (gains[256*pass +: 256] == {32{8'd128}});
        end
    endgenerate

    wire gains_late = (gains_reset[0] | ~early(12'd7))
                    & (gains_reset[1] | ~early(12'd988))
                    & (gains_reset[2] | ~early(12'd1969));

    // ==================================================================
    // Where the copies may differ
    // ==================================================================

    function [11:0] word_end;
        input integer word;
        begin
            word_end = (word == 97) ? 12'd974 : 10 * word + 9;
        end
    endfunction

    reg index_path;
    reg store_words;
    integer element;
    integer address;
    integer word;

    always @* begin
        index_path = ((noise_shift_gold == noise_shift_gate) | ~loaded)
                   & ((middle_shift_gold == middle_shift_gate) | early(12'd0))
                   & ((fours_gold == fours_gate) | early(12'd1))
                   & ((median_index_gold == median_index_gate) | early(12'd2))
                   & ((index_row0_gold == index_row0_gate) | early(12'd6))
                   & ((index_row1_gold == index_row1_gate) | early(12'd982))
                   & ((index_row2_gold == index_row2_gate) | early(12'd1958))
                   & ((last_index_gold[4:0] == last_index_gate[4:0]) | early(12'd981))
                   & ((last_index_gold[9:5] == last_index_gate[9:5]) | early(12'd1957))
                   & ((lane0_gold == lane0_gate) | early(12'd7))
                   & (((capture_even_gold ^ capture_even_gate) & LOW_FIELDS[99:0]) == 100'd0
                      | early(12'd976) | (read_index_q[0] & early(12'd977)))
                   & (((capture_even_gold ^ capture_even_gate) & ~LOW_FIELDS[99:0]) == 100'd0
                      | early(12'd1952) | (read_index_q[0] & early(12'd1953)))
                   & (((capture_odd_gold ^ capture_odd_gate) & LOW_FIELDS[99:0]) == 100'd0
                      | early(12'd981) | (read_index_q[1] & early(12'd982)))
                   & (((capture_odd_gold ^ capture_odd_gate) & ~LOW_FIELDS[99:0]) == 100'd0
                      | early(12'd1957) | (read_index_q[1] & early(12'd1958)));
        for (element = 0; element < 3; element = element + 1) begin
            if (live_delay_gold[5*(2-element) +: 5] != live_delay_gate[5*(2-element) +: 5]) begin
                index_path = index_path & early(3 + element);
            end
        end
        for (element = 0; element < 6; element = element + 1) begin
            if (lane1_gold[5*(5-element) +: 5] != lane1_gate[5*(5-element) +: 5]) begin
                index_path = index_path & early(983 + element);
            end
        end
        for (element = 0; element < 11; element = element + 1) begin
            if (lane2_gold[5*(10-element) +: 5] != lane2_gate[5*(10-element) +: 5]) begin
                index_path = index_path & early(1959 + element);
            end
        end
        for (element = 0; element < 10; element = element + 1) begin
            if (write_index_gold[10*element +: 5] != write_index_gate[10*element +: 5]) begin
                index_path = index_path & early(7 + element);
            end
            if (write_index_gold[10*element + 5 +: 5] != write_index_gate[10*element + 5 +: 5]) begin
                index_path = index_path & early(983 + element);
            end
        end

        // index word m is word (m - 196) / 2 of the upper macro when even
        store_words = 1'b1;
        for (address = 0; address < 256; address = address + 1) begin
            if ((address >= 196) && (address <= 244)) begin
                word = 2 * (address - 196);
                store_words = store_words & (upper_low_same[address] | early(word_end(word) + 8))
                                          & (upper_high_same[address] | early(word_end(word) + 984))
                                          & (lower_low_same[address] | early(word_end(word + 1) + 8))
                                          & (lower_high_same[address] | early(word_end(word + 1) + 984));
            end else begin
                store_words = store_words & upper_low_same[address] & upper_high_same[address]
                                          & lower_low_same[address] & lower_high_same[address];
            end
        end
    end

    wire start_path = (middle_shift_gold == middle_shift_gate) && (fours_gold == fours_gate)
                   && (median_index_gold == median_index_gate) && (live_delay_gold == live_delay_gate)
                   && (index_row0_gold == index_row0_gate) && (index_row1_gold == index_row1_gate)
                   && (index_row2_gold == index_row2_gate) && (last_index_gold == last_index_gate)
                   && (write_index_gold == write_index_gate) && (capture_even_gold == capture_even_gate)
                   && (capture_odd_gold == capture_odd_gate) && (lane0_gold == lane0_gate)
                   && (lane1_gold == lane1_gate) && (lane2_gold == lane2_gate)
                   && (&upper_low_same) && (&upper_high_same) && (&lower_low_same) && (&lower_high_same);

    always @* begin
        case (settle)
            2'd0: begin
                assert (start_path && (noise_shift_gold == noise_shift_gate));
            end
            2'd1: begin
                assert (start_path && reset_first && (reset_unit == {6{reset_unit[0]}})
                     && (advance == {8{advance[0]}}));
            end
            2'd2: begin
                assert ((reset_unit == 6'b111111) && (advance == {8{advance[0]}})
                     && (fours_gold == fours_gate) && (median_index_gold == median_index_gate)
                     && (live_delay_gold == live_delay_gate) && (index_row0_gold == index_row0_gate)
                     && (index_row1_gold == index_row1_gate) && (index_row2_gold == index_row2_gate)
                     && (last_index_gold == last_index_gate) && (write_index_gold == write_index_gate)
                     && (capture_even_gold == capture_even_gate) && (capture_odd_gold == capture_odd_gate)
                     && (lane0_gold == lane0_gate) && (lane1_gold == lane1_gate) && (lane2_gold == lane2_gate)
                     && (&upper_low_same) && (&upper_high_same) && (&lower_low_same) && (&lower_high_same));
            end
            default: begin
                assert ((reset_unit == {6{reset_unit[0]}}) && (advance == {8{advance[0]}}));
                assert (positions);
                assert (captures);
                assert (collect);
                assert (history_clear);
                assert (gains_late);
                assert (index_path);
                assert (store_words);
            end
        endcase
    end

endmodule
