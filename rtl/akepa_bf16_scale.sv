module akepa_bf16_scale (
    input  logic        clk,
    input  logic        scale,
    input  logic [15:0] value,
    input  logic [15:0] weight,
    output logic [15:0] product
);

    // multiply
    logic        zero_factor;
    logic        pass;
    logic        sign;
    logic [8:0]  exponent_sum;
    logic [15:0] significand_product;

    assign zero_factor = (value[14:7] == 8'd0) || (weight[14:7] == 8'd0);

    // Without scale the value is held in the product field and leaves unchanged, so that
    // unscaled beats share the pipeline registers. A zero factor clears the exponent sum,
    // which the range check below turns into +0.
    always_ff @(posedge clk) begin
        pass <= !scale;
        sign <= value[15] ^ weight[15];
        exponent_sum <= zero_factor ? 9'd0 : {1'b0, value[14:7]} + {1'b0, weight[14:7]};
        significand_product <= scale ? {8'd0, 1'b1, value[6:0]} * {8'd0, 1'b1, weight[6:0]} : value;
    end

    // normalize
    logic       high;
    logic [6:0] kept;
    logic       guard;
    logic       sticky;

    assign high = significand_product[15];
    assign kept = high ? significand_product[14:8] : significand_product[13:7];
    assign guard = high ? significand_product[7] : significand_product[6];
    assign sticky = high ? (|significand_product[6:0]) : (|significand_product[5:0]);

    // round to nearest even; a carry out of the fraction leaves it zero, which is the hidden bit moving up
    logic       round_up;
    logic [6:0] fraction;
    logic       carry;
    logic [9:0] biased_exponent;
    logic [7:0] exponent;

    assign round_up = guard && (sticky || kept[0]);
    assign {carry, fraction} = {1'b0, kept} + {7'd0, round_up};

    // the exponent keeps the bias of both factors here, so the range checks need no sign
    assign biased_exponent = {1'b0, exponent_sum} + {9'd0, high} + {9'd0, carry};
    assign exponent = biased_exponent[7:0] - 8'd127;

    always_ff @(posedge clk) begin
        if (pass) begin
            product <= significand_product;
        end else if (biased_exponent <= 10'd127) begin
            product <= 16'h0000;
        end else if (biased_exponent >= 10'd382) begin
            product <= {sign, 15'h7F7F};
        end else begin
            product <= {sign, exponent, fraction};
        end
    end

endmodule
