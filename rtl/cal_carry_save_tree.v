`default_nettype none

// Wallace tree of full adders: reduces ROWS addends to a sum and a carry row,
// modulo 2^WIDTH
module cal_carry_save_tree #(
    parameter ROWS = 3,
    parameter WIDTH = 8
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // rows left after a number of levels
    function integer rows_after;
        input integer levels;
        integer level;
        integer count;
        begin
            count = ROWS;
            for (level = 0; level < levels; level = level + 1) begin
                count = (count / 3) * 2 + count % 3;
            end
            rows_after = count;
        end
    endfunction

    // levels down to two rows
    function integer level_count;
        input integer addends;
        integer count;
        integer levels;
        begin
            count = addends;
            levels = 0;
            while (count > 2) begin
                count = (count / 3) * 2 + count % 3;
                levels = levels + 1;
            end
            level_count = levels;
        end
    endfunction

    localparam LEVELS = level_count(ROWS);

    wire [ROWS*WIDTH-1:0] level_rows [0:LEVELS];
    assign level_rows[0] = rows;

    genvar level;
    genvar group;
    genvar rest;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam COUNT = rows_after(level);
            localparam GROUPS = COUNT / 3;
            localparam LEFT = COUNT % 3;
            localparam NEXT = rows_after(level + 1);

            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] a = level_rows[level][(3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = level_rows[level][(3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = level_rows[level][(3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                    | (a[WIDTH-2:0] & c[WIDTH-2:0])
                    | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                assign level_rows[level+1][(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
                assign level_rows[level+1][(2*group+1)*WIDTH +: WIDTH] = {majority, 1'b0};
            end

            for (rest = 0; rest < LEFT; rest = rest + 1) begin : pass
                assign level_rows[level+1][(2*GROUPS+rest)*WIDTH +: WIDTH] =
                    level_rows[level][(3*GROUPS+rest)*WIDTH +: WIDTH];
            end

            if (NEXT < ROWS) begin : unused_rows
                assign level_rows[level+1][ROWS*WIDTH-1:NEXT*WIDTH] = {(ROWS-NEXT)*WIDTH{1'b0}};
            end
        end
    endgenerate

    assign sum = level_rows[LEVELS][WIDTH-1:0];
    assign carry = level_rows[LEVELS][2*WIDTH-1:WIDTH];

endmodule

`default_nettype wire
