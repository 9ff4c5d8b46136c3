// ----------------------------------------------------------------------
// store_lemma.v   Auxiliary invariant of the pass 3 store miter
// ----------------------------------------------------------------------

// Asserted together with the miter, so the engine proves it as well and
// may use it to strengthen its own invariant.
module store_lemma (
    input wire [9:0] take_column,
    input wire [2:0] take_phase,
    input wire [7:0] take_group,
    input wire [9:0] held_column,
    input wire [2:0] held_phase,
    input wire [7:0] held_group,
    input wire [9:0] residual_column,
    input wire [2:0] residual_phase,
    input wire [7:0] residual_group,
    input wire [9:0] mutant_take_column,
    input wire [2:0] mutant_take_phase,
    input wire [7:0] mutant_take_group,
    input wire [9:0] mutant_column,
    input wire [2:0] mutant_phase,
    input wire [7:0] mutant_group,
    input wire       golden_pending,
    input wire       mutant_pending,
    input wire [6:0] golden_word,
    input wire [6:0] mutant_word
);

    // column, phase and group agree in every stage
    function consistent;
        input [9:0] column;
        input [2:0] phase;
        input [7:0] group;
        begin
            consistent = (column <= 10'd975) && (phase <= 3'd4)
                      && ({2'b00, column} == {2'b00, group, 2'b00} + {4'd0, group} + {9'd0, phase});
        end
    endfunction

    wire stages_aligned = (held_column == ((take_column == 10'd0) ? 10'd975 : take_column - 10'd1))
                       && (residual_column == ((held_column == 10'd0) ? 10'd975 : held_column - 10'd1));

    // word of the column before the residual stage
    wire       row_end      = (residual_column == 10'd0) || (residual_column == 10'd975);
    wire [7:0] before_group = (residual_phase == 3'd0) ? residual_group - 8'd1 : residual_group;
    wire [6:0] before_word  = row_end ? 7'd97 : before_group[7:1];
    wire       word_end     = row_end || ((residual_phase == 3'd0) && ~residual_group[0]);

    wire holds = consistent(take_column, take_phase, take_group)
              && consistent(held_column, held_phase, held_group)
              && consistent(residual_column, residual_phase, residual_group)
              && stages_aligned
              && (mutant_take_column == take_column) && (mutant_take_phase == take_phase)
              && (mutant_take_group == take_group) && (mutant_column == residual_column)
              && (mutant_phase == residual_phase) && (mutant_group == residual_group)
              && (golden_pending == word_end)
              && (~golden_pending || (golden_word == before_word))
              && (~mutant_pending || (mutant_word == before_word))
              && (mutant_pending || (residual_column == 10'd957));

    always @* begin
        if (!$initstate) begin
            assert (holds);
        end
    end

endmodule
