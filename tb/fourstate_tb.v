// Four-state run of jiangxi_cal: no control output is unknown once the resets have acted
`timescale 1ns/1ps

module fourstate_tb;

    localparam real CAL_PERIOD = 0.8138;
    localparam real CFG_PERIOD = 5.0;
    localparam integer CAL_RESET_CYCLES = 8;
    localparam integer CFG_RESET_CYCLES = 4;
    localparam integer CHECKED_CAL_CYCLES = 600;

    localparam [31:0] ADDR_ID = 32'h0000;
    localparam [31:0] ADDR_PILOTS = 32'h0010;
    localparam [31:0] ID_MASK = 32'hFFFF_FF00;
    localparam [31:0] ID_UPPER = 32'h4A43_0100;

    reg clk_cal = 1'b0;
    reg clk_cfg = 1'b0;
    reg rst_cal_n = 1'b1;
    reg rst_cfg_n = 1'b1;

    reg        fft_valid = 1'b0;
    reg [1:0]  fft_chain = 2'd0;
    reg [2:0]  fft_symbol = 3'd0;
    reg [11:0] fft_index = 12'd0;
    reg [15:0] fft_i0 = 16'd0;
    reg [15:0] fft_q0 = 16'd0;
    reg [15:0] fft_i1 = 16'd0;
    reg [15:0] fft_q1 = 16'd0;

    reg        cfg_req = 1'b0;
    reg        cfg_write = 1'b0;
    reg [31:0] cfg_addr = 32'd0;
    reg [31:0] cfg_wdata = 32'd0;

    reg        scan_en = 1'b0;
    reg [7:0]  scan_in = 8'd0;

    wire        est_valid;
    wire [63:0] est_data;
    wire        cfg_ack;
    wire [31:0] cfg_rdata;
    wire        cfg_error;
    wire [7:0]  scan_out;

    jiangxi_cal dut (
        .clk_cal    (clk_cal),
        .clk_cfg    (clk_cfg),
        .rst_cal_n  (rst_cal_n),
        .rst_cfg_n  (rst_cfg_n),
        .fft_valid  (fft_valid),
        .fft_chain  (fft_chain),
        .fft_symbol (fft_symbol),
        .fft_index  (fft_index),
        .fft_i0     (fft_i0),
        .fft_q0     (fft_q0),
        .fft_i1     (fft_i1),
        .fft_q1     (fft_q1),
        .est_valid  (est_valid),
        .est_data   (est_data),
        .cfg_req    (cfg_req),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .cfg_error  (cfg_error),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Control outputs of the interface page: record valid, acknowledge and error.
    // The block has no ready, busy or fault port.
    wire [2:0] control = {est_valid, cfg_ack, cfg_error};

    // clocks, clk_cfg offset so that its edges wander across clk_cal
    always #(CAL_PERIOD / 2.0) clk_cal = ~clk_cal;

    initial begin
        #1.3;
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
    end

    // checker
    reg checking = 1'b0;
    integer cal_cycles = 0;
    integer cfg_cycles = 0;
    integer unknown_samples = 0;
    integer errors = 0;

    task report_unknown;
        input [8*8-1:0] clock_name;
        begin
            unknown_samples = unknown_samples + 1;
            if (unknown_samples <= 20)
                $display("FOURSTATE unknown at %0.3f ns (%0s): est_valid %b cfg_ack %b cfg_error %b",
                         $realtime, clock_name, est_valid, cfg_ack, cfg_error);
        end
    endtask

    always @(posedge clk_cal) begin
        if (checking) begin
            cal_cycles = cal_cycles + 1;
            if (^control === 1'bx) report_unknown("clk_cal");
        end
    end

    always @(posedge clk_cfg) begin
        if (checking) begin
            cfg_cycles = cfg_cycles + 1;
            if (^control === 1'bx) report_unknown("clk_cfg");
        end
    end

    // also between edges, in case an output changes to X off a sampled edge
    always @(control) begin
        if (checking && ^control === 1'bx) report_unknown("change");
    end

    // four-phase master
    reg [31:0] read_data;
    reg        read_error;

    task access;
        input        write;
        input [31:0] address;
        input [31:0] wdata;
        integer waited;
        begin
            @(negedge clk_cfg);
            cfg_write = write;
            cfg_addr = address;
            cfg_wdata = wdata;
            cfg_req = 1'b1;
            waited = 0;
            while (cfg_ack !== 1'b1 && waited < 200) begin
                @(posedge clk_cfg);
                waited = waited + 1;
            end
            read_data = cfg_rdata;
            read_error = cfg_error;
            if (cfg_ack !== 1'b1) begin
                $display("FOURSTATE no acknowledge for address %h", address);
                errors = errors + 1;
            end
            @(negedge clk_cfg);
            cfg_req = 1'b0;
            waited = 0;
            while (cfg_ack !== 1'b0 && waited < 200) begin
                @(posedge clk_cfg);
                waited = waited + 1;
            end
            if (cfg_ack !== 1'b0) begin
                $display("FOURSTATE cfg_ack stays high after address %h", address);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        // run from the unknown start before either reset
        repeat (5) @(negedge clk_cfg);

        // both resets at their minimum lengths, the clk_cal one inside the clk_cfg one
        @(negedge clk_cfg);
        rst_cfg_n = 1'b0;
        @(negedge clk_cal);
        rst_cal_n = 1'b0;
        fork
            begin
                repeat (CFG_RESET_CYCLES) @(negedge clk_cfg);
                rst_cfg_n = 1'b1;
            end
            begin
                repeat (CAL_RESET_CYCLES) @(negedge clk_cal);
                rst_cal_n = 1'b1;
            end
        join
        wait (rst_cal_n && rst_cfg_n);
        checking = 1'b1;
        $display("FOURSTATE resets released at %0.3f ns", $realtime);

        // one write and one read back, then ID
        repeat (20) @(negedge clk_cal);
        access(1'b1, ADDR_PILOTS, 32'd3);
        if (read_error !== 1'b0) begin
            $display("FOURSTATE write of PILOTS gave cfg_error %b", read_error);
            errors = errors + 1;
        end
        access(1'b0, ADDR_PILOTS, 32'd0);
        if (read_error !== 1'b0 || read_data !== 32'd3) begin
            $display("FOURSTATE read of PILOTS gave %h, cfg_error %b, expected 00000003", read_data, read_error);
            errors = errors + 1;
        end
        access(1'b0, ADDR_ID, 32'd0);
        if (read_error !== 1'b0 || (read_data & ID_MASK) !== ID_UPPER) begin
            $display("FOURSTATE read of ID gave %h, cfg_error %b", read_data, read_error);
            errors = errors + 1;
        end

        while (cal_cycles < CHECKED_CAL_CYCLES) @(negedge clk_cal);
        checking = 1'b0;

        $display("FOURSTATE checked %0d clk_cal and %0d clk_cfg cycles, %0d unknown samples, %0d other errors",
                 cal_cycles, cfg_cycles, unknown_samples, errors);
        if (unknown_samples == 0 && errors == 0) $display("FOURSTATE PASS");
        else $display("FOURSTATE FAIL");
        $finish;
    end

    // watchdog
    initial begin
        #5000;
        $display("FOURSTATE watchdog at %0.3f ns", $realtime);
        $display("FOURSTATE FAIL");
        $finish;
    end

endmodule
