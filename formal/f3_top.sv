// FIT reply, step 3: cal_estimate answers every FIT window read three cycles after the request
`ifdef LEMMAS
`define LEMMA assert
`else
`define LEMMA assume
`endif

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

    // last cycle's values, whatever the reset
    reg       estimate_before = 1'b0;
    reg       reset_before = 1'b0;
    reg       record_before = 1'b0;
    reg [4:0] base_before = 5'd0;

    always @(posedge clk) begin
        estimate_before <= estimate_busy;
        reset_before <= reset;
        record_before <= sum_valid;
        base_before <= run_elem_base;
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

    // sum records of the last seven cycles
    reg [6:0] history = 7'd0;

    always @(posedge clk) begin
        history <= reset ? 7'd0 : {history[5:0], sum_valid};
    end

    // chain ends and the records after them
    localparam [11:0] END_SPACING = 12'd2048;
    localparam [8:0] CHAIN_RECORDS = 9'd255;

    wire chain_end = sum_valid && sum_subband == 3'd7 && sum_element == run_elem_base + 5'd31;
    wire restart = reset || arm || clear;

    reg        end_seen = 1'b0;
    reg [11:0] end_age = 12'd0;
    reg [8:0]  records_after = 9'd0;
    reg [20:0] end_line = 21'd0;

    always @(posedge clk) begin
        if (restart) begin
            end_seen <= 1'b0;
            records_after <= 9'd0;
        end else if (chain_end) begin
            end_seen <= 1'b1;
            records_after <= 9'd0;
        end else if (sum_valid && records_after != 9'd511) begin
            records_after <= records_after + 9'd1;
        end
        if (chain_end) begin
            end_age <= 12'd0;
        end else if (end_age != 12'd4095) begin
            end_age <= end_age + 12'd1;
        end
        end_line <= restart ? 21'd0 : {end_line[19:0], chain_end};
    end

    // guarantees of cal_control, cal_stream and cal_sumbank
    // The negative task nospacing leaves out the chain spacing.
    always @* begin
        if (reset_seen) begin
            settings_held: assume (run_elem_base == base_before || arm || reset_before);
`ifndef NOSPACING
            end_spacing: assume (!(chain_end && end_seen) || end_age >= END_SPACING - 12'd1);
`endif
            chain_records: assume (!sum_valid || chain_end || records_after < CHAIN_RECORDS);
            record_gap: assume (!(sum_valid && record_before));
            record_spacing: assume (!(sum_valid && history[6]));
        end
    end

`ifdef EARLY
    wire reply_due = request_line[1];
`else
    wire reply_due = request_line[2];
`endif

    // A fit stage that runs while the fit is not active requests the macros
    // with estimate_busy low. The guarded task excuses the replies after such
    // a state, the other tasks show that it never comes.
    wire read_busy = dut.u_fit.read_outstanding || dut.u_unwrap.fit_read_issued
        || dut.u_unwrap.fit_read_returned || dut.u_unwrap.fit_read_valid;
    wire fit_stages = dut.u_fit.p_run || dut.u_fit.d_busy || dut.u_fit.x_busy || read_busy;
    wire overlap = fit_stages && !dut.u_fit.active;
    wire fit_any = fit_stages || dut.u_fit.active;
    reg overlap_seen = 1'b0;

    always @(posedge clk) begin
        overlap_seen <= !reset && (overlap_seen || overlap);
    end

`ifdef GUARDED
    wire reply_excused = overlap_seen;
`else
    wire reply_excused = 1'b0;
`endif

`ifdef REPLY
    always @* begin
        if (reset_seen) begin
            fit_reply: assert (!reply_due || win_fit_done || reply_excused);
        end
    end
`endif

    // records in the rotator and the unwrap, one flag per stage
    wire [20:1] stage_valid;
    wire [20:1] stage_last;
    wire [4:0]  last_element = dut.u_unwrap.last_element;
    genvar k;

    generate
        for (k = 1; k <= 16; k = k + 1) begin : cordic_stage
            assign stage_valid[k] = dut.u_cordic.valid_stage[k];
            assign stage_last[k] = dut.u_cordic.subband_stage[k] == 3'd7
                && dut.u_cordic.element_stage[k] == last_element;
        end
    endgenerate

    assign stage_valid[17] = dut.u_unwrap.u1_valid;
    assign stage_valid[18] = dut.u_unwrap.record_valid;
    assign stage_valid[19] = dut.u_unwrap.u3_valid;
    assign stage_valid[20] = dut.u_unwrap.u4_valid;
    assign stage_last[17] = dut.u_unwrap.u1_subband == 3'd7 && dut.u_unwrap.u1_element == last_element;
    assign stage_last[18] = dut.u_unwrap.u2_subband == 3'd7 && dut.u_unwrap.u2_element == last_element;
    assign stage_last[19] = dut.u_unwrap.u3_subband == 3'd7 && dut.u_unwrap.u3_element == last_element;
    assign stage_last[20] = dut.u_unwrap.u4_subband == 3'd7 && dut.u_unwrap.u4_element == last_element;

    // Memory cycles that the records in flight still take: the read ahead at
    // stage 13 and the write at stage 20.
    wire [4:0] early_records = stage_valid[1] + stage_valid[2] + stage_valid[3] + stage_valid[4]
        + stage_valid[5] + stage_valid[6] + stage_valid[7] + stage_valid[8] + stage_valid[9]
        + stage_valid[10] + stage_valid[11] + stage_valid[12] + stage_valid[13];
    wire [4:0] late_records = stage_valid[14] + stage_valid[15] + stage_valid[16]
        + stage_valid[17] + stage_valid[18] + stage_valid[19] + stage_valid[20];
    wire [12:0] owed = {7'd0, early_records, 1'b0} + {8'd0, late_records};

    // fit events and counts
    wire memory_busy = dut.u_unwrap.ahead_valid || dut.u_unwrap.write_needed;
    wire start = dut.u_unwrap.chain_done;
    wire handoff = dut.u_fit.handoff;
    wire transfer = dut.u_fit.transfer;
    wire code_write = dut.u_fit.x_write_grant;

    reg [10:0] busy_count = 11'd0;
    reg [5:0]  handoffs = 6'd0;
    reg [5:0]  transfers = 6'd0;
    reg [5:0]  code_writes = 6'd0;

    always @(posedge clk) begin
        if (restart || chain_end) begin
            busy_count <= 11'd0;
        end else if (memory_busy && busy_count != 11'd2047) begin
            busy_count <= busy_count + 11'd1;
        end
        if (restart || start) begin
            handoffs <= 6'd0;
            transfers <= 6'd0;
            code_writes <= 6'd0;
        end else begin
            handoffs <= handoffs + {5'd0, handoff};
            transfers <= transfers + {5'd0, transfer};
            code_writes <= code_writes + {5'd0, code_write};
        end
    end

    // lemmas on the records in flight
    generate
        for (k = 1; k <= 20; k = k + 1) begin : stage_check
            always @* begin
                if (reset_seen) begin
                    stage_end: `LEMMA (!(stage_valid[k] && stage_last[k]) || end_line[k-1]);
                    line_age: `LEMMA (!end_line[k-1] || (end_age == k - 1 && end_seen));
                    stage_reset: `LEMMA (!(reset_before && stage_valid[k]));
                    if (k < 20) begin
                        stage_apart: `LEMMA (!(stage_valid[k] && stage_valid[k+1]));
                    end
                    if (k <= 13) begin
                        stage_seven: `LEMMA (!(stage_valid[k] && stage_valid[k+7]));
                    end
                    if (k <= 7) begin
                        stage_history: `LEMMA (!stage_valid[k] || history[k-1]);
                    end
                end
            end
        end
    endgenerate

    always @* begin
        if (reset_seen) begin
            write_pending: `LEMMA (!dut.u_unwrap.sram_unwrap_write || dut.u_unwrap.u5_pending);
            stage_first: `LEMMA (!stage_valid[1] || record_before);
            last_base: `LEMMA (last_element == base_before + 5'd31);
            no_retry: `LEMMA (!(dut.u_unwrap.u5_pending && !dut.u_unwrap.sram_unwrap_write));
            busy_paid: `LEMMA ({2'd0, busy_count} + owed <= {3'd0, records_after, 1'b0} + 13'd20);
            records_bounded: `LEMMA (records_after <= 9'd255);
            start_end: `LEMMA (!start || end_line[20]);
            start_age: `LEMMA (!end_line[20] || (end_age == 12'd20 && end_seen));
        end
    end

    // Sequencing of the fit. Each fact is checked in the cycle after all of
    // them held (ok_before), which makes the checks independent of each other.
    wire       active = dut.u_fit.active;
    wire       p_run = dut.u_fit.p_run;
    wire       d_busy = dut.u_fit.d_busy;
    wire       x_busy = dut.u_fit.x_busy;
    wire [5:0] loaded = dut.u_fit.loaded_count;
    wire [4:0] p_count = dut.u_fit.p_count;
    wire [4:0] d_count = dut.u_fit.d_count;
    wire [4:0] x_count = dut.u_fit.x_count;
    wire       issued = dut.u_unwrap.fit_read_issued;
    wire       returned = dut.u_unwrap.fit_read_returned;
    wire       read_valid = dut.u_unwrap.fit_read_valid;
    wire       write_done = dut.u_fit.p_write_done;

    wire [23:0] sequence_facts = {
        active || !fit_stages,
        dut.u_fit.read_outstanding == (issued || returned || read_valid),
        {1'b0, issued} + returned + read_valid <= 2'd1,
        !read_busy || loaded < 6'd32,
        !active || loaded <= 6'd32,
        handoffs <= 6'd32 && transfers <= 6'd32 && code_writes <= 6'd32,
        !active || transfers != 6'd32 || x_busy,
        !(p_run && issued) || (p_count >= 5'd29 && write_done && !d_busy),
        !(p_run && returned) || (p_count >= 5'd30 && write_done && !d_busy),
        !(p_run && read_valid) || (p_count == 5'd31 && write_done && !d_busy),
        !(p_run && write_done) || p_count >= 5'd28,
        !active || loaded == handoffs + {5'd0, p_run},
        !active || handoffs == transfers + {5'd0, d_busy},
        !active || transfers == code_writes + {5'd0, x_busy && !dut.u_fit.x_written},
        !p_run || loaded != 6'd0,
        !d_busy || handoffs != 6'd0,
        !x_busy || transfers != 6'd0,
        !p_run || dut.u_fit.p_last == (loaded == 6'd32),
        !d_busy || dut.u_fit.d_last == (handoffs == 6'd32),
        !x_busy || dut.u_fit.x_last == (transfers == 6'd32),
        !d_busy || d_count <= 5'd19,
        !x_busy || x_count <= 5'd19,
        !x_busy || x_count == 5'd19 || (!dut.u_fit.x_written && !dut.u_fit.x_sent),
        !(x_busy && !dut.u_fit.x_sent && dut.u_egress.hold_valid)
            || (x_count == 5'd0 && !dut.u_unwrap.record_valid)
    };

    // Lateness of each stage against a slot of 40 cycles per element, counted
    // from the chain end record. Lost cycles are those in which the estimates
    // hold the macros and the write grants of the code stage.
    wire [12:0] age = {1'b0, end_age};
    wire [12:0] lost = {2'd0, busy_count} + {7'd0, code_writes};

    function [12:0] slot;
        input [5:0] index;
        slot = 13'd21 + {2'd0, index, 5'd0} + {4'd0, index, 3'd0};
    endfunction

    wire [8:0] late_facts = {
        !fit_any || (end_seen && end_age >= 12'd21),
        !(active && !p_run && !read_busy && loaded < 6'd32) || age <= slot(loaded) + lost,
        !issued || age <= slot(loaded) + 13'd1 + lost,
        !returned || age <= slot(loaded) + 13'd2 + lost,
        !read_valid || age <= slot(loaded) + 13'd3 + lost,
        !p_run || age <= slot(loaded - 6'd1) + 13'd4 + {8'd0, p_count} + lost,
        !(p_run && p_count >= 5'd27 && !write_done) || age <= slot(loaded - 6'd1) + 13'd31 + lost,
        !d_busy || age <= slot(handoffs - 6'd1) + 13'd36 + {8'd0, d_count} + lost,
        !x_busy || age <= slot(transfers - 6'd1) + 13'd56 + {8'd0, x_count} + lost
    };

    wire [32:0] facts = {sequence_facts, late_facts};
    wire [32:0] facts_held = reset_seen ? facts : {33{1'b1}};
    reg  [32:0] ok_before = {33{1'b1}};

    always @(posedge clk) begin
        ok_before <= facts_held;
    end

`ifdef FACTS
    always @* begin
        facts_before: assume (&ok_before);
    end
`endif

`ifdef CHECK_SEQUENCE
    always @* begin
        if (reset_seen) begin
            sequence_held: assert (&sequence_facts);
        end
    end
`endif

    generate
        for (k = 0; k < 9; k = k + 1) begin : late_check
`ifdef CHECK_LATE
            if (k == `CHECK_LATE) begin : checked
                always @* begin
                    if (reset_seen) begin
                        late_held: assert (late_facts[k]);
                    end
                end
            end
`endif
        end
    endgenerate

`ifdef REPLY
    always @* begin
        if (reset_seen) begin
            facts_now: assume (&facts);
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
