`default_nettype none

// Read register and saturating adder beside one sum bank
module cal_sum_accumulator (
    input  wire        clk,

    input  wire        ignore_stored,
    input  wire [63:0] read_data,
    input  wire [21:0] operand_i,
    input  wire [21:0] operand_q,
    input  wire        operand_uncorrectable,

    output reg  [63:0] stored_word,
    output reg  [49:0] updated_word
);

    // A drain of symbol 0 ignores the stored word. The word is cleared on its
    // way into the read register, where the SRAM path has time to spare, with
    // one copy of the control for I, Q and the flags.
    reg ignore_i;
    reg ignore_q;
    reg ignore_flags;

    (* keep *)
    always @(posedge clk) begin
        ignore_i <= ignore_stored;
        ignore_q <= ignore_stored;
        ignore_flags <= ignore_stored;
    end

    // capture at the read pins
    always @(posedge clk) begin
        stored_word[23:0] <= ignore_i ? 24'd0 : read_data[23:0];
        stored_word[47:24] <= ignore_q ? 24'd0 : read_data[47:24];
        stored_word[49:48] <= ignore_flags ? 2'd0 : read_data[49:48];
        stored_word[63:50] <= read_data[63:50];
    end

    // add and saturate
    wire [23:0] old_i = stored_word[23:0];
    wire [23:0] old_q = stored_word[47:24];
    wire        old_saturated = stored_word[48];
    wire        old_uncorrectable = stored_word[49];

    wire [24:0] sum_i = {old_i[23], old_i} + {{3{operand_i[21]}}, operand_i};
    wire [24:0] sum_q = {old_q[23], old_q} + {{3{operand_q[21]}}, operand_q};

    wire overflow_i = sum_i[24] != sum_i[23];
    wire overflow_q = sum_q[24] != sum_q[23];

    wire [23:0] clamped_i = overflow_i ? {sum_i[24], {23{!sum_i[24]}}} : sum_i[23:0];
    wire [23:0] clamped_q = overflow_q ? {sum_q[24], {23{!sum_q[24]}}} : sum_q[23:0];

    always @(posedge clk) begin
        updated_word[23:0] <= clamped_i;
        updated_word[47:24] <= clamped_q;
        updated_word[48] <= overflow_i || overflow_q || old_saturated;
        updated_word[49] <= operand_uncorrectable || old_uncorrectable;
    end

endmodule

`default_nettype wire
