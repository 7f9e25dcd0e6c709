`default_nettype none

// Resets, register bridge and register map
module cal_control #(
    parameter CONTEXTS = 32
) (
    input  wire        clk_cal,
    input  wire        clk_cfg,
    input  wire        rst_cal_n,
    input  wire        rst_cfg_n,
    output wire        reset,

    // register port
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [31:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,
    output wire        cfg_error,

    // engine state and events
    input  wire        stream_armed,
    input  wire        stream_streaming,
    input  wire        stream_busy,
    input  wire        stream_fault,
    input  wire        ecc_corrected,
    input  wire        ecc_uncorrectable,
    input  wire        estimate_busy,
    input  wire        burst_done,
    input  wire        step_event,
    input  wire        saturated_event,
    input  wire        fit_invalid_event,

    // burst control
    output wire        arm,
    output wire        clear,
    output wire [3:0]  run_pilots,
    output wire [11:0] run_sb_first,
    output wire [9:0]  run_sb_width,
    output wire [4:0]  run_elem_base,
    output wire [15:0] run_step_limit,
    output wire [3:0]  run_weight_shift,
    output wire [15:0] run_delay_scale,

    // memory windows
    output wire        win_ref_req,
    output wire        win_ref_write,
    output wire [11:0] win_ref_index,
    output wire [38:0] win_ref_wdata,
    input  wire        win_ref_done,
    input  wire [38:0] win_ref_rdata,
    output wire        win_sum_req,
    output wire [9:0]  win_sum_addr,
    input  wire        win_sum_done,
    input  wire [63:0] win_sum_rdata,
    output wire        win_fit_req,
    output wire [8:0]  win_fit_addr,
    input  wire        win_fit_done,
    input  wire [63:0] win_fit_rdata
);

    // reset synchronizers
    wire reset_cfg;

    cal_sync u_reset_cal_sync (
        .clk (clk_cal),
        .in  (!rst_cal_n),
        .out (reset)
    );

    cal_sync u_reset_cfg_sync (
        .clk (clk_cfg),
        .in  (!rst_cfg_n),
        .out (reset_cfg)
    );

    // bridge, clk_cfg half
    wire        request;
    wire        request_write;
    wire [17:0] request_address;
    wire        request_outside;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire [31:0] response_rdata;
    wire        response_error;

    cal_cfg_port u_port (
        .clk             (clk_cfg),
        .reset           (reset_cfg),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .cfg_error       (cfg_error),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_outside (request_outside),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error)
    );

    // bridge, clk_cal half
    wire        access_valid;
    wire        access_write;
    wire [17:0] access_address;
    wire        access_outside;
    wire [31:0] access_wdata;
    wire        access_done;
    wire [31:0] access_rdata;
    wire        access_error;

    cal_cfg_target u_target (
        .clk             (clk_cal),
        .reset           (reset),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_outside (request_outside),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .access_valid    (access_valid),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_outside  (access_outside),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .access_error    (access_error)
    );

    // registers
    cal_regs #(
        .CONTEXTS (CONTEXTS)
    ) u_regs (
        .clk               (clk_cal),
        .reset             (reset),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_outside    (access_outside),
        .access_wdata      (access_wdata),
        .access_done       (access_done),
        .access_rdata      (access_rdata),
        .access_error      (access_error),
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

endmodule

`default_nettype wire
