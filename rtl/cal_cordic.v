`default_nettype none

// Vectoring rotator of sixteen iterations, one per pipeline stage. Each stage
// turns the vector towards the x axis by atan(2^-i), adding or subtracting the
// angle into z by the sign of y, so x ends as the magnitude (gain included) and
// z as the phase. The record's chain, element, subband and flags ride along,
// and stage 12 is brought out so the fit words can be read ahead of the result.
module cal_cordic (
    input  wire        clk,
    input  wire        reset,
    input  wire        drop,

    input  wire        in_valid,
    input  wire [25:0] in_x,
    input  wire [25:0] in_y,
    input  wire [15:0] in_z,
    input  wire [1:0]  in_chain,
    input  wire [2:0]  in_subband,
    input  wire [4:0]  in_element,
    input  wire        in_saturated,
    input  wire        in_uncorrectable,

    output wire        ahead_valid,
    output wire [1:0]  ahead_chain,
    output wire [4:0]  ahead_element,

    output wire        out_valid,
    output wire [15:0] out_phase,
    output wire [24:0] out_magnitude,
    output wire [1:0]  out_chain,
    output wire [2:0]  out_subband,
    output wire [4:0]  out_element,
    output wire        out_saturated,
    output wire        out_uncorrectable,

    output wire        busy
);

    localparam STAGES = 16;
    localparam AHEAD = 12;

    // atan(2^-i) in 2^-16 turn
    function [15:0] angle;
        input integer iteration;
        begin
            case (iteration)
                0: angle = 16'd8192;
                1: angle = 16'd4836;
                2: angle = 16'd2555;
                3: angle = 16'd1297;
                4: angle = 16'd651;
                5: angle = 16'd326;
                6: angle = 16'd163;
                7: angle = 16'd81;
                8: angle = 16'd41;
                9: angle = 16'd20;
                10: angle = 16'd10;
                11: angle = 16'd5;
                12: angle = 16'd3;
                13: angle = 16'd1;
                14: angle = 16'd1;
                default: angle = 16'd0;
            endcase
        end
    endfunction

    // stage outputs, index 0 is the sum record
    wire [25:0] x_stage [0:STAGES];
    wire [25:0] y_stage [0:STAGES-1];
    wire [15:0] z_stage [0:STAGES];
    wire        valid_stage [0:STAGES];
    wire [1:0]  chain_stage [0:STAGES];
    wire [2:0]  subband_stage [0:STAGES];
    wire [4:0]  element_stage [0:STAGES];
    wire        saturated_stage [0:STAGES];
    wire        uncorrectable_stage [0:STAGES];

    assign x_stage[0] = in_x;
    assign y_stage[0] = in_y;
    assign z_stage[0] = in_z;
    assign valid_stage[0] = in_valid;
    assign chain_stage[0] = in_chain;
    assign subband_stage[0] = in_subband;
    assign element_stage[0] = in_element;
    assign saturated_stage[0] = in_saturated;
    assign uncorrectable_stage[0] = in_uncorrectable;

    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : stage
            wire [25:0] x = x_stage[i];
            wire [25:0] y = y_stage[i];
            wire [15:0] z = z_stage[i];

            // rotate clockwise while y is not negative
            wire clockwise = !y[25];
            wire [25:0] y_shifted = $signed(y) >>> i;

            wire [25:0] x_next;
            cal_prefix_adder #(
                .WIDTH (26)
            ) u_x_adder (
                .a         (x),
                .b         (y_shifted ^ {26{!clockwise}}),
                .carry_in  (!clockwise),
                .sum       (x_next)
            );

            wire [15:0] z_next;
            cal_prefix_adder #(
                .WIDTH (16)
            ) u_z_adder (
                .a        (z),
                .b        (angle(i) ^ {16{!clockwise}}),
                .carry_in (!clockwise),
                .sum      (z_next)
            );

            reg [25:0] x_reg;
            reg [15:0] z_reg;
            reg        valid_reg;
            reg [1:0]  chain_reg;
            reg [2:0]  subband_reg;
            reg [4:0]  element_reg;
            reg        saturated_reg;
            reg        uncorrectable_reg;

            always @(posedge clk) begin
                x_reg <= x_next;
                z_reg <= z_next;
                chain_reg <= chain_stage[i];
                subband_reg <= subband_stage[i];
                element_reg <= element_stage[i];
                saturated_reg <= saturated_stage[i];
                uncorrectable_reg <= uncorrectable_stage[i];
            end

            always @(posedge clk) begin
                if (reset || drop) begin
                    valid_reg <= 1'b0;
                end else begin
                    valid_reg <= valid_stage[i];
                end
            end

            assign x_stage[i+1] = x_reg;
            assign z_stage[i+1] = z_reg;
            assign valid_stage[i+1] = valid_reg;
            assign chain_stage[i+1] = chain_reg;
            assign subband_stage[i+1] = subband_reg;
            assign element_stage[i+1] = element_reg;
            assign saturated_stage[i+1] = saturated_reg;
            assign uncorrectable_stage[i+1] = uncorrectable_reg;

            // the last iteration only needs x and z
            if (i < STAGES - 1) begin : rotate_y
                wire [25:0] x_shifted = $signed(x) >>> i;
                wire [25:0] y_next;
                cal_prefix_adder #(
                    .WIDTH (26)
                ) u_y_adder (
                    .a         (y),
                    .b         (x_shifted ^ {26{clockwise}}),
                    .carry_in  (clockwise),
                    .sum       (y_next)
                );

                reg [25:0] y_reg;
                always @(posedge clk) begin
                    y_reg <= y_next;
                end
                assign y_stage[i+1] = y_reg;
            end
        end
    endgenerate

    assign ahead_valid = valid_stage[AHEAD+1];
    assign ahead_chain = chain_stage[AHEAD+1];
    assign ahead_element = element_stage[AHEAD+1];

    assign out_valid = valid_stage[STAGES];
    assign out_phase = z_stage[STAGES];
    assign out_magnitude = x_stage[STAGES][24:0];
    assign out_chain = chain_stage[STAGES];
    assign out_subband = subband_stage[STAGES];
    assign out_element = element_stage[STAGES];
    assign out_saturated = saturated_stage[STAGES];
    assign out_uncorrectable = uncorrectable_stage[STAGES];

    // any record in flight
    reg [STAGES-1:0] valid_bits;
    integer index;
    always @* begin
        for (index = 0; index < STAGES; index = index + 1) begin
            valid_bits[index] = valid_stage[index+1];
        end
    end
    assign busy = |valid_bits;

endmodule

`default_nettype wire
