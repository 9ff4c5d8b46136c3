// ----------------------------------------------------------------------
// noise_tb.sv   Unit testbench of the noise estimator
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module noise_tb;

    localparam MAX_CYCLES = 1 << 18;
    localparam MAX_COLUMNS = 1 << 17;
    localparam REPORTED = 10;

    reg        clk;
    reg        advance;
    reg  [9:0] above;
    reg  [9:0] centre;
    reg  [9:0] below;
    reg        left_edge;
    reg        right_edge;
    reg  [2:0] noise_shift;
    wire [4:0] index;

    mw_noise_estimator dut (
        .clk         (clk),
        .scan_en     (1'b0),
        .advance     (advance),
        .above       (above),
        .centre      (centre),
        .below       (below),
        .left_edge   (left_edge),
        .right_edge  (right_edge),
        .noise_shift (noise_shift),
        .index       (index)
    );

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Test data
    // ------------------------------------------------------------------

    // Stimulus words carry a valid bit (36) above the port values, and
    // expected words one (5) above the index, to mark the end of a file.
    reg [36:0] stimulus [0:MAX_CYCLES-1];
    reg [5:0]  expected [0:MAX_COLUMNS-1];

    string stimulus_file;
    string expected_file;
    integer columns;
    integer entry;

    initial begin
        for (entry = 0; entry < MAX_CYCLES; entry = entry + 1)
            stimulus[entry] = 37'd0;
        for (entry = 0; entry < MAX_COLUMNS; entry = entry + 1)
            expected[entry] = 6'd0;
        if (!$value$plusargs("stimulus=%s", stimulus_file))
            $fatal(1, "noise_tb: no +stimulus= file");
        if (!$value$plusargs("expected=%s", expected_file))
            $fatal(1, "noise_tb: no +expected= file");
        $readmemh(stimulus_file, stimulus);
        $readmemh(expected_file, expected);
        columns = 0;
        while (columns < MAX_COLUMNS && expected[columns][5])
            columns = columns + 1;
    end

    // ------------------------------------------------------------------
    // Drive and compare
    // ------------------------------------------------------------------

    // Inputs change on the falling edge. The index after each rising
    // edge is compared on the next falling edge.
    integer cycle;
    integer advances;
    integer column;
    integer compared;
    integer mismatches;
    integer hold_errors;
    reg [4:0] held;

    initial begin
        advances = 0;
        compared = 0;
        mismatches = 0;
        hold_errors = 0;
        {advance, left_edge, right_edge, noise_shift, above, centre, below} = 36'd0;
        @(negedge clk);
        for (cycle = 0; cycle < MAX_CYCLES && stimulus[cycle][36]; cycle = cycle + 1) begin
            {advance, left_edge, right_edge, noise_shift, above, centre, below} = stimulus[cycle][35:0];
            held = index;
            @(negedge clk);
            if (advance) begin
                advances = advances + 1;
                column = advances - dut.LATENCY;
                if (column >= 0 && column < columns) begin
                    compared = compared + 1;
                    if (index !== expected[column][4:0]) begin
                        mismatches = mismatches + 1;
                        if (mismatches <= REPORTED)
                            $display("noise_tb: column %0d index %0d, expected %0d",
                                     column, index, expected[column][4:0]);
                    end
                end
            end else if (advances >= dut.LATENCY && index !== held) begin
                hold_errors = hold_errors + 1;
                if (hold_errors <= REPORTED)
                    $display("noise_tb: cycle %0d index moved from %0d to %0d without advance",
                             cycle, held, index);
            end
        end

        $display("noise_tb: %0d columns compared in %0d cycles, %0d mismatches, %0d hold errors",
                 compared, cycle, mismatches, hold_errors);
        if (columns == 0 || compared != columns)
            $fatal(1, "noise_tb: FAIL, %0d of %0d expected columns compared", compared, columns);
        if (mismatches != 0 || hold_errors != 0)
            $fatal(1, "noise_tb: FAIL");
        $display("noise_tb: PASS");
        $finish;
    end

endmodule
