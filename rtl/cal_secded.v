`default_nettype none

// (39,32) SECDED check and correction of one reference word
module cal_secded (
    input  wire        clk,
    input  wire [38:0] word,
    output reg  [15:0] reference_i,
    output reg  [15:0] reference_q,
    output reg         corrected,
    output reg         uncorrectable
);

    // Hamming position of data bit n: the n-th position from 3 upward that is
    // not a power of two
    function [5:0] data_position;
        input integer bit_number;
        integer position;
        integer count;
        begin
            count = 0;
            data_position = 6'd0;
            for (position = 3; position <= 38; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    if (count == bit_number) begin
                        data_position = position[5:0];
                    end
                    count = count + 1;
                end
            end
        end
    endfunction

    wire [31:0] data = word[31:0];
    wire [5:0]  check = word[37:32];

    // syndrome and overall parity
    wire [5:0] syndrome;

    genvar i;
    genvar n;
    generate
        for (i = 0; i < 6; i = i + 1) begin : gen_syndrome
            wire [31:0] covered;
            for (n = 0; n < 32; n = n + 1) begin : gen_cover
                localparam [5:0] POSITION = data_position(n);
                assign covered[n] = data[n] && POSITION[i];
            end
            assign syndrome[i] = check[i] ^ (^covered);
        end
    endgenerate

    wire parity = ^word;

    // correction
    wire [31:0] fixed;

    generate
        for (n = 0; n < 32; n = n + 1) begin : gen_fix
            localparam [5:0] POSITION = data_position(n);
            assign fixed[n] = data[n] ^ (syndrome == POSITION);
        end
    endgenerate

    // A syndrome that names no data bit flips nothing, so an odd parity with a
    // check-bit syndrome keeps the data as stored, and a double error is caught
    // by the flags alone.
    wire beyond = syndrome > 6'd38;

    always @(posedge clk) begin
        reference_i <= fixed[15:0];
        reference_q <= fixed[31:16];
        corrected <= parity && !beyond;
        uncorrectable <= parity ? beyond : syndrome != 6'd0;
    end

endmodule

`default_nettype wire
