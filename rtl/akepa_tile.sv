module akepa_tile (
    input  logic         clk,
    input  logic         rst,
    input  logic [395:0] op_in,
    input  logic [161:0] dr_in,
    output logic [395:0] op_out,
    output logic [161:0] dr_out,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    localparam int LANES = 16;
    localparam int GROUPS = LANES / 4;

    localparam logic [1:0] TAG_IDLE = 2'd0;
    localparam logic [1:0] TAG_ARM = 2'd1;
    localparam logic [1:0] TAG_REQUEST = 2'd2;
    localparam logic [1:0] TAG_RESULT = 2'd3;

    // chains are stitched after synthesis
    assign scan_out = 4'd0;

    logic reset;

    always_ff @(posedge clk) begin
        reset <= rst;
    end

    // input registers
    logic [127:0] row_west;
    logic [255:0] column_west;
    logic         valid_west;
    logic         first_west;
    logic         last_west;
    logic [8:0]   exponent_west;
    logic [159:0] values_west;
    logic [1:0]   tag_west;

    always_ff @(posedge clk) begin
        row_west <= op_in[127:0];
        column_west <= op_in[383:128];
        first_west <= op_in[385];
        last_west <= op_in[386];
        exponent_west <= op_in[395:387];
        values_west <= dr_in[159:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_west <= 1'b0;
            tag_west <= TAG_IDLE;
        end else begin
            valid_west <= op_in[384];
            tag_west <= dr_in[161:160];
        end
    end

    // exchange window
    logic       armed;
    logic       window_load;
    logic       window_drain;
    logic [1:0] request_count;
    logic       take;

    assign take = armed && (tag_west == TAG_REQUEST);

    always_ff @(posedge clk) begin
        if (reset) begin
            armed <= 1'b0;
            window_load <= 1'b0;
            window_drain <= 1'b0;
            request_count <= 2'd0;
        end else if (tag_west == TAG_ARM) begin
            armed <= 1'b1;
            window_load <= values_west[0];
            window_drain <= values_west[1];
            request_count <= 2'd0;
        end else if (take) begin
            armed <= request_count != 2'd3;
            request_count <= request_count + 2'd1;
        end
    end

    // lane groups
    logic [GROUPS-1:0]  preload_write;
    logic [159:0]       drain_group [GROUPS];

    for (genvar s = 0; s < GROUPS; s++) begin : group

        logic        gated_clk;
        logic        busy;
        logic [15:0] row_operand;
        logic [8:0]  exponent_operand;
        logic        valid_operand;
        logic        first_operand;
        logic        last_operand;
        logic        valid_product;
        logic        first_product;
        logic        last_product;
        logic        valid_term;

        assign preload_write[s] = take && window_load && (request_count == s[1:0]);

        // the lane clocks run only while a position or a preload is on its way in
        assign busy = valid_west || valid_operand || valid_product || valid_term || preload_write[s];

        akepa_clock_gate gate (
            .clk         (clk),
            .enable      (busy),
            .reset       (reset),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        // the row operand is held once for each group, beside its four lanes
        always_ff @(posedge gated_clk) begin
            row_operand <= row_west[15:0];
            exponent_operand <= exponent_west;
        end

        always_ff @(posedge gated_clk) begin
            if (reset) begin
                valid_operand <= 1'b0;
                first_operand <= 1'b0;
                last_operand <= 1'b0;
                valid_product <= 1'b0;
                first_product <= 1'b0;
                last_product <= 1'b0;
                valid_term <= 1'b0;
            end else begin
                valid_operand <= valid_west;
                first_operand <= first_west;
                last_operand <= last_west;
                valid_product <= valid_operand;
                first_product <= first_operand;
                last_product <= last_operand;
                valid_term <= valid_product;
            end
        end

        for (genvar v = 0; v < 4; v++) begin : lane

            localparam int L = 4 * s + v;

            akepa_lane mac (
                .clk           (gated_clk),
                .reset         (reset),
                .column_in     (column_west[16*L+15:16*L]),
                .row           (row_operand),
                .exponent_sum  (exponent_operand),
                .accumulate    (valid_product),
                .first         (first_product),
                .last          (last_product),
                .preload_write (preload_write[s]),
                .preload_value (values_west[40*v+39:40*v]),
                .drain         (drain_group[s][40*v+39:40*v])
            );

        end

    end

    // drain bus exchange
    logic [159:0] values_next;
    logic [1:0]   tag_next;

    always_comb begin
        values_next = values_west;
        tag_next = tag_west;
        if (take) begin
            if (window_drain) begin
                values_next = drain_group[request_count];
                tag_next = TAG_RESULT;
            end else begin
                values_next = 160'd0;
                tag_next = TAG_IDLE;
            end
        end
    end

    // output registers
    logic [127:0] row_east;
    logic [255:0] column_east;
    logic         valid_east;
    logic         first_east;
    logic         last_east;
    logic [8:0]   exponent_east;
    logic [159:0] values_east;
    logic [1:0]   tag_east;

    always_ff @(posedge clk) begin
        row_east <= {row_west[15:0], row_west[127:16]};
        column_east <= column_west;
        first_east <= first_west;
        last_east <= last_west;
        exponent_east <= exponent_west;
        values_east <= values_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_east <= 1'b0;
            tag_east <= TAG_IDLE;
        end else begin
            valid_east <= valid_west;
            tag_east <= tag_next;
        end
    end

    assign op_out = {exponent_east, last_east, first_east, valid_east, column_east, row_east};
    assign dr_out = {tag_east, values_east};

endmodule
