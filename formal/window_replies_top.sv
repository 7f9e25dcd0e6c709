// Sum and reference windows: a reply three and two cycles after every request
module window_replies_top (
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
    input  wire [9:0]  win_sum_addr,
    input  wire        lookup,
    input  wire [10:0] lookup_row,
    input  wire        win_ref_req,
    input  wire        win_ref_write,
    input  wire [11:0] win_ref_index,
    input  wire [38:0] win_ref_wdata
);

    wire win_sum_done;
    wire win_ref_done;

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

    cal_refmem refmem (
        .clk (clk), .reset (reset), .lookup (lookup), .lookup_row (lookup_row),
        .win_ref_req (win_ref_req), .win_ref_write (win_ref_write),
        .win_ref_index (win_ref_index), .win_ref_wdata (win_ref_wdata),
        .win_ref_done (win_ref_done), .win_ref_rdata (),
        .lane0_word (), .lane1_word ()
    );

    reg reset_seen = 1'b0;
    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    // requests with no reset since, clear and drains free
    reg [2:0] sum_line = 3'd0;
    reg [1:0] ref_line = 2'd0;
    always @(posedge clk) begin
        sum_line <= reset ? 3'd0 : {sum_line[1:0], win_sum_req};
        ref_line <= reset ? 2'd0 : {ref_line[0], win_ref_req};
    end

`ifdef EARLY
    wire sum_due = sum_line[1];
    wire ref_due = ref_line[0];
`else
    wire sum_due = sum_line[2];
    wire ref_due = ref_line[1];
`endif

    always @* begin
        if (reset_seen) begin
            sum_reply: assert (!sum_due || win_sum_done);
            ref_reply: assert (!ref_due || win_ref_done);
        end
    end

    always @* begin
        if (reset_seen) begin
            sum_replied: cover (sum_due && win_sum_done && clear);
            ref_replied: cover (ref_due && win_ref_done);
        end
    end

endmodule
