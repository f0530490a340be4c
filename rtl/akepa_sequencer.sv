module akepa_sequencer (
    input  logic          clk,
    input  logic          reset,
    // jobs from the west stream
    input  logic          job_valid,
    input  logic [15:0]   job_pairs,
    input  logic [15:0]   job_decay,
    output logic          job_accept,
    // staging
    input  logic [1:0]    staging_full,
    output logic [1:0]    staging_free,
    input  logic [127:0]  row_exponents,
    input  logic [127:0]  column_exponents,
    output logic          staging_read_valid,
    output logic          staging_read_pair,
    output logic [7:0]    staging_row_address,
    output logic [7:0]    staging_column_address,
    output logic          staging_read_half,
    input  logic [767:0]  staging_read_data,
    // operand bus to tile 0
    output logic [395:0]  operand_bus,
    // block exponent query, held until answered
    output logic [1:0]    exponent_query_buffer,
    output logic [4:0]    exponent_query_block,
    input  logic [7:0]    exponent_answer,
    input  logic [11:0]   consumed_row_blocks,
    // drain descriptors
    output logic          descriptor_valid,
    output logic [1:0]    descriptor_buffer,
    output logic [4:0]    descriptor_block,
    output logic [8:0]    descriptor_exponent,
    // preload path
    output logic          fetch_start,
    output logic [1:0]    fetch_buffer,
    output logic [4:0]    fetch_block,
    input  logic          group_ready,
    output logic [1:0]    issue_tag,
    output logic [1:0]    issue_flags,
    output logic          issue_values,
    output logic [8:0]    issue_exponent,
    output logic [15:0]   issue_decay,
    output logic          busy
);

    localparam logic [1:0] PHASE_A = 2'd0;
    localparam logic [1:0] PHASE_B = 2'd1;
    localparam logic [1:0] PHASE_C = 2'd2;
    localparam logic [1:0] BUFFER_GRADIENT = 2'd2;
    localparam logic [1:0] TAG_IDLE = 2'd0;
    localparam logic [1:0] TAG_ARM = 2'd1;
    localparam logic [1:0] TAG_REQUEST = 2'd2;

    // The answer is back 10 cycles after the query register is set (both long hauls and the
    // two-cycle lookup). The query is held, so the two spare cycles cost nothing in steady
    // operation.
    localparam logic [3:0] QUERY_WAIT = 4'd12;

    localparam logic [1:0] NEXT_WAIT = 2'd0;
    localparam logic [1:0] NEXT_QUERY = 2'd1;
    localparam logic [1:0] NEXT_READY = 2'd2;

    // next pass to load
    logic        next_job;
    logic [15:0] next_pairs_left;
    logic        next_first_pair;
    logic [15:0] next_decay;
    logic [1:0]  next_phase;
    logic [4:0]  next_pass;
    logic        next_staging;
    logic        next_slot;
    logic [1:0]  next_state;
    logic [3:0]  query_count;
    logic [8:0]  next_product_term;
    logic [8:0]  next_exponent;
    logic        next_zero;
    logic [1:0]  next_source;
    logic [1:0]  next_destination;
    logic        next_generation;
    logic        next_eligible;
    logic        next_taken;
    logic        take_job;

    assign next_zero = (next_phase == PHASE_B) && next_first_pair;
    assign next_source = (next_phase == PHASE_A) ? {1'b0, next_slot} : BUFFER_GRADIENT;
    assign next_destination = (next_phase == PHASE_A) ? {1'b0, !next_slot} : BUFFER_GRADIENT;
    assign next_generation = (next_phase == PHASE_A) ? next_slot : (next_phase == PHASE_C);
    assign next_eligible = next_job && staging_full[next_staging] && (next_state == NEXT_WAIT);
    assign take_job = !next_job && job_valid;
    assign job_accept = take_job;

    // pass exponent sum
    logic [7:0] row_exponent;
    logic [7:0] column_exponent_even;
    logic [7:0] column_exponent_odd;
    logic [7:0] column_exponent;
    logic [8:0] product_term;
    logic [7:0] decay_exponent;
    logic [8:0] preload_term;
    logic [7:0] preload_exponent;

    // the group exponents are selected in the wait state and summed in the first query cycle
    always_ff @(posedge clk) begin
        if (next_eligible) begin
            row_exponent <= row_exponents[64*next_staging + 8*next_pass[4:2] +: 8];
            column_exponent_even <= column_exponents[64*next_staging + 16*next_pass[1:0] +: 8];
            column_exponent_odd <= column_exponents[64*next_staging + 16*next_pass[1:0] + 8 +: 8];
        end
    end

    assign column_exponent = (column_exponent_odd > column_exponent_even) ? column_exponent_odd : column_exponent_even;
    assign product_term = ((row_exponent != 8'd0) && (column_exponent != 8'd0))
                        ? {1'b0, row_exponent} + {1'b0, column_exponent} : 9'd0;
    assign decay_exponent = next_decay[14:7];
    assign preload_exponent = next_zero ? 8'd0 : exponent_answer;
    assign preload_term = ((decay_exponent != 8'd0) && (preload_exponent != 8'd0))
                        ? {1'b0, decay_exponent} + {1'b0, preload_exponent} : 9'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            next_job <= 1'b0;
            next_pairs_left <= 16'd0;
            next_first_pair <= 1'b0;
            next_phase <= PHASE_A;
            next_pass <= 5'd0;
            next_staging <= 1'b0;
            next_slot <= 1'b0;
            next_state <= NEXT_WAIT;
            query_count <= 4'd0;
        end else begin
            if (take_job) begin
                next_job <= 1'b1;
                next_pairs_left <= job_pairs;
                next_first_pair <= 1'b1;
                next_decay <= job_decay;
            end
            case (next_state)
                NEXT_WAIT: begin
                    if (next_eligible) begin
                        next_state <= NEXT_QUERY;
                        query_count <= 4'd0;
                        exponent_query_buffer <= next_source;
                        exponent_query_block <= next_pass;
                    end
                end
                NEXT_QUERY: begin
                    query_count <= query_count + 4'd1;
                    if (query_count == 4'd0) begin
                        next_product_term <= product_term;
                    end
                    if ((next_zero && (query_count != 4'd0)) || (query_count == QUERY_WAIT)) begin
                        next_state <= NEXT_READY;
                        next_exponent <= (preload_term > next_product_term) ? preload_term : next_product_term;
                    end
                end
                default: begin
                    if (next_taken) begin
                        next_state <= NEXT_WAIT;
                        if (next_pass == 5'd31) begin
                            next_pass <= 5'd0;
                            next_staging <= !next_staging;
                            case (next_phase)
                                PHASE_A: next_phase <= PHASE_B;
                                PHASE_B: next_phase <= PHASE_C;
                                default: begin
                                    next_phase <= PHASE_A;
                                    next_slot <= !next_slot;
                                    next_first_pair <= 1'b0;
                                    next_pairs_left <= next_pairs_left - 16'd1;
                                    next_job <= (next_pairs_left != 16'd1);
                                end
                            endcase
                        end else begin
                            next_pass <= next_pass + 5'd1;
                        end
                    end
                end
            endcase
        end
    end

    // loaded, running and undrained passes
    logic        loaded_valid;
    logic        loaded_staging;
    logic [4:0]  loaded_pass;
    logic [8:0]  loaded_exponent;
    logic [1:0]  loaded_destination;
    logic        loaded_generation;

    logic        running_valid;
    logic        running_staging;
    logic [4:0]  running_pass;
    logic [5:0]  running_position;
    logic        running_last;
    logic [8:0]  running_exponent;
    logic [1:0]  running_destination;
    logic        running_generation;

    logic        undrained_valid;
    logic [4:0]  undrained_block;
    logic [8:0]  undrained_exponent;
    logic [1:0]  undrained_destination;
    logic        undrained_generation;

    logic [3:0]  since_first;
    logic [3:0]  since_last;
    logic [1:0]  since_window;

    logic        pass_start;
    logic        position_issue;
    logic        pass_end;

    // exchange windows
    logic       window_active;
    logic       window_load;
    logic       window_drain;
    logic       window_values;
    logic [4:0] window_count;
    logic [8:0] window_exponent;
    logic [15:0] window_decay;
    logic       window_staging;
    logic [4:0] window_pass;
    logic [1:0] window_destination;
    logic       window_generation;
    logic [3:0] undrained_distance;
    logic [3:0] destination_consumed;
    logic       drain_clear;
    logic       destination_free;
    logic       drain_ready;
    logic       load_ready;
    logic       load_coming;
    logic       window_start;
    logic       request_issue;
    logic       window_end;

    assign destination_consumed = consumed_row_blocks[4*undrained_destination +: 4];
    assign undrained_distance = {undrained_generation, undrained_block[4:2]} - destination_consumed;
    assign destination_free = !undrained_distance[3];

    // The drain check is registered. It is read only with drain_ready, eight cycles after the
    // pass end that sets the undrained block, and a growing consumed count only clears it, so
    // the cycle of delay is safe.
    always_ff @(posedge clk) begin
        drain_clear <= destination_free;
    end

    assign drain_ready = undrained_valid && (since_last >= 4'd8);
    assign load_ready = (next_state == NEXT_READY) && !loaded_valid;

    // A drain waits for a load whose exponent is being fetched, so that one window carries
    // both, and a load waits for a pending drain. Splitting them costs a load-only window
    // late in the pass and a gap before the next pass.
    assign load_coming = !loaded_valid && (next_eligible || (next_state == NEXT_QUERY));
    assign window_start = !window_active && (since_first >= 4'd8)
                       && ((drain_ready && drain_clear && (load_ready || !load_coming))
                        || (load_ready && (!undrained_valid || drain_ready)));
    assign request_issue = window_active && (!window_values || group_ready);
    assign window_end = request_issue && (window_count == 5'd31);
    assign next_taken = window_start && load_ready;

    // preload reads start with the arm of the window that loads them
    assign fetch_start = next_taken && !next_zero;
    assign fetch_buffer = next_source;
    assign fetch_block = next_pass;

    // A pass starts between windows and four cycles after the last request of any window,
    // not only of the one that loads it. The last position of a pass waits for the pending
    // drain to go out, because it overwrites the drain registers.
    assign pass_start = loaded_valid && (!running_valid || pass_end) && !window_active && (since_window == 2'd3);
    assign position_issue = running_valid && !(running_last && undrained_valid);
    assign pass_end = position_issue && running_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            window_active <= 1'b0;
            window_load <= 1'b0;
            window_drain <= 1'b0;
            window_values <= 1'b0;
            window_count <= 5'd0;
        end else if (window_start) begin
            window_active <= 1'b1;
            window_load <= load_ready;
            window_drain <= drain_ready && drain_clear;
            window_values <= load_ready && !next_zero;
            window_count <= 5'd0;
            window_exponent <= next_exponent;
            window_decay <= next_decay;
            window_staging <= next_staging;
            window_pass <= next_pass;
            window_destination <= next_destination;
            window_generation <= next_generation;
        end else if (request_issue) begin
            window_count <= window_count + 5'd1;
            if (window_end) begin
                window_active <= 1'b0;
            end
        end
    end

    always_comb begin
        issue_tag = TAG_IDLE;
        issue_flags = 2'd0;
        issue_values = 1'b0;
        issue_exponent = window_exponent;
        issue_decay = window_decay;
        if (window_start) begin
            issue_tag = TAG_ARM;
            issue_flags = {drain_ready && drain_clear, load_ready};
        end else if (request_issue) begin
            issue_tag = TAG_REQUEST;
            issue_values = window_values;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            descriptor_valid <= 1'b0;
        end else begin
            descriptor_valid <= window_start && drain_ready && drain_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (window_start) begin
            descriptor_buffer <= undrained_destination;
            descriptor_block <= undrained_block;
            descriptor_exponent <= undrained_exponent;
        end
    end

    // pass bookkeeping
    always_ff @(posedge clk) begin
        if (reset) begin
            loaded_valid <= 1'b0;
            running_valid <= 1'b0;
            running_position <= 6'd0;
            running_last <= 1'b0;
            undrained_valid <= 1'b0;
            since_first <= 4'd15;
            since_last <= 4'd15;
            since_window <= 2'd3;
        end else begin
            if (since_first != 4'd15) begin
                since_first <= since_first + 4'd1;
            end
            if (since_last != 4'd15) begin
                since_last <= since_last + 4'd1;
            end
            if (since_window != 2'd3) begin
                since_window <= since_window + 2'd1;
            end

            if (window_end) begin
                since_window <= 2'd0;
            end

            if (window_end && window_load) begin
                loaded_valid <= 1'b1;
                loaded_staging <= window_staging;
                loaded_pass <= window_pass;
                loaded_exponent <= window_exponent;
                loaded_destination <= window_destination;
                loaded_generation <= window_generation;
            end

            if (position_issue) begin
                running_position <= running_position + 6'd1;
                running_last <= (running_position == 6'd62);
            end

            if (window_end && window_drain) begin
                undrained_valid <= 1'b0;
            end

            if (pass_end) begin
                running_valid <= 1'b0;
                undrained_valid <= 1'b1;
                undrained_block <= running_pass;
                undrained_exponent <= running_exponent;
                undrained_destination <= running_destination;
                undrained_generation <= running_generation;
                since_last <= 4'd0;
            end

            // a pass may start in the cycle that issues the last position of the one before
            if (pass_start) begin
                loaded_valid <= 1'b0;
                running_valid <= 1'b1;
                running_staging <= loaded_staging;
                running_pass <= loaded_pass;
                running_position <= 6'd0;
                running_last <= 1'b0;
                running_exponent <= loaded_exponent;
                running_destination <= loaded_destination;
                running_generation <= loaded_generation;
                since_first <= 4'd0;
            end
        end
    end

    assign staging_free[0] = pass_end && (running_pass == 5'd31) && !running_staging;
    assign staging_free[1] = pass_end && (running_pass == 5'd31) && running_staging;

    // staging reads
    assign staging_read_valid = position_issue;
    assign staging_read_pair = running_staging;
    assign staging_row_address = {running_position, running_pass[4:3]};
    assign staging_column_address = {running_position, running_pass[1:0]};
    assign staging_read_half = running_pass[2];

    // operand control, delayed to meet the registered read data
    logic [3:0] control_valid;
    logic [3:0] control_first;
    logic [3:0] control_last;
    logic [3:0] control_pair;
    logic [8:0] control_exponent [4];

    always_ff @(posedge clk) begin
        if (reset) begin
            control_valid <= 4'd0;
        end else begin
            control_valid <= {control_valid[2:0], position_issue};
        end
    end

    always_ff @(posedge clk) begin
        control_first <= {control_first[2:0], running_position == 6'd0};
        control_last <= {control_last[2:0], running_last};
        control_pair <= {control_pair[2:0], running_staging};
        control_exponent[0] <= running_exponent;
        for (int s = 1; s < 4; s++) begin
            control_exponent[s] <= control_exponent[s-1];
        end
    end

    // operand bus register
    logic [255:0] column_word;
    logic [127:0] row_slots;

    assign row_slots = control_pair[3] ? staging_read_data[511:384] : staging_read_data[127:0];
    assign column_word = control_pair[3] ? staging_read_data[767:512] : staging_read_data[383:128];

    // The bus is held inverted, so that the flip-flops' inverting outputs drive tile 0 directly.
    logic [395:0] inverted_operand_bus;

    always_ff @(posedge clk) begin
        if (reset) begin
            inverted_operand_bus[386:384] <= 3'b111;
        end else begin
            inverted_operand_bus[384] <= ~control_valid[3];
            inverted_operand_bus[385] <= ~(control_valid[3] && control_first[3]);
            inverted_operand_bus[386] <= ~(control_valid[3] && control_last[3]);
        end
    end

    always_ff @(posedge clk) begin
        if (control_valid[3]) begin
            inverted_operand_bus[127:0] <= ~row_slots;
            inverted_operand_bus[383:128] <= ~column_word;
            inverted_operand_bus[395:387] <= ~control_exponent[3];
        end
    end

    assign operand_bus = ~inverted_operand_bus;

    assign busy = next_job || job_valid || loaded_valid || running_valid || undrained_valid
               || window_active || (|staging_full);

endmodule
