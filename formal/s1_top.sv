// Step 1 of the unwrap proof: cal_control holds legal burst settings after reset
module s1_top (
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

`ifdef STRICT
    localparam [9:0] LEAST_WIDTH = 10'd224;
`else
    localparam [9:0] LEAST_WIDTH = 10'd192;
`endif

    wire        reset;
    wire        arm;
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
        .arm (arm), .clear (),
        .run_pilots (run_pilots), .run_sb_first (run_sb_first),
        .run_sb_width (run_sb_width), .run_elem_base (run_elem_base),
        .run_step_limit (), .run_weight_shift (), .run_delay_scale (),
        .win_ref_req (), .win_ref_write (), .win_ref_index (), .win_ref_wdata (),
        .win_ref_done (win_ref_done), .win_ref_rdata (win_ref_rdata),
        .win_sum_req (), .win_sum_addr (), .win_sum_done (win_sum_done),
        .win_sum_rdata (win_sum_rdata),
        .win_fit_req (), .win_fit_addr (), .win_fit_done (win_fit_done),
        .win_fit_rdata (win_fit_rdata)
    );

    reg reset_seen = 1'b0;

    always @(posedge clk_cal) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    wire [13:0] run_end = {2'b00, run_sb_first} + {1'b0, run_sb_width, 3'b000};

    // guarantee for step 2, and the rest of the arm check
    always @* begin
        if (reset_seen) begin
            width_legal: assert (run_sb_width >= LEAST_WIDTH && run_sb_width <= 10'd512
                                 && run_sb_width[4:0] == 5'd0);
            settings_legal: assert (run_pilots != 4'd0 && run_pilots <= 4'd8
                                    && !run_sb_first[0] && run_end <= 14'd4096
                                    && !run_elem_base[0]);
        end
    end

    // reachability
    always @* begin
        if (reset_seen) begin
            narrow_armed: cover (arm && run_sb_width == 10'd192);
        end
    end

endmodule
