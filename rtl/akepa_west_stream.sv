module akepa_west_stream (
    input  logic          clk,
    input  logic          reset,
    input  logic          port_block,
    // west port
    input  logic          w_valid,
    output logic          w_ready,
    input  logic [127:0]  w_data,
    // job take
    input  logic          start_queued,
    output logic          start_take,
    input  logic [1023:0] pending_table,
    input  logic [15:0]   pending_pairs,
    output logic          job_valid,
    output logic [15:0]   job_pairs,
    output logic [15:0]   job_decay,
    input  logic          job_accept,
    output logic          east_job_valid,
    output logic [15:0]   east_job_pairs,
    // staging writes, registered at the sram inputs by the caller
    output logic          staging_write_valid,
    output logic [1:0]    staging_write_select,
    output logic [7:0]    staging_write_address,
    output logic [255:0]  staging_write_data,
    output logic [1:0]    staging_full,
    input  logic [1:0]    staging_free,
    output logic [127:0]  row_exponents,
    output logic [127:0]  column_exponents,
    // checkpoint beats toward the east end
    output logic          checkpoint_valid,
    output logic          checkpoint_slot,
    output logic [7:0]    checkpoint_address,
    output logic [1:0]    checkpoint_beat,
    output logic [127:0]  checkpoint_data,
    input  logic          checkpoint_credit,
    input  logic [11:0]   consumed_row_blocks,
    output logic          busy
);

    localparam logic [2:0] ITEM_KEY = 3'd0;
    localparam logic [2:0] ITEM_CHECKPOINT = 3'd2;
    localparam logic [2:0] ITEM_QUERY_ODD = 3'd3;
    localparam logic [2:0] ITEM_GRADIENT_ODD = 3'd4;
    localparam logic [2:0] ITEM_QUERY_EVEN = 3'd5;
    localparam logic [2:0] ITEM_GRADIENT_EVEN = 3'd6;
    localparam logic [2:0] CHECKPOINT_ENTRIES = 3'd4;

    // input skid buffer
    // Every w_data bit and w_valid go straight into registers of their own. A beat is counted one
    // cycle later, once the registered w_valid shows that it was really sent; it is then taken
    // from the port register, or written into the next free entry when it is not taken in that
    // cycle or older beats wait ahead of it.
    logic [127:0] port_data;
    logic [127:0] entries [2];
    logic         write_pointer;
    logic         read_pointer;
    logic [1:0]   input_count;
    logic [1:0]   input_count_next;
    logic         beat_seen;
    logic         ready_seen;
    logic         input_commit;
    logic         input_pop;
    logic         input_valid;
    logic [127:0] input_data;
    logic         ready_moved;
    logic         ready_still;
    logic [27:0]  port_beats_left;
    logic         take;

    // Ready for this cycle depends on whether a beat moved in the last one. Both outcomes are
    // registered, and the registered w_valid chooses between them, so that w_valid reaches no
    // logic on its way in.
    assign w_ready = (beat_seen ? ready_moved : ready_still) & ~port_block;

    // Neither port register is reset: ready_seen and both ready outcomes are, and they mask
    // whatever beat_seen holds.
    always_ff @(posedge clk) begin
        port_data <= w_data;
        beat_seen <= w_valid;
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (input_commit && (write_pointer == e[0])) begin
                entries[e] <= port_data;
            end
        end
    end

    assign input_commit = beat_seen && ready_seen;
    assign input_valid = (input_count != 2'd0) || input_commit;
    assign input_data = (input_count == 2'd0) ? port_data : entries[read_pointer];
    assign input_count_next = input_count + {1'b0, input_commit} - {1'b0, input_pop};

    // The port counts the beats of the taken head itself, so the first beat of the next head
    // waits for a take. Ready for the next cycle counts the beat that moves in this one.
    logic beats_enough_still;
    logic beats_enough_moved;
    logic ready_if_still;
    logic ready_if_valid;

    assign beats_enough_still = take || (|port_beats_left[27:2])
                             || (port_beats_left[1:0] > {1'b0, input_commit});
    assign beats_enough_moved = take || (|port_beats_left[27:2])
                             || (port_beats_left[1:0] > {1'b0, input_commit} + 2'd1);
    assign ready_if_still = (input_count_next <= 2'd1) && beats_enough_still;
    assign ready_if_valid = w_ready ? ((input_count_next == 2'd0) && beats_enough_moved) : ready_if_still;

    always_ff @(posedge clk) begin
        if (reset) begin
            ready_seen <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            input_count <= 2'd0;
            ready_moved <= 1'b0;
            ready_still <= 1'b0;
            port_beats_left <= 28'd0;
        end else begin
            ready_seen <= w_ready;
            write_pointer <= write_pointer ^ input_commit;
            read_pointer <= read_pointer ^ input_pop;
            input_count <= input_count_next;
            ready_moved <= ready_if_valid;
            ready_still <= ready_if_still;
            if (take) begin
                port_beats_left <= {pending_pairs, 12'd0};
            end else if (input_commit) begin
                port_beats_left <= port_beats_left - 28'd1;
            end
        end
    end

    // stream position
    logic        in_head;
    logic [2:0]  item;
    logic [9:0]  beat;
    logic [15:0] pairs_left;
    logic        pair_parity;
    logic        phase_parity;
    logic        is_checkpoint;
    logic        is_row;
    logic        is_key;
    logic        item_done;
    logic        last_pair;
    logic        pair_end;

    assign is_checkpoint = (item == ITEM_CHECKPOINT);
    assign is_row = (item == ITEM_KEY) || (item == ITEM_QUERY_ODD) || (item == ITEM_QUERY_EVEN);
    assign is_key = (item == ITEM_KEY);

    // checkpoint admission
    // The slot check is registered, for the row block of the current beat and for the one that
    // follows it. The first beat of a row block takes the second, because the check for its own
    // row block is not registered yet. A check a cycle old can only hold a beat back, because
    // an open slot stays open as the consumed count grows.
    logic [2:0] checkpoint_credits;
    logic [3:0] slot_consumed;
    logic [2:0] following_block;
    logic [3:0] slot_distance;
    logic [3:0] following_distance;
    logic       slot_open;
    logic       following_open;
    logic       block_turn;
    logic       checkpoint_admit;

    assign slot_consumed = pair_parity ? consumed_row_blocks[7:4] : consumed_row_blocks[3:0];
    assign following_block = item_done ? 3'd0 : beat[9:7] + 3'd1;
    assign slot_distance = {pair_parity, beat[9:7]} - slot_consumed;
    assign following_distance = {pair_parity, following_block} - slot_consumed;

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_open <= 1'b0;
            following_open <= 1'b0;
            block_turn <= 1'b0;
        end else begin
            slot_open <= !slot_distance[3];
            following_open <= !following_distance[3];
            block_turn <= input_pop && (beat[6:0] == 7'd127);
        end
    end

    assign checkpoint_admit = (block_turn ? following_open : slot_open)
                           && ((beat[1:0] != 2'd0) || (checkpoint_credits != 3'd0));

    assign input_pop = input_valid && in_head
                    && (is_checkpoint ? checkpoint_admit : !staging_full[phase_parity]);

    // job take at a head boundary
    // The own copy of the table is held inverted, so that it loads from the inverting outputs of
    // the pending table without an inverter on each of its 1,024 bits.
    logic [1023:0] inverted_table;

    assign take = !in_head && start_queued && !job_valid && !port_block;

    always_ff @(posedge clk) begin
        if (take) begin
            inverted_table <= ~pending_table;
            job_pairs <= pending_pairs;
            east_job_pairs <= pending_pairs;
        end
    end

    // g64 is entry 63 of the own copy
    assign job_decay = ~inverted_table[1023:1008];

    always_ff @(posedge clk) begin
        if (reset) begin
            start_take <= 1'b0;
            east_job_valid <= 1'b0;
            job_valid <= 1'b0;
        end else begin
            start_take <= take;
            east_job_valid <= take;
            if (take) begin
                job_valid <= 1'b1;
            end else if (job_accept) begin
                job_valid <= 1'b0;
            end
        end
    end

    // item_done and last_pair are kept as registers, ahead of the beat and pair counts
    always_ff @(posedge clk) begin
        if (reset) begin
            in_head <= 1'b0;
            item <= ITEM_KEY;
            beat <= 10'd0;
            item_done <= 1'b0;
            pair_parity <= 1'b0;
            phase_parity <= 1'b0;
            pair_end <= 1'b0;
        end else begin
            pair_end <= input_pop && item_done && (item == ITEM_GRADIENT_EVEN);
            if (take) begin
                in_head <= 1'b1;
            end else if (input_pop) begin
                beat <= item_done ? 10'd0 : beat + 10'd1;
                item_done <= !item_done && (is_checkpoint ? (beat == 10'd1022) : (beat[8:0] == 9'd510));
                if (item_done) begin
                    item <= (item == ITEM_GRADIENT_EVEN) ? ITEM_KEY : item + 3'd1;
                    if ((item == ITEM_CHECKPOINT) || (item == ITEM_GRADIENT_ODD) || (item == ITEM_GRADIENT_EVEN)) begin
                        phase_parity <= !phase_parity;
                    end
                    if (item == ITEM_GRADIENT_EVEN) begin
                        pair_parity <= !pair_parity;
                        in_head <= !last_pair;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pairs_left <= 16'd0;
            last_pair <= 1'b0;
        end else begin
            if (take) begin
                pairs_left <= pending_pairs;
            end else if (pair_end) begin
                pairs_left <= pairs_left - 16'd1;
            end
            last_pair <= (pairs_left == 16'd1);
        end
    end

    // weight and input rules
    // The weight of the current position is held in a register, and the next position's entry
    // is looked up a cycle ahead from registers. A position lasts eight beats, so the lookup is
    // ready long before the last beat takes it. An item starts from a fixed entry.
    logic [5:0]   next_index;
    logic [15:0]  next_weight;
    logic [15:0]  weight;
    logic [127:0] clamped_matrix;
    logic [127:0] clamped_checkpoint;

    always_ff @(posedge clk) begin
        next_weight <= (is_key && (beat[8:3] == 6'd62)) ? 16'h3F80 : ~inverted_table[16*next_index +: 16];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            next_index <= 6'd61;
        end else if (input_pop) begin
            if (item_done) begin
                next_index <= (item == ITEM_GRADIENT_EVEN) ? 6'd61 : 6'd1;
            end else if (beat[2:0] == 3'd7) begin
                next_index <= is_key ? next_index - 6'd1 : next_index + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            weight <= pending_table[16*62 +: 16];
        end else if (input_pop) begin
            if (item_done) begin
                weight <= (item == ITEM_GRADIENT_EVEN) ? ~inverted_table[16*62 +: 16] : ~inverted_table[15:0];
            end else if (beat[2:0] == 3'd7) begin
                weight <= next_weight;
            end
        end
    end

    for (genvar i = 0; i < 8; i++) begin : clamp_bf16
        logic [15:0] value;
        assign value = input_data[16*i +: 16];
        assign clamped_matrix[16*i +: 16] = (value[14:7] == 8'h00) ? 16'h0000
                                          : (value[14:7] == 8'hFF) ? {value[15], 15'h7F7F}
                                          : value;
    end

    for (genvar i = 0; i < 4; i++) begin : clamp_fp32
        logic [31:0] value;
        assign value = input_data[32*i +: 32];
        assign clamped_checkpoint[32*i +: 32] = (value[30:23] == 8'h00) ? 32'h0000_0000
                                              : (value[30:23] == 8'hFF) ? {value[31], 31'h7F7F_FFFF}
                                              : value;
    end

    // clamped beat
    logic         clamped_valid;
    logic [127:0] clamped_data;
    logic         clamped_checkpoint_beat;
    logic         clamped_row;
    logic         clamped_pair;
    logic         clamped_slot;
    logic         clamped_column_done;
    logic [9:0]   clamped_beat;

    always_ff @(posedge clk) begin
        if (reset) begin
            clamped_valid <= 1'b0;
        end else begin
            clamped_valid <= input_pop;
        end
    end

    always_ff @(posedge clk) begin
        if (input_pop) begin
            clamped_data <= is_checkpoint ? clamped_checkpoint : clamped_matrix;
            clamped_checkpoint_beat <= is_checkpoint;
            clamped_row <= is_row;
            clamped_pair <= phase_parity;
            clamped_slot <= pair_parity;
            clamped_column_done <= item_done && ((item == ITEM_GRADIENT_ODD) || (item == ITEM_GRADIENT_EVEN));
            clamped_beat <= beat;
        end
    end

    // decay scaling of q and k, two cycles; other beats pass through unchanged
    // Each multiplier has its own copy of the weight and the scale flag, to be placed beside it.
    // The keep attribute stops synthesis from merging the eight copies.
    logic [127:0] scaled_data;

    for (genvar i = 0; i < 8; i++) begin : scale
        logic [15:0] clamped_weight;
        logic        clamped_scale;

        (* keep *) always_ff @(posedge clk) begin
            if (input_pop) begin
                clamped_weight <= weight;
                clamped_scale <= is_row;
            end
        end

        akepa_bf16_scale multiplier (
            .clk     (clk),
            .scale   (clamped_scale),
            .value   (clamped_data[16*i +: 16]),
            .weight  (clamped_weight),
            .product (scaled_data[16*i +: 16])
        );
    end

    // multiplied beat
    logic         multiplied_valid;
    logic         multiplied_checkpoint_beat;
    logic         multiplied_row;
    logic         multiplied_pair;
    logic         multiplied_slot;
    logic         multiplied_column_done;
    logic [9:0]   multiplied_beat;

    always_ff @(posedge clk) begin
        if (reset) begin
            multiplied_valid <= 1'b0;
        end else begin
            multiplied_valid <= clamped_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (clamped_valid) begin
            multiplied_checkpoint_beat <= clamped_checkpoint_beat;
            multiplied_row <= clamped_row;
            multiplied_pair <= clamped_pair;
            multiplied_slot <= clamped_slot;
            multiplied_column_done <= clamped_column_done;
            multiplied_beat <= clamped_beat;
        end
    end

    // scaled beat
    logic         scaled_valid;
    logic         scaled_checkpoint_beat;
    logic         scaled_row;
    logic         scaled_pair;
    logic         scaled_slot;
    logic         scaled_column_done;
    logic [9:0]   scaled_beat;

    always_ff @(posedge clk) begin
        if (reset) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= multiplied_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (multiplied_valid) begin
            scaled_checkpoint_beat <= multiplied_checkpoint_beat;
            scaled_row <= multiplied_row;
            scaled_pair <= multiplied_pair;
            scaled_slot <= multiplied_slot;
            scaled_column_done <= multiplied_column_done;
            scaled_beat <= multiplied_beat;
        end
    end

    // beat pairing into staging words
    logic         matrix_beat;
    logic [127:0] half_word;

    assign matrix_beat = scaled_valid && !scaled_checkpoint_beat;

    always_ff @(posedge clk) begin
        if (matrix_beat && !scaled_beat[0]) begin
            half_word <= scaled_data;
        end
    end

    assign staging_write_valid = matrix_beat && scaled_beat[0];
    assign staging_write_select = {scaled_pair, !scaled_row};
    assign staging_write_address = {scaled_beat[8:3], scaled_beat[2:1]};
    assign staging_write_data = {scaled_data, half_word};

    // checkpoint beats leave from the scaled registers, and the first haul stage registers them
    assign checkpoint_valid = scaled_valid && scaled_checkpoint_beat;
    assign checkpoint_slot = scaled_slot;
    assign checkpoint_address = scaled_beat[9:2];
    assign checkpoint_beat = scaled_beat[1:0];
    assign checkpoint_data = scaled_data;

    // beat exponent, as a tree of pairwise maxima over the two halves of the beat
    logic [7:0] value_exponent [8];
    logic [7:0] pair_maximum [4];
    logic [7:0] half_maximum [2];

    for (genvar i = 0; i < 8; i++) begin : value_field
        assign value_exponent[i] = scaled_data[16*i+7 +: 8];
    end

    for (genvar i = 0; i < 4; i++) begin : pair_max
        assign pair_maximum[i] = (value_exponent[2*i+1] > value_exponent[2*i]) ? value_exponent[2*i+1] : value_exponent[2*i];
    end

    for (genvar i = 0; i < 2; i++) begin : half_max
        assign half_maximum[i] = (pair_maximum[2*i+1] > pair_maximum[2*i]) ? pair_maximum[2*i+1] : pair_maximum[2*i];
    end

    logic       exponent_valid;
    logic [7:0] half_exponent [2];
    logic [7:0] beat_exponent;
    logic [5:0] exponent_position;
    logic [2:0] exponent_group;
    logic       exponent_row;
    logic       exponent_pair;
    logic       exponent_column_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            exponent_valid <= 1'b0;
        end else begin
            exponent_valid <= matrix_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (matrix_beat) begin
            half_exponent[0] <= half_maximum[0];
            half_exponent[1] <= half_maximum[1];
            exponent_position <= scaled_beat[8:3];
            exponent_group <= scaled_beat[2:0];
            exponent_row <= scaled_row;
            exponent_pair <= scaled_pair;
            exponent_column_done <= scaled_column_done;
        end
    end

    assign beat_exponent = (half_exponent[1] > half_exponent[0]) ? half_exponent[1] : half_exponent[0];

    // group hits, registered a cycle before the groups compare
    logic record_valid;
    logic record_first;
    logic record_pair;
    logic record_column_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= exponent_valid;
        end
    end

    always_ff @(posedge clk) begin
        record_first <= (exponent_position == 6'd0);
        record_pair <= exponent_pair;
        record_column_done <= exponent_column_done;
    end

    // group exponents, restarted by position 0 of each matrix
    // Each staging pair has its own copies of the beat exponent, one for its row groups and one
    // for its column groups. The keep attribute stops synthesis from merging them.
    for (genvar p = 0; p < 2; p++) begin : pair_exponents
        logic [7:0] row_exponent;
        logic [7:0] column_exponent;
        logic [7:0] row_hit;
        logic [7:0] column_hit;

        (* keep *) always_ff @(posedge clk) begin
            row_exponent <= beat_exponent;
            column_exponent <= beat_exponent;
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                row_hit <= 8'd0;
                column_hit <= 8'd0;
            end else begin
                for (int g = 0; g < 8; g++) begin
                    row_hit[g] <= exponent_valid && exponent_row && (exponent_pair == p[0]) && (exponent_group == g[2:0]);
                    column_hit[g] <= exponent_valid && !exponent_row && (exponent_pair == p[0]) && (exponent_group == g[2:0]);
                end
            end
        end

        for (genvar g = 0; g < 8; g++) begin : group
            logic [7:0] row_group;
            logic [7:0] column_group;

            always_ff @(posedge clk) begin
                if (row_hit[g] && (record_first || (row_exponent > row_group))) begin
                    row_group <= row_exponent;
                end
                if (column_hit[g] && (record_first || (column_exponent > column_group))) begin
                    column_group <= column_exponent;
                end
            end

            assign row_exponents[64*p + 8*g +: 8] = row_group;
            assign column_exponents[64*p + 8*g +: 8] = column_group;
        end
    end

    // staging pair state
    logic checkpoint_wait;
    logic checkpoint_pair;
    logic checkpoint_done;

    assign checkpoint_done = checkpoint_wait && (checkpoint_credits == CHECKPOINT_ENTRIES);

    always_ff @(posedge clk) begin
        if (reset) begin
            checkpoint_credits <= CHECKPOINT_ENTRIES;
            checkpoint_wait <= 1'b0;
            checkpoint_pair <= 1'b0;
        end else begin
            checkpoint_credits <= checkpoint_credits
                                - {2'd0, input_pop && is_checkpoint && (beat[1:0] == 2'd0)}
                                + {2'd0, checkpoint_credit};
            if (input_pop && is_checkpoint && item_done) begin
                checkpoint_wait <= 1'b1;
                checkpoint_pair <= phase_parity;
            end else if (checkpoint_done) begin
                checkpoint_wait <= 1'b0;
            end
        end
    end

    for (genvar p = 0; p < 2; p++) begin : pair_state
        always_ff @(posedge clk) begin
            if (reset) begin
                staging_full[p] <= 1'b0;
            end else if (staging_free[p]) begin
                staging_full[p] <= 1'b0;
            end else if ((record_valid && record_column_done && (record_pair == p[0]))
                      || (checkpoint_done && (checkpoint_pair == p[0]))) begin
                staging_full[p] <= 1'b1;
            end
        end
    end

    assign busy = in_head || input_valid || clamped_valid || multiplied_valid || scaled_valid || exponent_valid || record_valid
               || checkpoint_valid || checkpoint_wait || (checkpoint_credits != CHECKPOINT_ENTRIES)
               || job_valid || east_job_valid;

endmodule
