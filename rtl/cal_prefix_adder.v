`default_nettype none

// Kogge-Stone adder for the carry chains that fill a whole cycle. We write the
// prefix tree out because the behavioural adder maps to a deep carry chain
// under the flow's delay target.
module cal_prefix_adder #(
    parameter WIDTH = 26
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS = $clog2(WIDTH);

    wire [WIDTH-1:0] propagate_bit = a ^ b;
    wire [WIDTH-1:0] generate_bit = a & b;

    // group generate and propagate, one row per level
    wire [WIDTH-1:0] group_generate [0:LEVELS];
    wire [WIDTH-1:0] group_propagate [0:LEVELS];

    assign group_generate[0] = {generate_bit[WIDTH-1:1], generate_bit[0] | (propagate_bit[0] & carry_in)};
    assign group_propagate[0] = propagate_bit;

    genvar level;
    genvar index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : tree
            for (index = 0; index < WIDTH; index = index + 1) begin : node
                if (index >= (1 << level)) begin : merge
                    assign group_generate[level+1][index] = group_generate[level][index]
                        | (group_propagate[level][index] & group_generate[level][index-(1<<level)]);
                    assign group_propagate[level+1][index] = group_propagate[level][index]
                        & group_propagate[level][index-(1<<level)];
                end else begin : pass
                    assign group_generate[level+1][index] = group_generate[level][index];
                    assign group_propagate[level+1][index] = group_propagate[level][index];
                end
            end
        end
    endgenerate

    assign sum = propagate_bit ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule

`default_nettype wire
