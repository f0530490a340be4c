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
    // running block exponent of the window, three cycles after each row segment write
    output logic         exponent_write,
    output logic [1:0]   exponent_buffer,
    output logic [4:0]   exponent_block,
    output logic [7:0]   exponent_value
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

    assign quarter_valid = stage3_valid;
    assign quarter_buffer = stage3_buffer;
    assign quarter_group = stage3_index[1:0];
    assign quarter_data = {values[3], values[2], values[1], values[0]};

    // row 8rb + k at address 4 * row + cb
    assign write_valid = stage3_valid && stage3_index[1:0] == 2'd3;
    assign write_address = {stage3_block[4:2], stage3_index[4:2], stage3_block[1:0]};

    // block exponent, one comparison a cycle
    // Every result of a window belongs to one block, so a running maximum over the window
    // replaces a read of the table.
    logic       pair_valid;
    logic       pair_first;
    logic       pair_last;
    logic [1:0] pair_buffer;
    logic [4:0] pair_block;
    logic [7:0] low_pair_exponent;
    logic [7:0] high_pair_exponent;
    logic       group_valid;
    logic       group_first;
    logic       group_last;
    logic [1:0] group_buffer;
    logic [4:0] group_block;
    logic [7:0] group_exponent;

    always_ff @(posedge clk) begin
        if (reset) begin
            pair_valid <= 1'b0;
            group_valid <= 1'b0;
            exponent_write <= 1'b0;
        end else begin
            pair_valid <= stage3_valid;
            group_valid <= pair_valid;
            exponent_write <= group_valid && group_last;
        end
    end

    always_ff @(posedge clk) begin
        pair_first <= stage3_index == 5'd0;
        pair_last <= stage3_index[1:0] == 2'd3;
        pair_buffer <= stage3_buffer;
        pair_block <= stage3_block;
        low_pair_exponent <= maximum(values[0][30:23], values[1][30:23]);
        high_pair_exponent <= maximum(values[2][30:23], values[3][30:23]);
        group_first <= pair_first;
        group_last <= pair_last;
        group_buffer <= pair_buffer;
        group_block <= pair_block;
        group_exponent <= maximum(low_pair_exponent, high_pair_exponent);
    end

    always_ff @(posedge clk) begin
        if (group_valid) begin
            exponent_buffer <= group_buffer;
            exponent_block <= group_block;
            exponent_value <= group_first ? group_exponent : maximum(exponent_value, group_exponent);
        end
    end

endmodule
