// Free stand-ins for the clk_cfg half of the register bridge and the clock-gate cell

module cal_cfg_port (
    input  wire        clk,
    input  wire        reset,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [31:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,
    output wire        cfg_error,
    output wire        request,
    output wire        request_write,
    output wire [17:0] request_address,
    output wire        request_outside,
    output wire [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] response_rdata,
    input  wire        response_error
);

    (* anyseq *) wire [86:0] free;

    assign {cfg_ack, cfg_rdata, cfg_error} = free[33:0];
    assign request = free[34];
    assign request_write = free[35];
    assign request_address = free[53:36];
    assign request_outside = free[54];
    assign request_wdata = free[86:55];

endmodule

module ICGx1_ASAP7_75t_R (
    input  wire ENA,
    input  wire SE,
    input  wire CLK,
    output wire GCLK
);

    (* anyseq *) wire free;

    assign GCLK = free;

endmodule
