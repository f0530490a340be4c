module akepa_preload_path (
    input  logic          clk,
    input  logic          reset,
    // row segment reads of the block that the open window loads
    input  logic          fetch_start,
    input  logic [1:0]    fetch_buffer,
    input  logic [4:0]    fetch_block,
    output logic          read_valid,
    output logic [1:0]    read_buffer,
    output logic [7:0]    read_address,
    input  logic          data_valid,
    input  logic [127:0]  data,
    output logic          group_ready,
    // drain bus cycles chosen by the sequencer
    input  logic [1:0]    issue_tag,
    input  logic [1:0]    issue_flags,
    input  logic          issue_values,
    input  logic [8:0]    issue_exponent,
    input  logic [15:0]   issue_decay,
    output logic [161:0]  drain_bus,
    output logic          busy
);

    localparam logic [1:0] TAG_ARM = 2'd1;

    // read issue, eight row segments a window
    logic [3:0] reads_left;
    logic [2:0] read_row;
    logic [4:0] read_block;
    logic       read_issue;

    assign read_issue = (reads_left != 4'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            reads_left <= 4'd0;
            read_row <= 3'd0;
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_issue;
            if (fetch_start) begin
                reads_left <= 4'd8;
                read_row <= 3'd0;
            end else if (read_issue) begin
                reads_left <= reads_left - 4'd1;
                read_row <= read_row + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_start) begin
            read_buffer <= fetch_buffer;
            read_block <= fetch_block;
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            read_address <= {read_block[4:2], read_row, read_block[1:0]};
        end
    end

    // The reads go out only once the window that takes the data is armed, and the window
    // issues a request in every cycle that finds a quarter segment here. Quarters arrive at
    // most one a cycle, so two entries never fill.
    logic [127:0] group_data;

    akepa_fifo #(
        .WIDTH (128),
        .DEPTH (2)
    ) groups (
        .clk        (clk),
        .reset      (reset),
        .push       (data_valid),
        .push_data  (data),
        .pop        (issue_values),
        .head_valid (group_ready),
        .head_data  (group_data),
        .count      ()
    );

    // converter inputs
    logic [127:0] state_values;
    logic [1:0]   tag [5];
    logic [1:0]   flags [5];

    always_ff @(posedge clk) begin
        state_values <= issue_values ? group_data : 128'd0;
        flags[0] <= issue_flags;
        for (int s = 1; s < 5; s++) begin
            flags[s] <= flags[s-1];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int s = 0; s < 5; s++) begin
                tag[s] <= 2'd0;
            end
        end else begin
            tag[0] <= issue_tag;
            for (int s = 1; s < 5; s++) begin
                tag[s] <= tag[s-1];
            end
        end
    end

    // conversion, four cycles
    // Each converter has its own copy of the window constants, to be placed beside it. The keep
    // attribute stops synthesis from merging the four copies.
    logic [159:0] preloads;

    for (genvar v = 0; v < 4; v++) begin : convert
        logic [8:0]  exponent_sum;
        logic [15:0] decay;

        (* keep *) always_ff @(posedge clk) begin
            exponent_sum <= issue_exponent;
            decay <= issue_decay;
        end

        akepa_preload_convert converter (
            .clk          (clk),
            .decay        (decay),
            .state        (state_values[32*v +: 32]),
            .exponent_sum (exponent_sum),
            .preload      (preloads[40*v +: 40])
        );
    end

    // drain bus register
    // The bus is held inverted, so that the flip-flops' inverting outputs drive tile 0 directly.
    logic [161:0] inverted_drain_bus;

    always_ff @(posedge clk) begin
        if (reset) begin
            inverted_drain_bus[161:160] <= 2'b11;
        end else begin
            inverted_drain_bus[161:160] <= ~tag[4];
        end
    end

    // only the arm flags are read outside a request, so other values pass unmasked
    always_ff @(posedge clk) begin
        inverted_drain_bus[159:2] <= ~preloads[159:2];
        inverted_drain_bus[1:0] <= (tag[4] == TAG_ARM) ? ~flags[4] : ~preloads[1:0];
    end

    assign drain_bus = ~inverted_drain_bus;

    assign busy = (reads_left != 4'd0) || group_ready;

endmodule
