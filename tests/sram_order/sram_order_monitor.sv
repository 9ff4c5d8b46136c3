// ----------------------------------------------------------------------
// sram_order_monitor.sv   SRAM access order against the schedule
// ----------------------------------------------------------------------

// Placed in each SRAM model by SRAM_ORDER_CHECK. Every word is read and
// then rewritten with the next row, so a word is never read twice or
// written twice in a row. A reset cuts that cycle short, and the reset
// tree lets stages finish the beat accepted at the first low edge, so
// the order is forgotten from that edge until s_axis_tready may rise
// again, READY_CYCLES after rst_n is sampled high. Nothing is judged
// before the first reset.
module sram_order_monitor (
    input wire       clk,
    input wire       enable,
    input wire       write,
    input wire [7:0] address
);

    localparam [1:0] NONE  = 2'd0;
    localparam [1:0] READ  = 2'd1;
    localparam [1:0] WRITE = 2'd2;
    localparam integer REPORT_LIMIT = 5;
    localparam integer READY_CYCLES = 2;

    reg [1:0] last_access [0:255];
    reg       reset_seen;
    integer   reset_left;
    string    path;
    integer   reads;
    integer   writes;
    integer   errors;
    integer   word;

    initial begin
        path = $sformatf("%m");
        reset_seen = 1'b0;
        reset_left = 0;
        reads = 0;
        writes = 0;
        errors = 0;
        for (word = 0; word < 256; word = word + 1)
            last_access[word] = NONE;
    end

    task automatic order_error(input string message);
        begin
            errors = errors + 1;
            if (errors <= REPORT_LIMIT)
                $display("SRAM ORDER FAIL %s time %0t: %s", path, $time, message);
        end
    endtask

    always @(posedge clk) begin
        if (meltwater_tb.rst_n !== 1'b1 || reset_left > 0) begin
            if (meltwater_tb.rst_n !== 1'b1)
                reset_left = READY_CYCLES + 1;
            reset_left = reset_left - 1;
            reset_seen = 1'b1;
            for (word = 0; word < 256; word = word + 1)
                last_access[word] = NONE;
        end else if (reset_seen) begin
            if (enable === 1'b1) begin
                if (write === 1'b1)
                    writes = writes + 1;
                else
                    reads = reads + 1;

                // unused words
                if (address == 8'd195 || address > 8'd244)
                    order_error($sformatf("unused word %0d accessed", address));

                if (write === 1'b1 && last_access[address] == WRITE)
                    order_error($sformatf("word %0d written twice without a read", address));
                if (write !== 1'b1 && last_access[address] == READ)
                    order_error($sformatf("word %0d read twice without a write", address));
                last_access[address] = (write === 1'b1) ? WRITE : READ;
            end else if (enable !== 1'b0) begin
                order_error("enable unknown");
            end
        end
    end

    final
        $display("SRAM ORDER %s %s: %0d reads, %0d writes, %0d errors",
                 (errors == 0 && reads > 0 && writes > 0) ? "PASS" : "FAIL", path, reads, writes, errors);

endmodule
