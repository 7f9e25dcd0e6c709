`default_nettype none

// Complex despread of one lane: (I + jQ)(RI + jRQ), rounded half up
module cal_despread (
    input  wire        clk,

    // sample, one cycle ahead of the reference
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,

    // reference word from the SECDED stage
    input  wire [15:0] reference_i,
    input  wire [15:0] reference_q,
    input  wire        uncorrectable,

    output wire [17:0] product_i,
    output wire [17:0] product_q,
    output reg         product_uncorrectable
);

    // radix-4 Booth digits {negative, double, single} of a 16-bit word
    function [23:0] booth_digits;
        input [15:0] value;
        reg   [16:0] extended;
        reg   [2:0]  group;
        integer k;
        begin
            extended = {value, 1'b0};
            for (k = 0; k < 8; k = k + 1) begin
                group = extended[2 * k +: 3];
                booth_digits[3 * k + 2] = group[2];
                booth_digits[3 * k + 1] = group == 3'b011 || group == 3'b100;
                booth_digits[3 * k] = group[1] ^ group[0];
            end
        end
    endfunction

    reg [23:0] digits_i;
    reg [23:0] digits_q;

    always @(posedge clk) begin
        digits_i <= booth_digits(sample_i);
        digits_q <= booth_digits(sample_q);
    end

    // uncorrectable flag, carried to the last multiplier stage
    reg uncorrectable_stage1;
    reg uncorrectable_stage2;

    always @(posedge clk) begin
        uncorrectable_stage1 <= uncorrectable;
        uncorrectable_stage2 <= uncorrectable_stage1;
        product_uncorrectable <= uncorrectable_stage2;
    end

    // re = I RI - Q RQ
    cal_product_pair #(
        .NEGATE_SECOND (1),
        .WIDTH         (18)
    ) u_real (
        .clk           (clk),
        .first_digits  (digits_i),
        .first_factor  (reference_i),
        .second_digits (digits_q),
        .second_factor (reference_q),
        .zero          (uncorrectable_stage2),
        .product       (product_i)
    );

    // im = I RQ + Q RI
    // With all four factors at -32768, im is 2^31 and rounds to +2^17, one past
    // the 18-bit range, so the imaginary part is formed on 19 bits and clamped.
    wire [18:0] wide_q;

    cal_product_pair #(
        .NEGATE_SECOND (0),
        .WIDTH         (19)
    ) u_imaginary (
        .clk           (clk),
        .first_digits  (digits_i),
        .first_factor  (reference_q),
        .second_digits (digits_q),
        .second_factor (reference_i),
        .zero          (uncorrectable_stage2),
        .product       (wide_q)
    );

    assign product_q = (wide_q[18] != wide_q[17]) ? {wide_q[18], {17{!wide_q[18]}}} : wide_q[17:0];

endmodule

`default_nettype wire
