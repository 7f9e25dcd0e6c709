// FIT reply, step 2: no clear or arm meets a FIT window read in cal_control
module f2_top (
    input  wire        clk_cal,
    input  wire        clk_cfg,
    input  wire        rst_cal_n,
    input  wire        rst_cfg_n,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [31:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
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
    input  wire        delay_clamped_event,
    input  wire        win_ref_done,
    input  wire [38:0] win_ref_rdata,
    input  wire        win_sum_done,
    input  wire [63:0] win_sum_rdata,
    input  wire        win_fit_done,
    input  wire [63:0] win_fit_rdata
);

    wire reset;
    wire arm;
    wire clear;
    wire win_fit_req;
    wire [3:0]  run_pilots;
    wire [11:0] run_sb_first;
    wire [9:0]  run_sb_width;
    wire [4:0]  run_elem_base;

    cal_control dut (
        .clk_cal (clk_cal), .clk_cfg (clk_cfg), .rst_cal_n (rst_cal_n),
        .rst_cfg_n (rst_cfg_n), .reset (reset),
        .cfg_req (cfg_req), .cfg_write (cfg_write), .cfg_addr (cfg_addr),
        .cfg_wdata (cfg_wdata), .cfg_ack (), .cfg_rdata (), .cfg_error (),
        .stream_armed (stream_armed), .stream_streaming (stream_streaming),
        .stream_busy (stream_busy), .stream_fault (stream_fault),
        .ecc_corrected (ecc_corrected), .ecc_uncorrectable (ecc_uncorrectable),
        .estimate_busy (estimate_busy), .burst_done (burst_done),
        .step_event (step_event), .saturated_event (saturated_event),
        .fit_invalid_event (fit_invalid_event),
        .delay_clamped_event (delay_clamped_event),
        .arm (arm), .clear (clear),
        .run_pilots (run_pilots), .run_sb_first (run_sb_first),
        .run_sb_width (run_sb_width), .run_elem_base (run_elem_base),
        .run_step_limit (), .run_weight_shift (), .run_delay_scale (),
        .win_ref_req (), .win_ref_write (), .win_ref_index (), .win_ref_wdata (),
        .win_ref_done (win_ref_done), .win_ref_rdata (win_ref_rdata),
        .win_sum_req (), .win_sum_addr (), .win_sum_done (win_sum_done),
        .win_sum_rdata (win_sum_rdata),
        .win_fit_req (win_fit_req), .win_fit_addr (), .win_fit_done (win_fit_done),
        .win_fit_rdata (win_fit_rdata)
    );

    reg reset_seen = 1'b0;

    always @(posedge clk_cal) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    // last cycle's values, whatever the reset
    reg busy_before = 1'b0;
    reg arm_before = 1'b0;
    reg estimate_before = 1'b0;
    reg reset_before = 1'b0;
    reg [30:0] settings_before = 31'd0;

    wire [30:0] settings = {run_pilots, run_sb_first, run_sb_width, run_elem_base};

    always @(posedge clk_cal) begin
        busy_before <= stream_busy;
        arm_before <= arm;
        estimate_before <= estimate_busy;
        reset_before <= reset;
        settings_before <= settings;
    end

    // requests of the last two cycles with no reset since
    reg [1:0] request_line = 2'd0;

    always @(posedge clk_cal) begin
        request_line <= reset ? 2'd0 : {request_line[0], win_fit_req};
    end

    wire request_window = win_fit_req || request_line != 2'd0;

    // guarantees of step 1
    // The negative task leaves out the second one, so that the stream may get
    // busy and fault after a FIT window opened.
    always @* begin
        if (reset_seen) begin
            fault_busy: assume (!stream_fault || busy_before);
`ifndef UNARMED
            busy_armed: assume (!stream_busy || busy_before || arm_before);
`endif
        end
    end

    // guarantees for step 3
    always @* begin
        if (reset_seen) begin
            request_quiet: assert (!request_window || (!clear && !arm));
            request_idle: assert (!win_fit_req || !estimate_before);
        end
    end

    // guarantees for the chain spacing steps
    // The negative task drift claims that the settings change only with a reset.
    always @* begin
        if (reset_seen) begin
            arm_idle: assert (!arm || !busy_before);
`ifdef DRIFT
            settings_held: assert (settings == settings_before || reset_before);
`else
            settings_held: assert (settings == settings_before || arm || reset_before);
`endif
        end
    end

    // invariants for the induction
    // One access at a time: no new access starts while one executes or waits
    // for its window.
`ifndef UNARMED
    always @* begin
        if (reset_seen) begin
            valid_alone: assert (!dut.u_target.access_valid
                                 || (dut.u_target.active && !dut.u_regs.waiting
                                     && !dut.u_regs.execute));
            waiting_active: assert (!dut.u_regs.waiting || dut.u_target.active);
        end
    end
`endif

    // reachability
    always @* begin
        if (reset_seen) begin
            fit_request: cover (win_fit_req);
            fault_refused: cover (dut.u_regs.execute && dut.u_regs.select_fit && stream_fault
                                  && !stream_busy && !estimate_busy);
        end
    end

endmodule
