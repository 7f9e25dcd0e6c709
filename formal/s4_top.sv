// Step 4 of the unwrap proof: in cal_estimate the unwrap never retries a write
module s4_top (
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

    cal_estimate dut (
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
        .win_fit_done (), .win_fit_rdata (), .est_valid (), .est_data ()
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    // sum_valid of the last seven cycles
    reg [6:0] history = 7'd0;

    always @(posedge clk) begin
        history <= reset ? 7'd0 : {history[5:0], sum_valid};
    end

    wire retry = dut.u_unwrap.u5_pending && !dut.u_unwrap.sram_unwrap_write;

`ifndef NOSPACING
    // guarantee of step 3
    always @* begin
        if (reset_seen) begin
            record_spacing: assume (!(sum_valid && history[6]));
        end
    end

    // invariant for the induction
    // A word in U4 never meets the estimate's read of the same memory.
    always @* begin
        if (reset_seen) begin
            block_never: assert (!(dut.u_unwrap.u4_valid && dut.u_unwrap.ahead_valid));
        end
    end
`endif

    // the retry term of write_needed, which the mutant ties to 0
    always @* begin
        if (reset_seen) begin
            retry_never: assert (!retry);
        end
    end

    // reachability
    always @* begin
        if (reset_seen) begin
            write_seen: cover (dut.u_unwrap.u4_valid);
            read_before_write: cover (dut.u_unwrap.ahead_valid && dut.u_unwrap.u3_valid);
        end
    end

endmodule
