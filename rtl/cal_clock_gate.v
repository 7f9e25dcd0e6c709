`default_nettype none

// Integrated clock gate of the kit, test enable on scan_en
module cal_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule

`default_nettype wire
