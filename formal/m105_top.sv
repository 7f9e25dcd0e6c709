// Survivor 105: cal_fit and cal_egress against the same pair with the mutated cal_fit
module m105_top (
    input  wire        clk,
    input  wire        reset,
    input  wire        drop,
    input  wire [4:0]  elem_base,
    input  wire [4:0]  sb_first,
    input  wire [4:0]  sb_pilots,
    input  wire [15:0] delay_scale,
    input  wire        start,
    input  wire [1:0]  start_chain,
    input  wire        fit_grant,
    input  wire        fit_read_valid,
    input  wire [63:0] word0,
    input  wire [63:0] word1,
    input  wire [63:0] word2,
    input  wire        record_valid,
    input  wire [63:0] record
);

    // design
    wire        gold_fit_request;
    wire        gold_fit_write;
    wire [2:0]  gold_fit_macros;
    wire [6:0]  gold_fit_row;
    wire [63:0] gold_fit_word1;
    wire [63:0] gold_fit_word2;
    wire        gold_code_valid;
    wire [63:0] gold_code_record;
    wire        gold_code_last;
    wire        gold_code_clamped;
    wire        gold_code_ready;
    wire        gold_fit_busy;
    wire        gold_est_valid;
    wire [63:0] gold_est_data;
    wire [4:0]  gold_events;
    wire        gold_egress_busy;

    cal_fit gold_fit (
        .clk (clk), .reset (reset), .drop (drop),
        .elem_base (elem_base), .sb_first (sb_first), .sb_pilots (sb_pilots),
        .delay_scale (delay_scale), .start (start), .start_chain (start_chain),
        .fit_request (gold_fit_request), .fit_write (gold_fit_write),
        .fit_macros (gold_fit_macros), .fit_row (gold_fit_row),
        .fit_word1 (gold_fit_word1), .fit_word2 (gold_fit_word2),
        .fit_grant (fit_grant), .fit_read_valid (fit_read_valid),
        .word0 (word0), .word1 (word1), .word2 (word2),
        .code_valid (gold_code_valid), .code_record (gold_code_record),
        .code_last (gold_code_last), .code_clamped (gold_code_clamped),
        .code_ready (gold_code_ready), .busy (gold_fit_busy)
    );

    cal_egress gold_egress (
        .clk (clk), .reset (reset), .drop (drop),
        .record_valid (record_valid), .record (record),
        .code_valid (gold_code_valid), .code_record (gold_code_record),
        .code_last (gold_code_last), .code_clamped (gold_code_clamped),
        .code_ready (gold_code_ready),
        .est_valid (gold_est_valid), .est_data (gold_est_data),
        .burst_done (gold_events[0]), .step_event (gold_events[1]),
        .saturated_event (gold_events[2]), .fit_invalid_event (gold_events[3]),
        .delay_clamped_event (gold_events[4]), .busy (gold_egress_busy)
    );

    // mutant
    wire        mutant_fit_request;
    wire        mutant_fit_write;
    wire [2:0]  mutant_fit_macros;
    wire [6:0]  mutant_fit_row;
    wire [63:0] mutant_fit_word1;
    wire [63:0] mutant_fit_word2;
    wire        mutant_code_valid;
    wire [63:0] mutant_code_record;
    wire        mutant_code_last;
    wire        mutant_code_clamped;
    wire        mutant_code_ready;
    wire        mutant_fit_busy;
    wire        mutant_est_valid;
    wire [63:0] mutant_est_data;
    wire [4:0]  mutant_events;
    wire        mutant_egress_busy;

    `MUTANT_FIT mutant_fit (
        .clk (clk), .reset (reset), .drop (drop),
        .elem_base (elem_base), .sb_first (sb_first), .sb_pilots (sb_pilots),
        .delay_scale (delay_scale), .start (start), .start_chain (start_chain),
        .fit_request (mutant_fit_request), .fit_write (mutant_fit_write),
        .fit_macros (mutant_fit_macros), .fit_row (mutant_fit_row),
        .fit_word1 (mutant_fit_word1), .fit_word2 (mutant_fit_word2),
        .fit_grant (fit_grant), .fit_read_valid (fit_read_valid),
        .word0 (word0), .word1 (word1), .word2 (word2),
        .code_valid (mutant_code_valid), .code_record (mutant_code_record),
        .code_last (mutant_code_last), .code_clamped (mutant_code_clamped),
        .code_ready (mutant_code_ready), .busy (mutant_fit_busy)
    );

    cal_egress mutant_egress (
        .clk (clk), .reset (reset), .drop (drop),
        .record_valid (record_valid), .record (record),
        .code_valid (mutant_code_valid), .code_record (mutant_code_record),
        .code_last (mutant_code_last), .code_clamped (mutant_code_clamped),
        .code_ready (mutant_code_ready),
        .est_valid (mutant_est_valid), .est_data (mutant_est_data),
        .burst_done (mutant_events[0]), .step_event (mutant_events[1]),
        .saturated_event (mutant_events[2]), .fit_invalid_event (mutant_events[3]),
        .delay_clamped_event (mutant_events[4]), .busy (mutant_egress_busy)
    );

    // every register of the pair but x_center
    wire state_equal =
        (gold_fit.active == mutant_fit.active) &&
        (gold_fit.chain == mutant_fit.chain) &&
        (gold_fit.d_busy == mutant_fit.d_busy) &&
        (gold_fit.d_count == mutant_fit.d_count) &&
        (gold_fit.d_element == mutant_fit.d_element) &&
        (gold_fit.d_flags == mutant_fit.d_flags) &&
        (gold_fit.d_invalid == mutant_fit.d_invalid) &&
        (gold_fit.d_last == mutant_fit.d_last) &&
        (gold_fit.d_sign_a == mutant_fit.d_sign_a) &&
        (gold_fit.d_sign_b == mutant_fit.d_sign_b) &&
        (gold_fit.d_sxp == mutant_fit.d_sxp) &&
        (gold_fit.divisor == mutant_fit.divisor) &&
        (gold_fit.loaded_count == mutant_fit.loaded_count) &&
        (gold_fit.multiplier_w == mutant_fit.multiplier_w) &&
        (gold_fit.multiplier_x == mutant_fit.multiplier_x) &&
        (gold_fit.multiplier_xx == mutant_fit.multiplier_xx) &&
        (gold_fit.na_negative == mutant_fit.na_negative) &&
        (gold_fit.nb_negative == mutant_fit.nb_negative) &&
        (gold_fit.next_element == mutant_fit.next_element) &&
        (gold_fit.offset_bits == mutant_fit.offset_bits) &&
        (gold_fit.offset_factor == mutant_fit.offset_factor) &&
        (gold_fit.offset_sign_step == mutant_fit.offset_sign_step) &&
        (gold_fit.p_count == mutant_fit.p_count) &&
        (gold_fit.p_element == mutant_fit.p_element) &&
        (gold_fit.p_flags == mutant_fit.p_flags) &&
        (gold_fit.p_invalid == mutant_fit.p_invalid) &&
        (gold_fit.p_last == mutant_fit.p_last) &&
        (gold_fit.p_multiply == mutant_fit.p_multiply) &&
        (gold_fit.p_negate == mutant_fit.p_negate) &&
        (gold_fit.p_resolve == mutant_fit.p_resolve) &&
        (gold_fit.p_resolve_d == mutant_fit.p_resolve_d) &&
        (gold_fit.p_resolve_first == mutant_fit.p_resolve_first) &&
        (gold_fit.p_run == mutant_fit.p_run) &&
        (gold_fit.p_sign_step == mutant_fit.p_sign_step) &&
        (gold_fit.p_write_done == mutant_fit.p_write_done) &&
        (gold_fit.read_outstanding == mutant_fit.read_outstanding) &&
        (gold_fit.reciprocal == mutant_fit.reciprocal) &&
        (gold_fit.shifted_p == mutant_fit.shifted_p) &&
        (gold_fit.shifted_x == mutant_fit.shifted_x) &&
        (gold_fit.shifted_xp == mutant_fit.shifted_xp) &&
        (gold_fit.shifted_xx == mutant_fit.shifted_xx) &&
        (gold_fit.slope_sign_step == mutant_fit.slope_sign_step) &&
        (gold_fit.u_determinant.carry_row == mutant_fit.u_determinant.carry_row) &&
        (gold_fit.u_determinant.limb_carry == mutant_fit.u_determinant.limb_carry) &&
        (gold_fit.u_determinant.sum_row == mutant_fit.u_determinant.sum_row) &&
        (gold_fit.u_intercept_divider.bits == mutant_fit.u_intercept_divider.bits) &&
        (gold_fit.u_intercept_divider.remainder == mutant_fit.u_intercept_divider.remainder) &&
        (gold_fit.u_intercept_numerator.carry_row == mutant_fit.u_intercept_numerator.carry_row) &&
        (gold_fit.u_intercept_numerator.limb_carry == mutant_fit.u_intercept_numerator.limb_carry) &&
        (gold_fit.u_intercept_numerator.sum_row == mutant_fit.u_intercept_numerator.sum_row) &&
        (gold_fit.u_slope_divider.bits == mutant_fit.u_slope_divider.bits) &&
        (gold_fit.u_slope_divider.remainder == mutant_fit.u_slope_divider.remainder) &&
        (gold_fit.u_slope_numerator.carry_row == mutant_fit.u_slope_numerator.carry_row) &&
        (gold_fit.u_slope_numerator.limb_carry == mutant_fit.u_slope_numerator.limb_carry) &&
        (gold_fit.u_slope_numerator.sum_row == mutant_fit.u_slope_numerator.sum_row) &&
        (gold_fit.x_busy == mutant_fit.x_busy) &&
        (gold_fit.x_correction == mutant_fit.x_correction) &&
        (gold_fit.x_count == mutant_fit.x_count) &&
        (gold_fit.x_delay == mutant_fit.x_delay) &&
        (gold_fit.x_delay_product == mutant_fit.x_delay_product) &&
        (gold_fit.x_element == mutant_fit.x_element) &&
        (gold_fit.x_factor == mutant_fit.x_factor) &&
        (gold_fit.x_flags == mutant_fit.x_flags) &&
        (gold_fit.x_intercept == mutant_fit.x_intercept) &&
        (gold_fit.x_invalid == mutant_fit.x_invalid) &&
        (gold_fit.x_last == mutant_fit.x_last) &&
        (gold_fit.x_offset_product == mutant_fit.x_offset_product) &&
        (gold_fit.x_phase_code == mutant_fit.x_phase_code) &&
        (gold_fit.x_sent == mutant_fit.x_sent) &&
        (gold_fit.x_slope == mutant_fit.x_slope) &&
        (gold_fit.x_sxp == mutant_fit.x_sxp) &&
        (gold_fit.x_ttd_clamped == mutant_fit.x_ttd_clamped) &&
        (gold_fit.x_ttd_code == mutant_fit.x_ttd_code) &&
        (gold_fit.x_written == mutant_fit.x_written) &&
        (gold_egress.hold_valid == mutant_egress.hold_valid) &&
        (gold_egress.hold_record == mutant_egress.hold_record) &&
        (gold_egress.hold_last == mutant_egress.hold_last) &&
        (gold_egress.hold_clamped == mutant_egress.hold_clamped) &&
        (gold_egress.est_valid == mutant_egress.est_valid) &&
        (gold_egress.est_data == mutant_egress.est_data) &&
        (gold_egress.burst_done == mutant_egress.burst_done) &&
        (gold_egress.step_event == mutant_egress.step_event) &&
        (gold_egress.saturated_event == mutant_egress.saturated_event) &&
        (gold_egress.fit_invalid_event == mutant_egress.fit_invalid_event) &&
        (gold_egress.delay_clamped_event == mutant_egress.delay_clamped_event);

    // same state in both copies at the start, any state
`ifdef MID_EXPORT
    reg reset_seen = 1'b1;
