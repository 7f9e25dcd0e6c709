`default_nettype none

// East port: estimate records go out at once, code records wait in a holding
// register for a cycle without an estimate
module cal_egress (
    input  wire        clk,
    input  wire        reset,
    input  wire        drop,

    input  wire        record_valid,
    input  wire [63:0] record,

    input  wire        code_valid,
    input  wire [63:0] code_record,
    input  wire        code_last,
    output wire        code_ready,

    output reg         est_valid,
    output reg  [63:0] est_data,

    output reg         burst_done,
    output reg         step_event,
    output reg         saturated_event,
    output reg         fit_invalid_event,

    output wire        busy
);

    reg        hold_valid;
    reg [63:0] hold_record;
    reg        hold_last;

    assign code_ready = !hold_valid;

    wire send_code = hold_valid && !record_valid;

    always @(posedge clk) begin
        if (code_valid && !hold_valid) begin
            hold_record <= code_record;
            hold_last <= code_last;
        end
    end

    always @(posedge clk) begin
        if (reset || drop) begin
            hold_valid <= 1'b0;
        end else if (code_valid && !hold_valid) begin
            hold_valid <= 1'b1;
        end else if (send_code) begin
            hold_valid <= 1'b0;
        end
    end

    // port flops, all zero between records
    always @(posedge clk) begin
        if (reset || drop) begin
            est_valid <= 1'b0;
            est_data <= 64'd0;
            burst_done <= 1'b0;
            step_event <= 1'b0;
            saturated_event <= 1'b0;
            fit_invalid_event <= 1'b0;
        end else begin
            est_valid <= record_valid || hold_valid;
            est_data <= record_valid ? record : hold_valid ? hold_record : 64'd0;
            burst_done <= send_code && hold_last && hold_record[61:60] == 2'd3;
            step_event <= record_valid && record[10];
            saturated_event <= record_valid && record[9];
            fit_invalid_event <= send_code && hold_record[42];
        end
    end

    assign busy = hold_valid;

endmodule

`default_nettype wire
