`default_nettype none

// FFT port registers, stream-order check and sample alignment
module cal_ingress (
    input  wire        clk,
    input  wire        reset,
    input  wire        clear,

    // FFT stream
    input  wire        fft_valid,
    input  wire [1:0]  fft_chain,
    input  wire [2:0]  fft_symbol,
    input  wire [11:0] fft_index,
    input  wire [15:0] fft_i0,
    input  wire [15:0] fft_q0,
    input  wire [15:0] fft_i1,
    input  wire [15:0] fft_q1,

    // expected beat
    input  wire        armed,
    input  wire        streaming,
    input  wire [1:0]  expected_chain,
    input  wire [2:0]  expected_symbol,
    input  wire [10:0] expected_row,

    // beat decisions
    output wire        beat_take,
    output wire        beat_fault,
    output reg         stream_fault,

    // reference lookup
    output wire        lookup,
    output wire [10:0] lookup_row,

    // samples, one cycle ahead of the checked reference word
    output reg  [15:0] lane0_i,
    output reg  [15:0] lane0_q,
    output reg  [15:0] lane1_i,
    output reg  [15:0] lane1_q
);

    // port registers
    reg        port_valid;
    reg [1:0]  port_chain;
    reg [2:0]  port_symbol;
    reg [11:0] port_index;
    reg [15:0] port_i0;
    reg [15:0] port_q0;
    reg [15:0] port_i1;
    reg [15:0] port_q1;

    always @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= fft_valid;
        end
    end

    always @(posedge clk) begin
        port_chain <= fft_chain;
        port_symbol <= fft_symbol;
        port_index <= fft_index;
        port_i0 <= fft_i0;
        port_q0 <= fft_q0;
        port_i1 <= fft_i1;
        port_q1 <= fft_q1;
    end

    // order check
    wire in_order = port_chain == expected_chain
                  && port_symbol == expected_symbol
                  && port_index[11:1] == expected_row
                  && !port_index[0];

    assign beat_take = port_valid && in_order && (armed || streaming);
    assign beat_fault = port_valid && !in_order && streaming;

    always @(posedge clk) begin
        if (reset) begin
            stream_fault <= 1'b0;
        end else begin
            stream_fault <= beat_fault && !clear;
        end
    end

    // Every beat of an armed or streaming engine is looked up before the order
    // check has decided on it, so that the SRAM address comes straight from the
    // port register. An idle engine looks nothing up, which leaves the macros
    // to the reference window.
    assign lookup = port_valid && (armed || streaming);
    assign lookup_row = port_index[11:1];

    // sample delay
    reg [15:0] delay_i0;
    reg [15:0] delay_q0;
    reg [15:0] delay_i1;
    reg [15:0] delay_q1;

    always @(posedge clk) begin
        delay_i0 <= port_i0;
        delay_q0 <= port_q0;
        delay_i1 <= port_i1;
        delay_q1 <= port_q1;
        lane0_i <= delay_i0;
        lane0_q <= delay_q0;
        lane1_i <= delay_i1;
        lane1_q <= delay_q1;
    end

endmodule

`default_nettype wire
