`default_nettype none

// clk_cal half of the register bridge. A new synchronized request is captured
// and handed to the registers once; the acknowledge rises in the cycle the
// access takes effect and falls when the synchronized request is low.
module cal_cfg_target (
    input  wire        clk,
    input  wire        reset,

    // from the clk_cfg half
    input  wire        request,
    input  wire        request_write,
    input  wire [17:0] request_address,
    input  wire        request_outside,
    input  wire [31:0] request_wdata,
    output reg         acknowledge,
    output reg  [31:0] response_rdata,
    output reg         response_error,

    // to the registers
    output reg         access_valid,
    output reg         access_write,
    output reg  [17:0] access_address,
    output reg         access_outside,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata,
    input  wire        access_error
);

    wire request_sync;

    cal_sync u_request_sync (
        .clk (clk),
        .in  (request),
        .out (request_sync)
    );

    // access sequencing
    reg active;

    wire start = request_sync && !acknowledge && !active;

    always @(posedge clk) begin
        if (reset) begin
            access_valid <= 1'b0;
            active <= 1'b0;
        end else begin
            access_valid <= start;
            if (start) begin
                active <= 1'b1;
            end else if (access_done) begin
                active <= 1'b0;
            end
        end
    end

    // held words of the other clock, stable while the request is up
    always @(posedge clk) begin
        if (start) begin
            access_write <= request_write;
            access_address <= request_address;
            access_outside <= request_outside;
            access_wdata <= request_wdata;
        end
    end

    // The acknowledge and response are left out of the reset, so an access
    // that took effect just before a clk_cal reset is acknowledged through it
    // and never repeated. An access cut by the reset has no effect and reruns.
    wire complete = access_done && !reset;

    always @(posedge clk) begin
        if (!request_sync) begin
            acknowledge <= 1'b0;
        end else if (complete) begin
            acknowledge <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (complete) begin
            response_rdata <= access_rdata;
            response_error <= access_error;
        end
    end

endmodule

`default_nettype wire