`else
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end
`endif

    reg first = 1'b1;

    always @(posedge clk) begin
        first <= 1'b0;
    end

    always @* begin
        if (first) begin
            same_start: assume (state_equal && gold_fit.x_center == mutant_fit.x_center);
`ifdef MID_EXPORT
            mid_export: assume (!reset && gold_fit.x_busy && gold_fit.x_count == 5'd14
                                && !gold_fit.x_sent && !gold_fit.x_written);
`else
            reset_first: assume (reset);
`endif
        end
    end

    // outputs of the pair, and the code record where the egress takes it
    always @* begin
        if (reset_seen) begin
            outputs_equal: assert ((gold_fit_request == mutant_fit_request) &&
                                   (gold_fit_write == mutant_fit_write) &&
                                   (gold_fit_macros == mutant_fit_macros) &&
                                   (gold_fit_row == mutant_fit_row) &&
                                   (gold_fit_word1 == mutant_fit_word1) &&
                                   (gold_fit_word2 == mutant_fit_word2) &&
                                   (gold_code_valid == mutant_code_valid) &&
                                   (gold_code_last == mutant_code_last) &&
                                   (gold_code_clamped == mutant_code_clamped) &&
                                   (gold_code_ready == mutant_code_ready) &&
                                   (gold_fit_busy == mutant_fit_busy) &&
                                   (gold_est_valid == mutant_est_valid) &&
                                   (gold_est_data == mutant_est_data) &&
                                   (gold_events == mutant_events) &&
                                   (gold_egress_busy == mutant_egress_busy));
            record_equal: assert (!gold_code_valid || gold_code_record == mutant_code_record);
        end
    end

`ifndef MID_EXPORT
    // invariants for the induction
    // x_center may differ while an element is in the code stage, but from count
    // 18 on, when the phase code and the record read it, both copies hold it.
    always @* begin
        started: assert (first || reset_seen);
        if (reset_seen) begin
            state_same: assert (state_equal);
            count_range: assert (gold_fit.x_count <= 5'd19
                                 && (gold_fit.x_busy || gold_fit.x_count == 5'd0
                                     || gold_fit.x_count == 5'd19));
            center_held: assert (!(gold_fit.x_busy && gold_fit.x_count >= 5'd18)
                                 || (gold_fit.x_center == mutant_fit.x_center
                                     && mutant_fit.x_center == mutant_fit.center_next));
        end
    end
`endif

    // reachability
    always @* begin
        if (reset_seen) begin
            center_differs: cover (gold_fit.x_center != mutant_fit.x_center);
            divide_started: cover (gold_fit.d_busy);
        end
    end

endmodule
