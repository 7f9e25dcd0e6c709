`default_nettype none

// Carry-save accumulator of the fit products. It adds two partial products a
// cycle without carry propagation, then resolves to binary one 22-bit limb a
// cycle, optionally inverting the sum row to negate the result.
module cal_fit_accumulator #(
    parameter WIDTH = 66
) (
    input  wire             clk,

    input  wire             clear,
    input  wire             multiply,
    input  wire [WIDTH-1:0] partial1,
    input  wire [WIDTH-1:0] partial2,
    input  wire             plus_one,

    input  wire             resolve,
    input  wire             resolve_first,
    input  wire             resolve_invert,

    output wire [WIDTH-1:0] total
);

    localparam LIMB = 22;

    reg [WIDTH-1:0] sum_row;
    reg [WIDTH-1:0] carry_row;
    reg             limb_carry;

    // two levels of full adders; the free carry bit takes the +1 of a negated product
    wire [WIDTH-1:0] first_sum = sum_row ^ carry_row ^ partial1;
    wire [WIDTH-2:0] first_majority = (sum_row[WIDTH-2:0] & carry_row[WIDTH-2:0])
                                    | (sum_row[WIDTH-2:0] & partial1[WIDTH-2:0])
                                    | (carry_row[WIDTH-2:0] & partial1[WIDTH-2:0]);
    wire [WIDTH-1:0] first_carry = {first_majority, 1'b0};

    wire [WIDTH-1:0] second_sum = first_sum ^ first_carry ^ partial2;
    wire [WIDTH-2:0] second_majority = (first_sum[WIDTH-2:0] & first_carry[WIDTH-2:0])
                                     | (first_sum[WIDTH-2:0] & partial2[WIDTH-2:0])
                                     | (first_carry[WIDTH-2:0] & partial2[WIDTH-2:0]);
    wire [WIDTH-1:0] second_carry = {second_majority, plus_one};

    // limb adder
    wire [LIMB:0] limb;
    cal_prefix_adder #(
        .WIDTH (LIMB + 1)
    ) u_limb_adder (
        .a        ({1'b0, sum_row[LIMB-1:0] ^ {LIMB{resolve_invert}}}),
        .b        ({1'b0, carry_row[LIMB-1:0]}),
        .carry_in (resolve_first ? resolve_invert : limb_carry),
        .sum      (limb)
    );

    always @(posedge clk) begin
        if (clear) begin
            sum_row <= {WIDTH{1'b0}};
            carry_row <= {WIDTH{1'b0}};
        end else if (multiply) begin
            sum_row <= second_sum;
            carry_row <= second_carry;
        end else if (resolve) begin
            sum_row <= {limb[LIMB-1:0], sum_row[WIDTH-1:LIMB]};
            carry_row <= {{LIMB{1'b0}}, carry_row[WIDTH-1:LIMB]};
            limb_carry <= limb[LIMB];
        end
    end

    assign total = sum_row;

endmodule

`default_nettype wire
