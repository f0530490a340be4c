module akepa_normalize (
    input  logic        clk,
    input  logic [39:0] accumulator,
    input  logic [8:0]  exponent_sum,
    output logic [31:0] result
);

    // magnitude and leading one
    logic [39:0] magnitude_next;
    logic [5:0]  leading_next;

    assign magnitude_next = accumulator[39] ? 40'd0 - accumulator : accumulator;

    always_comb begin
        leading_next = 6'd0;
        for (int i = 0; i < 40; i++) begin
            if (magnitude_next[i]) begin
                leading_next = i[5:0];
            end
        end
    end

    logic        negative;
    logic        zero;
    logic [38:0] magnitude;
    logic [5:0]  leading;
    logic [8:0]  exponent_held;

    always_ff @(posedge clk) begin
        negative <= accumulator[39];
        zero <= accumulator == 40'd0;
        magnitude <= magnitude_next[38:0];
        leading <= leading_next;
        exponent_held <= exponent_sum;
    end

    // the leading one moves to bit 39 and drops off, so bits below 16 are the ones rounded away
    logic [38:0] normalized;

    assign normalized = magnitude << (6'd39 - leading);

    logic        negative_shifted;
    logic        zero_shifted;
    logic [22:0] significand;
    logic        guard;
    logic        sticky;
    logic [10:0] exponent_base;

    always_ff @(posedge clk) begin
        negative_shifted <= negative;
        zero_shifted <= zero;
        significand <= normalized[38:16];
        guard <= normalized[15];
        sticky <= |normalized[14:0];
        exponent_base <= {5'd0, leading} + {2'd0, exponent_held};
    end

    // rounding and exponent range
    logic        round_up;
    logic [22:0] fraction;
    logic        carry;
    logic [10:0] biased_exponent;
    logic [7:0]  exponent;

    assign round_up = guard && (sticky || significand[0]);
    assign {carry, fraction} = {1'b0, significand} + {23'd0, round_up};

    // exponent with 158 added back, so that the range checks need no sign
    assign biased_exponent = exponent_base + {10'd0, carry};
    assign exponent = biased_exponent[7:0] - 8'd158;

    always_ff @(posedge clk) begin
        if (zero_shifted || biased_exponent <= 11'd158) begin
            result <= 32'h0000_0000;
        end else if (biased_exponent >= 11'd413) begin
            result <= {negative_shifted, 8'hFF, 23'd0};
        end else begin
            result <= {negative_shifted, exponent, fraction};
        end
    end

endmodule
