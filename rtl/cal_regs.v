`default_nettype none

// Register map of the engine, on clk_cal. An access is decoded in the cycle
// of access_valid and executed in the next, where it takes effect and
// completes, except a memory window access, which raises the unit's request
// and completes on its done pulse. An accepted arm copies the settings into
// the run_* registers that the datapath uses for the whole burst.
module cal_regs #(
    parameter CONTEXTS = 32
) (
    input  wire        clk,
    input  wire        reset,

    // access from the bridge
    input  wire        access_valid,
    input  wire        access_write,
    input  wire [17:0] access_address,
    input  wire        access_outside,
    input  wire [31:0] access_wdata,
    output wire        access_done,
    output wire [31:0] access_rdata,
    output wire        access_error,

    // engine state and events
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

    // burst control
    output reg         arm,
    output reg         clear,
    output reg  [3:0]  run_pilots,
    output reg  [11:0] run_sb_first,
    output reg  [9:0]  run_sb_width,
    output reg  [4:0]  run_elem_base,
    output reg  [15:0] run_step_limit,
    output reg  [3:0]  run_weight_shift,
    output reg  [15:0] run_delay_scale,

    // memory windows
    output reg         win_ref_req,
    output wire        win_ref_write,
    output wire [11:0] win_ref_index,
    output wire [38:0] win_ref_wdata,
    input  wire        win_ref_done,
    input  wire [38:0] win_ref_rdata,
    output reg         win_sum_req,
    output wire [9:0]  win_sum_addr,
    input  wire        win_sum_done,
    input  wire [63:0] win_sum_rdata,
    output reg         win_fit_req,
    output wire [8:0]  win_fit_addr,
    input  wire        win_fit_done,
    input  wire [63:0] win_fit_rdata
);

    // address decode
    wire [3:0] word = access_address[5:2];
    wire aligned = access_address[1:0] == 2'b00 && !access_outside;
    wire page_registers = aligned && access_address[17:6] == 12'd0;
    wire page_ref = aligned && access_address[17:14] == 4'b0100;
    wire page_sum = aligned && access_address[17:13] == 5'b10000;
    wire page_fit = aligned && access_address[17:12] == 6'b110000 && access_address[11:10] != 2'b11;

    // Selects are registered one cycle ahead of the execute cycle. A write to
    // a read-only word selects nothing, so it completes with an error.
    reg select_id;
    reg select_command;
    reg select_status;
    reg select_bursts;
    reg select_pilots;
    reg select_sb_first;
    reg select_sb_width;
    reg select_elem_base;
    reg select_step_limit;
    reg select_weight_shift;
    reg select_delay_scale;
    reg select_flip_data;
    reg select_flip_check;
    reg select_ref_check;
    reg select_ref;
    reg select_sum;
    reg select_fit;

    always @(posedge clk) begin
        if (access_valid) begin
            select_id <= page_registers && word == 4'd0 && !access_write;
            select_command <= page_registers && word == 4'd1;
            select_status <= page_registers && word == 4'd2;
            select_bursts <= page_registers && word == 4'd3 && !access_write;
            select_pilots <= page_registers && word == 4'd4;
            select_sb_first <= page_registers && word == 4'd5;
            select_sb_width <= page_registers && word == 4'd6;
            select_elem_base <= page_registers && word == 4'd7;
            select_step_limit <= page_registers && word == 4'd8;
            select_weight_shift <= page_registers && word == 4'd9;
            select_delay_scale <= page_registers && word == 4'd10;
            select_flip_data <= page_registers && word == 4'd12;
            select_flip_check <= page_registers && word == 4'd13;
            select_ref_check <= page_registers && word == 4'd14 && !access_write;
            select_ref <= page_ref;
            select_sum <= page_sum && !access_write;
            select_fit <= page_fit && !access_write;
        end
    end

    wire select_window = select_ref || select_sum || select_fit;
    wire select_any = select_id || select_command || select_status || select_bursts
        || select_pilots || select_sb_first || select_sb_width || select_elem_base
        || select_step_limit || select_weight_shift || select_delay_scale
        || select_flip_data || select_flip_check || select_ref_check || select_window;

    // access sequencing
    reg execute;
    reg waiting;

    wire idle = !stream_busy && !estimate_busy;
    wire window_open = execute && select_window && idle;
    wire window_done = waiting && (win_ref_done || win_sum_done || win_fit_done);
    wire register_write = execute && access_write;

    always @(posedge clk) begin
        if (reset) begin
            execute <= 1'b0;
            waiting <= 1'b0;
            win_ref_req <= 1'b0;
            win_sum_req <= 1'b0;
            win_fit_req <= 1'b0;
        end else begin
            execute <= access_valid;
            if (window_open) begin
                waiting <= 1'b1;
            end else if (window_done) begin
                waiting <= 1'b0;
            end
            win_ref_req <= window_open && select_ref;
            win_sum_req <= window_open && select_sum;
            win_fit_req <= window_open && select_fit;
        end
    end

    // commands
    reg settings_legal;

    wire arm_request = select_command && access_wdata[0] && !access_wdata[1];
    wire arm_accept = register_write && arm_request && idle && settings_legal;
    wire arm_refuse = register_write && arm_request && !(idle && settings_legal);
    wire abort = register_write && select_command && access_wdata[1];

    always @(posedge clk) begin
        if (reset) begin
            arm <= 1'b0;
            clear <= 1'b0;
        end else begin
            arm <= arm_accept;
            clear <= abort || stream_fault;
        end
    end

    assign access_done = (execute && !window_open) || window_done;
    assign access_error = execute && (!select_any || (select_window && !idle) || arm_refuse);

    // settings
    reg [3:0]  pilots;
    reg [11:0] sb_first;
    reg [9:0]  sb_width;
    reg [4:0]  elem_base;
    reg [15:0] step_limit;
    reg [3:0]  weight_shift;
    reg [15:0] delay_scale;
    reg [31:0] flip_data;
    reg [6:0]  flip_check;

    always @(posedge clk) begin
        if (reset) begin
            pilots <= 4'd1;
            sb_first <= 12'd0;
            sb_width <= 10'd512;
            elem_base <= 5'd0;
            step_limit <= 16'h2000;
            weight_shift <= 4'd8;
            delay_scale <= 16'h1000;
            flip_data <= 32'd0;
            flip_check <= 7'd0;
        end else if (register_write) begin
            if (select_pilots) begin
                pilots <= access_wdata[3:0];
            end
            if (select_sb_first) begin
                sb_first <= access_wdata[11:0];
            end
            if (select_sb_width) begin
                sb_width <= access_wdata[9:0];
            end
            if (select_elem_base) begin
                elem_base <= access_wdata[4:0];
            end
            if (select_step_limit) begin
                step_limit <= access_wdata[15:0];
            end
            if (select_weight_shift) begin
                weight_shift <= access_wdata[3:0];
            end
            if (select_delay_scale) begin
                delay_scale <= access_wdata[15:0];
            end
            if (select_flip_data) begin
                flip_data <= access_wdata;
            end
            if (select_flip_check) begin
                flip_check <= access_wdata[6:0];
            end
        end
    end

    // The arm check is registered from the settings, which cannot change in
    // the cycle before an arm executes.
    wire [13:0] sb_end = {2'b00, sb_first} + {1'b0, sb_width, 3'b000};

    always @(posedge clk) begin
        settings_legal <= pilots != 4'd0 && pilots <= 4'd8
            && sb_width[4:0] == 5'd0 && sb_width >= 10'd192 && sb_width <= 10'd512
            && !sb_first[0] && sb_end <= 14'd4096
            && !elem_base[0];
    end

    // burst settings
    always @(posedge clk) begin
        if (reset) begin
            run_pilots <= 4'd1;
            run_sb_first <= 12'd0;
            run_sb_width <= 10'd512;
            run_elem_base <= 5'd0;
            run_step_limit <= 16'h2000;
            run_weight_shift <= 4'd8;
            run_delay_scale <= 16'h1000;
        end
        else if (arm_accept) begin
            run_pilots <= pilots;
            run_sb_first <= sb_first;
            run_sb_width <= sb_width;
            run_elem_base <= elem_base;
            run_step_limit <= step_limit;
            run_weight_shift <= weight_shift;
            run_delay_scale <= delay_scale;
        end
    end

    // sticky status bits, the event wins over its clear
    reg [6:0] sticky;

    wire [6:0] sticky_event = {fit_invalid_event, saturated_event, step_event,
        ecc_uncorrectable, ecc_corrected, arm_refuse, stream_fault};
    wire [6:0] sticky_clear = {7{register_write && select_status}} & access_wdata[14:8];

    always @(posedge clk) begin
        if (reset) begin
            sticky <= 7'd0;
        end else begin
            sticky <= sticky_event | (sticky & ~sticky_clear);
        end
    end

    // completed bursts
    reg [15:0] bursts;

    always @(posedge clk) begin
        if (reset) begin
            bursts <= 16'd0;
        end else if (burst_done) begin
            bursts <= bursts + 16'd1;
        end
    end

    // reference window
    wire [6:0] check;

    cal_secded_encode u_encode (
        .data  (access_wdata),
        .check (check)
    );

    assign win_ref_write = access_write;
    assign win_ref_index = access_address[13:2];
    assign win_ref_wdata = {check ^ flip_check, access_wdata ^ flip_data};

    reg [6:0] ref_check;

    always @(posedge clk) begin
        if (reset) begin
            ref_check <= 7'd0;
        end else if (window_done && select_ref && !access_write) begin
            ref_check <= win_ref_rdata[38:32];
        end
    end

    // sum and fit windows
    assign win_sum_addr = access_address[12:3];
    assign win_fit_addr = access_address[11:3];

    // read data
    wire [7:0] contexts_field = CONTEXTS;
    wire [31:0] status_value = {17'd0, sticky, 5'd0, stream_streaming, stream_armed, idle};

    wire [31:0] register_rdata =
          ({32{select_id}} & {16'h4A43, 8'h01, contexts_field})
        | ({32{select_status}} & status_value)
        | ({32{select_bursts}} & {16'd0, bursts})
        | ({32{select_pilots}} & {28'd0, pilots})
        | ({32{select_sb_first}} & {20'd0, sb_first})
        | ({32{select_sb_width}} & {22'd0, sb_width})
        | ({32{select_elem_base}} & {27'd0, elem_base})
        | ({32{select_step_limit}} & {16'd0, step_limit})
        | ({32{select_weight_shift}} & {28'd0, weight_shift})
        | ({32{select_delay_scale}} & {16'd0, delay_scale})
        | ({32{select_flip_data}} & flip_data)
        | ({32{select_flip_check}} & {25'd0, flip_check})
        | ({32{select_ref_check}} & {25'd0, ref_check});

    wire [63:0] window_word = select_sum ? win_sum_rdata : win_fit_rdata;
    wire [31:0] window_half = access_address[2] ? window_word[63:32] : window_word[31:0];
    wire [31:0] window_rdata = select_ref ? win_ref_rdata[31:0] : window_half;

    wire read_register = execute && !access_write;
    wire read_window = window_done && !access_write;

    assign access_rdata = ({32{read_register}} & register_rdata) | ({32{read_window}} & window_rdata);

endmodule

`default_nettype wire
