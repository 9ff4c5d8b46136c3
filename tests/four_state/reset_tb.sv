// ----------------------------------------------------------------------
// reset_tb.sv   Four-state check of the control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_tb;

    localparam integer RESET_CYCLES = 1;
    localparam integer QUIET_CYCLES = 200;
    localparam integer BEAT_CYCLES  = 3000;

    reg         clk;
    reg         rst_n;
    reg  [15:0] s_axis_tdata;
    reg  [1:0]  s_axis_tuser;
    reg         s_axis_tlast;
    reg         s_axis_tvalid;
    wire        s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire [1:0]  m_axis_tuser;
    wire        m_axis_tlast;
    wire        m_axis_tvalid;
    wire [7:0]  scan_out;

    meltwater dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    initial clk = 1'b0;
    always #0.4705 clk = ~clk;

    integer cycle;
    integer unknown;
    integer checked;
    integer column;
    reg     checking;

    // control outputs, sampled between edges
    always @(negedge clk) begin
        if (checking) begin
            checked = checked + 1;
            if ((^{m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axis_tready}) === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5) begin
                    $display("cycle %0d: control output unknown: tvalid %b tuser %b tlast %b tready %b",
                             cycle, m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axis_tready);
                end
            end
        end
    end

    initial begin
        unknown = 0;
        checked = 0;
        checking = 1'b0;
        rst_n = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 16'd0;
        s_axis_tuser = 2'b00;
        s_axis_tlast = 1'b0;

        // every register starts unknown; reset of the minimum length
        for (cycle = 0; cycle < RESET_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
        end
        rst_n = 1'b1;

        // the tree's registers leave reset within the ready delay
        repeat (3) @(negedge clk);
        checking = 1'b1;

        // no traffic
        for (cycle = 0; cycle < QUIET_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
        end

        // a stripe row of pixels and a read command, into unknown SRAMs
        column = 0;
        for (cycle = 0; cycle < BEAT_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            s_axis_tvalid = 1'b1;
            if (cycle == 100) begin
                s_axis_tuser = 2'b10;
                s_axis_tdata = 16'h8000;
                s_axis_tlast = 1'b0;
            end else begin
                s_axis_tuser = (column == 0) ? 2'b01 : 2'b00;
                s_axis_tdata = cycle[15:0];
                s_axis_tlast = (column == 975);
                column = (column == 975) ? 0 : column + 1;
            end
        end
        s_axis_tvalid = 1'b0;
        repeat (20) @(negedge clk);

        $display("four-state reset check: %0d cycles checked, %0d with an unknown control output", checked, unknown);
        if (unknown == 0 && checked > 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $error("FOUR-STATE FAIL");
        end
        $finish;
    end

endmodule
