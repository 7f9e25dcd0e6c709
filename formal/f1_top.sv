// FIT reply, step 1: a stream fault follows a busy stream, and the stream gets busy only on an arm
module f1_top (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        fft_valid,
    input  wire [1:0]  fft_chain,
    input  wire [2:0]  fft_symbol,
    input  wire [11:0] fft_index,
    input  wire [15:0] fft_i0,
    input  wire [15:0] fft_q0,
    input  wire [15:0] fft_i1,
    input  wire [15:0] fft_q1,
    input  wire        arm,
    input  wire        clear,
    input  wire [3:0]  run_pilots,
    input  wire [11:0] run_sb_first,
    input  wire [9:0]  run_sb_width,
    input  wire [4:0]  run_elem_base,
    input  wire        win_ref_req,
    input  wire        win_ref_write,
    input  wire [11:0] win_ref_index,
    input  wire [38:0] win_ref_wdata,
    input  wire        win_sum_req,
    input  wire [9:0]  win_sum_addr
);

    wire stream_busy;
    wire stream_fault;

    cal_stream dut (
        .clk (clk), .reset (reset), .scan_en (scan_en),
        .fft_valid (fft_valid), .fft_chain (fft_chain), .fft_symbol (fft_symbol),
        .fft_index (fft_index), .fft_i0 (fft_i0), .fft_q0 (fft_q0),
        .fft_i1 (fft_i1), .fft_q1 (fft_q1),
        .arm (arm), .clear (clear), .run_pilots (run_pilots),
        .run_sb_first (run_sb_first), .run_sb_width (run_sb_width),
        .run_elem_base (run_elem_base),
        .stream_armed (), .stream_streaming (), .stream_busy (stream_busy),
        .stream_fault (stream_fault), .ecc_corrected (), .ecc_uncorrectable (),
        .sum_valid (), .sum_chain (), .sum_subband (), .sum_element (),
        .sum_x (), .sum_y (), .sum_z (), .sum_saturated (), .sum_uncorrectable (),
        .win_ref_req (win_ref_req), .win_ref_write (win_ref_write),
        .win_ref_index (win_ref_index), .win_ref_wdata (win_ref_wdata),
        .win_ref_done (), .win_ref_rdata (),
        .win_sum_req (win_sum_req), .win_sum_addr (win_sum_addr),
        .win_sum_done (), .win_sum_rdata ()
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    // last cycle's busy and arm, whatever the reset
    reg busy_before = 1'b0;
    reg arm_before = 1'b0;

    always @(posedge clk) begin
        busy_before <= stream_busy;
        arm_before <= arm;
    end

    // guarantees for step 2
    // The negative task claims that stream_busy is still high in the cycle of
    // the fault. It need not be, and that cycle is what the 1.4 idle term guards.
    always @* begin
        if (reset_seen) begin
`ifdef SAME
            fault_busy: assert (!stream_fault || stream_busy);
`else
            fault_busy: assert (!stream_fault || busy_before);
`endif
            busy_armed: assert (!stream_busy || busy_before || arm_before);
        end
    end

    // reachability
    always @* begin
        if (reset_seen) begin
            fault_idle: cover (stream_fault && !stream_busy);
            busy_rises: cover (stream_busy && !busy_before);
        end
    end

endmodule
