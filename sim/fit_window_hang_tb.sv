`timescale 1ps/1ps

// A FIT window read that meets the clear of a stream fault, swept over the
// beat's offset; every read must be acknowledged.
module fit_window_hang_tb;

    reg clk_cal = 1'b0;
    reg clk_cfg = 1'b0;
    reg rst_cal_n = 1'b0;
    reg rst_cfg_n = 1'b0;

    always #500 clk_cal = !clk_cal;
    always #2500 clk_cfg = !clk_cfg;

    reg         fft_valid = 1'b0;
    reg  [1:0]  fft_chain = 2'd0;
    reg  [2:0]  fft_symbol = 3'd0;
    reg  [11:0] fft_index = 12'd0;
    reg         cfg_req = 1'b0;
    reg         cfg_write = 1'b0;
    reg  [31:0] cfg_addr = 32'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire        cfg_ack;
    wire [31:0] cfg_rdata;
    wire        cfg_error;
    wire        est_valid;
    wire [63:0] est_data;
    wire [7:0]  scan_out;

    jiangxi_cal dut (
        .clk_cal (clk_cal), .clk_cfg (clk_cfg), .rst_cal_n (rst_cal_n), .rst_cfg_n (rst_cfg_n),
        .fft_valid (fft_valid), .fft_chain (fft_chain), .fft_symbol (fft_symbol),
        .fft_index (fft_index), .fft_i0 (16'd100), .fft_q0 (16'd0), .fft_i1 (16'd100), .fft_q1 (16'd0),
        .est_valid (est_valid), .est_data (est_data),
        .cfg_req (cfg_req), .cfg_write (cfg_write), .cfg_addr (cfg_addr), .cfg_wdata (cfg_wdata),
        .cfg_ack (cfg_ack), .cfg_rdata (cfg_rdata), .cfg_error (cfg_error),
        .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
    );

    integer cal_cycle = 0;
    always @(posedge clk_cal) cal_cycle <= cal_cycle + 1;

    // four-phase master on clk_cfg, gives up after limit clk_cfg cycles
    task automatic access(input bit write, input [31:0] address, input [31:0] wdata,
                          input integer limit, output bit acked, output bit error,
                          output [31:0] rdata);
        integer count;
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = wdata;
        acked = 1'b0;
        for (count = 0; count < limit && !acked; count = count + 1) begin
            @(posedge clk_cfg);
            #1;
            acked = cfg_ack;
        end
        error = cfg_error;
        rdata = cfg_rdata;
        if (acked) begin
            @(negedge clk_cfg);
            cfg_req = 1'b0;
            while (cfg_ack) @(posedge clk_cfg);
        end
    endtask

    task automatic beat(input [11:0] index);
        @(negedge clk_cal);
        fft_valid = 1'b1;
        fft_chain = 2'd0;
        fft_symbol = 3'd0;
        fft_index = index;
        @(negedge clk_cal);
        fft_valid = 1'b0;
    endtask

    // one run: reset, arm, first beat, then the FIT read with the out-of-order
    // beat offset clk_cal cycles after cfg_req rises
    task automatic run(input integer offset, output bit hung);
        bit acked;
        bit error;
        reg [31:0] rdata;
        integer request_cycle;

        cfg_req = 1'b0;
        rst_cal_n = 1'b0;
        rst_cfg_n = 1'b0;
        repeat (4) @(posedge clk_cfg);
        rst_cal_n = 1'b1;
        rst_cfg_n = 1'b1;
        repeat (4) @(posedge clk_cfg);

        access(1'b1, 32'h4, 32'h1, 200, acked, error, rdata);
        if (!acked || error) $display("offset %0d: arm not accepted (ack %0d error %0d)", offset, acked, error);
        repeat (4) @(posedge clk_cal);
        beat(12'd0);
        repeat (20) @(posedge clk_cal);

        fork
            begin
                access(1'b0, 32'h30000, 32'h0, 600, acked, error, rdata);
            end
            begin
                @(negedge clk_cfg);
                #1;
                request_cycle = cal_cycle;
                repeat (offset) @(posedge clk_cal);
                beat(12'd3);
            end
        join

        hung = !acked;
        if (hung) begin
            $display("offset %2d: FIT read HANGS, no cfg_ack in 600 clk_cfg cycles", offset);
        end else begin
            $display("offset %2d: FIT read acknowledged, error %0d, data %08x", offset, error, rdata);
        end
    endtask

    integer offset;
    integer hangs;
    bit hung;

    initial begin
        hangs = 0;
        for (offset = 0; offset < 24; offset = offset + 1) begin
            run(offset, hung);
            hangs = hangs + hung;
        end
        $display("%0d of 24 offsets hang", hangs);
        if (hangs != 0) begin
            $display("WINDOW TEST FAIL");
        end else begin
            $display("WINDOW TEST PASS");
        end
        $finish;
    end

endmodule
