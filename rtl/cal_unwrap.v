`default_nettype none

// Unwrap, step flag, weight and the five weighted sums, kept per element in the
// three fit words. Each estimate reads its element's words two cycles before the
// rotator delivers it, so the estimate record with its step flag leaves after two
// stages. The sums take three more stages and are written back seven cycles after
// the read, a cycle that never holds a read while a drain runs, and the fit and
// the register window get the cycles left free.
module cal_unwrap #(
    parameter CONTEXTS = 32
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        drop,

    input  wire [4:0]  elem_base,
    input  wire [15:0] step_limit,
    input  wire [3:0]  weight_shift,

    // rotator, twelve stages in and at its output
    input  wire        ahead_valid,
    input  wire [1:0]  ahead_chain,
    input  wire [4:0]  ahead_element,
    input  wire        in_valid,
    input  wire [15:0] in_phase,
    input  wire [24:0] in_magnitude,
    input  wire [1:0]  in_chain,
    input  wire [2:0]  in_subband,
    input  wire [4:0]  in_element,
    input  wire        in_saturated,
    input  wire        in_uncorrectable,

    // estimate record to the egress
    output reg         record_valid,
    output reg  [63:0] record,

    // a chain's last estimate is written
    output wire        chain_done,
    output wire [1:0]  chain_done_chain,

    // fit words for the fit
    input  wire        fit_request,
    input  wire        fit_write,
    input  wire [2:0]  fit_macros,
    input  wire [6:0]  fit_row,
    input  wire [63:0] fit_word1,
    input  wire [63:0] fit_word2,
    output wire        fit_grant,
    output reg         fit_read_valid,
    output reg  [63:0] word0,
    output reg  [63:0] word1,
    output reg  [63:0] word2,

    // register window, idle only
    input  wire        win_fit_req,
    input  wire [8:0]  win_fit_addr,
    output reg         win_fit_done,
    output reg  [63:0] win_fit_rdata,

    output wire        busy
);

    // control flops, one set per stage
    reg u1_valid;
    reg u3_valid;
    reg u4_valid;
    reg u5_pending;

    // stage registers
    reg [19:0] u1_phase_unwrapped;
    reg [15:0] u1_step;
    reg        u1_first;
    reg [15:0] u1_weight;
    reg [15:0] u1_phase;
    reg [24:0] u1_magnitude;
    reg [1:0]  u1_chain;
    reg [2:0]  u1_subband;
    reg [4:0]  u1_element;
    reg        u1_saturated;
    reg        u1_uncorrectable;
    reg [2:0]  u1_flags;
    reg [18:0] u1_sw;
    reg [21:0] u1_sx;
    reg [23:0] u1_sxx;
    reg [38:0] u1_sp;
    reg [40:0] u1_sxp;

    reg [19:0] u2_phase_unwrapped;
    reg [1:0]  u2_chain;
    reg [2:0]  u2_subband;
    reg [4:0]  u2_element;
    reg [2:0]  u2_flags;
    reg [18:0] u2_sw;
    reg [21:0] u2_sx;
    reg [23:0] u2_sxx;
    reg [40:0] u2_sxp;
    reg [18:0] u2_weight_x;
    reg [21:0] u2_weight_xx;
    reg [38:0] u2_sp_sum;
    reg [38:0] u2_sp_carry;

    reg [19:0] u3_phase_unwrapped;
    reg [1:0]  u3_chain;
    reg [2:0]  u3_subband;
    reg [4:0]  u3_element;
    reg [2:0]  u3_flags;
    reg [18:0] u3_sw;
    reg [21:0] u3_sx;
    reg [23:0] u3_sxx;
    reg [19:0] u3_sp_low;
    reg [18:0] u3_sp_high_sum;
    reg [18:0] u3_sp_high_carry;
    reg        u3_sp_low_carry;
    reg [40:0] u3_sxp_sum;
    reg [40:0] u3_sxp_carry;

    reg [19:0] u4_phase_unwrapped;
    reg [1:0]  u4_chain;
    reg [2:0]  u4_subband;
    reg [4:0]  u4_element;
    reg [2:0]  u4_flags;
    reg [18:0] u4_sw;
    reg [21:0] u4_sx;
    reg [23:0] u4_sxx;
    reg [38:0] u4_sp;
    reg [20:0] u4_sxp_low;
    reg [19:0] u4_sxp_high_sum;
    reg [19:0] u4_sxp_high_carry;
    reg        u4_sxp_low_carry;
    reg        u4_negative;

    reg [63:0] u5_word0;
    reg [63:0] u5_word1;
    reg [63:0] u5_word2;
    reg [1:0]  u5_chain;
    reg        u5_last;
    reg [6:0]  u5_row;

    // memory control for the next cycle
    reg [2:0]  sram_enable;
    reg        sram_write;
    reg [6:0]  sram_row;
    reg        sram_fit_data;
    reg        sram_unwrap_write;
    reg        fit_read_issued;
    reg        fit_read_returned;
    reg        win_read_issued;
    reg        win_read_returned;
    reg [1:0]  win_macro;

    wire [63:0] read_data0;
    wire [63:0] read_data1;
    wire [63:0] read_data2;

    // fit words
    cal_sram_fit u_fit0 (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write),
        .address    (sram_row),
        .write_data (u5_word0),
        .read_data  (read_data0)
    );

    cal_sram_fit u_fit1 (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write),
        .address    (sram_row),
        .write_data (sram_fit_data ? fit_word1 : u5_word1),
        .read_data  (read_data1)
    );

    cal_sram_fit u_fit2 (
        .clk        (clk),
        .enable     (sram_enable[2]),
        .write      (sram_write),
        .address    (sram_row),
        .write_data (sram_fit_data ? fit_word2 : u5_word2),
        .read_data  (read_data2)
    );

    // capture at the read pins
    always @(posedge clk) begin
        word0 <= read_data0;
        word1 <= read_data1;
        word2 <= read_data2;
    end

    // U1: unwrap against the stored phase and form the weight
    wire first = in_subband == 3'd0;
    wire [63:0] old0 = first ? 64'd0 : word0;
    wire [62:0] old1 = first ? 63'd0 : word1[62:0];
    wire [40:0] old2 = first ? 41'd0 : word2[40:0];

    wire [19:0] previous = old0[60:41];
    wire [16:0] difference;
    cal_prefix_adder #(
        .WIDTH (17)
    ) u_difference_adder (
        .a        ({1'b0, in_phase}),
        .b        ({1'b1, ~previous[15:0]}),
        .carry_in (1'b1),
        .sum      (difference)
    );

    // The step wraps into -32768..32767, so the unwrapped phase keeps the new
    // phase as its low half and moves its high half by at most one.
    wire wrap_down = !difference[16] && difference[15];
    wire wrap_up = difference[16] && !difference[15];
    wire [3:0] high_next = previous[19:16] + {{3{wrap_down}}, wrap_down || wrap_up};

    wire [24:0] magnitude_shifted = in_magnitude >> weight_shift;
    wire [15:0] weight = |magnitude_shifted[24:16] ? 16'hffff : magnitude_shifted[15:0];

    always @(posedge clk) begin
        u1_phase_unwrapped <= {high_next, in_phase};
        u1_step <= difference[15:0];
        u1_first <= first;
        u1_weight <= weight;
        u1_phase <= in_phase;
        u1_magnitude <= in_magnitude;
        u1_chain <= in_chain;
        u1_subband <= in_subband;
        u1_element <= in_element;
        u1_saturated <= in_saturated;
        u1_uncorrectable <= in_uncorrectable;
        u1_flags <= old0[63:61];
        u1_sw <= old0[18:0];
        u1_sx <= old0[40:19];
        u1_sxx <= old1[23:0];
        u1_sp <= old1[62:24];
        u1_sxp <= old2[40:0];
    end

    // U2: step flag and estimate record
    // d > L when L - d < 0, and a negative d has -d > L when ~d - L >= 0
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] limit_less_step;
    wire [16:0] inverse_less_limit;
    /* verilator lint_on UNUSEDSIGNAL */
    cal_prefix_adder #(
        .WIDTH (17)
    ) u_positive_step_compare (
        .a        ({1'b0, step_limit}),
        .b        ({1'b1, ~u1_step}),
        .carry_in (1'b1),
        .sum      (limit_less_step)
    );
    cal_prefix_adder #(
        .WIDTH (17)
    ) u_negative_step_compare (
        .a        ({1'b0, ~u1_step}),
        .b        ({1'b1, ~step_limit}),
        .carry_in (1'b1),
        .sum      (inverse_less_limit)
    );
    wire step_over = u1_step[15] ? !inverse_less_limit[16] : limit_less_step[16];
    wire step = !u1_first && step_over;

    always @(posedge clk) begin
        record <= {2'b01, u1_chain, u1_element, u1_subband, u1_phase, u1_magnitude,
                   step, u1_saturated, u1_uncorrectable, 8'd0};
    end

    // U2: weight times x and x squared, x = 2s - 7
    wire [1:0] offset = u1_subband[2] ? u1_subband[1:0] : ~u1_subband[1:0];

    // |x| w as 7w = 8w - w, 5w = 4w + w, 3w = 2w + w
    reg  [18:0] weight_x_base;
    always @* begin
        case (offset)
            2'd3: weight_x_base = {u1_weight, 3'd0};
            2'd2: weight_x_base = {1'b0, u1_weight, 2'd0};
            2'd1: weight_x_base = {2'b0, u1_weight, 1'b0};
            default: weight_x_base = 19'd0;
        endcase
    end
    wire subtract_weight = offset == 2'd3;
    wire [18:0] weight_x;
    cal_prefix_adder #(
        .WIDTH (19)
    ) u_weight_x_adder (
        .a        (weight_x_base),
        .b        ({3'd0, u1_weight} ^ {19{subtract_weight}}),
        .carry_in (subtract_weight),
        .sum      (weight_x)
    );

    // x^2 w as 49w = 32w + 16w + w, 25w = 16w + 8w + w, 9w = 8w + w
    reg  [21:0] weight_xx_upper;
    reg  [21:0] weight_xx_middle;
    always @* begin
        case (offset)
            2'd3: begin
                weight_xx_upper = {1'b0, u1_weight, 5'd0};
                weight_xx_middle = {2'b0, u1_weight, 4'd0};
            end
            2'd2: begin
                weight_xx_upper = {2'b0, u1_weight, 4'd0};
                weight_xx_middle = {3'b0, u1_weight, 3'd0};
            end
            2'd1: begin
                weight_xx_upper = 22'd0;
                weight_xx_middle = {3'b0, u1_weight, 3'd0};
            end
            default: begin
                weight_xx_upper = 22'd0;
                weight_xx_middle = 22'd0;
            end
        endcase
    end
    wire [21:0] weight_xx_plain = {6'd0, u1_weight};
    wire [21:0] weight_xx_sum = weight_xx_upper ^ weight_xx_middle ^ weight_xx_plain;
    wire [21:0] weight_xx_carry = {(weight_xx_upper[20:0] & weight_xx_middle[20:0])
                                   | (weight_xx_upper[20:0] & weight_xx_plain[20:0])
                                   | (weight_xx_middle[20:0] & weight_xx_plain[20:0]), 1'b0};
    wire [21:0] weight_xx;
    cal_prefix_adder #(
        .WIDTH (22)
    ) u_weight_xx_adder (
        .a        (weight_xx_sum),
        .b        (weight_xx_carry),
        .carry_in (1'b0),
        .sum      (weight_xx)
    );

    // U2: Sw and the tree of Sp + w u
    wire [18:0] sw_next;
    cal_prefix_adder #(
        .WIDTH (19)
    ) u_sw_adder (
        .a        (u1_sw),
        .b        ({3'd0, u1_weight}),
        .carry_in (1'b0),
        .sum      (sw_next)
    );

    wire [38:0] u1_phase_wide = {{19{u1_phase_unwrapped[19]}}, u1_phase_unwrapped};
    wire [17*39-1:0] sp_rows;
    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : sp_row
            assign sp_rows[row*39 +: 39] = u1_weight[row] ? u1_phase_wide << row : 39'd0;
        end
    endgenerate
    assign sp_rows[16*39 +: 39] = u1_sp;

    wire [38:0] sp_sum;
    wire [38:0] sp_carry;
    cal_carry_save_tree #(
        .ROWS  (17),
        .WIDTH (39)
    ) u_sp_tree (
        .rows  (sp_rows),
        .sum   (sp_sum),
        .carry (sp_carry)
    );

    always @(posedge clk) begin
        u2_phase_unwrapped <= u1_phase_unwrapped;
        u2_chain <= u1_chain;
        u2_subband <= u1_subband;
        u2_element <= u1_element;
        u2_flags <= u1_flags | {u1_uncorrectable, u1_saturated, step};
        u2_sw <= sw_next;
        u2_sx <= u1_sx;
        u2_sxx <= u1_sxx;
        u2_sxp <= u1_sxp;
        u2_weight_x <= weight_x;
        u2_weight_xx <= weight_xx;
        u2_sp_sum <= sp_sum;
        u2_sp_carry <= sp_carry;
    end

    // U3: Sx and Sxx, low half of Sp, and the tree of Sxp + x w u.
    // For negative x the tree adds to ~Sxp and the result is inverted, which
    // gives Sxp - |x| w u without negating the product.
    wire u2_negative = !u2_subband[2];

    wire [21:0] sx_next;
    cal_prefix_adder #(
        .WIDTH (22)
    ) u_sx_adder (
        .a        (u2_sx),
        .b        ({3'd0, u2_weight_x} ^ {22{u2_negative}}),
        .carry_in (u2_negative),
        .sum      (sx_next)
    );

    wire [23:0] sxx_next;
    cal_prefix_adder #(
        .WIDTH (24)
    ) u_sxx_adder (
        .a        (u2_sxx),
        .b        ({2'd0, u2_weight_xx}),
        .carry_in (1'b0),
        .sum      (sxx_next)
    );

    wire [20:0] sp_low;
    cal_prefix_adder #(
        .WIDTH (21)
    ) u_sp_low_adder (
        .a        ({1'b0, u2_sp_sum[19:0]}),
        .b        ({1'b0, u2_sp_carry[19:0]}),
        .carry_in (1'b0),
        .sum      (sp_low)
    );

    wire [40:0] u2_phase_wide = {{21{u2_phase_unwrapped[19]}}, u2_phase_unwrapped};
    wire [20*41-1:0] sxp_rows;
    generate
        for (row = 0; row < 19; row = row + 1) begin : sxp_row
            assign sxp_rows[row*41 +: 41] = u2_weight_x[row] ? u2_phase_wide << row : 41'd0;
        end
    endgenerate
    assign sxp_rows[19*41 +: 41] = u2_sxp ^ {41{u2_negative}};

    wire [40:0] sxp_sum;
    wire [40:0] sxp_carry;
    cal_carry_save_tree #(
        .ROWS  (20),
        .WIDTH (41)
    ) u_sxp_tree (
        .rows  (sxp_rows),
        .sum   (sxp_sum),
        .carry (sxp_carry)
    );

    always @(posedge clk) begin
        u3_phase_unwrapped <= u2_phase_unwrapped;
        u3_chain <= u2_chain;
        u3_subband <= u2_subband;
        u3_element <= u2_element;
        u3_flags <= u2_flags;
        u3_sw <= u2_sw;
        u3_sx <= sx_next;
        u3_sxx <= sxx_next;
        u3_sp_low <= sp_low[19:0];
        u3_sp_low_carry <= sp_low[20];
        u3_sp_high_sum <= u2_sp_sum[38:20];
        u3_sp_high_carry <= u2_sp_carry[38:20];
        u3_sxp_sum <= sxp_sum;
        u3_sxp_carry <= sxp_carry;
    end

    // U4: high half of Sp, low half of Sxp
    wire u3_negative = !u3_subband[2];

    wire [18:0] sp_high;
    cal_prefix_adder #(
        .WIDTH (19)
    ) u_sp_high_adder (
        .a        (u3_sp_high_sum),
        .b        (u3_sp_high_carry),
        .carry_in (u3_sp_low_carry),
        .sum      (sp_high)
    );

    wire [21:0] sxp_low;
    cal_prefix_adder #(
        .WIDTH (22)
    ) u_sxp_low_adder (
        .a        ({1'b0, u3_sxp_sum[20:0]}),
        .b        ({1'b0, u3_sxp_carry[20:0]}),
        .carry_in (1'b0),
        .sum      (sxp_low)
    );

    always @(posedge clk) begin
        u4_phase_unwrapped <= u3_phase_unwrapped;
        u4_chain <= u3_chain;
        u4_subband <= u3_subband;
        u4_element <= u3_element;
        u4_flags <= u3_flags;
        u4_sw <= u3_sw;
        u4_sx <= u3_sx;
        u4_sxx <= u3_sxx;
        u4_sp <= {sp_high, u3_sp_low};
        u4_sxp_low <= sxp_low[20:0] ^ {21{u3_negative}};
        u4_sxp_low_carry <= sxp_low[21];
        u4_sxp_high_sum <= u3_sxp_sum[40:21];
        u4_sxp_high_carry <= u3_sxp_carry[40:21];
        u4_negative <= u3_negative;
    end

    // U5: high half of Sxp, then the words wait here for their write
    wire [19:0] sxp_high;
    cal_prefix_adder #(
        .WIDTH (20)
    ) u_sxp_high_adder (
        .a        (u4_sxp_high_sum),
        .b        (u4_sxp_high_carry),
        .carry_in (u4_sxp_low_carry),
        .sum      (sxp_high)
    );

    // last served element of the chain
    localparam [5:0] CONTEXT_COUNT = CONTEXTS[5:0];
    reg [4:0] last_element;
    always @(posedge clk) begin
        last_element <= elem_base + CONTEXT_COUNT[4:0] - 5'd1;
    end

    // The codes and the fit-invalid bit are zero until the fit writes them.
    always @(posedge clk) begin
        if (u4_valid) begin
            u5_word0 <= {u4_flags, u4_phase_unwrapped, u4_sx, u4_sw};
            u5_word1 <= {1'b0, u4_sp, u4_sxx};
            u5_word2 <= {23'd0, sxp_high ^ {20{u4_negative}}, u4_sxp_low};
            u5_chain <= u4_chain;
            u5_last <= u4_subband == 3'd7 && u4_element == last_element;
            u5_row <= {u4_chain, u4_element};
        end
    end

    always @(posedge clk) begin
        if (reset || drop) begin
            u1_valid <= 1'b0;
            u3_valid <= 1'b0;
            u4_valid <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            u1_valid <= in_valid;
            u3_valid <= record_valid;
            u4_valid <= u3_valid;
            record_valid <= u1_valid;
        end
    end

    // Arbitration for the next cycle: the estimate's read, then its write, then
    // the fit, then the window. A write blocked by a read goes one cycle later,
    // before the next record can reach U5.
    wire write_needed = u4_valid || (u5_pending && !sram_unwrap_write);
    wire unwrap_write = write_needed && !ahead_valid;
    wire memory_free = !ahead_valid && !write_needed;
    assign fit_grant = fit_request && memory_free;
    wire win_grant = win_fit_req && memory_free && !fit_request;

    always @(posedge clk) begin
        if (reset || drop) begin
            u5_pending <= 1'b0;
            sram_enable <= 3'b000;
            sram_write <= 1'b0;
            sram_fit_data <= 1'b0;
            sram_unwrap_write <= 1'b0;
            fit_read_issued <= 1'b0;
            fit_read_returned <= 1'b0;
            fit_read_valid <= 1'b0;
            win_read_issued <= 1'b0;
            win_read_returned <= 1'b0;
            win_fit_done <= 1'b0;
        end else begin
            u5_pending <= write_needed;
            sram_enable <= ahead_valid || unwrap_write ? 3'b111
                         : fit_grant ? fit_macros
                         : win_grant ? 3'b001 << win_fit_addr[8:7]
                         : 3'b000;
            sram_write <= unwrap_write || (fit_grant && fit_write);
            sram_fit_data <= fit_grant;
            sram_unwrap_write <= unwrap_write;
            fit_read_issued <= fit_grant && !fit_write;
            fit_read_returned <= fit_read_issued;
            fit_read_valid <= fit_read_returned;
            win_read_issued <= win_grant;
            win_read_returned <= win_read_issued;
            win_fit_done <= win_read_returned;
        end
    end

    always @(posedge clk) begin
        if (ahead_valid) begin
            sram_row <= {ahead_chain, ahead_element};
        end else if (unwrap_write) begin
            sram_row <= u4_valid ? {u4_chain, u4_element} : u5_row;
        end else if (fit_request) begin
            sram_row <= fit_row;
        end else begin
            sram_row <= win_fit_addr[6:0];
        end
    end

    // window answer
    always @(posedge clk) begin
        if (win_grant) begin
            win_macro <= win_fit_addr[8:7];
        end
    end

    always @* begin
        case (win_macro)
            2'd1: win_fit_rdata = word1;
            2'd2: win_fit_rdata = word2;
            default: win_fit_rdata = word0;
        endcase
    end

    assign chain_done = sram_unwrap_write && u5_last;
    assign chain_done_chain = u5_chain;

    assign busy = u1_valid || record_valid || u3_valid || u4_valid || u5_pending;

endmodule

`default_nettype wire
