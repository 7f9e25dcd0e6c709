`default_nettype none

// Sum of two 16 x 16 signed products, rounded half up and taken from bit 14
// upward. The first factors come as radix-4 Booth digits and the second factors
// as plain words. The 16 partial products and one constant row are reduced by
// six levels of carry-save adders, three in the first stage and three in the
// second, and the final add is split between the second and third stages at
// bit 14.
module cal_product_pair #(
    parameter NEGATE_SECOND = 0,
    parameter WIDTH = 18
) (
    input  wire             clk,
    input  wire [23:0]      first_digits,
    input  wire [15:0]      first_factor,
    input  wire [23:0]      second_digits,
    input  wire [15:0]      second_factor,
    input  wire             zero,
    output reg  [WIDTH-1:0] product
);

    localparam integer ROW = WIDTH + 14;

    // Booth digit k is {negative, double, single} in bits 3k+2 to 3k.
    // Negating the second product flips the sign of every digit.
    wire [23:0] digits_a = first_digits;
    wire [23:0] digits_b = NEGATE_SECOND ? second_digits ^ {8{3'b100}} : second_digits;

    function [16:0] partial;
        input [2:0]  digit;
        input [15:0] factor;
        reg   [16:0] magnitude;
        begin
            magnitude = ({17{digit[0]}} & {factor[15], factor})
                      | ({17{digit[1]}} & {factor, 1'b0});
            partial = magnitude ^ {17{digit[2]}};
        end
    endfunction

    function [ROW-1:0] carry_save_sum;
        input [ROW-1:0] a;
        input [ROW-1:0] b;
        input [ROW-1:0] c;
        begin
            carry_save_sum = a ^ b ^ c;
        end
    endfunction

    function [ROW-1:0] carry_save_carry;
        input [ROW-1:0] a;
        input [ROW-1:0] b;
        input [ROW-1:0] c;
        begin
            carry_save_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // partial product rows
    // Row k of a product is {~sign, bits 15:0} at weight 4^k, which replaces the
    // sign extension by a constant. The +1 of a negative digit goes into the
    // free low bits of the next row up.
    wire [ROW-1:0] rows [0:16];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_rows
            wire [16:0] partial_a = partial(digits_a[3*k +: 3], first_factor);
            wire [16:0] partial_b = partial(digits_b[3*k +: 3], second_factor);
            wire [ROW-1:0] body_a = {{ROW-17{1'b0}}, ~partial_a[16], partial_a[15:0]} << (2 * k);
            wire [ROW-1:0] body_b = {{ROW-17{1'b0}}, ~partial_b[16], partial_b[15:0]} << (2 * k);
            if (k == 0) begin : gen_first
                assign rows[0] = body_a;
                assign rows[1] = body_b;
            end else begin : gen_next
                assign rows[2 * k] = body_a | ({{ROW-1{1'b0}}, digits_a[3 * k - 1]} << (2 * k - 2));
                assign rows[2 * k + 1] = body_b | ({{ROW-1{1'b0}}, digits_b[3 * k - 1]} << (2 * k - 2));
            end
        end
    endgenerate

    // The constant is 2^13 for the rounding minus 2^16 * 4^k for every row,
    // modulo 2^33. The +1 of the two top digits sits in its free bits 14 and 15.
    localparam [32:0] CONSTANT = 33'h1_5556_2000;

    wire negative_a = digits_a[23];
    wire negative_b = digits_b[23];

    assign rows[16] = CONSTANT[ROW-1:0]
                    | {{ROW-16{1'b0}}, negative_a && negative_b, negative_a ^ negative_b, 14'd0};

    // first stage, 17 rows to 6
    wire [ROW-1:0] level1 [0:11];
    wire [ROW-1:0] level2 [0:7];
    wire [ROW-1:0] level3 [0:5];

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : gen_level1
            assign level1[2 * g] = carry_save_sum(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
            assign level1[2 * g + 1] = carry_save_carry(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
        end
        for (g = 0; g < 4; g = g + 1) begin : gen_level2
            assign level2[2 * g] = carry_save_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
            assign level2[2 * g + 1] = carry_save_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
        end
        for (g = 0; g < 2; g = g + 1) begin : gen_level3
            assign level3[2 * g] = carry_save_sum(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
            assign level3[2 * g + 1] = carry_save_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
        end
    endgenerate

    assign level1[10] = rows[15];
    assign level1[11] = rows[16];
    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    reg [ROW-1:0] stage1_row0;
    reg [ROW-1:0] stage1_row1;
    reg [ROW-1:0] stage1_row2;
    reg [ROW-1:0] stage1_row3;
    reg [ROW-1:0] stage1_row4;
    reg [ROW-1:0] stage1_row5;

    always @(posedge clk) begin
        stage1_row0 <= level3[0];
        stage1_row1 <= level3[1];
        stage1_row2 <= level3[2];
        stage1_row3 <= level3[3];
        stage1_row4 <= level3[4];
        stage1_row5 <= level3[5];
    end

    // second stage, 6 rows to 2, and the carry out of bits 13:0
    wire [ROW-1:0] level4_sum0 = carry_save_sum(stage1_row0, stage1_row1, stage1_row2);
    wire [ROW-1:0] level4_carry0 = carry_save_carry(stage1_row0, stage1_row1, stage1_row2);
    wire [ROW-1:0] level4_sum1 = carry_save_sum(stage1_row3, stage1_row4, stage1_row5);
    wire [ROW-1:0] level4_carry1 = carry_save_carry(stage1_row3, stage1_row4, stage1_row5);
    wire [ROW-1:0] level5_sum = carry_save_sum(level4_sum0, level4_carry0, level4_sum1);
    wire [ROW-1:0] level5_carry = carry_save_carry(level4_sum0, level4_carry0, level4_sum1);
    wire [ROW-1:0] level6_sum = carry_save_sum(level5_sum, level5_carry, level4_carry1);
    wire [ROW-1:0] level6_carry = carry_save_carry(level5_sum, level5_carry, level4_carry1);

    // The 14-bit add a + b carries out exactly when a > ~b.
    wire low_carry_out = level6_sum[13:0] > ~level6_carry[13:0];

    reg [WIDTH-1:0] high_sum;
    reg [WIDTH-1:0] high_carry;
    reg        low_carry;

    always @(posedge clk) begin
        high_sum <= level6_sum[ROW-1:14];
        high_carry <= level6_carry[ROW-1:14];
        low_carry <= low_carry_out;
    end

    // third stage, final add
    // zero arrives with the third stage.
    wire [WIDTH-1:0] total = high_sum + high_carry + {{WIDTH-1{1'b0}}, low_carry};

    always @(posedge clk) begin
        product <= zero ? {WIDTH{1'b0}} : total;
    end

endmodule

`default_nettype wire
