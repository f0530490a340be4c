module akepa_east_stream #(
    parameter int QUEUE_DEPTH = 3
) (
    input  logic          clk,
    input  logic          reset,
    input  logic          port_block,

    input  logic          job_valid,
    input  logic [15:0]   job_pairs,
    output logic          east_busy,

    // buffer reads, one row segment each
    output logic          read_request,
    output logic [1:0]    read_buffer,
    output logic [7:0]    read_address,
    input  logic          read_grant,
    input  logic [11:0]   produced_row_blocks,
    input  logic [11:0]   consumed_row_blocks,
    input  logic [1535:0] buffer_read_data,

    output logic          e_valid,
    input  logic          e_ready,
    output logic [127:0]  e_data
);

    localparam int POINTER_WIDTH = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
    localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
    localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(QUEUE_DEPTH - 1);
    localparam logic [COUNT_WIDTH-1:0] ALL_CREDITS = COUNT_WIDTH'(QUEUE_DEPTH);

    // job queue
    // Two entries are enough. The west stream takes a head only after phase A of the previous
    // head's last pair has issued its last position, which waits until the checkpoint that
    // this phase overwrites has been read here. That checkpoint belongs to the previous head or
    // the one before it, so the head before the previous one has always been taken.
    logic [15:0] job_queue [2];
    logic        job_write_pointer;
    logic        job_read_pointer;
    logic [1:0]  job_count;
    logic        job_take;
    logic        active;

    assign job_take = ~active && job_count != 2'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            job_write_pointer <= 1'b0;
            job_read_pointer <= 1'b0;
            job_count <= 2'd0;
        end else begin
            if (job_valid) begin
                job_write_pointer <= ~job_write_pointer;
            end
            if (job_take) begin
                job_read_pointer <= ~job_read_pointer;
            end
            job_count <= job_count + {1'b0, job_valid} - {1'b0, job_take};
        end
    end

    always_ff @(posedge clk) begin
        if (job_valid) begin
            job_queue[job_write_pointer] <= job_pairs;
        end
    end

    // overflow check
    // The check starts at the first reset, because the power-up contents are arbitrary.
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (!(job_valid && job_count == 2'd2 && !job_take))
                else $error("east job queue overflows");
        end
    end

    // position in the east order
    logic        final_state;
    logic        first_pair;
    logic        pair_parity;
    logic [1:0]  state_index;
    logic [7:0]  address;
    logic [15:0] pairs_left;
    logic        last_address;
    logic        zero_state;

    assign zero_state = ~final_state && state_index == 2'd0 && first_pair;

    // dS[2m+2], S[2m+1], dS[2m+1], S[2m], and dS[0] after the last pair
    always_comb begin
        if (final_state) begin
            read_buffer = 2'd2;
        end else begin
            case (state_index)
                2'd1:    read_buffer = {1'b0, ~pair_parity};
                2'd3:    read_buffer = {1'b0, pair_parity};
                default: read_buffer = 2'd2;
            endcase
        end
    end

    assign read_address = address;

    // issue
    // The request comes from a register and the position moves in the cycle after a grant, so
    // nothing but the request register and the credits waits for the buffers' arbitration. A
    // read can follow every third cycle, which is more than the four beats of a segment need.
    logic [COUNT_WIDTH-1:0] credits;
    logic                   segment_done;
    logic                   row_block_ready;
    logic                   pending;
    logic                   advance;
    logic                   issue;

    assign row_block_ready = produced_row_blocks[4*read_buffer +: 4] != consumed_row_blocks[4*read_buffer +: 4];
    assign read_request = pending && ~zero_state;
    assign issue = pending && (zero_state || read_grant);

    always_ff @(posedge clk) begin
        if (reset) begin
            pending <= 1'b0;
            advance <= 1'b0;
        end else begin
            advance <= issue;
            if (pending) begin
                pending <= ~issue;
            end else begin
                pending <= active && ~advance && credits != '0 && (zero_state || row_block_ready);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            final_state <= 1'b0;
            first_pair <= 1'b0;
            pair_parity <= 1'b0;
            state_index <= 2'd0;
            address <= 8'd0;
            last_address <= 1'b0;
            pairs_left <= 16'd0;
        end else if (job_take) begin
            active <= 1'b1;
            final_state <= 1'b0;
            first_pair <= 1'b1;
            state_index <= 2'd0;
            address <= 8'd0;
            last_address <= 1'b0;
            pairs_left <= job_queue[job_read_pointer];
        end else if (advance) begin
            address <= address + 8'd1;
            last_address <= address == 8'd254;
            if (last_address) begin
                if (final_state) begin
                    active <= 1'b0;
                end else if (state_index == 2'd3) begin
                    pair_parity <= ~pair_parity;
                    first_pair <= 1'b0;
                    pairs_left <= pairs_left - 16'd1;
                    final_state <= pairs_left == 16'd1;
                    state_index <= 2'd0;
                end else begin
                    state_index <= state_index + 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            credits <= ALL_CREDITS;
        end else begin
            credits <= credits - COUNT_WIDTH'(issue) + COUNT_WIDTH'(segment_done);
        end
    end

    // read return, three cycles after the grant
    logic [2:0] return_valid;
    logic [2:0] return_select [3];
    logic [2:0] issue_select;

    assign issue_select = zero_state ? 3'b000 : {read_buffer == 2'd2, read_buffer == 2'd1, read_buffer == 2'd0};

    always_ff @(posedge clk) begin
        if (reset) begin
            return_valid <= 3'd0;
        end else begin
            return_valid <= {return_valid[1:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        return_select[0] <= issue_select;
        return_select[1] <= return_select[0];
        return_select[2] <= return_select[1];
    end

    // segment queue
    logic [511:0]             queue [QUEUE_DEPTH];
    logic [POINTER_WIDTH-1:0] queue_write_pointer;
    logic [POINTER_WIDTH-1:0] queue_read_pointer;
    logic [COUNT_WIDTH-1:0]   queue_count;
    logic [1:0]               beat_index;
    logic [511:0]             return_data;
    logic                     skid_valid;
    logic                     beat_move;

    // a zero state returns with no buffer selected
    assign return_data = ({512{return_select[2][0]}} & buffer_read_data[511:0])
                       | ({512{return_select[2][1]}} & buffer_read_data[1023:512])
                       | ({512{return_select[2][2]}} & buffer_read_data[1535:1024]);
    assign beat_move = queue_count != '0 && ~skid_valid;
    assign segment_done = beat_move && beat_index == 2'd3;

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_write_pointer <= '0;
            queue_read_pointer <= '0;
            queue_count <= '0;
            beat_index <= 2'd0;
        end else begin
            if (return_valid[2]) begin
                queue_write_pointer <= (queue_write_pointer == LAST_ENTRY) ? '0 : queue_write_pointer + 1'b1;
            end
            if (segment_done) begin
                queue_read_pointer <= (queue_read_pointer == LAST_ENTRY) ? '0 : queue_read_pointer + 1'b1;
            end
            if (beat_move) begin
                beat_index <= beat_index + 2'd1;
            end
            queue_count <= queue_count + COUNT_WIDTH'(return_valid[2]) - COUNT_WIDTH'(segment_done);
        end
    end

    // Entries are held inverted, because the read data selection ends in an inverting gate, which
    // then drives the entries without an inverter.
    always_ff @(posedge clk) begin
        if (return_valid[2]) begin
            queue[queue_write_pointer] <= ~return_data;
        end
    end

    // output skid buffer
    logic [127:0] head_beat;
    logic         out_valid;
    logic [127:0] skid_data;
    logic         transfer;

    always_comb begin
        head_beat = '0;
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            for (int quarter = 0; quarter < 4; quarter++) begin
                if (queue_read_pointer == POINTER_WIDTH'(entry) && beat_index == 2'(quarter)) begin
                    head_beat = head_beat | ~queue[entry][128*quarter +: 128];
                end
            end
        end
    end
    assign transfer = out_valid && ~port_block && e_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (beat_move) begin
            if (out_valid && ~transfer) begin
                skid_valid <= 1'b1;
            end else begin
                out_valid <= 1'b1;
            end
        end else if (transfer) begin
            out_valid <= skid_valid;
            skid_valid <= 1'b0;
        end
    end

    // e_data is held inverted, so that the flip-flops' inverting outputs drive the port directly
    logic [127:0] inverted_data;

    always_ff @(posedge clk) begin
        if (beat_move && out_valid && ~transfer) begin
            skid_data <= head_beat;
        end
        if (beat_move && (~out_valid || transfer)) begin
            inverted_data <= ~head_beat;
        end else if (transfer && skid_valid) begin
            inverted_data <= ~skid_data;
        end
    end

    assign e_data = ~inverted_data;

    assign e_valid = out_valid && ~port_block;
    // registered, because the status register that reads it stands at the west end of the block
    always_ff @(posedge clk) begin
        east_busy <= active || job_count != 2'd0 || credits != ALL_CREDITS || out_valid || skid_valid;
    end

endmodule
