// ----------------------------------------------------------------------
// test_enable_tb.sv   Scan enable opening the configuration clock gates
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module test_enable_tb;

    localparam [11:0] PATTERN      = 12'hA5B;
    localparam integer WORDS       = 108;
    localparam integer STATUS_MAX  = 2 * WORDS + 2;
    localparam integer READY_LIMIT = 20;

    localparam [1:0] OP_POINTER = 2'd0;
    localparam [1:0] OP_READ    = 2'd2;

    reg         clk;
    reg         rst_n;
    reg         scan_en;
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
        .scan_en       (scan_en),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    initial clk = 1'b0;
    always #0.4705 clk = ~clk;

    // ==================================================================
    // Register words
    // ==================================================================

    // words 0 to 7 are h0 to h3 and v0 to v3, then noise shift, height,
    // stripes and frame count, then the 96 gain words
    function [8:0] address;
        input integer word;
        begin
            if (word < 11) begin
                address = word;
            end else if (word == 11) begin
                address = 9'h00C;
            end else begin
                address = 9'h100 + word - 12;
            end
        end
    endfunction

    function string name;
        input integer word;
        begin
            if (word < 4) begin
                name = $sformatf("htap %0d", word);
            end else if (word < 8) begin
                name = $sformatf("vtap %0d", word - 4);
            end else if (word == 8) begin
                name = "noise shift";
            end else if (word == 9) begin
                name = "height";
            end else if (word == 10) begin
                name = "stripes";
            end else if (word == 11) begin
                name = "frame count";
            end else begin
                name = $sformatf("gain %0d", word - 12);
            end
        end
    endfunction

    function [11:0] reset_value;
        input integer word;
        begin
            if (word < 8) begin
                reset_value = (word % 4 == 0 || word % 4 == 3) ? 12'h1F0 : 12'h090;
            end else if (word == 8) begin
                reset_value = 12'd2;
            end else if (word == 9) begin
                reset_value = 12'd2160;
            end else if (word == 10) begin
                reset_value = 12'd4;
            end else if (word == 11) begin
                reset_value = 12'd0;
            end else begin
                reset_value = 12'd128;
            end
        end
    endfunction

    // An open gate without a decoded write and with reset low loads the
    // value field of the held command, cut to the register's width. The
    // frame count has no value path and counts one frame instead.
    function [11:0] predicted;
        input integer     word;
        input [11:0]      value;
        begin
            if (word < 8) begin
                predicted = {3'd0, value[8:0]};
            end else if (word == 8) begin
                predicted = {9'd0, value[2:0]};
            end else if (word == 9) begin
                predicted = value;
            end else if (word == 10) begin
                predicted = {8'd0, value[3:0]};
            end else if (word == 11) begin
                predicted = reset_value(word) + 12'd1;
            end else begin
                predicted = {4'd0, value[7:0]};
            end
        end
    endfunction

    // ==================================================================
    // Status beat capture
    // ==================================================================

    reg [63:0] status [0:STATUS_MAX-1];
    integer    status_count;
    integer    stray_beats;

    always @(negedge clk) begin
        if (rst_n && m_axis_tvalid === 1'b1) begin
            if (m_axis_tuser === 2'b10 && m_axis_tlast === 1'b1 && status_count < STATUS_MAX) begin
                status[status_count] = m_axis_tdata;
                status_count = status_count + 1;
            end else begin
                stray_beats = stray_beats + 1;
                if (stray_beats <= 5) begin
                    $display("stray beat: tuser %b tlast %b tdata %h", m_axis_tuser, m_axis_tlast, m_axis_tdata);
                end
            end
        end
    end

    // ==================================================================
    // Stimulus
    // ==================================================================

    task send_command;
        input [1:0]  op;
        input [11:0] value;
        begin
            @(negedge clk);
            s_axis_tvalid = 1'b1;
            s_axis_tuser = 2'b10;
            s_axis_tlast = 1'b0;
            s_axis_tdata = {op, 2'b00, value};
        end
    endtask

    task read_word;
        input integer word;
        begin
            send_command(OP_POINTER, {3'd0, address(word)});
            send_command(OP_READ, 12'd0);
        end
    endtask

    task idle;
        input integer cycles;
        begin
            @(negedge clk);
            s_axis_tvalid = 1'b0;
            s_axis_tdata = 16'd0;
            s_axis_tuser = 2'b00;
            repeat (cycles - 1) @(negedge clk);
        end
    endtask

    // ==================================================================
    // Checks
    // ==================================================================

    integer errors;

    task check_beat;
        input integer    index;
        input [8:0]      pointer;
        input [11:0]     value;
        input [15:0]     frames;
        input string     what;
        reg   [63:0]     beat;
        begin
            beat = status[index];
            if (beat[11:0] !== value || beat[24:16] !== pointer || beat[37:32] !== 6'd0
                    || beat[63:48] !== frames) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("%s (0x%03h): read value 0x%03h pointer 0x%03h flags 0x%02h frames %0d, predicted value 0x%03h pointer 0x%03h flags 0x00 frames %0d",
                             what, pointer, beat[11:0], beat[24:16], beat[37:32], beat[63:48],
                             value, pointer, frames);
                end
            end
        end
    endtask

    reg     [15:0] held;
    reg     [8:0]  held_pointer;
    reg     [8:0]  pointer_after;
    integer        word;
    integer        wait_cycles;
    integer        changed;

    initial begin
        errors = 0;
        changed = 0;
        status_count = 0;
        stray_beats = 0;
        scan_en = 1'b0;
        rst_n = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 16'd0;
        s_axis_tuser = 2'b00;
        s_axis_tlast = 1'b0;

        // reset
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        wait_cycles = 0;
        while (s_axis_tready !== 1'b1 && wait_cycles < READY_LIMIT) begin
            @(negedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (s_axis_tready !== 1'b1) begin
            $display("s_axis_tready still low %0d cycles after reset", READY_LIMIT);
            $error("TEST-ENABLE FAIL");
            $finish;
        end

        // every word at its reset value
        for (word = 0; word < WORDS; word = word + 1) begin
            read_word(word);
        end

        // a read whose value field holds the pattern stays in the beat register
        held_pointer = address(WORDS - 1);
        held = {OP_READ, 2'b00, PATTERN};
        send_command(held[15:14], held[11:0]);
        idle(2);

        // one edge with scan_en high while no command is valid
        scan_en = 1'b1;
        @(negedge clk);
        scan_en = 1'b0;
        idle(2);

        // The pointer gate opened as well, with a read held, so the pointer
        // moved on by one without a command.
        pointer_after = (held[15:14] == OP_POINTER) ? held[8:0] : held_pointer + 9'd1;
        send_command(OP_READ, 12'd0);

        // every word read back
        for (word = 0; word < WORDS; word = word + 1) begin
            read_word(word);
        end
        idle(8);

        // beat order: reset pass, the held read, the pointer read, readback
        if (status_count != STATUS_MAX) begin
            errors = errors + 1;
            $display("%0d status beats, %0d expected", status_count, STATUS_MAX);
        end else begin
            for (word = 0; word < WORDS; word = word + 1) begin
                check_beat(word, address(word), reset_value(word), 16'd0, {name(word), " after reset"});
            end
            check_beat(WORDS, held_pointer, reset_value(WORDS - 1), 16'd0, "held read");
            check_beat(WORDS + 1, pointer_after, 12'd0, 16'd1, "pointer");
            for (word = 0; word < WORDS; word = word + 1) begin
                check_beat(WORDS + 2 + word, address(word), predicted(word, PATTERN), 16'd1, name(word));
                if (status[WORDS + 2 + word][11:0] !== reset_value(word)) begin
                    changed = changed + 1;
                end
            end
        end
        if (stray_beats != 0) begin
            errors = errors + 1;
            $display("%0d beats on m_axis that are not status beats", stray_beats);
        end

        $display("test enable check: pattern 0x%03h, %0d words read back, %0d changed by scan_en, %0d errors",
                 PATTERN, WORDS, changed, errors);
        if (errors == 0 && changed > 0) begin
            $display("TEST-ENABLE PASS");
        end else begin
            $error("TEST-ENABLE FAIL");
        end
        $finish;
    end

endmodule
