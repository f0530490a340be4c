module akepa_preload_convert (
    input  logic        clk,
    input  logic [15:0] decay,
    input  logic [31:0] state,
    input  logic [8:0]  exponent_sum,
    output logic [39:0] preload
);

    // three to two rows, the sum in the low half and the carry in the high half
    // The product fits in 32 bits, so carries out of bit 31 are dropped.
    function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
        logic [31:0] sum;
        logic [30:0] carry;
        sum = first ^ second ^ third;
        carry = (first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]);
        return {carry, 1'b0, sum};
    endfunction

    // partial products and shift
    logic        zero_factor;
    logic [10:0] shift_full;
    logic        out_of_range;
    logic [7:0]  decay_significand;
    logic [31:0] rows [8];
    logic [63:0] first_low;
    logic [63:0] first_high;
    logic [63:0] second_low;
    logic [63:0] second_high;
    logic [63:0] third;
    logic [63:0] fourth;
    logic [31:0] partial_sum;
    logic [31:0] partial_carry;
    logic [5:0]  shift;
    logic        negative;

    assign zero_factor = (decay[14:7] == 8'd0) || (state[30:23] == 8'd0);

    // a negative shift wraps to a large unsigned value and is dropped with the shifts above 32
    assign shift_full = {2'd0, exponent_sum} - {3'd0, decay[14:7]} - {3'd0, state[30:23]};
    assign out_of_range = shift_full > 11'd32;

    // The eight rows of the 8x24 product are compressed by hand to a sum and a carry row, which
    // are added in the next cycle. Synthesis maps a product operator to a deeper array.
    assign decay_significand = {1'b1, decay[6:0]};

    for (genvar i = 0; i < 8; i++) begin : row
        assign rows[i] = decay_significand[i] ? ({8'd0, 1'b1, state[22:0]} << i) : 32'd0;
    end

    assign first_low = compress(rows[0], rows[1], rows[2]);
    assign first_high = compress(rows[3], rows[4], rows[5]);
    assign second_low = compress(first_low[31:0], first_low[63:32], first_high[31:0]);
    assign second_high = compress(first_high[63:32], rows[6], rows[7]);
    assign third = compress(second_low[31:0], second_low[63:32], second_high[31:0]);
    assign fourth = compress(third[31:0], third[63:32], second_high[63:32]);

    always_ff @(posedge clk) begin
        partial_sum <= fourth[31:0];
        partial_carry <= fourth[63:32];
        shift <= (zero_factor || out_of_range) ? 6'd63 : shift_full[5:0];
        negative <= decay[15] ^ state[31];
    end

    // sum
    logic [31:0] product;
    logic [5:0]  product_shift;
    logic        product_negative;

    always_ff @(posedge clk) begin
        product <= partial_sum + partial_carry;
        product_shift <= shift;
        product_negative <= negative;
    end

    // alignment
    logic [32:0] aligned;
    logic        aligned_negative;

    always_ff @(posedge clk) begin
        aligned <= {product, 1'b0} >> product_shift;
        aligned_negative <= product_negative;
    end

    // sign, as an inversion and an increment
    // Bits 39:33 of the result are all equal, so one register holds them.
    logic [33:0] signed_value;

    always_ff @(posedge clk) begin
        signed_value <= ({1'b0, aligned} ^ {34{aligned_negative}}) + {33'd0, aligned_negative};
    end

    assign preload = {{6{signed_value[33]}}, signed_value};

endmodule
