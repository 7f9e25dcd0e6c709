`default_nettype none

// Subband sums, one bank per chain. A drain takes every served element in
// order, two bank cycles each: a read of the element's word, then three cycles
// later the write of the updated word, so reads fall on even and writes on odd
// steps. On the final symbol each updated word is also turned into the right
// half-plane and sent out as a sum record.
module cal_sumbank #(
    parameter CONTEXTS = 32
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  clear,
    input  wire                  scan_en,

    input  wire [4:0]            run_elem_base,

    // drain of the subband just ended
    input  wire                  drain_start,
    input  wire [1:0]            drain_chain,
    input  wire [2:0]            drain_subband,
    input  wire                  drain_first,
    input  wire                  drain_final,

    // shadows of both lanes
    output reg  [CONTEXTS/2-1:0] lane0_select_i,
    output reg  [CONTEXTS/2-1:0] lane0_select_q,
    output reg  [CONTEXTS/2-1:0] lane1_select_i,
    output reg  [CONTEXTS/2-1:0] lane1_select_q,
    input  wire [21:0]           lane0_drain_i,
    input  wire [21:0]           lane0_drain_q,
    input  wire                  lane0_drain_uncorrectable,
    input  wire [21:0]           lane1_drain_i,
    input  wire [21:0]           lane1_drain_q,
    input  wire                  lane1_drain_uncorrectable,

    // sum records
    output reg                   sum_valid,
    output reg  [1:0]            sum_chain,
    output reg  [2:0]            sum_subband,
    output reg  [4:0]            sum_element,
    output reg  [25:0]           sum_x,
    output reg  [25:0]           sum_y,
    output reg  [15:0]           sum_z,
    output reg                   sum_saturated,
    output reg                   sum_uncorrectable,

    // window, used while the engine is idle
    input  wire                  win_sum_req,
    input  wire [9:0]            win_sum_addr,
    output wire                  win_sum_done,
    output wire [63:0]           win_sum_rdata,

    output wire                  busy
);

    localparam integer COUNT = CONTEXTS / 2;
    localparam integer STEPS = 2 * CONTEXTS + 2;
    localparam [6:0] LAST_STEP = STEPS[6:0] - 7'd1;
    localparam [5:0] ELEMENTS = CONTEXTS[5:0];

    wire drop = reset || clear;

    // drain steps
    reg       drain_active;
    reg [6:0] drain_step;

    always @(posedge clk) begin
        if (drop) begin
            drain_active <= 1'b0;
        end else if (drain_start) begin
            drain_active <= 1'b1;
        end else if (drain_step == LAST_STEP) begin
            drain_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (drop || drain_start) begin
            drain_step <= 7'd0;
        end else if (drain_active) begin
            drain_step <= drain_step + 7'd1;
        end
    end

    // Step 2j reads element j, step 2j + 1 selects its shadow, and step 2j + 3
    // writes it back. Each decision is registered for the next cycle.
    wire       odd_step = drain_step[0];
    wire [5:0] pair = drain_step[6:1];
    wire       reading = drain_active && !odd_step && pair < ELEMENTS;
    wire       selecting = drain_active && odd_step && pair < ELEMENTS;
    wire       writing = drain_active && odd_step && pair != 6'd0;
    wire [4:0] element = run_elem_base + drain_step[5:1] - {4'd0, odd_step};

    // bank controls
    reg [3:0] bank_enable;
    reg       bank_write;
    reg [7:0] bank_address;

    wire [3:0] window_bank_enable;
    wire [3:0] drain_bank_enable;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_bank_enable
            localparam [1:0] BANK = b;
            assign window_bank_enable[b] = win_sum_req && win_sum_addr[9:8] == BANK;
            assign drain_bank_enable[b] = (reading || writing) && drain_chain == BANK && !clear;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            bank_enable <= 4'd0;
            bank_write <= 1'b0;
        end else begin
            bank_enable <= window_bank_enable | drain_bank_enable;
            bank_write <= writing && !win_sum_req;
        end
    end

    always @(posedge clk) begin
        bank_address <= win_sum_req ? win_sum_addr[7:0] : {drain_subband, element};
    end

    // shadow selects, one copy for I with the flag and one for Q
    wire [COUNT-1:0] decoded;

    genvar c;
    generate
        for (c = 0; c < COUNT; c = c + 1) begin : gen_decode
            localparam [3:0] NUMBER = c;
            assign decoded[c] = drain_step[5:2] == NUMBER;
        end
    endgenerate

    wire [COUNT-1:0] lane0_next = selecting && !drain_step[1] ? decoded : {COUNT{1'b0}};
    wire [COUNT-1:0] lane1_next = selecting && drain_step[1] ? decoded : {COUNT{1'b0}};

    (* keep *)
    always @(posedge clk) begin
        lane0_select_i <= lane0_next;
        lane0_select_q <= lane0_next;
        lane1_select_i <= lane1_next;
        lane1_select_q <= lane1_next;
    end

    // drain operand
    // Only one lane has a select set, so the other lane's word is zero.
    reg [21:0] operand_i;
    reg [21:0] operand_q;
    reg        operand_uncorrectable;

    always @(posedge clk) begin
        operand_i <= lane0_drain_i | lane1_drain_i;
        operand_q <= lane0_drain_q | lane1_drain_q;
        operand_uncorrectable <= lane0_drain_uncorrectable || lane1_drain_uncorrectable;
    end

    // banks
    // Only a drain of symbol 0 clears the read registers, so that a window
    // read returns the macro word as stored.
    wire ignore_stored = drain_active && drain_first;

    wire [63:0] read_data0;
    wire [63:0] read_data1;
    wire [63:0] read_data2;
    wire [63:0] read_data3;
    wire [63:0] stored0;
    wire [63:0] stored1;
    wire [63:0] stored2;
    wire [63:0] stored3;
    wire [49:0] updated0;
    wire [49:0] updated1;
    wire [49:0] updated2;
    wire [49:0] updated3;

    cal_sram_sum u_sum0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data ({14'd0, updated0}),
        .read_data  (read_data0)
    );

    cal_sum_accumulator u_accumulate0 (
        .clk                   (clk),
        .ignore_stored         (ignore_stored),
        .read_data             (read_data0),
        .operand_i             (operand_i),
        .operand_q             (operand_q),
        .operand_uncorrectable (operand_uncorrectable),
        .stored_word           (stored0),
        .updated_word          (updated0)
    );

    cal_sram_sum u_sum1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data ({14'd0, updated1}),
        .read_data  (read_data1)
    );

    cal_sum_accumulator u_accumulate1 (
        .clk                   (clk),
        .ignore_stored         (ignore_stored),
        .read_data             (read_data1),
        .operand_i             (operand_i),
        .operand_q             (operand_q),
        .operand_uncorrectable (operand_uncorrectable),
        .stored_word           (stored1),
        .updated_word          (updated1)
    );

    cal_sram_sum u_sum2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data ({14'd0, updated2}),
        .read_data  (read_data2)
    );

    cal_sum_accumulator u_accumulate2 (
        .clk                   (clk),
        .ignore_stored         (ignore_stored),
        .read_data             (read_data2),
        .operand_i             (operand_i),
        .operand_q             (operand_q),
        .operand_uncorrectable (operand_uncorrectable),
        .stored_word           (stored2),
        .updated_word          (updated2)
    );

    cal_sram_sum u_sum3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data ({14'd0, updated3}),
        .read_data  (read_data3)
    );

    cal_sum_accumulator u_accumulate3 (
        .clk                   (clk),
        .ignore_stored         (ignore_stored),
        .read_data             (read_data3),
        .operand_i             (operand_i),
        .operand_q             (operand_q),
        .operand_uncorrectable (operand_uncorrectable),
        .stored_word           (stored3),
        .updated_word          (updated3)
    );

    // record stage, in the cycle of the write
    reg       emit;
    reg [4:0] record_element;
    reg [3:0] pick_i;
    reg [3:0] pick_q;
    reg [3:0] pick_flags;

    always @(posedge clk) begin
        if (drop) begin
            emit <= 1'b0;
        end else begin
            emit <= writing && drain_final;
        end
    end

    always @(posedge clk) begin
        record_element <= element;
    end

    // bank picks, one copy for I, Q and the flags
    wire [3:0] chain_decoded = 4'b0001 << drain_chain;

    (* keep *)
    always @(posedge clk) begin
        pick_i <= chain_decoded;
        pick_q <= chain_decoded;
        pick_flags <= chain_decoded;
    end

    wire [23:0] picked_i = (updated0[23:0] & {24{pick_i[0]}})
                         | (updated1[23:0] & {24{pick_i[1]}})
                         | (updated2[23:0] & {24{pick_i[2]}})
                         | (updated3[23:0] & {24{pick_i[3]}});
    wire [23:0] picked_q = (updated0[47:24] & {24{pick_q[0]}})
                         | (updated1[47:24] & {24{pick_q[1]}})
                         | (updated2[47:24] & {24{pick_q[2]}})
                         | (updated3[47:24] & {24{pick_q[3]}});
    wire [1:0]  picked_flags = (updated0[49:48] & {2{pick_flags[0]}})
                             | (updated1[49:48] & {2{pick_flags[1]}})
                             | (updated2[49:48] & {2{pick_flags[2]}})
                             | (updated3[49:48] & {2{pick_flags[3]}});

    // right half-plane
    wire        negate = picked_i[23];
    wire [25:0] wide_i = {{2{picked_i[23]}}, picked_i};
    wire [25:0] wide_q = {{2{picked_q[23]}}, picked_q};

    // sum record
    wire record_clock;

    cal_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (emit),
        .scan_en   (scan_en),
        .gated_clk (record_clock)
    );

    always @(posedge record_clock) begin
        sum_chain <= drain_chain;
        sum_subband <= drain_subband;
        sum_element <= record_element;
        sum_x <= negate ? 26'd0 - wide_i : wide_i;
        sum_y <= negate ? 26'd0 - wide_q : wide_q;
        sum_z <= {negate, 15'd0};
        sum_saturated <= picked_flags[0];
        sum_uncorrectable <= picked_flags[1];
    end

    always @(posedge clk) begin
        if (drop) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= emit;
        end
    end

    // window reply, three cycles after the request
    reg [2:0] window_line;
    reg [1:0] window_bank;

    always @(posedge clk) begin
        if (reset) begin
            window_line <= 3'd0;
        end else begin
            window_line <= {window_line[1:0], win_sum_req};
        end
    end

    always @(posedge clk) begin
        if (win_sum_req) begin
            window_bank <= win_sum_addr[9:8];
        end
    end

    assign win_sum_done = window_line[2];
    assign win_sum_rdata = window_bank[1] ? (window_bank[0] ? stored3 : stored2)
                                          : (window_bank[0] ? stored1 : stored0);

    assign busy = drain_active || emit || sum_valid;

endmodule

`default_nettype wire
