module akepa_drain_normalizer (
    input  logic         clk,
    input  logic         reset,
    input  logic [161:0] drain_bus,

    input  logic         descriptor_valid,
    input  logic [1:0]   descriptor_buffer,
    input  logic [4:0]   descriptor_block,
    input  logic [8:0]   descriptor_exponent,

    // four results of one group, with the row segment write on the last group
    output logic         quarter_valid,
    output logic [1:0]   quarter_buffer,
    output logic [1:0]   quarter_group,
    output logic [127:0] quarter_data,
    output logic         write_valid,
    output logic [7:0]   write_address,
    output logic [31:0]  write_exponents
);

    function automatic logic [7:0] maximum(input logic [7:0] first, input logic [7:0] second);
        return (first > second) ? first : second;
    endfunction

    // descriptor queue
    logic [15:0] descriptor_queue [4];
    logic [1:0]  descriptor_write_pointer;
    logic [1:0]  descriptor_read_pointer;
    logic [15:0] descriptor_head;
    logic [1:0]  head_buffer;
    logic [4:0]  head_block;
    logic [8:0]  head_exponent;

    logic        result;
    logic [4:0]  result_count;
    logic        window_done;

    assign result = drain_bus[161:160] == 2'd3;
    assign window_done = result && result_count == 5'd31;

    always_ff @(posedge clk) begin
        if (reset) begin
            descriptor_write_pointer <= 2'd0;
            descriptor_read_pointer <= 2'd0;
            result_count <= 5'd0;
        end else begin
            if (descriptor_valid) begin
                descriptor_write_pointer <= descriptor_write_pointer + 2'd1;
            end
            if (window_done) begin
                descriptor_read_pointer <= descriptor_read_pointer + 2'd1;
            end
            if (result) begin
                result_count <= result_count + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (descriptor_valid) begin
            descriptor_queue[descriptor_write_pointer] <= {descriptor_buffer, descriptor_block, descriptor_exponent};
        end
    end

    assign descriptor_head = descriptor_queue[descriptor_read_pointer];
    assign {head_buffer, head_block, head_exponent} = descriptor_head;

    // conversion, three cycles
    logic [31:0] values [4];

    for (genvar value = 0; value < 4; value++) begin : convert
        akepa_normalize normalize (
            .clk          (clk),
            .accumulator  (drain_bus[40*value +: 40]),
            .exponent_sum (head_exponent),
            .result       (values[value])
        );
    end

    logic       stage1_valid;
    logic [4:0] stage1_index;
    logic [1:0] stage1_buffer;
    logic [4:0] stage1_block;
    logic       stage2_valid;
    logic [4:0] stage2_index;
    logic [1:0] stage2_buffer;
    logic [4:0] stage2_block;
    logic       stage3_valid;
    logic [4:0] stage3_index;
    logic [1:0] stage3_buffer;
    logic [4:0] stage3_block;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= result;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage1_index <= result_count;
        stage1_buffer <= head_buffer;
        stage1_block <= head_block;
        stage2_index <= stage1_index;
        stage2_buffer <= stage1_buffer;
        stage2_block <= stage1_block;
        stage3_index <= stage2_index;
        stage3_buffer <= stage2_buffer;
        stage3_block <= stage2_block;
    end

    // row segment assembly
    logic [7:0] low_pair_exponent;
    logic [7:0] high_pair_exponent;
    logic [7:0] running_exponent;

    assign low_pair_exponent = maximum(values[0][30:23], values[1][30:23]);
    assign high_pair_exponent = maximum(values[2][30:23], values[3][30:23]);

    always_ff @(posedge clk) begin
        if (stage3_valid) begin
            if (stage3_index[1:0] == 2'd0) begin
                running_exponent <= maximum(low_pair_exponent, high_pair_exponent);
            end else begin
                running_exponent <= maximum(running_exponent, maximum(low_pair_exponent, high_pair_exponent));
            end
        end
    end

    assign quarter_valid = stage3_valid;
    assign quarter_buffer = stage3_buffer;
    assign quarter_group = stage3_index[1:0];
    assign quarter_data = {values[3], values[2], values[1], values[0]};

    // row 8rb + k at address 4 * row + cb
    assign write_valid = stage3_valid && stage3_index[1:0] == 2'd3;
    assign write_address = {stage3_block[4:2], stage3_index[4:2], stage3_block[1:0]};
    assign write_exponents = {running_exponent, low_pair_exponent, high_pair_exponent, 8'd0};

endmodule
