`default_nettype none

// Burst sequencer. It follows the position of the next expected beat (chain,
// symbol, row) together with its subband region and context, and stamps every
// taken beat with an accumulate flag, a copy flag and a context number. Those
// stamps travel with the beat's data to the contexts, and the copy flag also
// starts the drain of the subband that the beat ends.
module cal_sequencer #(
    parameter CONTEXTS = 32
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        clear,
    input  wire        arm,

    // burst settings, valid from the arm pulse on
    // Bit 0 of the last three is zero in every accepted arm.
    input  wire [3:0]  run_pilots,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] run_sb_first,
    input  wire [9:0]  run_sb_width,
    input  wire [4:0]  run_elem_base,
    /* verilator lint_on UNUSEDSIGNAL */

    // beat decisions from the ingress
    input  wire        beat_take,
    input  wire        beat_fault,

    // expected beat
    output reg         armed,
    output reg         streaming,
    output reg  [1:0]  expected_chain,
    output reg  [2:0]  expected_symbol,
    output reg  [10:0] expected_row,

    // SECDED flags of the beat at the multiplier input
    input  wire        lane0_corrected,
    input  wire        lane0_uncorrectable,
    input  wire        lane1_corrected,
    input  wire        lane1_uncorrectable,
    output reg         ecc_corrected,
    output reg         ecc_uncorrectable,

    // stamps for the contexts, two cycles before the product, one copy per lane
    output reg         lane0_accumulate,
    output reg  [3:0]  lane0_context,
    output reg         lane0_copy,
    output reg         lane1_accumulate,
    output reg  [3:0]  lane1_context,
    output reg         lane1_copy,

    // drain of the subband just ended
    output wire        drain_start,
    output reg  [1:0]  drain_chain,
    output reg  [2:0]  drain_subband,
    output reg         drain_first,
    output reg         drain_final,

    output wire        busy
);

    localparam integer COUNT = CONTEXTS / 2;

    wire drop = reset || clear;

    // position of the expected beat
    wire row_last = &expected_row;
    wire chain_last = &expected_chain;
    wire symbol_final = {1'b0, expected_symbol} == run_pilots - 4'd1;
    wire burst_last = row_last && chain_last && symbol_final;

    always @(posedge clk) begin
        if (drop) begin
            armed <= 1'b0;
            streaming <= 1'b0;
        end else if (arm) begin
            armed <= 1'b1;
            streaming <= 1'b0;
        end else if (beat_take) begin
            armed <= 1'b0;
            streaming <= !burst_last;
        end else if (beat_fault) begin
            streaming <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (drop || arm) begin
            expected_row <= 11'd0;
            expected_chain <= 2'd0;
            expected_symbol <= 3'd0;
        end else if (beat_take) begin
            expected_row <= expected_row + 11'd1;
            if (row_last) begin
                expected_chain <= expected_chain + 2'd1;
                if (chain_last) begin
                    expected_symbol <= expected_symbol + 3'd1;
                end
            end
        end
    end

    // region of the expected beat
    // A region is the lead-in before subband 0, one subband, or the tail after
    // subband 7. region_left counts the beats of the region after this one.
    reg        in_band;
    reg        past_bands;
    reg [2:0]  subband;
    reg [10:0] region_left;

    wire [10:0] band_beats = {2'b00, run_sb_width[9:1]} - 11'd1;
    wire [10:0] lead_beats = run_sb_first[11:1] - 11'd1;
    wire lead_empty = run_sb_first[11:1] == 11'd0;
    wire region_end = region_left == 11'd0;

    always @(posedge clk) begin
        if (drop) begin
            in_band <= 1'b0;
            past_bands <= 1'b1;
            subband <= 3'd0;
            region_left <= 11'd0;
        end else if (arm || (beat_take && row_last)) begin
            in_band <= lead_empty;
            past_bands <= 1'b0;
            subband <= 3'd0;
            region_left <= lead_empty ? band_beats : lead_beats;
        end else if (beat_take && !past_bands) begin
            if (region_end) begin
                region_left <= band_beats;
                if (!in_band) begin
                    in_band <= 1'b1;
                end else if (subband == 3'd7) begin
                    in_band <= 1'b0;
                    past_bands <= 1'b1;
                end else begin
                    subband <= subband + 3'd1;
                end
            end else begin
                region_left <= region_left - 11'd1;
            end
        end
    end

    // context of the expected beat, (row - ELEM_BASE / 2) mod 16 in both lanes
    reg [3:0] context_number;

    always @(posedge clk) begin
        if (drop || arm) begin
            context_number <= 4'd0 - run_elem_base[4:1];
        end else if (beat_take) begin
            context_number <= context_number + 4'd1;
        end
    end

    wire served;

    generate
        if (COUNT == 16) begin : gen_all_served
            assign served = 1'b1;
        end else begin : gen_some_served
            localparam [3:0] LIMIT = COUNT[3:0];
            assign served = context_number < LIMIT;
        end
    endgenerate

    wire take_accumulate = beat_take && in_band && served;
    wire take_copy = beat_take && in_band && region_end;

    // beat stamps, one stage per cycle
    // Stage k holds the stamp of the beat that was on the port k + 2 cycles ago.
    reg [2:0]  accumulate_line;
    reg [3:0]  copy_line;
    reg [11:0] context_line;

    always @(posedge clk) begin
        if (drop) begin
            accumulate_line <= 3'd0;
            copy_line <= 4'd0;
        end else begin
            accumulate_line <= {accumulate_line[1:0], take_accumulate};
            copy_line <= {copy_line[2:0], take_copy};
        end
    end

    always @(posedge clk) begin
        context_line <= {context_line[7:0], context_number};
    end

    // drain settings, taken with the subband's last beat
    always @(posedge clk) begin
        if (take_copy) begin
            drain_chain <= expected_chain;
            drain_subband <= subband;
            drain_first <= expected_symbol == 3'd0;
            drain_final <= symbol_final;
        end
    end

    assign drain_start = copy_line[3];

    // ECC events of accumulated beats
    // This line ignores a clear, so that the beats taken before an abort or a
    // stream fault still report their reference errors.
    reg [2:0] check_line;

    always @(posedge clk) begin
        if (reset) begin
            check_line <= 3'd0;
            ecc_corrected <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            check_line <= {check_line[1:0], take_accumulate};
            ecc_corrected <= check_line[2] && (lane0_corrected || lane1_corrected);
            ecc_uncorrectable <= check_line[2] && (lane0_uncorrectable || lane1_uncorrectable);
        end
    end

    // context stage controls
    (* keep *)
    always @(posedge clk) begin
        if (drop) begin
            lane0_accumulate <= 1'b0;
            lane0_copy <= 1'b0;
            lane1_accumulate <= 1'b0;
            lane1_copy <= 1'b0;
        end else begin
            lane0_accumulate <= accumulate_line[2];
            lane0_copy <= copy_line[2];
            lane1_accumulate <= accumulate_line[2];
            lane1_copy <= copy_line[2];
        end
    end

    (* keep *)
    always @(posedge clk) begin
        lane0_context <= context_line[11:8];
        lane1_context <= context_line[11:8];
    end

    assign busy = armed || streaming || (|accumulate_line) || (|copy_line)
               || lane0_accumulate || lane0_copy || lane1_accumulate || lane1_copy;

endmodule

`default_nettype wire
