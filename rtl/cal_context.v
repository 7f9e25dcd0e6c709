`default_nettype none

// Element contexts of one lane. The old value of the context that the next
// product goes to is selected one cycle ahead, then one shared adder adds the
// product and only that context's clock gate opens. Valid flags in ungated flops
// let the first pilot of a subband load rather than add, and let a clear restart
// every context at once. At the end of a subband all contexts are copied into
// shadows, from which the drain reads them.
module cal_context #(
    parameter CONTEXTS = 32,
    parameter LANE = 0
) (
    input  wire                  clk,
    input  wire                  scan_en,
    input  wire                  flush,

    // stamps of the beat two cycles before its product
    input  wire                  accumulate,
    input  wire [3:0]            context_number,
    input  wire                  copy,

    // product
    input  wire [17:0]           product_i,
    input  wire [17:0]           product_q,
    input  wire                  product_uncorrectable,

    // drain
    input  wire [CONTEXTS/2-1:0] drain_select_i,
    input  wire [CONTEXTS/2-1:0] drain_select_q,
    output reg  [21:0]           drain_i,
    output reg  [21:0]           drain_q,
    output reg                   drain_uncorrectable
);

    localparam integer COUNT = CONTEXTS / 2;

    genvar c;

    // stamps one cycle before the product
    reg       next_accumulate;
    reg [3:0] next_context;
    reg       next_copy;

    always @(posedge clk) begin
        if (flush) begin
            next_accumulate <= 1'b0;
            next_copy <= 1'b0;
        end else begin
            next_accumulate <= accumulate;
            next_copy <= copy;
        end
        next_context <= context_number;
    end

    wire [COUNT-1:0] decoded;
    wire [COUNT-1:0] next_decoded;

    generate
        for (c = 0; c < COUNT; c = c + 1) begin : gen_decode
            localparam [3:0] NUMBER = c;
            assign decoded[c] = context_number == NUMBER;
            assign next_decoded[c] = next_context == NUMBER;
        end
    endgenerate

    // write enables, valid flags, restart and shadow copy
    reg [COUNT-1:0] write_enable;
    reg [COUNT-1:0] valid;
    reg             restart;
    reg             shadow_enable;

    wire [COUNT-1:0] valid_next = (flush || restart) ? {COUNT{1'b0}} : valid | write_enable;

    always @(posedge clk) begin
        if (flush) begin
            write_enable <= {COUNT{1'b0}};
            restart <= 1'b0;
            shadow_enable <= 1'b0;
        end else begin
            write_enable <= next_accumulate ? next_decoded : {COUNT{1'b0}};
            restart <= next_copy;
            shadow_enable <= restart;
        end
        valid <= valid_next;
    end

    // old-value selects, one copy for I with the flag and one for Q
    // A context is written at most once in 16 beats, so its value is final a
    // cycle before the product arrives. The select also carries the valid flag
    // that the context will have then: the previous beat writes another
    // context, and a restart in between comes from next_copy.
    reg [COUNT-1:0] select_i;
    reg [COUNT-1:0] select_q;

    wire [COUNT-1:0] select_next = next_copy ? {COUNT{1'b0}} : decoded & valid_next;

    (* keep *)
    always @(posedge clk) begin
        select_i <= select_next;
        select_q <= select_next;
    end

    // contexts and shadows
    wire [22*COUNT-1:0] value_i;
    wire [22*COUNT-1:0] value_q;
    wire [COUNT-1:0]    value_uncorrectable;
    wire [22*COUNT-1:0] source_i;
    wire [22*COUNT-1:0] source_q;
    wire [COUNT-1:0]    source_uncorrectable;

    reg  [21:0] selected_i;
    reg  [21:0] selected_q;
    reg         selected_uncorrectable;
    reg  [21:0] old_i;
    reg  [21:0] old_q;
    reg         old_uncorrectable;

    always @(posedge clk) begin
        old_i <= selected_i;
        old_q <= selected_q;
        old_uncorrectable <= selected_uncorrectable;
    end

    wire [21:0] sum_i = old_i + {{4{product_i[17]}}, product_i};
    wire [21:0] sum_q = old_q + {{4{product_q[17]}}, product_q};
    wire        sum_uncorrectable = old_uncorrectable || product_uncorrectable;

    wire shadow_clock;

    cal_clock_gate u_shadow_gate (
        .clk       (clk),
        .enable    (shadow_enable),
        .scan_en   (scan_en),
        .gated_clk (shadow_clock)
    );

    generate
        for (c = 0; c < COUNT; c = c + 1) begin : gen_context
            wire context_clock;
            reg [21:0] context_i;
            reg [21:0] context_q;
            reg        context_uncorrectable;

            cal_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_enable[c]),
                .scan_en   (scan_en),
                .gated_clk (context_clock)
            );

            always @(posedge context_clock) begin
                context_i <= sum_i;
                context_q <= sum_q;
                context_uncorrectable <= sum_uncorrectable;
            end

            assign value_i[22*c +: 22] = context_i;
            assign value_q[22*c +: 22] = context_q;
            assign value_uncorrectable[c] = context_uncorrectable;

            // The drain reads context 0 of lane 0 (element ELEM_BASE) in the
            // cycle right after its last write, before the next subband can
            // reach it, so that context has no shadow.
            if (LANE == 0 && c == 0) begin : gen_direct
                assign source_i[21:0] = context_i;
                assign source_q[21:0] = context_q;
                assign source_uncorrectable[0] = context_uncorrectable;
            end else begin : gen_shadow
                reg [21:0] shadow_i;
                reg [21:0] shadow_q;
                reg        shadow_uncorrectable;

                always @(posedge shadow_clock) begin
                    shadow_i <= context_i;
                    shadow_q <= context_q;
                    shadow_uncorrectable <= context_uncorrectable;
                end

                assign source_i[22*c +: 22] = shadow_i;
                assign source_q[22*c +: 22] = shadow_q;
                assign source_uncorrectable[c] = shadow_uncorrectable;
            end
        end
    endgenerate

    // selected old value and the drain word
    integer n;
    always @(*) begin
        selected_i = 22'd0;
        selected_q = 22'd0;
        selected_uncorrectable = 1'b0;
        drain_i = 22'd0;
        drain_q = 22'd0;
        drain_uncorrectable = 1'b0;
        for (n = 0; n < COUNT; n = n + 1) begin
            selected_i = selected_i | (value_i[22*n +: 22] & {22{select_i[n]}});
            selected_q = selected_q | (value_q[22*n +: 22] & {22{select_q[n]}});
            selected_uncorrectable = selected_uncorrectable | (value_uncorrectable[n] & select_i[n]);
            drain_i = drain_i | (source_i[22*n +: 22] & {22{drain_select_i[n]}});
            drain_q = drain_q | (source_q[22*n +: 22] & {22{drain_select_q[n]}});
            drain_uncorrectable = drain_uncorrectable | (source_uncorrectable[n] & drain_select_i[n]);
        end
    end

endmodule

`default_nettype wire
