// Step 3 of the unwrap proof: cal_sumbank never sends two sum records exactly 7 cycles apart
module s3_top (
    input  wire        clk,
    input  wire        reset,
    input  wire        clear,
    input  wire        scan_en,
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
    input  wire [9:0]  win_sum_addr
);

`ifdef SHORT
    localparam [7:0] START_SPACING = 8'd66;
`else
    localparam [7:0] START_SPACING = 8'd95;
`endif

    wire sum_valid;

    cal_sumbank dut (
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
        .sum_valid (sum_valid), .sum_chain (), .sum_subband (), .sum_element (),
        .sum_x (), .sum_y (), .sum_z (), .sum_saturated (), .sum_uncorrectable (),
        .win_sum_req (win_sum_req), .win_sum_addr (win_sum_addr),
        .win_sum_done (), .win_sum_rdata (), .busy ()
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    // cycles since the last drain start, saturating at 255
    reg [7:0] since_start = 8'd255;

    always @(posedge clk) begin
        if (reset) begin
            since_start <= 8'd255;
        end else if (drain_start) begin
            since_start <= 8'd0;
        end else if (since_start != 8'd255) begin
            since_start <= since_start + 8'd1;
        end
    end

    // sum_valid of the last seven cycles
    reg [6:0] history = 7'd0;

    always @(posedge clk) begin
        history <= reset ? 7'd0 : {history[5:0], sum_valid};
    end

    // guarantee of step 2
    always @* begin
        if (reset_seen && drain_start) begin
            start_spacing: assume (since_start >= START_SPACING);
        end
    end

`ifndef SHORT
    // invariants for the induction
    // The drain step follows the start, records are made on even steps and
    // leave on odd ones.
    always @* begin
        if (reset_seen) begin
            step_tracks: assert (!dut.drain_active
                                 || ({1'b0, dut.drain_step} == since_start && since_start <= 8'd65));
            emit_even: assert (!dut.emit
                               || (!since_start[0] && since_start >= 8'd4 && since_start <= 8'd66));
            valid_odd: assert (!sum_valid
                               || (since_start[0] && since_start >= 8'd5 && since_start <= 8'd67));
        end
    end
`endif

    // guarantee for step 4
    always @* begin
        if (reset_seen) begin
            record_spacing: assert (!(sum_valid && history[6]));
        end
    end

    // reachability
    always @* begin
        if (reset_seen) begin
            first_record: cover (sum_valid && since_start == 8'd5);
            records_close: cover (sum_valid && history[1]);
        end
    end

endmodule
