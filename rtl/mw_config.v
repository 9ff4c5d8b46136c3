// ----------------------------------------------------------------------
// mw_config.v   Configuration decoder, shadow, snapshot and status
// ----------------------------------------------------------------------

module mw_config #(
    parameter PASSES = 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire                 command_valid,
    input  wire [15:0]          command,
    input  wire                 frame_begin,
    input  wire                 snapshot_copy,
    input  wire [4:0]           framing_errors,
    output wire [11:0]          shadow_height,
    output wire [3:0]           shadow_stripes,
    output reg  [35:0]          snapshot_htaps,
    output reg  [35:0]          snapshot_vtaps,
    output reg  [2:0]           snapshot_shift,
    output reg  [256*PASSES-1:0] snapshot_gains,
    output wire                 status_valid,
    output wire [63:0]          status_word
);

    // command opcodes
    localparam [1:0] OP_POINTER = 2'd0;
    localparam [1:0] OP_WRITE   = 2'd1;
    localparam [1:0] OP_READ    = 2'd2;

    // register map
    localparam [8:0] ADDR_HTAP   = 9'h000;
    localparam [8:0] ADDR_VTAP   = 9'h004;
    localparam [8:0] ADDR_SHIFT  = 9'h008;
    localparam [8:0] ADDR_HEIGHT = 9'h009;
    localparam [8:0] ADDR_STRIPE = 9'h00A;
    localparam [8:0] ADDR_FLAGS  = 9'h00B;
    localparam [8:0] ADDR_FRAMES = 9'h00C;
    localparam [8:0] ADDR_GAIN   = 9'h100;

    // reset values
    localparam [35:0]  DEFAULT_TAPS   = {9'h1F0, 9'h090, 9'h090, 9'h1F0};
    localparam [2:0]   DEFAULT_SHIFT  = 3'd2;
    localparam [11:0]  DEFAULT_HEIGHT = 12'd2160;
    localparam [3:0]   DEFAULT_STRIPE = 4'd4;
    localparam [7:0]   DEFAULT_GAIN   = 8'd128;

    localparam GAIN_WORDS = 32 * PASSES;

    reg [8:0]  pointer;
    reg [35:0] htaps;
    reg [35:0] vtaps;
    reg [2:0]  noise_shift;
    reg [11:0] height;
    reg [3:0]  stripes;
    reg [8*GAIN_WORDS-1:0] gains;
    reg [5:0]  flags;
    reg [15:0] frames;

    wire [1:0]  op    = command[15:14];
    wire [11:0] value = command[11:0];
    wire write_command = command_valid & (op == OP_WRITE);

    // address decode
    wire hit_htap   = (pointer[8:2] == ADDR_HTAP[8:2]);
    wire hit_vtap   = (pointer[8:2] == ADDR_VTAP[8:2]);
    wire hit_shift  = (pointer == ADDR_SHIFT);
    wire hit_height = (pointer == ADDR_HEIGHT);
    wire hit_stripe = (pointer == ADDR_STRIPE);
    wire hit_flags  = (pointer == ADDR_FLAGS);
    wire hit_frames = (pointer == ADDR_FRAMES);
    wire [8:0] gain_offset = pointer - ADDR_GAIN;
    wire hit_gain   = (pointer >= ADDR_GAIN) & (gain_offset < GAIN_WORDS);

    wire height_legal = (value >= PASSES + 3);
    wire stripe_legal = (value[3:0] != 4'd0);
    wire mapped = hit_htap | hit_vtap | hit_shift | hit_height | hit_stripe | hit_flags | hit_gain;
    wire refused = command_valid & ((op == 2'd3)
                 | (write_command & ~mapped)
                 | (write_command & hit_height & ~height_legal)
                 | (write_command & hit_stripe & ~stripe_legal));

    assign shadow_height  = height;
    assign shadow_stripes = stripes;

    // pointer
    wire pointer_clk;

    mw_clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    ((command_valid & ((op == OP_POINTER) | (op == OP_WRITE))) | reset),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
    );

    always @(posedge pointer_clk) begin
        if (reset) begin
            pointer <= 9'd0;
        end else if (op == OP_POINTER) begin
            pointer <= command[8:0];
        end else begin
            pointer <= pointer + 9'd1;
        end
    end

    // shadow registers, a clock gate for each word
    localparam SHADOW_WORDS = 11;

    wire [SHADOW_WORDS-1:0] shadow_write;
    wire [SHADOW_WORDS-1:0] shadow_clk;

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_tap_write
            assign shadow_write[word]     = hit_htap & (pointer[1:0] == word);
            assign shadow_write[4 + word] = hit_vtap & (pointer[1:0] == word);
        end
    endgenerate

    assign shadow_write[8]  = hit_shift;
    assign shadow_write[9]  = hit_height & height_legal;
    assign shadow_write[10] = hit_stripe & stripe_legal;

    generate
        for (word = 0; word < SHADOW_WORDS; word = word + 1) begin : g_shadow_gate
            mw_clock_gate u_gate (
                .clk       (clk),
                .enable    ((write_command & shadow_write[word]) | reset),
                .scan_en   (scan_en),
                .gated_clk (shadow_clk[word])
            );
        end
    endgenerate

    generate
        for (word = 0; word < 4; word = word + 1) begin : g_tap
            always @(posedge shadow_clk[word]) begin
                htaps[9*word +: 9] <= reset ? DEFAULT_TAPS[9*word +: 9] : value[8:0];
            end

            always @(posedge shadow_clk[4 + word]) begin
                vtaps[9*word +: 9] <= reset ? DEFAULT_TAPS[9*word +: 9] : value[8:0];
            end
        end
    endgenerate

    always @(posedge shadow_clk[8]) begin
        noise_shift <= reset ? DEFAULT_SHIFT : value[2:0];
    end

    always @(posedge shadow_clk[9]) begin
        height <= reset ? DEFAULT_HEIGHT : value;
    end

    always @(posedge shadow_clk[10]) begin
        stripes <= reset ? DEFAULT_STRIPE : value[3:0];
    end

    // gain words
    wire [GAIN_WORDS-1:0] gain_clk;

    generate
        for (word = 0; word < GAIN_WORDS; word = word + 1) begin : g_gain
            mw_clock_gate u_gate (
                .clk       (clk),
                .enable    ((write_command & hit_gain & (gain_offset == word)) | reset),
                .scan_en   (scan_en),
                .gated_clk (gain_clk[word])
            );

            always @(posedge gain_clk[word]) begin
                gains[8*word +: 8] <= reset ? DEFAULT_GAIN : value[7:0];
            end
        end
    endgenerate

    // snapshot, copied at each start of frame
    wire snapshot_enable = snapshot_copy | reset;
    wire htaps_clk;
    wire vtaps_clk;

    mw_clock_gate u_htaps_gate (
        .clk       (clk),
        .enable    (snapshot_enable),
        .scan_en   (scan_en),
        .gated_clk (htaps_clk)
    );

    mw_clock_gate u_vtaps_gate (
        .clk       (clk),
        .enable    (snapshot_enable),
        .scan_en   (scan_en),
        .gated_clk (vtaps_clk)
    );

    always @(posedge htaps_clk) begin
        if (reset) begin
            snapshot_htaps <= DEFAULT_TAPS;
            snapshot_shift <= DEFAULT_SHIFT;
        end else begin
            snapshot_htaps <= htaps;
            snapshot_shift <= noise_shift;
        end
    end

    always @(posedge vtaps_clk) begin
        snapshot_vtaps <= reset ? DEFAULT_TAPS : vtaps;
    end

    genvar bank;
    generate
        for (bank = 0; bank < GAIN_WORDS / 8; bank = bank + 1) begin : g_gain_bank
            wire bank_clk;

            mw_clock_gate u_gate (
                .clk       (clk),
                .enable    (snapshot_enable),
                .scan_en   (scan_en),
                .gated_clk (bank_clk)
            );

            always @(posedge bank_clk) begin
                if (reset) begin
                    snapshot_gains[64*bank +: 64] <= {8{DEFAULT_GAIN}};
                end else begin
                    snapshot_gains[64*bank +: 64] <= gains[64*bank +: 64];
                end
            end
        end
    endgenerate

    // sticky flags and frame count
    always @(posedge clk) begin
        if (reset) begin
            flags <= 6'd0;
        end else if (write_command & hit_flags) begin
            flags <= flags & ~value[5:0];
        end else begin
            flags <= flags | {refused, framing_errors};
        end
    end

    wire frames_clk;

    mw_clock_gate u_frames_gate (
        .clk       (clk),
        .enable    (frame_begin | reset),
        .scan_en   (scan_en),
        .gated_clk (frames_clk)
    );

    always @(posedge frames_clk) begin
        frames <= reset ? 16'd0 : frames + 16'd1;
    end

    // status read
    function [8:0] pick_tap;
        input [35:0] taps;
        input [1:0]  slot;
        begin
            case (slot)
                2'd0:    pick_tap = taps[8:0];
                2'd1:    pick_tap = taps[17:9];
                2'd2:    pick_tap = taps[26:18];
                default: pick_tap = taps[35:27];
            endcase
        end
    endfunction

    reg [11:0] read_value;

    integer read_entry;

    always @(*) begin
        read_value = 12'd0;
        if (hit_htap) begin
            read_value = {3'd0, pick_tap(htaps, pointer[1:0])};
        end
        if (hit_vtap) begin
            read_value = {3'd0, pick_tap(vtaps, pointer[1:0])};
        end
        if (hit_shift) begin
            read_value = {9'd0, noise_shift};
        end
        if (hit_height) begin
            read_value = height;
        end
        if (hit_stripe) begin
            read_value = {8'd0, stripes};
        end
        if (hit_flags) begin
            read_value = {6'd0, flags};
        end
        if (hit_frames) begin
            read_value = frames[11:0];
        end
        for (read_entry = 0; read_entry < GAIN_WORDS; read_entry = read_entry + 1) begin
            if (hit_gain & (gain_offset == read_entry)) begin
                read_value = {4'd0, gains[8*read_entry +: 8]};
            end
        end
    end

    assign status_valid = command_valid & (op == OP_READ);
    assign status_word  = {frames, 10'd0, flags, 7'd0, pointer, 4'd0, read_value};

endmodule
