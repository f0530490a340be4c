module akepa_registers (
    input  logic          clk,
    input  logic          reset,
    input  logic          request,
    input  logic [7:0]    request_address,
    input  logic [4:0]    request_count,
    input  logic [255:0]  request_words,
    output logic          acknowledge,
    output logic [3:0]    result,
    output logic [1023:0] pending_table,
    output logic [15:0]   pending_pairs,
    output logic          start_queued,
    input  logic          start_take,
    input  logic          running
);

    logic       copying;
    logic       finishing;
    logic       refusing;
    logic [3:0] index;
    logic       sticky_error;

    // refusals, decided before the first word is copied
    logic [8:0]  end_address;
    logic        touches_pending;
    logic        has_pairs;
    logic        has_command;
    logic [3:0]  pairs_index;
    logic [3:0]  command_index;
    logic [15:0] new_pairs;
    logic        starts;
    logic        refuse;
    logic        begin_request;

    assign end_address = {1'b0, request_address} + {4'd0, request_count};
    assign touches_pending = request_address <= 8'h40;
    assign has_pairs = touches_pending & (end_address > 9'h040);
    assign has_command = (request_address <= 8'h41) & (end_address > 9'h041);
    assign pairs_index = 4'(8'h40 - request_address);
    assign command_index = 4'(8'h41 - request_address);
    assign new_pairs = has_pairs ? request_words[16*pairs_index +: 16] : pending_pairs;
    assign starts = has_command & request_words[16*command_index];
    assign refuse = (start_queued & (touches_pending | starts)) | (starts & (new_pairs == 16'd0));
    assign begin_request = request & ~acknowledge & ~copying & ~finishing;

    always_ff @(posedge clk) begin
        if (reset) begin
            copying <= 1'b0;
            finishing <= 1'b0;
        end else if (begin_request) begin
            copying <= ~refuse;
            finishing <= refuse;
        end else if (copying & (index == 4'(request_count - 5'd1))) begin
            copying <= 1'b0;
            finishing <= 1'b1;
        end else begin
            finishing <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            refusing <= 1'b0;
        end else if (begin_request) begin
            refusing <= refuse;
        end
    end

    always_ff @(posedge clk) begin
        if (begin_request) begin
            index <= 4'd0;
        end else if (copying) begin
            index <= index + 4'd1;
        end
    end

    // copy one word a cycle
    logic [7:0]  word_address;
    logic [15:0] word;
    logic        table_write;
    logic        pairs_write;
    logic        start_write;
    logic        clear_write;
    logic [15:0] entry;

    assign word_address = request_address + {4'd0, index};
    assign word = request_words[16*index +: 16];
    assign table_write = copying & (word_address < 8'h40);
    assign pairs_write = copying & (word_address == 8'h40);
    assign start_write = copying & (word_address == 8'h41) & word[0];
    assign clear_write = copying & (word_address == 8'h42) & word[0];

    // input rules for decay table entries
    always_comb begin
        if (word[14:7] == 8'h00) begin
            entry = 16'h0000;
        end else if (word[14:7] == 8'hFF) begin
            entry = {word[15], 15'h7F7F};
        end else begin
            entry = word;
        end
    end

    // pending set, kept through reset
    always_ff @(posedge clk) begin
        for (int e = 0; e < 64; e++) begin
            if (table_write & (word_address[5:0] == 6'(e))) begin
                pending_table[16*e +: 16] <= entry;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pairs_write) begin
            pending_pairs <= word;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            start_queued <= 1'b0;
        end else if (start_write) begin
            start_queued <= 1'b1;
        end else if (start_take) begin
            start_queued <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sticky_error <= 1'b0;
        end else if (begin_request & refuse) begin
            sticky_error <= 1'b1;
        end else if (clear_write) begin
            sticky_error <= 1'b0;
        end
    end

    // acknowledge
    // reset sets the acknowledge, and it falls only once the request has been seen low, so a
    // request still high at the reset exit is refused and never carried out. This also settles
    // a request and acknowledge that start unknown.
    always_ff @(posedge clk) begin
        if (reset) begin
            acknowledge <= 1'b1;
        end else if (finishing) begin
            acknowledge <= 1'b1;
        end else if (!request) begin
            acknowledge <= 1'b0;
        end
    end

    // the result is loaded only while the acknowledge is low, because the ring node samples it
    // unsynchronized while the acknowledge is high
    always_ff @(posedge clk) begin
        if (!acknowledge) begin
            result <= {running, start_queued, sticky_error, reset | refusing};
        end
    end

endmodule
