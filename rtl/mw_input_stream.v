// ----------------------------------------------------------------------
// mw_input_stream.v   West input stream register and beat decode
// ----------------------------------------------------------------------

module mw_input_stream #(
    parameter COPIES = 8
) (
    input  wire              clk,
    input  wire              reset,
    input  wire              ready_next,
    input  wire [15:0]       s_axis_tdata,
    input  wire [1:0]        s_axis_tuser,
    input  wire              s_axis_tlast,
    input  wire              s_axis_tvalid,
    output reg               s_axis_tready,
    output reg  [COPIES-1:0] advance,
    output reg               command_valid,
    output reg  [1:0]        kind,
    output reg               last,
    output reg  [15:0]       data,
    output wire [9:0]        sample
);

    localparam [1:0] CONFIG = 2'b10;
    localparam [1:0] FLUSH  = 2'b11;

    wire accept = s_axis_tvalid & s_axis_tready;

    // ready follows the reset tree
    always @(posedge clk) begin
        s_axis_tready <= ready_next;
    end

    // one copy of the advance enable for each group of loads
    always @(posedge clk) begin
        if (reset) begin
            advance <= {COPIES{1'b0}};
            command_valid <= 1'b0;
        end else begin
            advance <= {COPIES{accept & (s_axis_tuser != CONFIG)}};
            command_valid <= accept & (s_axis_tuser == CONFIG);
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            kind <= s_axis_tuser;
            last <= s_axis_tlast;
            data <= s_axis_tdata;
        end
    end

    assign sample = (kind == FLUSH) ? 10'd0 : data[9:0];

endmodule
