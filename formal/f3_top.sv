// FIT reply, step 3: cal_estimate answers every FIT window read three cycles after the request
module f3_top (
    input  wire        clk,
    input  wire        reset,
    input  wire        arm,
    input  wire        clear,
    input  wire [11:0] run_sb_first,
    input  wire [9:0]  run_sb_width,
    input  wire [4:0]  run_elem_base,
    input  wire [15:0] run_step_limit,
    input  wire [3:0]  run_weight_shift,
    input  wire [15:0] run_delay_scale,
    input  wire        sum_valid,
    input  wire [1:0]  sum_chain,
    input  wire [2:0]  sum_subband,
    input  wire [4:0]  sum_element,
    input  wire [25:0] sum_x,
    input  wire [25:0] sum_y,
    input  wire [15:0] sum_z,
    input  wire        sum_saturated,
    input  wire        sum_uncorrectable,
    input  wire        win_fit_req,
    input  wire [8:0]  win_fit_addr
);

    wire estimate_busy;
    wire win_fit_done;

    cal_estimate dut (
        .clk (clk), .reset (reset), .arm (arm), .clear (clear),
        .run_sb_first (run_sb_first), .run_sb_width (run_sb_width),
        .run_elem_base (run_elem_base), .run_step_limit (run_step_limit),
        .run_weight_shift (run_weight_shift), .run_delay_scale (run_delay_scale),
        .sum_valid (sum_valid), .sum_chain (sum_chain), .sum_subband (sum_subband),
        .sum_element (sum_element), .sum_x (sum_x), .sum_y (sum_y), .sum_z (sum_z),
        .sum_saturated (sum_saturated), .sum_uncorrectable (sum_uncorrectable),
        .estimate_busy (estimate_busy), .burst_done (), .step_event (),
        .saturated_event (), .fit_invalid_event (), .delay_clamped_event (),
        .win_fit_req (win_fit_req), .win_fit_addr (win_fit_addr),
        .win_fit_done (win_fit_done), .win_fit_rdata (), .est_valid (), .est_data ()
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    reg estimate_before = 1'b0;

    always @(posedge clk) begin
        estimate_before <= estimate_busy;
    end

    // requests of the last three cycles with no reset since
    reg [2:0] request_line = 3'd0;

    always @(posedge clk) begin
        request_line <= reset ? 3'd0 : {request_line[1:0], win_fit_req};
    end

    wire request_window = win_fit_req || request_line[1:0] != 2'd0;

    // guarantees of step 2
    always @* begin
        if (reset_seen) begin
            request_quiet: assume (!request_window || (!clear && !arm));
            request_idle: assume (!win_fit_req || !estimate_before);
        end
    end

`ifdef EARLY
    wire reply_due = request_line[1];
`else
    wire reply_due = request_line[2];
`endif

    // A fit stage that runs while the fit is not active (a chain start during
    // the last elements of the chain before) requests the macros with
    // estimate_busy low. The guarded claim leaves out the replies after such a
    // state, which cal_estimate alone can reach.
    wire fit_stages = dut.u_fit.p_run || dut.u_fit.d_busy || dut.u_fit.x_busy
        || dut.u_fit.read_outstanding || dut.u_unwrap.fit_read_issued
        || dut.u_unwrap.fit_read_returned || dut.u_unwrap.fit_read_valid;
    wire overlap = fit_stages && !dut.u_fit.active;
    reg overlap_seen = 1'b0;

    always @(posedge clk) begin
        overlap_seen <= !reset && (overlap_seen || overlap);
    end

`ifdef GUARDED
    wire reply_excused = overlap_seen;
`else
    wire reply_excused = 1'b0;
`endif

    always @* begin
        if (reset_seen) begin
            fit_reply: assert (!reply_due || win_fit_done || reply_excused);
        end
    end

    // invariant for the induction
`ifndef EARLY
    always @* begin
        if (reset_seen) begin
            write_pending: assert (!dut.u_unwrap.sram_unwrap_write || dut.u_unwrap.u5_pending);
        end
    end
`endif

    // reachability
    always @* begin
        if (reset_seen) begin
            fit_replied: cover (reply_due && win_fit_done && clear);
            replied_busy: cover (reply_due && win_fit_done && estimate_busy);
        end
    end

endmodule
