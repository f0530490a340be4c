module akepa_normalize (
    input  logic        clk,
    input  logic [39:0] accumulator,
    input  logic [8:0]  exponent_sum,
    output logic [31:0] result
);

    // magnitude and leading one
    // The leading one is taken from the ones' complement, so that it does not wait for the
    // negation. It can sit one place below the leading one of the magnitude, which happens
    // only when the magnitude is a power of two, and the shift below catches that case.
    logic [39:0] complement;
    logic [4:0]  slice_carry;
    logic [39:0] magnitude_next;
    logic [5:0]  leading_next;

    assign complement = accumulator ^ {40{accumulator[39]}};

    // Each eight-bit slice of the negation takes its carry from a zero test of the bits below,
    // to avoid one carry chain across all 40 bits.
    for (genvar slice = 0; slice < 5; slice++) begin : negation
        if (slice == 0) begin : lowest
            assign slice_carry[slice] = accumulator[39];
        end else begin : upper
            assign slice_carry[slice] = accumulator[39] && accumulator[8*slice-1:0] == '0;
        end
        assign magnitude_next[8*slice +: 8] = complement[8*slice +: 8] + {7'd0, slice_carry[slice]};
    end

    always_comb begin
        leading_next = 6'd0;
        for (int i = 0; i < 40; i++) begin
            if (complement[i]) begin
                leading_next = i[5:0];
            end
        end
    end

    logic        negative;
    logic        zero;
    logic [39:0] magnitude;
    logic [5:0]  leading;
    logic [8:0]  exponent_held;

    always_ff @(posedge clk) begin
        negative <= accumulator[39];
        zero <= accumulator == 40'd0;
        magnitude <= magnitude_next;
        leading <= leading_next;
        exponent_held <= exponent_sum;
    end

    // The leading one moves to bit 39, so bits below 16 are the ones rounded away. A power of
    // two is shifted one place too far and leaves bit 39 and every lower bit clear.
    logic [39:0] normalized;
    logic [10:0] exponent_base;

    assign normalized = magnitude << (6'd39 - leading);
    assign exponent_base = {5'd0, leading} + {2'd0, exponent_held};

    logic        negative_shifted;
    logic        zero_shifted;
    logic        power_of_two;
    logic [22:0] significand;
    logic        significand_full;
    logic        guard;
    logic        sticky;
    logic [7:0]  exponent_low;
    logic        underflow_low;
    logic        underflow_high;
    logic        overflow_low;
    logic        overflow_high;

    // exponent with 158 added back, so that the range checks need no sign, and checked for
    // both outcomes of the rounding carry, which is known from the all-ones significand
    always_ff @(posedge clk) begin
        negative_shifted <= negative;
        zero_shifted <= zero;
        power_of_two <= ~normalized[39];
        significand <= normalized[38:16];
        significand_full <= &normalized[38:16];
        guard <= normalized[15];
        sticky <= |normalized[14:0];
        exponent_low <= exponent_base[7:0] - 8'd158;
        underflow_low <= exponent_base <= 11'd158;
        underflow_high <= exponent_base <= 11'd157;
        overflow_low <= exponent_base >= 11'd413;
        overflow_high <= exponent_base >= 11'd412;
    end

    // rounding and exponent range
    logic        round_up;
    logic [22:0] fraction;
    logic        increment;
    logic [7:0]  exponent;
    logic        underflow;
    logic        overflow;

    assign round_up = guard && (sticky || significand[0]);
    assign fraction = significand + {22'd0, round_up};
    assign increment = (round_up && significand_full) || power_of_two;
    assign exponent = increment ? exponent_low + 8'd1 : exponent_low;
    assign underflow = increment ? underflow_high : underflow_low;
    assign overflow = increment ? overflow_high : overflow_low;

    always_ff @(posedge clk) begin
        if (zero_shifted || underflow) begin
            result <= 32'h0000_0000;
        end else if (overflow) begin
            result <= {negative_shifted, 8'hFF, 23'd0};
        end else begin
            result <= {negative_shifted, exponent, fraction};
        end
    end

endmodule
