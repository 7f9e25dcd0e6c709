`default_nettype none

// Non-restoring divider, one quotient bit a cycle. The 44-bit partial remainder
// is added as two 22-bit halves with the upper half computed for both carries,
// so no carry chain is longer than 22 bits.
module cal_divider #(
    parameter QUOTIENT_BITS = 15
) (
    input  wire                     clk,

    input  wire                     load,
    input  wire [43:0]              remainder_in,
    input  wire [QUOTIENT_BITS-1:0] dividend_low,
    input  wire                     step,
    input  wire [43:0]              divisor,

    output wire [QUOTIENT_BITS-1:0] quotient
);

    reg [43:0]              remainder;
    reg [QUOTIENT_BITS-1:0] bits;

    // subtract while the remainder is not negative, add back otherwise
    wire subtract = !remainder[43];
    wire [21:0] divisor_low = divisor[21:0] ^ {22{subtract}};
    wire [21:0] divisor_high = divisor[43:22] ^ {22{subtract}};

    wire [22:0] low;
    cal_prefix_adder #(
        .WIDTH (23)
    ) u_low_adder (
        .a        ({1'b0, remainder[20:0], bits[QUOTIENT_BITS-1]}),
        .b        ({1'b0, divisor_low}),
        .carry_in (subtract),
        .sum      (low)
    );

    wire [21:0] high_without_carry;
    cal_prefix_adder #(
        .WIDTH (22)
    ) u_high_adder (
        .a        (remainder[42:21]),
        .b        (divisor_high),
        .carry_in (1'b0),
        .sum      (high_without_carry)
    );

    wire [21:0] high_with_carry;
    cal_prefix_adder #(
        .WIDTH (22)
    ) u_high_carry_adder (
        .a        (remainder[42:21]),
        .b        (divisor_high),
        .carry_in (1'b1),
        .sum      (high_with_carry)
    );

    wire [43:0] remainder_next = {low[22] ? high_with_carry : high_without_carry, low[21:0]};

    always @(posedge clk) begin
        if (load) begin
            remainder <= remainder_in;
            bits <= dividend_low;
        end else if (step) begin
            remainder <= remainder_next;
            bits <= {bits[QUOTIENT_BITS-2:0], !remainder_next[43]};
        end
    end

    assign quotient = bits;

endmodule

`default_nettype wire
