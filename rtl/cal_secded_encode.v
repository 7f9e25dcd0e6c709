`default_nettype none

// Extended Hamming (39,32) check bits of a reference word
module cal_secded_encode (
    input  wire [31:0] data,
    output wire [6:0]  check
);

    // Mask bit j is set when the code position of data bit j has bit i set.
    // Data bits fill positions 3, 5, 6, 7, 9 ... 38 in ascending order.
    wire [5:0] hamming;

    assign hamming[0] = ^(data & 32'h56AA_AD5B);
    assign hamming[1] = ^(data & 32'h9B33_366D);
    assign hamming[2] = ^(data & 32'hE3C3_C78E);
    assign hamming[3] = ^(data & 32'h03FC_07F0);
    assign hamming[4] = ^(data & 32'h03FF_F800);
    assign hamming[5] = ^(data & 32'hFC00_0000);

    // overall parity
    assign check[6] = ^{data, hamming};

    assign check[5:0] = hamming;

endmodule

`default_nettype wire
