module akepa_bf16_scale (
    input  logic [15:0] value,
    input  logic [15:0] weight,
    output logic [15:0] product
);

    logic        zero_factor;
    logic        sign;
    logic [15:0] significand_product;
    logic        high;
    logic [6:0]  kept;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [6:0]  fraction;
    logic        carry;
    logic [9:0]  biased_exponent;
    logic [7:0]  exponent;

    assign zero_factor = (value[14:7] == 8'd0) || (weight[14:7] == 8'd0);
    assign sign = value[15] ^ weight[15];
    assign significand_product = {8'd0, 1'b1, value[6:0]} * {8'd0, 1'b1, weight[6:0]};

    // normalize
    assign high = significand_product[15];
    assign kept = high ? significand_product[14:8] : significand_product[13:7];
    assign guard = high ? significand_product[7] : significand_product[6];
    assign sticky = high ? (|significand_product[6:0]) : (|significand_product[5:0]);

    // round to nearest even; a carry out of the fraction leaves it zero, which is the hidden bit moving up
    assign round_up = guard && (sticky || kept[0]);
    assign {carry, fraction} = {1'b0, kept} + {7'd0, round_up};

    // the exponent keeps the bias of both factors here, so the range checks need no sign
    assign biased_exponent = {2'd0, value[14:7]} + {2'd0, weight[14:7]} + {9'd0, high} + {9'd0, carry};
    assign exponent = biased_exponent[7:0] - 8'd127;

    always_comb begin
        if (zero_factor || biased_exponent <= 10'd127) begin
            product = 16'h0000;
        end else if (biased_exponent >= 10'd382) begin
            product = {sign, 15'h7F7F};
        end else begin
            product = {sign, exponent, fraction};
        end
    end

endmodule
