// ----------------------------------------------------------------------
// scan_shift_tb.sv   Scan shift through every chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam integer CHAINS      = 8;
    localparam integer MAX_LENGTH  = 4096;
    localparam integer EXTRA       = 256;

    reg         clk;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;
    wire        s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire [1:0]  m_axis_tuser;
    wire        m_axis_tlast;
    wire        m_axis_tvalid;

    meltwater dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .s_axis_tdata  (16'd0),
        .s_axis_tuser  (2'b00),
        .s_axis_tlast  (1'b0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // shift clock, 5 ns
    initial clk = 1'b0;
    always #2.5 clk = ~clk;

    // chain lengths and scan_out inversion: bit 16 inverted, bits 15:0 length
    reg [16:0] chain [0:CHAINS-1];
    reg [7:0]  history [0:MAX_LENGTH+EXTRA-1];

    integer cycle;
    integer lane;
    integer length;
    integer longest;
    integer compared;
    integer errors;
    integer seed;
    reg     expected;

    initial begin
        $readmemh("build/scan_sim/chains.hex", chain);
        longest = 0;
        for (lane = 0; lane < CHAINS; lane = lane + 1) begin
            if (chain[lane][15:0] == 0 || chain[lane][15:0] > MAX_LENGTH) begin
                $error("chain %0d has no usable length", lane);
            end
            if (chain[lane][15:0] > longest) begin
                longest = chain[lane][15:0];
            end
        end
        compared = 0;
        errors = 0;
        seed = 11;
        scan_in = 8'd0;

        // a random pattern, pushed through and compared at every scan_out
        for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
            @(negedge clk);
            for (lane = 0; lane < CHAINS; lane = lane + 1) begin
                length = chain[lane][15:0];
                if (cycle >= length) begin
                    expected = history[cycle - length][lane] ^ chain[lane][16];
                    compared = compared + 1;
                    if (scan_out[lane] !== expected) begin
                        errors = errors + 1;
                        if (errors <= 8) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", lane, cycle, scan_out[lane], expected);
                        end
                    end
                end
            end
            scan_in = $random(seed);
            history[cycle] = scan_in;
        end

        $display("scan shift: %0d bits compared over %0d chains, %0d wrong", compared, CHAINS, errors);
        if (errors == 0 && compared > 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $error("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
