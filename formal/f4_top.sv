// FIT reply, step 4: cal_stream sends its chain end records at least 2,048 cycles apart
module f4_top (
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

    wire        stream_busy;
    wire        sum_valid;
    wire [2:0]  sum_subband;
    wire [4:0]  sum_element;

    cal_stream dut (
        .clk (clk), .reset (reset), .scan_en (scan_en),
        .fft_valid (fft_valid), .fft_chain (fft_chain), .fft_symbol (fft_symbol),
        .fft_index (fft_index), .fft_i0 (fft_i0), .fft_q0 (fft_q0),
        .fft_i1 (fft_i1), .fft_q1 (fft_q1),
        .arm (arm), .clear (clear), .run_pilots (run_pilots),
        .run_sb_first (run_sb_first), .run_sb_width (run_sb_width),
        .run_elem_base (run_elem_base),
        .stream_armed (), .stream_streaming (), .stream_busy (stream_busy),
        .stream_fault (), .ecc_corrected (), .ecc_uncorrectable (),
        .sum_valid (sum_valid), .sum_chain (), .sum_subband (sum_subband),
        .sum_element (sum_element), .sum_x (), .sum_y (), .sum_z (),
        .sum_saturated (), .sum_uncorrectable (),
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

    // last cycle's values, whatever the reset
    reg busy_before = 1'b0;
    reg reset_before = 1'b0;
    reg record_before = 1'b0;
    reg [30:0] settings_before = 31'd0;

    wire [30:0] settings = {run_pilots, run_sb_first, run_sb_width, run_elem_base};

    always @(posedge clk) begin
        busy_before <= stream_busy;
        reset_before <= reset;
        record_before <= sum_valid;
        settings_before <= settings;
    end

    // guarantees of cal_control (steps 1 and 2 of the unwrap proof and step 2 of the FIT reply)
    // The negative task unheld leaves the settings free in every cycle.
    wire [13:0] run_end = {2'b00, run_sb_first} + {1'b0, run_sb_width, 3'b000};

    always @* begin
        if (reset_seen) begin
            arm_idle: assume (!arm || !busy_before);
`ifndef UNHELD
            settings_held: assume (settings == settings_before || arm || reset_before);
            width_legal: assume (run_sb_width >= 10'd192 && run_sb_width <= 10'd512
                                 && run_sb_width[4:0] == 5'd0);
            settings_legal: assume (run_pilots != 4'd0 && run_pilots <= 4'd8
                                    && !run_sb_first[0] && run_end <= 14'd4096
                                    && !run_elem_base[0]);
`endif
        end
    end

    // chain ends and the records after them
    localparam [11:0] END_SPACING = 12'd2048;
    localparam [8:0] CHAIN_RECORDS = 9'd255;

    wire chain_end = sum_valid && sum_subband == 3'd7 && sum_element == run_elem_base + 5'd31;
    wire restart = reset || arm || clear;

    reg        end_seen = 1'b0;
    reg [11:0] end_age = 12'd0;
    reg [8:0]  records_after = 9'd0;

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
    end

    // guarantees for the fit bound
    always @* begin
        if (reset_seen) begin
            end_spacing: assert (!(chain_end && end_seen) || end_age >= END_SPACING - 12'd1);
            chain_records: assert (!sum_valid || chain_end || records_after < CHAIN_RECORDS);
            record_gap: assert (!(sum_valid && record_before));
        end
    end

`ifndef UNHELD
    // copies, positions and drains
    wire take_copy = dut.u_sequencer.take_copy;
    wire in_band = dut.u_sequencer.in_band;
    wire past_bands = dut.u_sequencer.past_bands;
    wire [2:0] band = dut.u_sequencer.subband;
    wire [10:0] region_left = dut.u_sequencer.region_left;
    wire [10:0] row = dut.u_sequencer.expected_row;
    wire [15:0] position = {dut.u_sequencer.expected_symbol, dut.u_sequencer.expected_chain, row};
    wire running = dut.u_sequencer.armed || dut.u_sequencer.streaming;
    wire [2:0] drain_subband = dut.u_sequencer.drain_subband;
    wire drain_final = dut.u_sequencer.drain_final;
    wire end_copy = take_copy && band == 3'd7 && dut.u_sequencer.symbol_final;

    // rows of the lead-in and of one subband
    wire [11:0] lead_rows = {1'b0, run_sb_first[11:1]};
    wire [11:0] band_rows = {3'd0, run_sb_width[9:1]};
    wire [11:0] band_top = lead_rows + ({9'd0, band} + 12'd1) * band_rows - 12'd1;
    wire [11:0] last_row = lead_rows + {band_rows[8:0], 3'd0} - 12'd1;

    reg [7:0]  since_copy = 8'd255;
    reg        copy_fresh = 1'b0;
    reg        copy_seen = 1'b0;
    reg [15:0] end_position = 16'd0;

    always @(posedge clk) begin
        if (reset) begin
            since_copy <= 8'd255;
        end else if (take_copy) begin
            since_copy <= 8'd0;
        end else if (since_copy != 8'd255) begin
            since_copy <= since_copy + 8'd1;
        end
        if (restart) begin
            copy_fresh <= 1'b0;
            copy_seen <= 1'b0;
        end else if (take_copy) begin
            copy_fresh <= 1'b1;
            if (end_copy) begin
                copy_seen <= 1'b1;
            end
        end
        if (end_copy) begin
            end_position <= position;
        end
    end

    // records of the drain so far
    wire [8:0] drained = since_copy < 8'd8 ? 9'd0 : since_copy >= 8'd72 ? 9'd32
                       : {1'b0, since_copy - 8'd8} >> 1;
    wire drain_live = dut.u_sequencer.copy_line != 4'd0 || dut.u_sumbank.drain_active
                   || dut.u_sumbank.emit || sum_valid;
    wire pending = copy_fresh && drain_subband == 3'd7 && drain_final && since_copy <= 8'd71;

    always @* begin
        if (reset_seen) begin
            // regions against the expected row
            band_not_past: assert (!(in_band && past_bands));
            lead_position: assert (arm || past_bands || in_band
                                   || {1'b0, row} + {1'b0, region_left} == lead_rows - 12'd1);
            band_position: assert (arm || past_bands || !in_band
                                   || {1'b0, row} + {1'b0, region_left} == band_top);
            band_room: assert (last_row <= 12'd2047);
            // one drain at a time, from its copy
            copy_spacing: assert (!take_copy || since_copy >= 8'd95);
            region_long: assert (!in_band || since_copy >= 8'd95
                                 || {1'b0, region_left} + {4'd0, since_copy} >= 12'd95);
            line0: assert (!dut.u_sequencer.copy_line[0] || since_copy == 8'd0);
            line1: assert (!dut.u_sequencer.copy_line[1] || since_copy == 8'd1);
            line2: assert (!dut.u_sequencer.copy_line[2] || since_copy == 8'd2);
            line3: assert (!dut.u_sequencer.copy_line[3] || since_copy == 8'd3);
            step_tracks: assert (!dut.u_sumbank.drain_active
                                 || ({1'b0, dut.u_sumbank.drain_step} + 8'd4 == since_copy
                                     && since_copy <= 8'd69));
            emit_even: assert (!dut.u_sumbank.emit
                               || (!since_copy[0] && since_copy >= 8'd8 && since_copy <= 8'd70
                                   && drain_final));
            valid_odd: assert (!sum_valid
                               || (since_copy[0] && since_copy >= 8'd9 && since_copy <= 8'd71
                                   && drain_final && copy_fresh));
            idle_quiet: assert (busy_before || !drain_live);
            final_stays: assert (arm || !(copy_fresh && drain_final && running) || dut.u_sequencer.symbol_final);
            seen_order: assert (!end_seen || copy_seen);
            lines_run: assert (!copy_fresh || since_copy > 8'd3
                               || dut.u_sequencer.copy_line[since_copy[1:0]]);
            drain_runs: assert (!copy_fresh || since_copy < 8'd4 || since_copy > 8'd69
                                || dut.u_sumbank.drain_active);
            emit_runs: assert (!(copy_fresh && drain_final) || since_copy[0] || since_copy < 8'd8
                               || since_copy > 8'd70 || dut.u_sumbank.emit);
            valid_runs: assert (!(copy_fresh && drain_final) || !since_copy[0] || since_copy < 8'd9
                                || since_copy > 8'd71 || sum_valid);
            live_fresh: assert (!drain_live || copy_fresh);
            element_emit: assert (!dut.u_sumbank.emit || dut.u_sumbank.record_element
                                  == run_elem_base + since_copy[5:1] - 5'd4);
            element_valid: assert (!sum_valid || (sum_element == run_elem_base + since_copy[5:1] - 5'd4
                                                  && sum_subband == drain_subband));
            // the subband after the last copy
            next_band: assert (arm || !copy_fresh || past_bands || drain_subband == 3'd7
                               || (in_band && band == drain_subband + 3'd1
                                   && dut.u_sequencer.symbol_final == drain_final));
            past_seven: assert (!(copy_fresh && past_bands) || drain_subband == 3'd7);
            armed_start: assert (!dut.u_sequencer.armed || (row == 11'd0 && !past_bands
                                 && (!in_band || region_left >= 11'd95)));
            streaming_busy: assert (!dut.u_sequencer.streaming || busy_before);
            after_seven: assert (!(copy_fresh && drain_subband == 3'd7 && !past_bands) || band == 3'd0);
            symbol_range: assert (arm || !running || {1'b0, dut.u_sequencer.expected_symbol} < run_pilots);
            first_band: assert (copy_fresh || past_bands || band == 3'd0);
            // chain end copies
            end_row: assert (arm || !copy_seen || end_position[10:0] == last_row[10:0]);
            end_behind: assert (!copy_seen || !running || position > end_position);
            pending_end: assert (!pending || !drain_live || copy_seen);
            end_close: assert (!(pending && drain_live) || {1'b0, position} <= {1'b0, end_position}
                               + {9'd0, since_copy} + 17'd1);
            end_far: assert (!(end_seen && !(pending && drain_live)) || !copy_seen || end_age == 12'd4095
                             || {1'b0, position} <= {1'b0, end_position} + {5'd0, end_age} + 17'd73);
            end_spaced: assert (!(end_seen && pending && drain_live)
                                || {1'b0, end_age} >= 13'd1976 + {5'd0, since_copy});
            // records since the chain end
            records_none: assert ((copy_fresh && drain_final) || records_after == 9'd0);
            records_drained: assert (!(copy_fresh && drain_final)
                                     || records_after == ((drain_subband == 3'd7 && since_copy >= 8'd72)
                                                          ? 9'd0 : {1'b0, drain_subband, 5'd0} + drained));
        end
    end
`endif

    // reachability
    always @* begin
        if (reset_seen) begin
            record_seen: cover (sum_valid);
        end
    end

endmodule
