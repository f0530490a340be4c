// behavioural model of the kit's clock gate for the project's own simulations;
// signoff supplies its own model of kit cells
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic open_latch;

    always_latch begin
        if (!CLK) begin
            open_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & open_latch;

endmodule
