`default_nettype none

// Stream half of the engine: FFT beats in, per element-subband sums out. Each
// taken beat is looked up in the reference tables, despread in both lanes and
// added into its element context. At a subband's last beat the contexts are
// copied to shadows and drained into the chain's sum bank, and on the final
// symbol every updated sum leaves as a record for the rotator.
module cal_stream #(
    parameter CONTEXTS = 32
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    // FFT stream
    input  wire        fft_valid,
    input  wire [1:0]  fft_chain,
    input  wire [2:0]  fft_symbol,
    input  wire [11:0] fft_index,
    input  wire [15:0] fft_i0,
    input  wire [15:0] fft_q0,
    input  wire [15:0] fft_i1,
    input  wire [15:0] fft_q1,

    // burst control
    input  wire        arm,
    input  wire        clear,
    input  wire [3:0]  run_pilots,
    input  wire [11:0] run_sb_first,
    input  wire [9:0]  run_sb_width,
    input  wire [4:0]  run_elem_base,

    // state and events
    output wire        stream_armed,
    output wire        stream_streaming,
    output wire        stream_busy,
    output wire        stream_fault,
    output wire        ecc_corrected,
    output wire        ecc_uncorrectable,

    // sum records
    output wire        sum_valid,
    output wire [1:0]  sum_chain,
    output wire [2:0]  sum_subband,
    output wire [4:0]  sum_element,
    output wire [25:0] sum_x,
    output wire [25:0] sum_y,
    output wire [15:0] sum_z,
    output wire        sum_saturated,
    output wire        sum_uncorrectable,

    // memory windows
    input  wire        win_ref_req,
    input  wire        win_ref_write,
    input  wire [11:0] win_ref_index,
    input  wire [38:0] win_ref_wdata,
    output wire        win_ref_done,
    output wire [38:0] win_ref_rdata,
    input  wire        win_sum_req,
    input  wire [9:0]  win_sum_addr,
    output wire        win_sum_done,
    output wire [63:0] win_sum_rdata
);

    localparam integer COUNT = CONTEXTS / 2;

    // ingress and sequencer
    wire        beat_take;
    wire        beat_fault;
    wire [1:0]  expected_chain;
    wire [2:0]  expected_symbol;
    wire [10:0] expected_row;
    wire        lookup;
    wire [10:0] lookup_row;
    wire [15:0] sample0_i;
    wire [15:0] sample0_q;
    wire [15:0] sample1_i;
    wire [15:0] sample1_q;

    cal_ingress u_ingress (
        .clk             (clk),
        .reset           (reset),
        .clear           (clear),
        .fft_valid       (fft_valid),
        .fft_chain       (fft_chain),
        .fft_symbol      (fft_symbol),
        .fft_index       (fft_index),
        .fft_i0          (fft_i0),
        .fft_q0          (fft_q0),
        .fft_i1          (fft_i1),
        .fft_q1          (fft_q1),
        .armed           (stream_armed),
        .streaming       (stream_streaming),
        .expected_chain  (expected_chain),
        .expected_symbol (expected_symbol),
        .expected_row    (expected_row),
        .beat_take       (beat_take),
        .beat_fault      (beat_fault),
        .stream_fault    (stream_fault),
        .lookup          (lookup),
        .lookup_row      (lookup_row),
        .lane0_i         (sample0_i),
        .lane0_q         (sample0_q),
        .lane1_i         (sample1_i),
        .lane1_q         (sample1_q)
    );

    wire       corrected0;
    wire       corrected1;
    wire       uncorrectable0;
    wire       uncorrectable1;
    wire       accumulate0;
    wire       accumulate1;
    wire [3:0] context_number0;
    wire [3:0] context_number1;
    wire       copy0;
    wire       copy1;
    wire       drain_start;
    wire [1:0] drain_chain;
    wire [2:0] drain_subband;
    wire       drain_first;
    wire       drain_final;
    wire       sequencer_busy;

    cal_sequencer #(
        .CONTEXTS (CONTEXTS)
    ) u_sequencer (
        .clk                 (clk),
        .reset               (reset),
        .clear               (clear),
        .arm                 (arm),
        .run_pilots          (run_pilots),
        .run_sb_first        (run_sb_first),
        .run_sb_width        (run_sb_width),
        .run_elem_base       (run_elem_base),
        .beat_take           (beat_take),
        .beat_fault          (beat_fault),
        .armed               (stream_armed),
        .streaming           (stream_streaming),
        .expected_chain      (expected_chain),
        .expected_symbol     (expected_symbol),
        .expected_row        (expected_row),
        .lane0_corrected     (corrected0),
        .lane0_uncorrectable (uncorrectable0),
        .lane1_corrected     (corrected1),
        .lane1_uncorrectable (uncorrectable1),
        .ecc_corrected       (ecc_corrected),
        .ecc_uncorrectable   (ecc_uncorrectable),
        .lane0_accumulate    (accumulate0),
        .lane0_context       (context_number0),
        .lane0_copy          (copy0),
        .lane1_accumulate    (accumulate1),
        .lane1_context       (context_number1),
        .lane1_copy          (copy1),
        .drain_start         (drain_start),
        .drain_chain         (drain_chain),
        .drain_subband       (drain_subband),
        .drain_first         (drain_first),
        .drain_final         (drain_final),
        .busy                (sequencer_busy)
    );

    // reference lookup and check
    wire [38:0] word0;
    wire [38:0] word1;

    cal_refmem u_refmem (
        .clk           (clk),
        .reset         (reset),
        .lookup        (lookup),
        .lookup_row    (lookup_row),
        .win_ref_req   (win_ref_req),
        .win_ref_write (win_ref_write),
        .win_ref_index (win_ref_index),
        .win_ref_wdata (win_ref_wdata),
        .win_ref_done  (win_ref_done),
        .win_ref_rdata (win_ref_rdata),
        .lane0_word    (word0),
        .lane1_word    (word1)
    );

    wire [15:0] reference0_i;
    wire [15:0] reference0_q;
    wire [15:0] reference1_i;
    wire [15:0] reference1_q;

    cal_secded u_secded0 (
        .clk           (clk),
        .word          (word0),
        .reference_i   (reference0_i),
        .reference_q   (reference0_q),
        .corrected     (corrected0),
        .uncorrectable (uncorrectable0)
    );

    cal_secded u_secded1 (
        .clk           (clk),
        .word          (word1),
        .reference_i   (reference1_i),
        .reference_q   (reference1_q),
        .corrected     (corrected1),
        .uncorrectable (uncorrectable1)
    );

    // despread
    wire [17:0] product0_i;
    wire [17:0] product0_q;
    wire        product0_uncorrectable;
    wire [17:0] product1_i;
    wire [17:0] product1_q;
    wire        product1_uncorrectable;

    cal_despread u_despread0 (
        .clk                   (clk),
        .sample_i              (sample0_i),
        .sample_q              (sample0_q),
        .reference_i           (reference0_i),
        .reference_q           (reference0_q),
        .uncorrectable         (uncorrectable0),
        .product_i             (product0_i),
        .product_q             (product0_q),
        .product_uncorrectable (product0_uncorrectable)
    );

    cal_despread u_despread1 (
        .clk                   (clk),
        .sample_i              (sample1_i),
        .sample_q              (sample1_q),
        .reference_i           (reference1_i),
        .reference_q           (reference1_q),
        .uncorrectable         (uncorrectable1),
        .product_i             (product1_i),
        .product_q             (product1_q),
        .product_uncorrectable (product1_uncorrectable)
    );

    // contexts
    wire flush = reset || clear || arm;

    wire [COUNT-1:0] select0_i;
    wire [COUNT-1:0] select0_q;
    wire [COUNT-1:0] select1_i;
    wire [COUNT-1:0] select1_q;
    wire [21:0]      drain0_i;
    wire [21:0]      drain0_q;
    wire             drain0_uncorrectable;
    wire [21:0]      drain1_i;
    wire [21:0]      drain1_q;
    wire             drain1_uncorrectable;

    cal_context #(
        .CONTEXTS (CONTEXTS),
        .LANE     (0)
    ) u_context0 (
        .clk                   (clk),
        .scan_en               (scan_en),
        .flush                 (flush),
        .accumulate            (accumulate0),
        .context_number        (context_number0),
        .copy                  (copy0),
        .product_i             (product0_i),
        .product_q             (product0_q),
        .product_uncorrectable (product0_uncorrectable),
        .drain_select_i        (select0_i),
        .drain_select_q        (select0_q),
        .drain_i               (drain0_i),
        .drain_q               (drain0_q),
        .drain_uncorrectable   (drain0_uncorrectable)
    );

    cal_context #(
        .CONTEXTS (CONTEXTS),
        .LANE     (1)
    ) u_context1 (
        .clk                   (clk),
        .scan_en               (scan_en),
        .flush                 (flush),
        .accumulate            (accumulate1),
        .context_number        (context_number1),
        .copy                  (copy1),
        .product_i             (product1_i),
        .product_q             (product1_q),
        .product_uncorrectable (product1_uncorrectable),
        .drain_select_i        (select1_i),
        .drain_select_q        (select1_q),
        .drain_i               (drain1_i),
        .drain_q               (drain1_q),
        .drain_uncorrectable   (drain1_uncorrectable)
    );

    // sum banks
    wire drain_busy;

    cal_sumbank #(
        .CONTEXTS (CONTEXTS)
    ) u_sumbank (
        .clk                       (clk),
        .reset                     (reset),
        .clear                     (clear),
        .scan_en                   (scan_en),
        .run_elem_base             (run_elem_base),
        .drain_start               (drain_start),
        .drain_chain               (drain_chain),
        .drain_subband             (drain_subband),
        .drain_first               (drain_first),
        .drain_final               (drain_final),
        .lane0_select_i            (select0_i),
        .lane0_select_q            (select0_q),
        .lane1_select_i            (select1_i),
        .lane1_select_q            (select1_q),
        .lane0_drain_i             (drain0_i),
        .lane0_drain_q             (drain0_q),
        .lane0_drain_uncorrectable (drain0_uncorrectable),
        .lane1_drain_i             (drain1_i),
        .lane1_drain_q             (drain1_q),
        .lane1_drain_uncorrectable (drain1_uncorrectable),
        .sum_valid                 (sum_valid),
        .sum_chain                 (sum_chain),
        .sum_subband               (sum_subband),
        .sum_element               (sum_element),
        .sum_x                     (sum_x),
        .sum_y                     (sum_y),
        .sum_z                     (sum_z),
        .sum_saturated             (sum_saturated),
        .sum_uncorrectable         (sum_uncorrectable),
        .win_sum_req               (win_sum_req),
        .win_sum_addr              (win_sum_addr),
        .win_sum_done              (win_sum_done),
        .win_sum_rdata             (win_sum_rdata),
        .busy                      (drain_busy)
    );

    assign stream_busy = sequencer_busy || drain_busy;

endmodule

`default_nettype wire
