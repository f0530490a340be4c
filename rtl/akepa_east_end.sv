module akepa_east_end (
    input  logic          clk,
    input  logic          reset,                  // core_reset
    input  logic          port_block,
    // drain bus from tile 7, already registered once in akepa.sv
    input  logic [161:0]  drain_bus,
    // one descriptor per window that drains, in window order, pushed when the window's arm cycle is sent
    input  logic          descriptor_valid,
    input  logic [1:0]    descriptor_buffer,      // 0 state slot 0, 1 state slot 1, 2 gradient
    input  logic [4:0]    descriptor_block,       // 4*rb + cb of the drained pass
    input  logic [8:0]    descriptor_exponent,    // exponent sum X of the drained pass
    // checkpoint row segments from the west stream (after the long haul); ready means written in this cycle
    input  logic          checkpoint_valid,
    output logic          checkpoint_ready,
    input  logic          checkpoint_slot,
    input  logic [7:0]    checkpoint_address,
    input  logic [511:0]  checkpoint_data,
    // preload row segment reads; data returns in request order
    input  logic          preload_read_valid,
    output logic          preload_read_ready,
    input  logic [1:0]    preload_read_buffer,
    input  logic [7:0]    preload_read_address,
    output logic          preload_data_valid,
    output logic [511:0]  preload_data,
    // block exponent query: answer is the exponent of (buffer, block) exactly 2 cycles after the query
    input  logic [1:0]    exponent_query_buffer,
    input  logic [4:0]    exponent_query_block,
    output logic [7:0]    exponent_answer,
    // row block pointers, buffer b in bits 4b+3:4b
    output logic [11:0]   consumed_row_blocks,
    // heads for the east stream, pushed by the west stream when it takes a job
    input  logic          job_valid,
    input  logic [15:0]   job_pairs,
    output logic          east_busy,              // items outstanding or beats queued
    // east stream ports
    output logic          e_valid,
    input  logic          e_ready,
    output logic [127:0]  e_data,
    // the six state and gradient SRAMs: index 0 state0_even, 1 state0_odd, 2 state1_even, 3 state1_odd, 4 gradient_even, 5 gradient_odd
    output logic [5:0]    sram_enable,
    output logic [5:0]    sram_write,
    output logic [47:0]   sram_address,
    output logic [1535:0] sram_write_data,
    input  logic [1535:0] sram_read_data
);

    function automatic logic [7:0] maximum(input logic [7:0] first, input logic [7:0] second);
        return (first > second) ? first : second;
    endfunction

    // buffer number 3 is not used and selects the gradient, like 2
    function automatic logic [2:0] buffer_select(input logic [1:0] buffer);
        return {buffer[1], buffer == 2'd1, buffer == 2'd0};
    endfunction

    // local reset
    // The core reset arrives from the middle of the block, so it is registered once more beside
    // the east end, which enters and leaves reset one cycle after the rest of the top. The keep
    // attribute stops synthesis from merging this copy with the last stage of the reset pipeline.
    logic local_reset;

    (* keep *) always_ff @(posedge clk) begin
        local_reset <= reset;
    end

    // drain normalizer
    logic         quarter_valid;
    logic [1:0]   quarter_buffer;
    logic [1:0]   quarter_group;
    logic [127:0] quarter_data;
    logic         write_valid;
    logic [7:0]   write_address;
    logic         drain_exponent_write;
    logic [1:0]   drain_exponent_buffer;
    logic [4:0]   drain_exponent_block;
    logic [7:0]   drain_exponent_value;

    akepa_drain_normalizer drain (
        .clk                 (clk),
        .reset               (local_reset),
        .drain_bus           (drain_bus),
        .descriptor_valid    (descriptor_valid),
        .descriptor_buffer   (descriptor_buffer),
        .descriptor_block    (descriptor_block),
        .descriptor_exponent (descriptor_exponent),
        .quarter_valid       (quarter_valid),
        .quarter_buffer      (quarter_buffer),
        .quarter_group       (quarter_group),
        .quarter_data        (quarter_data),
        .write_valid         (write_valid),
        .write_address       (write_address),
        .exponent_write      (drain_exponent_write),
        .exponent_buffer     (drain_exponent_buffer),
        .exponent_block      (drain_exponent_block),
        .exponent_value      (drain_exponent_value)
    );

    // state slot 0, state slot 1, gradient
    logic          east_request;
    logic [1:0]    east_buffer;
    logic [7:0]    east_address;
    logic          east_grant;
    logic [11:0]   produced_row_blocks;
    logic [1535:0] buffer_read_data;
    logic [255:0]  exponent_tables [3];

    logic [2:0] drain_select;
    logic [2:0] preload_select;
    logic [2:0] checkpoint_select;
    logic [2:0] east_select;
    logic [2:0] preload_ready_each;
    logic [2:0] checkpoint_ready_each;
    logic [2:0] east_grant_each;
    logic [2:0] enable_each;
    logic [2:0] write_each;
    logic [7:0] address_each [3];
    logic [2:0] exponent_write_each;
    logic [4:0] exponent_block_each [3];
    logic [7:0] exponent_value_each [3];

    assign drain_select = buffer_select(quarter_buffer);
    assign preload_select = buffer_select(preload_read_buffer);
    assign checkpoint_select = {1'b0, checkpoint_slot, ~checkpoint_slot};
    assign east_select = buffer_select(east_buffer);

    for (genvar index = 0; index < 3; index++) begin : buffers
        akepa_buffer buffer (
            .clk                  (clk),
            .reset                (local_reset),
            .drain_quarter        (quarter_valid && drain_select[index]),
            .drain_group          (quarter_group),
            .drain_data           (quarter_data),
            .drain_write          (write_valid && drain_select[index]),
            .drain_address        (write_address),
            .preload_request      (preload_read_valid && preload_select[index]),
            .preload_address      (preload_read_address),
            .preload_ready        (preload_ready_each[index]),
            .checkpoint_request   (checkpoint_valid && checkpoint_select[index]),
            .checkpoint_address   (checkpoint_address),
            .checkpoint_data      (checkpoint_data),
            .checkpoint_ready     (checkpoint_ready_each[index]),
            .east_request         (east_request && east_select[index]),
            .east_address         (east_address),
            .east_grant           (east_grant_each[index]),
            .read_data            (buffer_read_data[512*index +: 512]),
            .produced             (produced_row_blocks[4*index +: 4]),
            .consumed             (consumed_row_blocks[4*index +: 4]),
            .exponents            (exponent_tables[index]),
            .exponent_write       (exponent_write_each[index]),
            .exponent_block       (exponent_block_each[index]),
            .exponent_value       (exponent_value_each[index]),
            .sram_enable          (enable_each[index]),
            .sram_write           (write_each[index]),
            .sram_address         (address_each[index]),
            .sram_write_data      (sram_write_data[512*index +: 512]),
            .sram_read_data       (sram_read_data[512*index +: 512])
        );

        assign sram_enable[2*index +: 2] = {2{enable_each[index]}};
        assign sram_write[2*index +: 2] = {2{write_each[index]}};
        assign sram_address[16*index +: 16] = {2{address_each[index]}};
    end

    assign preload_read_ready = |(preload_ready_each & preload_select);
    assign checkpoint_ready = |(checkpoint_ready_each & checkpoint_select);
    assign east_grant = |east_grant_each;

    // checkpoint block exponents
    // The exponents are taken from the write data register in the cycle after the grant, and
    // the maximum of the 16 values is built one comparison level a cycle. The table is written
    // six cycles after the grant. A drain write is three cycles behind its grant, and a
    // checkpoint grant never falls within the three cycles before a drain write to the same
    // buffer, so the two never write one table in the same cycle.
    logic        checkpoint_grant;
    logic        exponent_valid [6];
    logic        exponent_slot [6];
    logic [4:0]  exponent_block [6];
    logic        exponent_first [6];
    logic [7:0]  value_exponents [16];
    logic [63:0] pair_exponents;
    logic [31:0] quad_exponents;
    logic [15:0] half_exponents;
    logic [7:0]  segment_exponent;
    logic [7:0]  running_exponents [4];
    logic [7:0]  checkpoint_exponent;
    logic [1:0]  running_column;

    assign checkpoint_grant = checkpoint_valid && checkpoint_ready;

    always_ff @(posedge clk) begin
        if (local_reset) begin
            for (int stage = 0; stage < 6; stage++) begin
                exponent_valid[stage] <= 1'b0;
            end
        end else begin
            exponent_valid[0] <= checkpoint_grant;
            for (int stage = 1; stage < 6; stage++) begin
                exponent_valid[stage] <= exponent_valid[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        exponent_slot[0] <= checkpoint_slot;
        exponent_block[0] <= {checkpoint_address[7:5], checkpoint_address[1:0]};
        exponent_first[0] <= checkpoint_address[4:2] == 3'd0;
        for (int stage = 1; stage < 6; stage++) begin
            exponent_slot[stage] <= exponent_slot[stage-1];
            exponent_block[stage] <= exponent_block[stage-1];
            exponent_first[stage] <= exponent_first[stage-1];
        end
    end

    for (genvar value = 0; value < 16; value++) begin : checkpoint_value
        assign value_exponents[value] = exponent_slot[0] ? sram_write_data[512 + 32*value + 30 -: 8]
                                                         : sram_write_data[32*value + 30 -: 8];
    end

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 8; pair++) begin
            pair_exponents[8*pair +: 8] <= maximum(value_exponents[2*pair], value_exponents[2*pair + 1]);
        end
        for (int quad = 0; quad < 4; quad++) begin
            quad_exponents[8*quad +: 8] <= maximum(pair_exponents[16*quad +: 8], pair_exponents[16*quad + 8 +: 8]);
        end
        for (int half = 0; half < 2; half++) begin
            half_exponents[8*half +: 8] <= maximum(quad_exponents[16*half +: 8], quad_exponents[16*half + 8 +: 8]);
        end
        segment_exponent <= maximum(half_exponents[7:0], half_exponents[15:8]);
    end

    // running maximum for each column block, restarted at the first row of a row block
    // This holds because checkpoint segments arrive in address order, one state at a time.
    assign running_column = exponent_block[4][1:0];

    always_ff @(posedge clk) begin
        if (exponent_valid[4]) begin
            if (exponent_first[4]) begin
                running_exponents[running_column] <= segment_exponent;
                checkpoint_exponent <= segment_exponent;
            end else begin
                running_exponents[running_column] <= maximum(running_exponents[running_column], segment_exponent);
                checkpoint_exponent <= maximum(running_exponents[running_column], segment_exponent);
            end
        end
    end

    // table writes
    logic [2:0] drain_exponent_select;
    logic [2:0] checkpoint_exponent_select;

    assign drain_exponent_select = {3{drain_exponent_write}} & buffer_select(drain_exponent_buffer);
    assign checkpoint_exponent_select = {1'b0, exponent_valid[5] && exponent_slot[5], exponent_valid[5] && ~exponent_slot[5]};

    for (genvar index = 0; index < 3; index++) begin : exponent_write
        assign exponent_write_each[index] = drain_exponent_select[index] | checkpoint_exponent_select[index];
        assign exponent_block_each[index] = drain_exponent_select[index] ? drain_exponent_block : exponent_block[5];
        assign exponent_value_each[index] = drain_exponent_select[index] ? drain_exponent_value : checkpoint_exponent;
    end

    // preload return, three cycles after the grant
    logic       preload_grant;
    logic [2:0] preload_return_valid;
    logic [2:0] preload_return_select [3];
    logic [2:0] preload_data_select;

    assign preload_grant = preload_read_valid && preload_read_ready;

    always_ff @(posedge clk) begin
        if (local_reset) begin
            preload_return_valid <= 3'd0;
        end else begin
            preload_return_valid <= {preload_return_valid[1:0], preload_grant};
        end
    end

    always_ff @(posedge clk) begin
        preload_return_select[0] <= preload_select;
        preload_return_select[1] <= preload_return_select[0];
        preload_return_select[2] <= preload_return_select[1];
    end

    assign preload_data_valid = preload_return_valid[2];
    assign preload_data_select = preload_return_select[2];
    assign preload_data = ({512{preload_data_select[0]}} & buffer_read_data[511:0])
                        | ({512{preload_data_select[1]}} & buffer_read_data[1023:512])
                        | ({512{preload_data_select[2]}} & buffer_read_data[1535:1024]);

    // exponent query, block first and buffer in the second cycle
    logic [2:0] query_select;
    logic [7:0] query_exponents [3];

    always_ff @(posedge clk) begin
        query_select <= buffer_select(exponent_query_buffer);
        for (int buffer = 0; buffer < 3; buffer++) begin
            query_exponents[buffer] <= exponent_tables[buffer][8*exponent_query_block +: 8];
        end
        exponent_answer <= ({8{query_select[0]}} & query_exponents[0])
                         | ({8{query_select[1]}} & query_exponents[1])
                         | ({8{query_select[2]}} & query_exponents[2]);
    end

    // east stream
    akepa_east_stream #(
        .QUEUE_DEPTH (3)
    ) east (
        .clk                 (clk),
        .reset               (local_reset),
        .port_block          (port_block),
        .job_valid           (job_valid),
        .job_pairs           (job_pairs),
        .east_busy           (east_busy),
        .read_request        (east_request),
        .read_buffer         (east_buffer),
        .read_address        (east_address),
        .read_grant          (east_grant),
        .produced_row_blocks (produced_row_blocks),
        .consumed_row_blocks (consumed_row_blocks),
        .buffer_read_data    (buffer_read_data),
        .e_valid             (e_valid),
        .e_ready             (e_ready),
        .e_data              (e_data)
    );

endmodule
