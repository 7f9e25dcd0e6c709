// Survivor 18: bridge, registers and cal_refmem against the same with the mutated cal_refmem

// Stand-in for the reference macro wrapper. The top assumes equal read data in
// the two copies and asserts that both macros get the same inputs.
module cal_sram_ref (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [10:0] address,
    input  wire [38:0] write_data,
    output wire [38:0] read_data
);

    (* anyseq *) wire [38:0] free;

    assign read_data = free;

endmodule

// Reply of the sum or fit window, three cycles after the request or never
module m18_window (
    input  wire clk,
    input  wire reset,
    input  wire request,
    input  wire granted,
    output wire done
);

    reg [2:0] line;

    always @(posedge clk) begin
        if (reset) begin
            line <= 3'd0;
        end else begin
            line <= {line[1:0], request};
        end
    end

    assign done = line[2] && granted;

endmodule

module m18_top (
    input  wire        clk,
    input  wire        reset,
    input  wire        request,
    input  wire        request_write,
    input  wire [17:0] request_address,
    input  wire        request_outside,
    input  wire [31:0] request_wdata,
    input  wire        stream_armed,
    input  wire        stream_streaming,
    input  wire        stream_busy,
    input  wire        stream_fault,
    input  wire        ecc_corrected,
    input  wire        ecc_uncorrectable,
    input  wire        estimate_busy,
    input  wire        burst_done,
    input  wire        step_event,
    input  wire        saturated_event,
    input  wire        fit_invalid_event,
    input  wire        delay_clamped_event,
    input  wire        sum_granted,
    input  wire [63:0] win_sum_rdata,
    input  wire        fit_granted,
    input  wire [63:0] win_fit_rdata,
    input  wire        lookup,
    input  wire [10:0] lookup_row
);

    // design
    wire        gold_acknowledge;
    wire [31:0] gold_response_rdata;
    wire        gold_response_error;
    wire        gold_access_valid;
    wire        gold_access_write;
    wire [17:0] gold_access_address;
    wire        gold_access_outside;
    wire [31:0] gold_access_wdata;
    wire        gold_access_done;
    wire [31:0] gold_access_rdata;
    wire        gold_access_error;
    wire        gold_arm;
    wire        gold_clear;
    wire [3:0]  gold_run_pilots;
    wire [11:0] gold_run_sb_first;
    wire [9:0]  gold_run_sb_width;
    wire [4:0]  gold_run_elem_base;
    wire [15:0] gold_run_step_limit;
    wire [3:0]  gold_run_weight_shift;
    wire [15:0] gold_run_delay_scale;
    wire        gold_win_ref_req;
    wire        gold_win_ref_write;
    wire [11:0] gold_win_ref_index;
    wire [38:0] gold_win_ref_wdata;
    wire        gold_win_ref_done;
    wire [38:0] gold_win_ref_rdata;
    wire        gold_win_sum_req;
    wire [9:0]  gold_win_sum_addr;
    wire        gold_win_sum_done;
    wire        gold_win_fit_req;
    wire [8:0]  gold_win_fit_addr;
    wire        gold_win_fit_done;
    wire [38:0] gold_lane0_word;
    wire [38:0] gold_lane1_word;

    cal_cfg_target gold_target (
        .clk (clk), .reset (reset),
        .request (request), .request_write (request_write),
        .request_address (request_address), .request_outside (request_outside),
        .request_wdata (request_wdata),
        .acknowledge (gold_acknowledge), .response_rdata (gold_response_rdata),
        .response_error (gold_response_error),
        .access_valid (gold_access_valid), .access_write (gold_access_write),
        .access_address (gold_access_address), .access_outside (gold_access_outside),
        .access_wdata (gold_access_wdata), .access_done (gold_access_done),
        .access_rdata (gold_access_rdata), .access_error (gold_access_error)
    );

    cal_regs gold_regs (
        .clk (clk), .reset (reset),
        .access_valid (gold_access_valid), .access_write (gold_access_write),
        .access_address (gold_access_address), .access_outside (gold_access_outside),
        .access_wdata (gold_access_wdata), .access_done (gold_access_done),
        .access_rdata (gold_access_rdata), .access_error (gold_access_error),
        .stream_armed (stream_armed), .stream_streaming (stream_streaming),
        .stream_busy (stream_busy), .stream_fault (stream_fault),
        .ecc_corrected (ecc_corrected), .ecc_uncorrectable (ecc_uncorrectable),
        .estimate_busy (estimate_busy), .burst_done (burst_done),
        .step_event (step_event), .saturated_event (saturated_event),
        .fit_invalid_event (fit_invalid_event), .delay_clamped_event (delay_clamped_event),
        .arm (gold_arm), .clear (gold_clear),
        .run_pilots (gold_run_pilots), .run_sb_first (gold_run_sb_first),
        .run_sb_width (gold_run_sb_width), .run_elem_base (gold_run_elem_base),
        .run_step_limit (gold_run_step_limit), .run_weight_shift (gold_run_weight_shift),
        .run_delay_scale (gold_run_delay_scale),
        .win_ref_req (gold_win_ref_req), .win_ref_write (gold_win_ref_write),
        .win_ref_index (gold_win_ref_index), .win_ref_wdata (gold_win_ref_wdata),
        .win_ref_done (gold_win_ref_done), .win_ref_rdata (gold_win_ref_rdata),
        .win_sum_req (gold_win_sum_req), .win_sum_addr (gold_win_sum_addr),
        .win_sum_done (gold_win_sum_done), .win_sum_rdata (win_sum_rdata),
        .win_fit_req (gold_win_fit_req), .win_fit_addr (gold_win_fit_addr),
        .win_fit_done (gold_win_fit_done), .win_fit_rdata (win_fit_rdata)
    );

    cal_refmem gold_refmem (
        .clk (clk), .reset (reset),
        .lookup (lookup), .lookup_row (lookup_row),
        .win_ref_req (gold_win_ref_req), .win_ref_write (gold_win_ref_write),
        .win_ref_index (gold_win_ref_index), .win_ref_wdata (gold_win_ref_wdata),
        .win_ref_done (gold_win_ref_done), .win_ref_rdata (gold_win_ref_rdata),
        .lane0_word (gold_lane0_word), .lane1_word (gold_lane1_word)
    );

    m18_window gold_sum (
        .clk (clk), .reset (reset), .request (gold_win_sum_req), .granted (sum_granted),
        .done (gold_win_sum_done)
    );

    m18_window gold_fit (
        .clk (clk), .reset (reset), .request (gold_win_fit_req), .granted (fit_granted),
        .done (gold_win_fit_done)
    );

    // mutant
    wire        mutant_acknowledge;
    wire [31:0] mutant_response_rdata;
    wire        mutant_response_error;
    wire        mutant_access_valid;
    wire        mutant_access_write;
    wire [17:0] mutant_access_address;
    wire        mutant_access_outside;
    wire [31:0] mutant_access_wdata;
    wire        mutant_access_done;
    wire [31:0] mutant_access_rdata;
    wire        mutant_access_error;
    wire        mutant_arm;
    wire        mutant_clear;
    wire [3:0]  mutant_run_pilots;
    wire [11:0] mutant_run_sb_first;
    wire [9:0]  mutant_run_sb_width;
    wire [4:0]  mutant_run_elem_base;
    wire [15:0] mutant_run_step_limit;
    wire [3:0]  mutant_run_weight_shift;
    wire [15:0] mutant_run_delay_scale;
    wire        mutant_win_ref_req;
    wire        mutant_win_ref_write;
    wire [11:0] mutant_win_ref_index;
    wire [38:0] mutant_win_ref_wdata;
    wire        mutant_win_ref_done;
    wire [38:0] mutant_win_ref_rdata;
    wire        mutant_win_sum_req;
    wire [9:0]  mutant_win_sum_addr;
    wire        mutant_win_sum_done;
    wire        mutant_win_fit_req;
    wire [8:0]  mutant_win_fit_addr;
    wire        mutant_win_fit_done;
    wire [38:0] mutant_lane0_word;
    wire [38:0] mutant_lane1_word;

    cal_cfg_target mutant_target (
        .clk (clk), .reset (reset),
        .request (request), .request_write (request_write),
        .request_address (request_address), .request_outside (request_outside),
        .request_wdata (request_wdata),
        .acknowledge (mutant_acknowledge), .response_rdata (mutant_response_rdata),
        .response_error (mutant_response_error),
        .access_valid (mutant_access_valid), .access_write (mutant_access_write),
        .access_address (mutant_access_address), .access_outside (mutant_access_outside),
        .access_wdata (mutant_access_wdata), .access_done (mutant_access_done),
        .access_rdata (mutant_access_rdata), .access_error (mutant_access_error)
    );

    cal_regs mutant_regs (
        .clk (clk), .reset (reset),
        .access_valid (mutant_access_valid), .access_write (mutant_access_write),
        .access_address (mutant_access_address), .access_outside (mutant_access_outside),
        .access_wdata (mutant_access_wdata), .access_done (mutant_access_done),
        .access_rdata (mutant_access_rdata), .access_error (mutant_access_error),
        .stream_armed (stream_armed), .stream_streaming (stream_streaming),
        .stream_busy (stream_busy), .stream_fault (stream_fault),
        .ecc_corrected (ecc_corrected), .ecc_uncorrectable (ecc_uncorrectable),
        .estimate_busy (estimate_busy), .burst_done (burst_done),
        .step_event (step_event), .saturated_event (saturated_event),
        .fit_invalid_event (fit_invalid_event), .delay_clamped_event (delay_clamped_event),
        .arm (mutant_arm), .clear (mutant_clear),
        .run_pilots (mutant_run_pilots), .run_sb_first (mutant_run_sb_first),
        .run_sb_width (mutant_run_sb_width), .run_elem_base (mutant_run_elem_base),
        .run_step_limit (mutant_run_step_limit), .run_weight_shift (mutant_run_weight_shift),
        .run_delay_scale (mutant_run_delay_scale),
        .win_ref_req (mutant_win_ref_req), .win_ref_write (mutant_win_ref_write),
        .win_ref_index (mutant_win_ref_index), .win_ref_wdata (mutant_win_ref_wdata),
        .win_ref_done (mutant_win_ref_done), .win_ref_rdata (mutant_win_ref_rdata),
        .win_sum_req (mutant_win_sum_req), .win_sum_addr (mutant_win_sum_addr),
        .win_sum_done (mutant_win_sum_done), .win_sum_rdata (win_sum_rdata),
        .win_fit_req (mutant_win_fit_req), .win_fit_addr (mutant_win_fit_addr),
        .win_fit_done (mutant_win_fit_done), .win_fit_rdata (win_fit_rdata)
    );

    `MUTANT_REFMEM mutant_refmem (
        .clk (clk), .reset (reset),
        .lookup (lookup), .lookup_row (lookup_row),
        .win_ref_req (mutant_win_ref_req), .win_ref_write (mutant_win_ref_write),
        .win_ref_index (mutant_win_ref_index), .win_ref_wdata (mutant_win_ref_wdata),
        .win_ref_done (mutant_win_ref_done), .win_ref_rdata (mutant_win_ref_rdata),
        .lane0_word (mutant_lane0_word), .lane1_word (mutant_lane1_word)
    );

    m18_window mutant_sum (
        .clk (clk), .reset (reset), .request (mutant_win_sum_req), .granted (sum_granted),
        .done (mutant_win_sum_done)
    );

    m18_window mutant_fit (
        .clk (clk), .reset (reset), .request (mutant_win_fit_req), .granted (fit_granted),
        .done (mutant_win_fit_done)
    );

    // every register of the two cones but window_lane
    wire target_equal =
        (gold_target.u_request_sync.stage1 == mutant_target.u_request_sync.stage1) &&
        (gold_target.u_request_sync.stage2 == mutant_target.u_request_sync.stage2) &&
        (gold_target.active == mutant_target.active) &&
        (gold_access_valid == mutant_access_valid) &&
        (gold_access_write == mutant_access_write) &&
        (gold_access_address == mutant_access_address) &&
        (gold_access_outside == mutant_access_outside) &&
        (gold_access_wdata == mutant_access_wdata) &&
        (gold_acknowledge == mutant_acknowledge) &&
        (gold_response_rdata == mutant_response_rdata) &&
        (gold_response_error == mutant_response_error);

    wire regs_equal =
        (gold_regs.select_id == mutant_regs.select_id) &&
        (gold_regs.select_command == mutant_regs.select_command) &&
        (gold_regs.select_status == mutant_regs.select_status) &&
        (gold_regs.select_bursts == mutant_regs.select_bursts) &&
        (gold_regs.select_pilots == mutant_regs.select_pilots) &&
        (gold_regs.select_sb_first == mutant_regs.select_sb_first) &&
        (gold_regs.select_sb_width == mutant_regs.select_sb_width) &&
        (gold_regs.select_elem_base == mutant_regs.select_elem_base) &&
        (gold_regs.select_step_limit == mutant_regs.select_step_limit) &&
        (gold_regs.select_weight_shift == mutant_regs.select_weight_shift) &&
        (gold_regs.select_delay_scale == mutant_regs.select_delay_scale) &&
        (gold_regs.select_flip_data == mutant_regs.select_flip_data) &&
        (gold_regs.select_flip_check == mutant_regs.select_flip_check) &&
        (gold_regs.select_ref_check == mutant_regs.select_ref_check) &&
        (gold_regs.select_ref == mutant_regs.select_ref) &&
        (gold_regs.select_sum == mutant_regs.select_sum) &&
        (gold_regs.select_fit == mutant_regs.select_fit) &&
        (gold_regs.execute == mutant_regs.execute) &&
        (gold_regs.waiting == mutant_regs.waiting) &&
        (gold_win_ref_req == mutant_win_ref_req) &&
        (gold_win_sum_req == mutant_win_sum_req) &&
        (gold_win_fit_req == mutant_win_fit_req) &&
        (gold_arm == mutant_arm) &&
        (gold_clear == mutant_clear) &&
        (gold_regs.settings_legal == mutant_regs.settings_legal) &&
        (gold_regs.pilots == mutant_regs.pilots) &&
        (gold_regs.sb_first == mutant_regs.sb_first) &&
        (gold_regs.sb_width == mutant_regs.sb_width) &&
        (gold_regs.elem_base == mutant_regs.elem_base) &&
        (gold_regs.step_limit == mutant_regs.step_limit) &&
        (gold_regs.weight_shift == mutant_regs.weight_shift) &&
        (gold_regs.delay_scale == mutant_regs.delay_scale) &&
        (gold_regs.flip_data == mutant_regs.flip_data) &&
        (gold_regs.flip_check == mutant_regs.flip_check) &&
        (gold_run_pilots == mutant_run_pilots) &&
        (gold_run_sb_first == mutant_run_sb_first) &&
        (gold_run_sb_width == mutant_run_sb_width) &&
        (gold_run_elem_base == mutant_run_elem_base) &&
        (gold_run_step_limit == mutant_run_step_limit) &&
        (gold_run_weight_shift == mutant_run_weight_shift) &&
        (gold_run_delay_scale == mutant_run_delay_scale) &&
        (gold_regs.sticky == mutant_regs.sticky) &&
        (gold_regs.delay_clamped == mutant_regs.delay_clamped) &&
        (gold_regs.bursts == mutant_regs.bursts) &&
        (gold_regs.ref_check == mutant_regs.ref_check);

    wire refmem_equal =
        (gold_lane0_word == mutant_lane0_word) &&
        (gold_lane1_word == mutant_lane1_word) &&
        (gold_refmem.window_pending == mutant_refmem.window_pending) &&
        (gold_win_ref_done == mutant_win_ref_done) &&
        (gold_sum.line == mutant_sum.line) &&
        (gold_fit.line == mutant_fit.line);

    wire state_equal = target_equal && regs_equal && refmem_equal;

    // same state in both copies at the start, any state
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    reg first = 1'b1;

    always @(posedge clk) begin
        first <= 1'b0;
    end

    always @* begin
        if (first) begin
            same_start: assume (state_equal
                                && gold_refmem.window_lane == mutant_refmem.window_lane);
            reset_first: assume (reset);
        end
    end

    // The macros are stand-ins with free read data. Both copies read the same
    // word because both macros start equal and see the same inputs, which
    // macro_inputs_equal asserts in every cycle.
    always @* begin
        same_read0: assume (gold_refmem.u_ref0.read_data == mutant_refmem.u_ref0.read_data);
        same_read1: assume (gold_refmem.u_ref1.read_data == mutant_refmem.u_ref1.read_data);
    end

    wire macro_inputs_same =
        (gold_refmem.u_ref0.enable == mutant_refmem.u_ref0.enable) &&
        (gold_refmem.u_ref0.write == mutant_refmem.u_ref0.write) &&
        (gold_refmem.u_ref0.address == mutant_refmem.u_ref0.address) &&
        (gold_refmem.u_ref0.write_data == mutant_refmem.u_ref0.write_data) &&
        (gold_refmem.u_ref1.enable == mutant_refmem.u_ref1.enable) &&
        (gold_refmem.u_ref1.write == mutant_refmem.u_ref1.write) &&
        (gold_refmem.u_ref1.address == mutant_refmem.u_ref1.address) &&
        (gold_refmem.u_ref1.write_data == mutant_refmem.u_ref1.write_data);

    always @* begin
        macro_inputs_equal: assert (macro_inputs_same);
    end

    // outputs of the cone, and the reference word where the registers take it
    always @* begin
        if (reset_seen) begin
            outputs_equal: assert ((gold_acknowledge == mutant_acknowledge) &&
                                   (gold_response_rdata == mutant_response_rdata) &&
                                   (gold_response_error == mutant_response_error) &&
                                   (gold_arm == mutant_arm) &&
                                   (gold_clear == mutant_clear) &&
                                   (gold_run_pilots == mutant_run_pilots) &&
                                   (gold_run_sb_first == mutant_run_sb_first) &&
                                   (gold_run_sb_width == mutant_run_sb_width) &&
                                   (gold_run_elem_base == mutant_run_elem_base) &&
                                   (gold_run_step_limit == mutant_run_step_limit) &&
                                   (gold_run_weight_shift == mutant_run_weight_shift) &&
                                   (gold_run_delay_scale == mutant_run_delay_scale) &&
                                   (gold_win_sum_req == mutant_win_sum_req) &&
                                   (gold_win_sum_addr == mutant_win_sum_addr) &&
                                   (gold_win_fit_req == mutant_win_fit_req) &&
                                   (gold_win_fit_addr == mutant_win_fit_addr) &&
                                   (gold_lane0_word == mutant_lane0_word) &&
                                   (gold_lane1_word == mutant_lane1_word));
            read_equal: assert (!(gold_regs.window_done && gold_regs.select_ref)
                                || gold_win_ref_rdata == mutant_win_ref_rdata);
        end
    end

    // access stages of the design copy
    wire [10:0] window_stages = {gold_win_ref_req, gold_refmem.window_pending, gold_win_ref_done,
                                 gold_win_sum_req, gold_sum.line, gold_win_fit_req, gold_fit.line};
    wire [12:0] stages = {gold_access_valid, gold_regs.execute, window_stages};
    wire ref_stage = gold_win_ref_req || gold_refmem.window_pending || gold_win_ref_done;
    wire sum_stage = gold_win_sum_req || gold_sum.line != 3'd0;
    wire fit_stage = gold_win_fit_req || gold_fit.line != 3'd0;
    wire active = gold_target.active;
    wire waiting = gold_regs.waiting;
    wire index_bit = gold_access_address[2];

`ifndef LATE
    // invariants for the induction
    // One access at a time holds the address, at most one stage of it is busy,
    // and a window reply in flight belongs to the selected window. Both copies
    // of window_lane hold the index bit from the cycle after the request on.
    always @* begin
        started: assert (first || reset_seen);
        if (reset_seen) begin
            state_same: assert (state_equal);
            one_stage: assert ((stages & (stages - 13'd1)) == 13'd0);
            valid_alone: assert (!gold_access_valid || (active && !waiting));
            execute_alone: assert (!gold_regs.execute || (active && !waiting));
            waiting_active: assert (!waiting || active);
            stage_waiting: assert (window_stages == 11'd0 || waiting);
            ref_selected: assert (!ref_stage || (gold_regs.select_ref && !gold_regs.select_sum
                                                 && !gold_regs.select_fit));
            sum_selected: assert (!sum_stage || (gold_regs.select_sum && !gold_regs.select_ref));
            fit_selected: assert (!fit_stage || (gold_regs.select_fit && !gold_regs.select_ref));
            lane_request: assert (!gold_win_ref_req || mutant_refmem.window_lane == index_bit);
            lane_pending: assert (!gold_refmem.window_pending
                                  || (gold_refmem.window_lane == index_bit
                                      && mutant_refmem.window_lane == index_bit));
            lane_done: assert (!gold_win_ref_done
                               || (gold_refmem.window_lane == index_bit
                                   && mutant_refmem.window_lane == index_bit));
        end
    end
`endif

    // reachability
    wire lanes_differ = gold_refmem.window_lane != mutant_refmem.window_lane;
    wire reference_read = gold_regs.window_done && gold_regs.select_ref && !gold_access_write;
    reg [1:0] differ_line = 2'd0;

    always @(posedge clk) begin
        differ_line <= {differ_line[0], lanes_differ};
    end

    always @* begin
        if (reset_seen) begin
            request_differs: cover (gold_win_ref_req && lanes_differ);
            read_after_differ: cover (reference_read && differ_line[1]);
            lane1_read: cover (reference_read && differ_line[1] && index_bit
                               && gold_lane0_word != gold_lane1_word);
        end
    end

endmodule
