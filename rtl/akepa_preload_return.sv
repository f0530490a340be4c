module akepa_preload_return (
    input  logic         clk,
    input  logic         reset,
    // reads after the eastward long haul
    input  logic         request_valid,
    input  logic [1:0]   request_buffer,
    input  logic [7:0]   request_address,
    // east end read port
    output logic         preload_read_valid,
    input  logic         preload_read_ready,
    output logic [1:0]   preload_read_buffer,
    output logic [7:0]   preload_read_address,
    input  logic         preload_data_valid,
    input  logic [511:0] preload_data,
    // one quarter segment a cycle toward the westward long haul
    output logic         group_valid,
    output logic [127:0] group_data
);

    // request queue, deep enough for the eight reads of a window
    logic       queue_valid;
    logic [9:0] queue_head;
    logic       grant;
    logic [1:0] spacing;

    akepa_fifo #(
        .WIDTH (10),
        .DEPTH (8)
    ) queue (
        .clk        (clk),
        .reset      (reset),
        .push       (request_valid),
        .push_data  ({request_buffer, request_address}),
        .pop        (grant),
        .head_valid (queue_valid),
        .head_data  (queue_head),
        .count      ()
    );

    // Grants are kept four cycles apart. The east end returns data a fixed three cycles
    // after the grant, so every segment is sent west before the next one arrives.
    assign preload_read_valid = queue_valid && (spacing == 2'd0);
    assign preload_read_buffer = queue_head[9:8];
    assign preload_read_address = queue_head[7:0];
    assign grant = preload_read_valid && preload_read_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            spacing <= 2'd0;
        end else if (grant) begin
            spacing <= 2'd3;
        end else if (spacing != 2'd0) begin
            spacing <= spacing - 2'd1;
        end
    end

    // segment to quarters
    // The three quarters that wait are held inverted, because the read data selection before them
    // ends in an inverting gate.
    logic [383:0] inverted_held;
    logic [1:0]   groups_left;
    logic [1:0]   held_group;

    assign held_group = 2'd3 - groups_left;

    always_ff @(posedge clk) begin
        if (preload_data_valid) begin
            inverted_held <= ~preload_data[511:128];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            groups_left <= 2'd0;
            group_valid <= 1'b0;
        end else begin
            group_valid <= preload_data_valid || (groups_left != 2'd0);
            if (preload_data_valid) begin
                groups_left <= 2'd3;
            end else if (groups_left != 2'd0) begin
                groups_left <= groups_left - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (preload_data_valid) begin
            group_data <= preload_data[127:0];
        end else if (groups_left != 2'd0) begin
            group_data <= ~inverted_held[128*held_group +: 128];
        end
    end

endmodule
