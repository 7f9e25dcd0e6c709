`default_nettype none

// Two-flop synchronizer
module cal_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        stage1 <= in;
        stage2 <= stage1;
    end

    assign out = stage2;

endmodule

`default_nettype wire
