`default_nettype none

// Estimate half of the engine: each sum record passes the rotator (16 cycles),
// the unwrap (2) and the east port register (1), so its estimate record is on
// est_* 19 cycles after the record. After a chain's last estimate the fit turns
// the weighted sums into codes, whose records fill the cycles left free.
module cal_estimate #(
    parameter CONTEXTS = 32
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        arm,
    input  wire        clear,

    // burst settings; the fit needs only SB_FIRST mod 32 and SB_WIDTH / 32
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] run_sb_first,
    input  wire [9:0]  run_sb_width,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [4:0]  run_elem_base,
    input  wire [15:0] run_step_limit,
    input  wire [3:0]  run_weight_shift,
    input  wire [15:0] run_delay_scale,

    // sum records
    input  wire        sum_valid,
    input  wire [1:0]  sum_chain,
    input  wire [2:0]  sum_subband,
    input  wire [4:0]  sum_element,
    input  wire [25:0] sum_x,
    input  wire [25:0] sum_y,
    input  wire [15:0] sum_z,
    input  wire        sum_saturated,
    input  wire        sum_uncorrectable,

    // to the control
    output wire        estimate_busy,
    output wire        burst_done,
    output wire        step_event,
    output wire        saturated_event,
    output wire        fit_invalid_event,

    // fit-word window
    input  wire        win_fit_req,
    input  wire [8:0]  win_fit_addr,
    output wire        win_fit_done,
    output wire [63:0] win_fit_rdata,

    // east port
    output wire        est_valid,
    output wire [63:0] est_data
);

    // arm and abort both drop every record in flight
    wire drop = arm || clear;

    // rotator
    wire        ahead_valid;
    wire [1:0]  ahead_chain;
    wire [4:0]  ahead_element;
    wire        rotated_valid;
    wire [15:0] rotated_phase;
    wire [24:0] rotated_magnitude;
    wire [1:0]  rotated_chain;
    wire [2:0]  rotated_subband;
    wire [4:0]  rotated_element;
    wire        rotated_saturated;
    wire        rotated_uncorrectable;
    wire        cordic_busy;

    cal_cordic u_cordic (
        .clk               (clk),
        .reset             (reset),
        .drop              (drop),
        .in_valid          (sum_valid),
        .in_x              (sum_x),
        .in_y              (sum_y),
        .in_z              (sum_z),
        .in_chain          (sum_chain),
        .in_subband        (sum_subband),
        .in_element        (sum_element),
        .in_saturated      (sum_saturated),
        .in_uncorrectable  (sum_uncorrectable),
        .ahead_valid       (ahead_valid),
        .ahead_chain       (ahead_chain),
        .ahead_element     (ahead_element),
        .out_valid         (rotated_valid),
        .out_phase         (rotated_phase),
        .out_magnitude     (rotated_magnitude),
        .out_chain         (rotated_chain),
        .out_subband       (rotated_subband),
        .out_element       (rotated_element),
        .out_saturated     (rotated_saturated),
        .out_uncorrectable (rotated_uncorrectable),
        .busy              (cordic_busy)
    );

    // unwrap and fit words
    wire        record_valid;
    wire [63:0] record;
    wire        chain_done;
    wire [1:0]  chain_done_chain;
    wire        fit_request;
    wire        fit_write;
    wire [2:0]  fit_macros;
    wire [6:0]  fit_row;
    wire [63:0] fit_word1;
    wire [63:0] fit_word2;
    wire        fit_grant;
    wire        fit_read_valid;
    wire [63:0] word0;
    wire [63:0] word1;
    wire [63:0] word2;
    wire        unwrap_busy;

    cal_unwrap #(
        .CONTEXTS (CONTEXTS)
    ) u_unwrap (
        .clk              (clk),
        .reset            (reset),
        .drop             (drop),
        .elem_base        (run_elem_base),
        .step_limit       (run_step_limit),
        .weight_shift     (run_weight_shift),
        .ahead_valid      (ahead_valid),
        .ahead_chain      (ahead_chain),
        .ahead_element    (ahead_element),
        .in_valid         (rotated_valid),
        .in_phase         (rotated_phase),
        .in_magnitude     (rotated_magnitude),
        .in_chain         (rotated_chain),
        .in_subband       (rotated_subband),
        .in_element       (rotated_element),
        .in_saturated     (rotated_saturated),
        .in_uncorrectable (rotated_uncorrectable),
        .record_valid     (record_valid),
        .record           (record),
        .chain_done       (chain_done),
        .chain_done_chain (chain_done_chain),
        .fit_request      (fit_request),
        .fit_write        (fit_write),
        .fit_macros       (fit_macros),
        .fit_row          (fit_row),
        .fit_word1        (fit_word1),
        .fit_word2        (fit_word2),
        .fit_grant        (fit_grant),
        .fit_read_valid   (fit_read_valid),
        .word0            (word0),
        .word1            (word1),
        .word2            (word2),
        .win_fit_req      (win_fit_req),
        .win_fit_addr     (win_fit_addr),
        .win_fit_done     (win_fit_done),
        .win_fit_rdata    (win_fit_rdata),
        .busy             (unwrap_busy)
    );

    // fit
    wire        code_valid;
    wire [63:0] code_record;
    wire        code_last;
    wire        code_ready;
    wire        fit_busy;

    cal_fit #(
        .CONTEXTS (CONTEXTS)
    ) u_fit (
        .clk            (clk),
        .reset          (reset),
        .drop           (drop),
        .elem_base      (run_elem_base),
        .sb_first       (run_sb_first[4:0]),
        .sb_pilots      (run_sb_width[9:5]),
        .delay_scale    (run_delay_scale),
        .start          (chain_done),
        .start_chain    (chain_done_chain),
        .fit_request    (fit_request),
        .fit_write      (fit_write),
        .fit_macros     (fit_macros),
        .fit_row        (fit_row),
        .fit_word1      (fit_word1),
        .fit_word2      (fit_word2),
        .fit_grant      (fit_grant),
        .fit_read_valid (fit_read_valid),
        .word0          (word0),
        .word1          (word1),
        .word2          (word2),
        .code_valid     (code_valid),
        .code_record    (code_record),
        .code_last      (code_last),
        .code_ready     (code_ready),
        .busy           (fit_busy)
    );

    // east port
    wire egress_busy;

    cal_egress u_egress (
        .clk               (clk),
        .reset             (reset),
        .drop              (drop),
        .record_valid      (record_valid),
        .record            (record),
        .code_valid        (code_valid),
        .code_record       (code_record),
        .code_last         (code_last),
        .code_ready        (code_ready),
        .est_valid         (est_valid),
        .est_data          (est_data),
        .burst_done        (burst_done),
        .step_event        (step_event),
        .saturated_event   (saturated_event),
        .fit_invalid_event (fit_invalid_event),
        .busy              (egress_busy)
    );

    // The record arriving this cycle counts, so the engine never looks idle
    // between the last sum record and the rotator.
    assign estimate_busy = sum_valid || cordic_busy || unwrap_busy || fit_busy || egress_busy;

endmodule

`default_nettype wire
