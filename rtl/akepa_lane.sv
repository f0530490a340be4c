module akepa_lane (
    input  logic        clk,
    input  logic        reset,
    input  logic [15:0] column_in,
    input  logic [15:0] row,
    input  logic [8:0]  exponent_sum,
    input  logic        accumulate,
    input  logic        first,
    input  logic        last,
    input  logic        preload_write,
    input  logic [39:0] preload_value,
    output logic [39:0] drain
);

    // operand register
    logic [15:0] column;

    always_ff @(posedge clk) begin
        column <= column_in;
    end

    // product and exponent sum
    logic        zero_operand;
    logic [10:0] shift_full;
    logic        out_of_range;
    logic [15:0] product;
    logic [5:0]  shift;
    logic        negative;

    assign zero_operand = (row[14:7] == 8'd0) || (column[14:7] == 8'd0);

    // a negative shift wraps to a large unsigned value and is dropped with the shifts above 32
    assign shift_full = {2'd0, exponent_sum} - {3'd0, row[14:7]} - {3'd0, column[14:7]};
    assign out_of_range = shift_full > 11'd32;

    always_ff @(posedge clk) begin
        product <= {8'd0, 1'b1, row[6:0]} * {8'd0, 1'b1, column[6:0]};
        shift <= (zero_operand || out_of_range) ? 6'd63 : shift_full[5:0];
        negative <= row[15] ^ column[15];
    end

    // aligned and signed term
    logic [32:0] aligned;
    logic [33:0] term;

    assign aligned = {product, 17'd0} >> shift;

    always_ff @(posedge clk) begin
        term <= negative ? 34'd0 - {1'b0, aligned} : {1'b0, aligned};
    end

    // each lane keeps its own copy of the loop's select and enable, because one register
    // for the group fanned out to 160 mux inputs and cost 220 ps; keep stops synthesis
    // from merging the copies
    logic accumulate_term;
    logic first_term;
    logic last_term;

    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            accumulate_term <= 1'b0;
            first_term <= 1'b0;
            last_term <= 1'b0;
        end else begin
            accumulate_term <= accumulate;
            first_term <= first;
            last_term <= last;
        end
    end

    // accumulate, saturate and preload select
    // the loop closes in one cycle with no multicycle path, so nothing else joins this stage
    logic [39:0] preload;
    logic [39:0] accumulator;
    logic [39:0] base;
    logic [40:0] sum;
    logic [39:0] saturated;

    assign base = first_term ? preload : accumulator;
    assign sum = {base[39], base} + {{7{term[33]}}, term};
    assign saturated = (sum[40] != sum[39]) ? {sum[40], {39{~sum[40]}}} : sum[39:0];

    always_ff @(posedge clk) begin
        if (accumulate_term) begin
            accumulator <= saturated;
        end
    end

    always_ff @(posedge clk) begin
        if (accumulate_term && last_term) begin
            drain <= saturated;
        end
    end

    always_ff @(posedge clk) begin
        if (preload_write) begin
            preload <= preload_value;
        end
    end

endmodule
