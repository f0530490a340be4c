module akepa_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset,
    input  logic test_enable,
    output logic gated_clk
);

    // the gate opens in reset so that synchronous resets reach the registers behind it
    ICGx1_ASAP7_75t_R icg (
        .CLK  (clk),
        .ENA  (enable | reset),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
