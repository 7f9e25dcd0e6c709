`default_nettype none

// Jiangxi-CAL per-subband element calibration engine
module jiangxi_cal #(
    parameter CONTEXTS = 32
) (
    // clocks and resets
    input  wire        clk_cal,
    input  wire        clk_cfg,
    input  wire        rst_cal_n,
    input  wire        rst_cfg_n,

    // FFT stream
    input  wire        fft_valid,
    input  wire [1:0]  fft_chain,
    input  wire [2:0]  fft_symbol,
    input  wire [11:0] fft_index,
    input  wire [15:0] fft_i0,
    input  wire [15:0] fft_q0,
    input  wire [15:0] fft_i1,
    input  wire [15:0] fft_q1,

    // records
    output wire        est_valid,
    output wire [63:0] est_data,

    // register port
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [31:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,
    output wire        cfg_error,

    // scan
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // The chains are stitched in the flow, after synthesis.
    assign scan_out = 8'd0;

    wire reset;

    // burst control
    wire        arm;
    wire        clear;
    wire [3:0]  run_pilots;
    wire [11:0] run_sb_first;
    wire [9:0]  run_sb_width;
    wire [4:0]  run_elem_base;
    wire [15:0] run_step_limit;
    wire [3:0]  run_weight_shift;
    wire [15:0] run_delay_scale;

    // engine state and events
    wire stream_armed;
    wire stream_streaming;
    wire stream_busy;
    wire stream_fault;
    wire ecc_corrected;
    wire ecc_uncorrectable;
    wire estimate_busy;
    wire burst_done;
    wire step_event;
    wire saturated_event;
    wire fit_invalid_event;

    // sum records
    wire        sum_valid;
    wire [1:0]  sum_chain;
    wire [2:0]  sum_subband;
    wire [4:0]  sum_element;
    wire [25:0] sum_x;
    wire [25:0] sum_y;
    wire [15:0] sum_z;
    wire        sum_saturated;
    wire        sum_uncorrectable;

    // memory windows
    wire        win_ref_req;
    wire        win_ref_write;
    wire [11:0] win_ref_index;
    wire [38:0] win_ref_wdata;
    wire        win_ref_done;
    wire [38:0] win_ref_rdata;
    wire        win_sum_req;
    wire [9:0]  win_sum_addr;
    wire        win_sum_done;
    wire [63:0] win_sum_rdata;
    wire        win_fit_req;
    wire [8:0]  win_fit_addr;
    wire        win_fit_done;
    wire [63:0] win_fit_rdata;

    cal_control #(
        .CONTEXTS (CONTEXTS)
    ) u_control (
        .clk_cal           (clk_cal),
        .clk_cfg           (clk_cfg),
        .rst_cal_n         (rst_cal_n),
        .rst_cfg_n         (rst_cfg_n),
        .reset             (reset),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .cfg_error         (cfg_error),
        .stream_armed      (stream_armed),
        .stream_streaming  (stream_streaming),
        .stream_busy       (stream_busy),
        .stream_fault      (stream_fault),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .estimate_busy     (estimate_busy),
        .burst_done        (burst_done),
        .step_event        (step_event),
        .saturated_event   (saturated_event),
        .fit_invalid_event (fit_invalid_event),
        .arm               (arm),
        .clear             (clear),
        .run_pilots        (run_pilots),
        .run_sb_first      (run_sb_first),
        .run_sb_width      (run_sb_width),
        .run_elem_base     (run_elem_base),
        .run_step_limit    (run_step_limit),
        .run_weight_shift  (run_weight_shift),
        .run_delay_scale   (run_delay_scale),
        .win_ref_req       (win_ref_req),
        .win_ref_write     (win_ref_write),
        .win_ref_index     (win_ref_index),
        .win_ref_wdata     (win_ref_wdata),
        .win_ref_done      (win_ref_done),
        .win_ref_rdata     (win_ref_rdata),
        .win_sum_req       (win_sum_req),
        .win_sum_addr      (win_sum_addr),
        .win_sum_done      (win_sum_done),
        .win_sum_rdata     (win_sum_rdata),
        .win_fit_req       (win_fit_req),
        .win_fit_addr      (win_fit_addr),
        .win_fit_done      (win_fit_done),
        .win_fit_rdata     (win_fit_rdata)
    );

    cal_stream #(
        .CONTEXTS (CONTEXTS)
    ) u_stream (
        .clk               (clk_cal),
        .reset             (reset),
        .scan_en           (scan_en),
        .fft_valid         (fft_valid),
        .fft_chain         (fft_chain),
        .fft_symbol        (fft_symbol),
        .fft_index         (fft_index),
        .fft_i0            (fft_i0),
        .fft_q0            (fft_q0),
        .fft_i1            (fft_i1),
        .fft_q1            (fft_q1),
        .arm               (arm),
        .clear             (clear),
        .run_pilots        (run_pilots),
        .run_sb_first      (run_sb_first),
        .run_sb_width      (run_sb_width),
        .run_elem_base     (run_elem_base),
        .stream_armed      (stream_armed),
        .stream_streaming  (stream_streaming),
        .stream_busy       (stream_busy),
        .stream_fault      (stream_fault),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .sum_valid         (sum_valid),
        .sum_chain         (sum_chain),
        .sum_subband       (sum_subband),
        .sum_element       (sum_element),
        .sum_x             (sum_x),
        .sum_y             (sum_y),
        .sum_z             (sum_z),
        .sum_saturated     (sum_saturated),
        .sum_uncorrectable (sum_uncorrectable),
        .win_ref_req       (win_ref_req),
        .win_ref_write     (win_ref_write),
        .win_ref_index     (win_ref_index),
        .win_ref_wdata     (win_ref_wdata),
        .win_ref_done      (win_ref_done),
        .win_ref_rdata     (win_ref_rdata),
        .win_sum_req       (win_sum_req),
        .win_sum_addr      (win_sum_addr),
        .win_sum_done      (win_sum_done),
        .win_sum_rdata     (win_sum_rdata)
    );

    cal_estimate #(
        .CONTEXTS (CONTEXTS)
    ) u_estimate (
        .clk               (clk_cal),
        .reset             (reset),
        .arm               (arm),
        .clear             (clear),
        .run_sb_first      (run_sb_first),
        .run_sb_width      (run_sb_width),
        .run_elem_base     (run_elem_base),
        .run_step_limit    (run_step_limit),
        .run_weight_shift  (run_weight_shift),
        .run_delay_scale   (run_delay_scale),
        .sum_valid         (sum_valid),
        .sum_chain         (sum_chain),
        .sum_subband       (sum_subband),
        .sum_element       (sum_element),
        .sum_x             (sum_x),
        .sum_y             (sum_y),
        .sum_z             (sum_z),
        .sum_saturated     (sum_saturated),
        .sum_uncorrectable (sum_uncorrectable),
        .estimate_busy     (estimate_busy),
        .burst_done        (burst_done),
        .step_event        (step_event),
        .saturated_event   (saturated_event),
        .fit_invalid_event (fit_invalid_event),
        .win_fit_req       (win_fit_req),
        .win_fit_addr      (win_fit_addr),
        .win_fit_done      (win_fit_done),
        .win_fit_rdata     (win_fit_rdata),
        .est_valid         (est_valid),
        .est_data          (est_data)
    );

endmodule

`default_nettype wire
