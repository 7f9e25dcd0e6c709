// Step 2 of the unwrap proof: cal_sequencer starts its drains at least 96 cycles apart
module s2_top (
    input  wire        clk,
    input  wire        reset,
    input  wire        clear,
    input  wire        arm,
    input  wire [3:0]  run_pilots,
    input  wire [11:0] run_sb_first,
    input  wire [9:0]  run_sb_width,
    input  wire [4:0]  run_elem_base,
    input  wire        beat_take,
    input  wire        beat_fault,
    input  wire        lane0_corrected,
    input  wire        lane0_uncorrectable,
    input  wire        lane1_corrected,
    input  wire        lane1_uncorrectable
);

`ifdef NARROW
    localparam [9:0] LEAST_WIDTH = 10'd190;
`else
    localparam [9:0] LEAST_WIDTH = 10'd192;
`endif

    wire drain_start;

    cal_sequencer dut (
        .clk (clk), .reset (reset), .clear (clear), .arm (arm),
        .run_pilots (run_pilots), .run_sb_first (run_sb_first),
        .run_sb_width (run_sb_width), .run_elem_base (run_elem_base),
        .beat_take (beat_take), .beat_fault (beat_fault),
        .armed (), .streaming (), .expected_chain (), .expected_symbol (),
        .expected_row (),
        .lane0_corrected (lane0_corrected), .lane0_uncorrectable (lane0_uncorrectable),
        .lane1_corrected (lane1_corrected), .lane1_uncorrectable (lane1_uncorrectable),
        .ecc_corrected (), .ecc_uncorrectable (),
        .lane0_accumulate (), .lane0_context (), .lane0_copy (),
        .lane1_accumulate (), .lane1_context (), .lane1_copy (),
        .drain_start (drain_start), .drain_chain (), .drain_subband (),
        .drain_first (), .drain_final (), .busy ()
    );

    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    // guarantee of step 1
    always @* begin
        if (reset_seen) begin
            width_legal: assume (run_sb_width >= LEAST_WIDTH);
        end
    end

    // cycles since the last copy beat and the last drain start, saturating at 255
    wire take_copy = dut.take_copy;
    reg [7:0] since_copy = 8'd255;
    reg [7:0] since_start = 8'd255;

    always @(posedge clk) begin
        if (reset) begin
            since_copy <= 8'd255;
            since_start <= 8'd255;
        end else begin
            if (take_copy) begin
                since_copy <= 8'd0;
            end else if (since_copy != 8'd255) begin
                since_copy <= since_copy + 8'd1;
            end
            if (drain_start) begin
                since_start <= 8'd0;
            end else if (since_start != 8'd255) begin
                since_start <= since_start + 8'd1;
            end
        end
    end

`ifndef NARROW
    // invariants for the induction
    // A band region lasts at least 96 beats from the copy that opened it, and
    // the copy line holds only the latest copy.
    always @* begin
        if (reset_seen) begin
            region_long: assert (!dut.in_band || since_copy >= 8'd95
                                 || {1'b0, dut.region_left} + {4'd0, since_copy} >= 12'd95);
            band_not_past: assert (!(dut.in_band && dut.past_bands));
            copy_spacing: assert (!take_copy || since_copy >= 8'd95);
            line0: assert (!dut.copy_line[0] || since_copy == 8'd0);
            line1: assert (!dut.copy_line[1] || since_copy == 8'd1);
            line2: assert (!dut.copy_line[2] || since_copy == 8'd2);
            line3: assert (!dut.copy_line[3] || since_copy == 8'd3);
            start_after_copy: assert ({1'b0, since_start} + 9'd4 >= {1'b0, since_copy});
        end
    end
`endif

    // guarantee for step 3
    always @* begin
        if (reset_seen && drain_start) begin
            start_spacing: assert (since_start >= 8'd95);
        end
    end

    // reachability
    always @* begin
        if (reset_seen && drain_start) begin
            tight_spacing: cover (since_start == 8'd95);
        end
    end

endmodule
