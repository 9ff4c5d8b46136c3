// ----------------------------------------------------------------------
// reset_output_tb.sv   No beat due at a reset leaves after it
// ----------------------------------------------------------------------
//
// A frame runs with a position beat accepted in every cycle, so that every
// output slot carries a quad. Each trial presents a read command in cycle
// a - READ_LEAD (its status beat is due in cycle a - READ_LEAD + 2) and
// holds rst_n low for RESET_EDGES edges from edge a, the first edge that
// samples it low. Edge b = a + RESET_EDGES is the first that samples it
// high again. The trial fails when m_axis_tvalid is high in any cycle from
// a until the first beat accepted after the reset, or when no beat was
// presented in cycle a - 1 (the stream was not running). Cycle n begins at
// rising edge n.

`timescale 1ns / 1ps

module reset_output_tb;

    localparam integer LEAD_BEATS  = 6000;
    localparam integer QUIET_EDGES = 12;
    localparam [1:0]   PIXEL       = 2'b00;
    localparam [1:0]   START       = 2'b01;
    localparam [1:0]   CONFIG      = 2'b10;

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

    integer edge_count;
    integer errors;
    integer trials;
    integer column;

    always @(posedge clk) edge_count = edge_count + 1;

    // Inputs change at the falling edge, so each is sampled at the next
    // rising edge; outputs are read at the falling edge, in their cycle.
    task automatic wait_ready;
        begin
            while (s_axis_tready !== 1'b1) @(negedge clk);
        end
    endtask

    // One trial: a fresh frame, then the read and the reset.
    task automatic trial(input integer reset_edges, input integer read_lead);
        integer a;
        integer k;
        integer high_at;
        reg     live;
        reg     status;
        begin
            // a new frame from column 0 with a start-of-frame beat
            @(negedge clk);
            wait_ready();
            column = 0;
            s_axis_tvalid = 1'b1;
            s_axis_tuser  = START;
            s_axis_tdata  = 16'd0;
            s_axis_tlast  = 1'b0;
            column = 1;
            for (k = 0; k < LEAD_BEATS; k = k + 1) begin
                @(negedge clk);
                s_axis_tuser = PIXEL;
                s_axis_tdata = {6'd0, 10'(column * 7 + 100)};
                s_axis_tlast = (column == 975);
                column = (column == 975) ? 0 : column + 1;
            end

            // Cycles a - read_lead to a - 1, driven at the falling edges
            // ahead of edges a - read_lead + 1 to a: the read command
            // first, then pixels; rst_n low from the cycle ahead of edge a.
            for (k = read_lead; k >= 1; k = k - 1) begin
                @(negedge clk);
                if (k == read_lead) begin
                    s_axis_tuser = CONFIG;
                    s_axis_tdata = 16'h800B;
                    s_axis_tlast = 1'b0;
                end else begin
                    s_axis_tuser = PIXEL;
                    s_axis_tdata = {6'd0, 10'(column * 7 + 100)};
                    s_axis_tlast = (column == 975);
                    column = (column == 975) ? 0 : column + 1;
                end
                if (k == 1) begin
                    live = (m_axis_tvalid === 1'b1);
                    rst_n = 1'b0;
                end
            end
            a = edge_count + 1;

            // rst_n is sampled low at edges a to a + reset_edges - 1; the
            // stream stays valid, and nothing is accepted until ready rises.
            high_at = -1;
            for (k = 0; k < reset_edges + QUIET_EDGES; k = k + 1) begin
                @(negedge clk);
                if (k == reset_edges - 1)
                    rst_n = 1'b1;
                if (m_axis_tvalid !== 1'b0 && high_at < 0) begin
                    high_at = edge_count - a;
                    status = m_axis_tuser[1];
                end
                s_axis_tvalid = 1'b0;
            end

            if (!live) begin
                errors = errors + 1;
                $display("reset of %0d edges, read in cycle a - %0d: no beat in cycle a - 1, the stream was not running",
                         reset_edges, read_lead);
            end
            if (high_at >= 0) begin
                errors = errors + 1;
                $display("reset of %0d edges, read in cycle a - %0d: m_axis_tvalid high in cycle a + %0d (%s)",
                         reset_edges, read_lead, high_at, status ? "status beat" : "quad");
            end else begin
                $display("reset of %0d edges, read in cycle a - %0d: m_axis_tvalid low from cycle a to a + %0d",
                         reset_edges, read_lead, reset_edges + QUIET_EDGES - 1);
            end
            trials = trials + 1;
        end
    endtask

    integer edges;
    integer lead;

    initial begin
        edge_count = 0;
        errors = 0;
        trials = 0;
        column = 0;
        rst_n = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 16'd0;
        s_axis_tuser = PIXEL;
        s_axis_tlast = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (edges = 1; edges <= 3; edges = edges + 1) begin
            for (lead = 1; lead <= 3; lead = lead + 1) begin
                trial(edges, lead);
            end
        end

        $display("reset output check: %0d trials, %0d failed", trials, errors);
        if (errors == 0 && trials == 9) begin
            $display("RESET-OUTPUT PASS");
        end else begin
            $error("RESET-OUTPUT FAIL");
        end
        $finish;
    end

endmodule
