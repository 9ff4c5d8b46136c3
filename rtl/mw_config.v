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
    reg [8:0]  htap [0:3];
    reg [8:0]  vtap [0:3];
    reg [2:0]  noise_shift;
    reg [11:0] height;
    reg [3:0]  stripes;
    reg [7:0]  gains [0:GAIN_WORDS-1];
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
    always @(posedge clk) begin
        if (reset) begin
            pointer <= 9'd0;
        end else if (command_valid & (op == OP_POINTER)) begin
            pointer <= command[8:0];
        end else if (write_command) begin
            pointer <= pointer + 9'd1;
        end
    end

    // shadow registers
    integer tap;

    always @(posedge clk) begin
        if (reset) begin
            for (tap = 0; tap < 4; tap = tap + 1) begin
                htap[tap] <= DEFAULT_TAPS[9*tap +: 9];
                vtap[tap] <= DEFAULT_TAPS[9*tap +: 9];
            end
            noise_shift <= DEFAULT_SHIFT;
            height <= DEFAULT_HEIGHT;
            stripes <= DEFAULT_STRIPE;
        end else if (write_command) begin
            if (hit_htap) begin
                htap[pointer[1:0]] <= value[8:0];
            end
            if (hit_vtap) begin
                vtap[pointer[1:0]] <= value[8:0];
            end
            if (hit_shift) begin
                noise_shift <= value[2:0];
            end
            if (hit_height & height_legal) begin
                height <= value;
            end
            if (hit_stripe & stripe_legal) begin
                stripes <= value[3:0];
            end
        end
    end

    wire [35:0] htaps = {htap[3], htap[2], htap[1], htap[0]};
    wire [35:0] vtaps = {vtap[3], vtap[2], vtap[1], vtap[0]};

    integer entry;

    always @(posedge clk) begin
        if (reset) begin
            for (entry = 0; entry < GAIN_WORDS; entry = entry + 1) begin
                gains[entry] <= DEFAULT_GAIN;
            end
        end else if (write_command & hit_gain) begin
            gains[gain_offset] <= value[7:0];
        end
    end

    // snapshot, copied at each start of frame, behind clock gates
    wire snapshot_enable = snapshot_copy | reset;
    wire taps_clk;

    mw_clock_gate u_taps_gate (
        .clk       (clk),
        .enable    (snapshot_enable),
        .scan_en   (scan_en),
        .gated_clk (taps_clk)
    );

    always @(posedge taps_clk) begin
        if (reset) begin
            snapshot_htaps <= DEFAULT_TAPS;
            snapshot_vtaps <= DEFAULT_TAPS;
            snapshot_shift <= DEFAULT_SHIFT;
        end else begin
            snapshot_htaps <= htaps;
            snapshot_vtaps <= vtaps;
            snapshot_shift <= noise_shift;
        end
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
                    snapshot_gains[64*bank +: 64] <= {gains[8*bank+7], gains[8*bank+6], gains[8*bank+5], gains[8*bank+4],
                                                      gains[8*bank+3], gains[8*bank+2], gains[8*bank+1], gains[8*bank]};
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

    always @(posedge clk) begin
        if (reset) begin
            frames <= 16'd0;
        end else if (frame_begin) begin
            frames <= frames + 16'd1;
        end
    end

    // status read
    reg [11:0] read_value;

    integer read_entry;

    always @(*) begin
        read_value = 12'd0;
        if (hit_htap) begin
            read_value = {3'd0, htap[pointer[1:0]]};
        end
        if (hit_vtap) begin
            read_value = {3'd0, vtap[pointer[1:0]]};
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
                read_value = {4'd0, gains[read_entry]};
            end
        end
    end

    assign status_valid = command_valid & (op == OP_READ);
    assign status_word  = {frames, 10'd0, flags, 7'd0, pointer, 4'd0, read_value};

endmodule
