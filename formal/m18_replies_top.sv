// Survivor 18, replies of the sum and fit windows: done only three cycles after the request
module m18_replies_top (
    input  wire        clk,
    input  wire        reset,
    input  wire        clear,
    input  wire        scan_en,
    input  wire        arm,
    input  wire [4:0]  run_elem_base,
    input  wire        drain_start,
    input  wire [1:0]  drain_chain,
    input  wire [2:0]  drain_subband,
    input  wire        drain_first,
    input  wire        drain_final,
    input  wire [21:0] lane0_drain_i,
    input  wire [21:0] lane0_drain_q,
    input  wire        lane0_drain_uncorrectable,
    input  wire [21:0] lane1_drain_i,
    input  wire [21:0] lane1_drain_q,
    input  wire        lane1_drain_uncorrectable,
    input  wire        win_sum_req,
    input  wire [9:0]  win_sum_addr,
    input  wire [11:0] run_sb_first,
    input  wire [9:0]  run_sb_width,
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

    wire win_sum_done;
    wire win_fit_done;

    cal_sumbank sumbank (
        .clk (clk), .reset (reset), .clear (clear), .scan_en (scan_en),
        .run_elem_base (run_elem_base),
        .drain_start (drain_start), .drain_chain (drain_chain),
        .drain_subband (drain_subband), .drain_first (drain_first),
        .drain_final (drain_final),
        .lane0_select_i (), .lane0_select_q (), .lane1_select_i (), .lane1_select_q (),
        .lane0_drain_i (lane0_drain_i), .lane0_drain_q (lane0_drain_q),
        .lane0_drain_uncorrectable (lane0_drain_uncorrectable),
        .lane1_drain_i (lane1_drain_i), .lane1_drain_q (lane1_drain_q),
        .lane1_drain_uncorrectable (lane1_drain_uncorrectable),
        .sum_valid (), .sum_chain (), .sum_subband (), .sum_element (),
        .sum_x (), .sum_y (), .sum_z (), .sum_saturated (), .sum_uncorrectable (),
        .win_sum_req (win_sum_req), .win_sum_addr (win_sum_addr),
        .win_sum_done (win_sum_done), .win_sum_rdata (), .busy ()
    );

    cal_estimate estimate (
        .clk (clk), .reset (reset), .arm (arm), .clear (clear),
        .run_sb_first (run_sb_first), .run_sb_width (run_sb_width),
        .run_elem_base (run_elem_base), .run_step_limit (run_step_limit),
        .run_weight_shift (run_weight_shift), .run_delay_scale (run_delay_scale),
        .sum_valid (sum_valid), .sum_chain (sum_chain), .sum_subband (sum_subband),
        .sum_element (sum_element), .sum_x (sum_x), .sum_y (sum_y), .sum_z (sum_z),
        .sum_saturated (sum_saturated), .sum_uncorrectable (sum_uncorrectable),
        .estimate_busy (), .burst_done (), .step_event (), .saturated_event (),
        .fit_invalid_event (), .delay_clamped_event (),
        .win_fit_req (win_fit_req), .win_fit_addr (win_fit_addr),
        .win_fit_done (win_fit_done), .win_fit_rdata (), .est_valid (), .est_data ()
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    // requests of the last three cycles, as the stand-in in m18_top.sv keeps them
    reg [2:0] sum_line = 3'd0;
    reg [2:0] fit_line = 3'd0;

    always @(posedge clk) begin
        sum_line <= reset ? 3'd0 : {sum_line[1:0], win_sum_req};
        fit_line <= reset ? 3'd0 : {fit_line[1:0], win_fit_req};
    end

`ifdef EARLY
    wire sum_allowed = sum_line[1];
    wire fit_allowed = fit_line[1];
`else
    wire sum_allowed = sum_line[2];
    wire fit_allowed = fit_line[2];
`endif

    always @* begin
        if (reset_seen) begin
            sum_reply: assert (!win_sum_done || sum_allowed);
            fit_reply: assert (!win_fit_done || fit_allowed);
        end
    end

    // reachability
    always @* begin
        if (reset_seen) begin
            sum_done: cover (win_sum_done);
            fit_done: cover (win_fit_done);
        end
    end

endmodule
