`default_nettype none

// Least-squares fit of each served element once its chain's last estimate is
// written. Three stages work on successive elements: the product stage reads the
// fit words and forms D, Nb and Na with shift-and-add products in carry save
// (32 cycles), the divide stage finds b and a1 one bit a cycle and the comb
// offset factor K (20 cycles), and the code stage multiplies b by K and by the
// delay scale and rounds the codes (20 cycles). The product stage sets the pace,
// so an element leaves every 33 cycles while the memory has free cycles.
module cal_fit #(
    parameter CONTEXTS = 32
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        drop,

    input  wire [4:0]  elem_base,
    input  wire [4:0]  sb_first,
    input  wire [4:0]  sb_pilots,
    input  wire [15:0] delay_scale,

    input  wire        start,
    input  wire [1:0]  start_chain,

    // fit words, through the unwrap's memory port
    output wire        fit_request,
    output wire        fit_write,
    output wire [2:0]  fit_macros,
    output wire [6:0]  fit_row,
    output wire [63:0] fit_word1,
    output wire [63:0] fit_word2,
    input  wire        fit_grant,
    input  wire        fit_read_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] word0,
    input  wire [63:0] word1,
    input  wire [63:0] word2,
    /* verilator lint_on UNUSEDSIGNAL */

    // code record to the egress
    output wire        code_valid,
    output wire [63:0] code_record,
    output wire        code_last,
    input  wire        code_ready,

    output wire        busy
);

    localparam [5:0] CONTEXT_COUNT = CONTEXTS[5:0];

    // R[n] = round(65536 / n) for n pilots per subband
    reg [13:0] reciprocal;
    always @(posedge clk) begin
        case (sb_pilots)
            5'd6: reciprocal <= 14'd10923;
            5'd7: reciprocal <= 14'd9362;
            5'd8: reciprocal <= 14'd8192;
            5'd9: reciprocal <= 14'd7282;
            5'd10: reciprocal <= 14'd6554;
            5'd11: reciprocal <= 14'd5958;
            5'd12: reciprocal <= 14'd5461;
            5'd13: reciprocal <= 14'd5041;
            5'd14: reciprocal <= 14'd4681;
            5'd15: reciprocal <= 14'd4369;
            default: reciprocal <= 14'd4096;
        endcase
    end

    // chain sequencing
    reg       active;
    reg [1:0] chain;
    reg [4:0] next_element;
    reg [5:0] loaded_count;
    reg       read_outstanding;

    // product stage
    reg        p_run;
    reg [4:0]  p_count;
    reg        p_multiply;
    reg        p_sign_step;
    reg        p_resolve;
    reg        p_resolve_d;
    reg        p_resolve_first;
    reg        p_negate;
    reg        p_write_done;
    reg        p_invalid;
    reg [4:0]  p_element;
    reg        p_last;
    reg [2:0]  p_flags;
    reg        nb_negative;
    reg        na_negative;

    reg [18:0] multiplier_w;
    reg [21:0] multiplier_x;
    reg [23:0] multiplier_xx;
    reg [47:0] shifted_xx;
    reg [43:0] shifted_x;
    reg [65:0] shifted_p;
    reg [65:0] shifted_xp;

    // divide stage
    reg        d_busy;
    reg [4:0]  d_count;
    reg        d_invalid;
    reg        d_sign_b;
    reg        d_sign_a;
    reg [4:0]  d_element;
    reg        d_last;
    reg [2:0]  d_flags;
    reg [40:0] d_sxp;
    reg [43:0] divisor;
    reg [5:0]  offset_bits;
    reg [19:0] offset_factor;

    // code stage
    reg        x_busy;
    reg [4:0]  x_count;
    reg        x_written;
    reg        x_sent;
    reg        x_invalid;
    reg [4:0]  x_element;
    reg        x_last;
    reg [2:0]  x_flags;
    reg [40:0] x_sxp;
    reg [15:0] x_slope;
    reg [19:0] x_intercept;
    reg [19:0] x_factor;
    reg [20:0] x_offset_product;
    reg [17:0] x_delay_product;
    reg [15:0] x_correction;
    reg [13:0] x_delay;
    reg [20:0] x_center;
    reg [5:0]  x_ttd_code;
    reg [5:0]  x_phase_code;

    // memory requests, codes first, then the product stage's write and read
    wire x_ready = x_busy && x_count == 5'd19;
    wire x_write_request = x_ready && !x_written;
    wire p_write_request = p_run && p_count >= 5'd27 && !p_write_done;
    wire p_read_request = active && !read_outstanding && loaded_count != CONTEXT_COUNT
                          && (!p_run || (p_count >= 5'd28 && p_write_done && !d_busy));

    assign fit_request = x_write_request || p_write_request || p_read_request;
    assign fit_write = x_write_request || p_write_request;
    assign fit_macros = x_write_request ? 3'b100 : p_write_request ? 3'b010 : 3'b111;
    assign fit_row = {chain, x_write_request ? x_element : p_write_request ? p_element : next_element};

    wire x_write_grant = fit_grant && x_write_request;
    wire x_finish = x_ready && (x_written || x_write_grant) && (x_sent || code_ready);
    wire p_write_grant = fit_grant && !x_write_request && p_write_request;
    wire read_grant = fit_grant && !x_write_request && !p_write_request;

    // The fit invalid bit joins Sxx and Sp, which stay readable in the product
    // registers after their 24 shifts.
    assign fit_word1 = {p_invalid, shifted_p[62:24], shifted_xx[47:24]};
    assign fit_word2 = {11'd0, x_phase_code, x_ttd_code, x_sxp};

    // products: D = Sw Sxx - Sx^2, Nb = Sw Sxp - Sx Sp, Na = Sxx Sp - Sx Sxp.
    // Each cycle adds the next bit of Sw (or Sxx) and of Sx times the shifted
    // multiplicands; the sign bit of Sx has negative weight, so its row is added.
    wire subtract_row = !p_sign_step;
    wire plus_one = multiplier_x[0] && subtract_row;

    wire [43:0] d_partial1 = multiplier_w[0] ? shifted_xx[43:0] : 44'd0;
    wire [43:0] d_partial2 = multiplier_x[0] ? shifted_x ^ {44{subtract_row}} : 44'd0;
    wire [65:0] nb_partial1 = multiplier_w[0] ? shifted_xp : 66'd0;
    wire [65:0] nb_partial2 = multiplier_x[0] ? shifted_p ^ {66{subtract_row}} : 66'd0;
    wire [65:0] na_partial1 = multiplier_xx[0] ? shifted_p : 66'd0;
    wire [65:0] na_partial2 = multiplier_x[0] ? shifted_xp ^ {66{subtract_row}} : 66'd0;

    // |Nb| < 2^59 and |Na| < 2^63, so their top bits only carry the sign
    wire [43:0] d_total;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [65:0] nb_total;
    wire [65:0] na_total;
    /* verilator lint_on UNUSEDSIGNAL */

    // the second limb pass negates Nb and Na when they are negative
    wire nb_invert = p_negate && nb_negative;
    wire na_invert = p_negate && na_negative;

    cal_fit_accumulator #(
        .WIDTH (44)
    ) u_determinant (
        .clk            (clk),
        .clear          (fit_read_valid),
        .multiply       (p_multiply),
        .partial1       (d_partial1),
        .partial2       (d_partial2),
        .plus_one       (plus_one),
        .resolve        (p_resolve_d),
        .resolve_first  (p_resolve_first),
        .resolve_invert (1'b0),
        .total          (d_total)
    );

    cal_fit_accumulator #(
        .WIDTH (66)
    ) u_slope_numerator (
        .clk            (clk),
        .clear          (fit_read_valid),
        .multiply       (p_multiply),
        .partial1       (nb_partial1),
        .partial2       (nb_partial2),
        .plus_one       (plus_one),
        .resolve        (p_resolve),
        .resolve_first  (p_resolve_first),
        .resolve_invert (nb_invert),
        .total          (nb_total)
    );

    cal_fit_accumulator #(
        .WIDTH (66)
    ) u_intercept_numerator (
        .clk            (clk),
        .clear          (fit_read_valid),
        .multiply       (p_multiply),
        .partial1       (na_partial1),
        .partial2       (na_partial2),
        .plus_one       (plus_one),
        .resolve        (p_resolve),
        .resolve_first  (p_resolve_first),
        .resolve_invert (na_invert),
        .total          (na_total)
    );

    // product stage sequence: 24 product cycles, three limbs to binary (D in
    // two), a cycle to register the signs, three limbs of negation, then wait
    // for the divide stage
    wire p_advance = p_run && p_count != 5'd31;
    wire [4:0] p_count_next = p_count + 5'd1;
    wire handoff = p_run && p_count == 5'd31 && p_write_done && !d_busy;

    always @(posedge clk) begin
        if (fit_read_valid) begin
            multiplier_w <= word0[18:0];
            multiplier_x <= word0[40:19];
            multiplier_xx <= word1[23:0];
            shifted_xx <= {24'd0, word1[23:0]};
            shifted_x <= {{22{word0[40]}}, word0[40:19]};
            shifted_p <= {{27{word1[62]}}, word1[62:24]};
            shifted_xp <= {{25{word2[40]}}, word2[40:0]};
            p_flags <= word0[63:61];
            p_element <= next_element;
            p_last <= loaded_count == CONTEXT_COUNT - 6'd1;
        end else if (p_multiply) begin
            multiplier_w <= multiplier_w >> 1;
            multiplier_x <= multiplier_x >> 1;
            multiplier_xx <= multiplier_xx >> 1;
            shifted_xx <= shifted_xx << 1;
            shifted_x <= shifted_x << 1;
            shifted_p <= shifted_p << 1;
            shifted_xp <= shifted_xp << 1;
        end
    end

    always @(posedge clk) begin
        if (p_count == 5'd27) begin
            nb_negative <= nb_total[65];
            na_negative <= na_total[65];
        end
        if (p_count == 5'd26) begin
            p_invalid <= d_total == 44'd0 || d_total[43];
        end
    end

    always @(posedge clk) begin
        if (reset || drop) begin
            p_run <= 1'b0;
            p_count <= 5'd0;
            p_multiply <= 1'b0;
            p_sign_step <= 1'b0;
            p_resolve <= 1'b0;
            p_resolve_d <= 1'b0;
            p_resolve_first <= 1'b0;
            p_negate <= 1'b0;
            p_write_done <= 1'b0;
        end else if (fit_read_valid) begin
            p_run <= 1'b1;
            p_count <= 5'd0;
            p_multiply <= 1'b1;
            p_sign_step <= 1'b0;
            p_resolve <= 1'b0;
            p_resolve_d <= 1'b0;
            p_resolve_first <= 1'b0;
            p_negate <= 1'b0;
            p_write_done <= 1'b0;
        end else begin
            if (p_advance) begin
                p_count <= p_count_next;
            end
            p_multiply <= p_advance && p_count_next < 5'd24;
            p_sign_step <= p_advance && p_count_next == 5'd21;
            p_resolve <= p_advance && p_count_next >= 5'd24 && p_count_next < 5'd31 && p_count_next != 5'd27;
            p_resolve_d <= p_advance && (p_count_next == 5'd24 || p_count_next == 5'd25);
            p_resolve_first <= p_advance && (p_count_next == 5'd24 || p_count_next == 5'd28);
            p_negate <= p_advance && p_count_next >= 5'd28 && p_count_next < 5'd31;
            if (p_write_grant) begin
                p_write_done <= 1'b1;
            end
            if (handoff) begin
                p_run <= 1'b0;
            end
        end
    end

    // chain sequencing
    always @(posedge clk) begin
        if (reset || drop) begin
            active <= 1'b0;
            read_outstanding <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
            end else if (x_finish && x_last) begin
                active <= 1'b0;
            end
            if (read_grant) begin
                read_outstanding <= 1'b1;
            end else if (fit_read_valid) begin
                read_outstanding <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            chain <= start_chain;
            next_element <= elem_base;
            loaded_count <= 6'd0;
        end else if (fit_read_valid) begin
            next_element <= next_element + 5'd1;
            loaded_count <= loaded_count + 6'd1;
        end
    end

    // divide stage: b over 15 quotient bits, a1 over 19, and K = (2o - 31) R[n]
    // by Horner over the six bits of 2o - 31
    wire [14:0] slope_quotient;
    wire [18:0] intercept_quotient;

    cal_divider #(
        .QUOTIENT_BITS (15)
    ) u_slope_divider (
        .clk          (clk),
        .load         (handoff),
        .remainder_in (nb_total[58:15]),
        .dividend_low (nb_total[14:0]),
        .step         (d_busy && d_count < 5'd15),
        .divisor      (divisor),
        .quotient     (slope_quotient)
    );

    cal_divider #(
        .QUOTIENT_BITS (19)
    ) u_intercept_divider (
        .clk          (clk),
        .load         (handoff),
        .remainder_in (na_total[62:19]),
        .dividend_low (na_total[18:0]),
        .step         (d_busy && d_count < 5'd19),
        .divisor      (divisor),
        .quotient     (intercept_quotient)
    );

    wire [4:0] comb_offset = p_element - sb_first;
    reg offset_sign_step;
    always @(posedge clk) begin
        offset_sign_step <= handoff;
    end
    wire [19:0] reciprocal_term = offset_bits[5] ? {6'd0, reciprocal} ^ {20{offset_sign_step}} : 20'd0;
    wire [19:0] offset_factor_next;
    cal_prefix_adder #(
        .WIDTH (20)
    ) u_offset_adder (
        .a        ({offset_factor[18:0], 1'b0}),
        .b        (reciprocal_term),
        .carry_in (offset_bits[5] && offset_sign_step),
        .sum      (offset_factor_next)
    );

    wire d_done = d_busy && d_count == 5'd19;
    wire transfer = d_done && !x_busy;

    always @(posedge clk) begin
        if (handoff) begin
            divisor <= d_total;
            d_invalid <= p_invalid;
            d_sign_b <= nb_negative;
            d_sign_a <= na_negative;
            d_element <= p_element;
            d_last <= p_last;
            d_flags <= p_flags;
            d_sxp <= shifted_xp[64:24];
            offset_bits <= {!comb_offset[4], comb_offset[3:0], 1'b1};
            offset_factor <= 20'd0;
        end else if (d_busy && d_count < 5'd6) begin
            offset_bits <= offset_bits << 1;
            offset_factor <= offset_factor_next;
        end
    end

    always @(posedge clk) begin
        if (reset || drop) begin
            d_busy <= 1'b0;
            d_count <= 5'd0;
        end else if (handoff) begin
            d_busy <= 1'b1;
            d_count <= 5'd0;
        end else if (transfer) begin
            d_busy <= 1'b0;
        end else if (d_busy && !d_done) begin
            d_count <= d_count + 5'd1;
        end
    end

    // code stage: c = round(b K / 2^21) and the delay -b DS / 2^20, both by
    // shift-and-add over the bits of b, low bit first
    wire [15:0] slope_signed;
    cal_prefix_adder #(
        .WIDTH (16)
    ) u_slope_sign (
        .a        ({1'b0, slope_quotient} ^ {16{d_sign_b}}),
        .b        (16'd0),
        .carry_in (d_sign_b),
        .sum      (slope_signed)
    );
    wire [15:0] slope = d_invalid ? 16'd0 : slope_signed;

    wire [19:0] intercept_signed;
    cal_prefix_adder #(
        .WIDTH (20)
    ) u_intercept_sign (
        .a        ({1'b0, intercept_quotient} ^ {20{d_sign_a}}),
        .b        (20'd0),
        .carry_in (d_sign_a),
        .sum      (intercept_signed)
    );
    wire [19:0] intercept = d_invalid ? 20'd0 : intercept_signed;

    // the sign bit of b has negative weight
    reg slope_sign_step;
    always @(posedge clk) begin
        slope_sign_step <= x_busy && x_count == 5'd14;
    end

    wire slope_bit = x_slope[0];
    wire multiply_step = x_busy && x_count < 5'd16;

    wire negate_factor = slope_bit && slope_sign_step;
    wire [20:0] factor_term = slope_bit ? {x_factor[19], x_factor} ^ {21{negate_factor}} : 21'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] offset_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    cal_prefix_adder #(
        .WIDTH (21)
    ) u_offset_product_adder (
        .a        (x_offset_product),
        .b        (factor_term),
        .carry_in (negate_factor),
        .sum      (offset_sum)
    );

    wire negate_scale = slope_bit && !slope_sign_step;
    wire [17:0] scale_term = slope_bit ? {2'd0, delay_scale} ^ {18{negate_scale}} : 18'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] delay_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    cal_prefix_adder #(
        .WIDTH (18)
    ) u_delay_product_adder (
        .a        (x_delay_product),
        .b        (scale_term),
        .carry_in (negate_scale),
        .sum      (delay_sum)
    );

    // rounding: c from bits 36:21 of b K + 2^20, the delay from bits 33:20 of
    // -b DS + 2^19, both taken from the products' upper halves
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] correction_rounded;
    wire [14:0] delay_rounded;
    wire [6:0] phase_rounded = x_center[15:9] + 7'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    cal_prefix_adder #(
        .WIDTH (17)
    ) u_correction_round (
        .a        (x_offset_product[20:4]),
        .b        (17'd0),
        .carry_in (1'b1),
        .sum      (correction_rounded)
    );
    cal_prefix_adder #(
        .WIDTH (15)
    ) u_delay_round (
        .a        (x_delay_product[17:3]),
        .b        (15'd0),
        .carry_in (1'b1),
        .sum      (delay_rounded)
    );
    wire [20:0] center_next;
    cal_prefix_adder #(
        .WIDTH (21)
    ) u_center_adder (
        .a        ({x_intercept[19], x_intercept}),
        .b        (~{{5{x_correction[15]}}, x_correction}),
        .carry_in (1'b1),
        .sum      (center_next)
    );

    always @(posedge clk) begin
        if (transfer) begin
            x_invalid <= d_invalid;
            x_element <= d_element;
            x_last <= d_last;
            x_flags <= d_flags;
            x_sxp <= d_sxp;
            x_slope <= slope;
            x_intercept <= intercept;
            x_factor <= offset_factor;
            x_offset_product <= 21'd0;
            x_delay_product <= 18'd0;
        end else if (multiply_step) begin
            x_slope <= {x_slope[0], x_slope[15:1]};
            x_offset_product <= {offset_sum[20], offset_sum[20:1]};
            x_delay_product <= {delay_sum[17], delay_sum[17:1]};
        end
        if (x_count == 5'd16) begin
            x_correction <= correction_rounded[16:1];
            x_delay <= delay_rounded[14:1];
        end
        if (x_count == 5'd17) begin
            x_center <= center_next;
            x_ttd_code <= x_delay[13] ? 6'd0 : |x_delay[12:6] ? 6'd63 : x_delay[5:0];
        end
        if (x_count == 5'd18) begin
            x_phase_code <= phase_rounded[6:1];
        end
    end

    always @(posedge clk) begin
        if (reset || drop) begin
            x_busy <= 1'b0;
            x_count <= 5'd0;
            x_written <= 1'b0;
            x_sent <= 1'b0;
        end else if (transfer) begin
            x_busy <= 1'b1;
            x_count <= 5'd0;
            x_written <= 1'b0;
            x_sent <= 1'b0;
        end else begin
            if (x_busy && !x_ready) begin
                x_count <= x_count + 5'd1;
            end
            if (x_write_grant) begin
                x_written <= 1'b1;
            end
            if (code_valid && code_ready) begin
                x_sent <= 1'b1;
            end
            if (x_finish) begin
                x_busy <= 1'b0;
            end
        end
    end

    assign code_valid = x_ready && !x_sent;
    assign code_record = {2'b10, chain, x_element, x_ttd_code, x_phase_code, x_invalid,
                          x_flags[0], x_flags[1], x_flags[2], x_slope,
                          {2{x_center[20]}}, x_center};
    assign code_last = x_last;

    assign busy = active;

endmodule

`default_nettype wire
