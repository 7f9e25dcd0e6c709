`default_nettype none

// Reference lookups of both lanes and the reference window
module cal_refmem (
    input  wire        clk,
    input  wire        reset,

    // lookup of the beat in the port register
    input  wire        lookup,
    input  wire [10:0] lookup_row,

    // window, used while the engine is idle
    input  wire        win_ref_req,
    input  wire        win_ref_write,
    input  wire [11:0] win_ref_index,
    input  wire [38:0] win_ref_wdata,
    output reg         win_ref_done,
    output wire [38:0] win_ref_rdata,

    // words captured at the read pins
    output reg  [38:0] lane0_word,
    output reg  [38:0] lane1_word
);

    // macro inputs
    wire        window_lane0 = win_ref_req && !win_ref_index[0];
    wire        window_lane1 = win_ref_req && win_ref_index[0];
    wire [10:0] address = win_ref_req ? win_ref_index[11:1] : lookup_row;

    wire [38:0] read_data0;
    wire [38:0] read_data1;

    cal_sram_ref u_ref0 (
        .clk        (clk),
        .enable     (lookup || window_lane0),
        .write      (window_lane0 && win_ref_write),
        .address    (address),
        .write_data (win_ref_wdata),
        .read_data  (read_data0)
    );

    cal_sram_ref u_ref1 (
        .clk        (clk),
        .enable     (lookup || window_lane1),
        .write      (window_lane1 && win_ref_write),
        .address    (address),
        .write_data (win_ref_wdata),
        .read_data  (read_data1)
    );

    // capture at the pins
    always @(posedge clk) begin
        lane0_word <= read_data0;
        lane1_word <= read_data1;
    end

    // window reply
    reg window_pending;
    reg window_lane;

    always @(posedge clk) begin
        if (reset) begin
            window_pending <= 1'b0;
            win_ref_done <= 1'b0;
        end else begin
            window_pending <= win_ref_req;
            win_ref_done <= window_pending;
        end
    end

    always @(posedge clk) begin
        if (win_ref_req) begin
            window_lane <= win_ref_index[0];
        end
    end

    assign win_ref_rdata = window_lane ? lane1_word : lane0_word;

endmodule

`default_nettype wire
