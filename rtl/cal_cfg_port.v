`default_nettype none

// Register port half of the bridge, on clk_cfg. A request seen on the port is
// held in our own registers and raised towards clk_cal as a level. When the
// synchronized acknowledge arrives we drop the level, take the response and
// hold cfg_ack until the master drops cfg_req. A new request is accepted only
// once the acknowledge of the last one has fallen, also after our own reset.
module cal_cfg_port (
    input  wire        clk,
    input  wire        reset,

    // register port
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [31:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,
    output reg         cfg_error,

    // towards the clk_cal half
    output reg         request,
    output reg         request_write,
    output reg  [17:0] request_address,
    output reg         request_outside,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] response_rdata,
    input  wire        response_error
);

    // port flops
    reg        port_request;
    reg        port_write;
    reg [31:0] port_address;
    reg [31:0] port_wdata;

    always @(posedge clk) begin
        port_request <= cfg_req;
        port_write <= cfg_write;
        port_address <= cfg_addr;
        port_wdata <= cfg_wdata;
    end

    // acknowledge from clk_cal
    wire acknowledge_sync;

    cal_sync u_acknowledge_sync (
        .clk (clk),
        .in  (acknowledge),
        .out (acknowledge_sync)
    );

    // handshake
    wire accept = port_request && !request && !cfg_ack && !acknowledge_sync && !reset;
    wire respond = request && acknowledge_sync;
    wire finish = cfg_ack && !port_request;

    // The held words stay stable until the next accept, which cannot come
    // before the clk_cal half has dropped its acknowledge, so they carry no reset.
    always @(posedge clk) begin
        if (accept) begin
            request_write <= port_write;
            request_address <= port_address[17:0];
            request_outside <= |port_address[31:18];
            request_wdata <= port_wdata;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
        end else if (accept) begin
            request <= 1'b1;
        end else if (respond) begin
            request <= 1'b0;
        end
    end

    // response to the master
    always @(posedge clk) begin
        if (reset || finish) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
            cfg_error <= 1'b0;
        end else if (respond) begin
            cfg_ack <= 1'b1;
            cfg_rdata <= response_rdata;
            cfg_error <= response_error;
        end
    end

endmodule

`default_nettype wire
