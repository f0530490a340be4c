module akepa_preload_convert (
    input  logic        clk,
    input  logic [15:0] decay,
    input  logic [31:0] state,
    input  logic [8:0]  exponent_sum,
    output logic [39:0] preload
);

    // partial products and shift
    logic        zero_factor;
    logic [10:0] shift_full;
    logic        out_of_range;
    logic [27:0] product_low;
    logic [27:0] product_high;
    logic [5:0]  shift;
    logic        negative;

    assign zero_factor = (decay[14:7] == 8'd0) || (state[30:23] == 8'd0);

    // a negative shift wraps to a large unsigned value and is dropped with the shifts above 32
    assign shift_full = {2'd0, exponent_sum} - {3'd0, decay[14:7]} - {3'd0, state[30:23]};
    assign out_of_range = shift_full > 11'd32;

    // The 8x24 product is split on the decay significand into two halves of four rows
    // each, because the whole multiplier does not fit one cycle with its input wiring.
    always_ff @(posedge clk) begin
        product_low <= {24'd0, decay[3:0]} * {4'd0, 1'b1, state[22:0]};
        product_high <= {24'd0, 1'b1, decay[6:4]} * {4'd0, 1'b1, state[22:0]};
        shift <= (zero_factor || out_of_range) ? 6'd63 : shift_full[5:0];
        negative <= decay[15] ^ state[31];
    end

    // sum and alignment
    logic [31:0] product;
    logic [32:0] aligned;
    logic        aligned_negative;

    assign product = {4'd0, product_low} + {product_high, 4'd0};

    always_ff @(posedge clk) begin
        aligned <= {product, 1'b0} >> shift;
        aligned_negative <= negative;
    end

    // sign
    always_ff @(posedge clk) begin
        preload <= aligned_negative ? 40'd0 - {7'd0, aligned} : {7'd0, aligned};
    end

endmodule
