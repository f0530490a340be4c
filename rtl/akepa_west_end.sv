module akepa_west_end (
    input  logic          clk,
    input  logic          reset,
    input  logic          port_block,
    // west port
    input  logic          w_valid,
    output logic          w_ready,
    input  logic [127:0]  w_data,
    // pending job
    input  logic          start_queued,
    output logic          start_take,
    input  logic [1023:0] pending_table,
    input  logic [15:0]   pending_pairs,
    output logic          east_job_valid,
    output logic [15:0]   east_job_pairs,
    // tile 0
    output logic [395:0]  operand_bus,
    output logic [161:0]  drain_bus,
    // eastward long haul
    output logic          checkpoint_valid,
    output logic          checkpoint_slot,
    output logic [7:0]    checkpoint_address,
    output logic [1:0]    checkpoint_beat,
    output logic [127:0]  checkpoint_data,
    output logic          preload_read_valid,
    output logic [1:0]    preload_read_buffer,
    output logic [7:0]    preload_read_address,
    output logic [1:0]    exponent_query_buffer,
    output logic [4:0]    exponent_query_block,
    output logic          descriptor_valid,
    output logic [1:0]    descriptor_buffer,
    output logic [4:0]    descriptor_block,
    output logic [8:0]    descriptor_exponent,
    // westward long haul
    input  logic          checkpoint_credit,
    input  logic          preload_data_valid,
    input  logic [127:0]  preload_data,
    input  logic [7:0]    exponent_answer,
    input  logic [11:0]   consumed_row_blocks,
    // staging srams: 0 row pair 0, 1 column pair 0, 2 row pair 1, 3 column pair 1
    output logic [3:0]    staging_enable,
    output logic [3:0]    staging_write,
    output logic [31:0]   staging_address,
    output logic [255:0]  staging_write_data,
    input  logic [1023:0] staging_read_data,
    output logic          busy
);

    logic         job_valid;
    logic [15:0]  job_pairs;
    logic [15:0]  job_decay;
    logic         job_accept;
    logic         write_valid;
    logic [1:0]   write_select;
    logic [7:0]   write_address;
    logic [255:0] write_data;
    logic [1:0]   staging_full;
    logic [1:0]   staging_free;
    logic [127:0] row_exponents;
    logic [127:0] column_exponents;
    logic         read_valid;
    logic         read_pair;
    logic [7:0]   row_address;
    logic [7:0]   column_address;
    logic         read_half;
    logic [767:0] read_data;
    logic         fetch_start;
    logic [1:0]   fetch_buffer;
    logic [4:0]   fetch_block;
    logic         group_ready;
    logic [1:0]   issue_tag;
    logic [1:0]   issue_flags;
    logic         issue_values;
    logic [8:0]   issue_exponent;
    logic [15:0]  issue_decay;
    logic         stream_busy;
    logic         sequencer_busy;
    logic         preload_busy;

    akepa_west_stream stream (
        .clk                   (clk),
        .reset                 (reset),
        .port_block            (port_block),
        .w_valid               (w_valid),
        .w_ready               (w_ready),
        .w_data                (w_data),
        .start_queued          (start_queued),
        .start_take            (start_take),
        .pending_table         (pending_table),
        .pending_pairs         (pending_pairs),
        .job_valid             (job_valid),
        .job_pairs             (job_pairs),
        .job_decay             (job_decay),
        .job_accept            (job_accept),
        .east_job_valid        (east_job_valid),
        .east_job_pairs        (east_job_pairs),
        .staging_write_valid   (write_valid),
        .staging_write_select  (write_select),
        .staging_write_address (write_address),
        .staging_write_data    (write_data),
        .staging_full          (staging_full),
        .staging_free          (staging_free),
        .row_exponents         (row_exponents),
        .column_exponents      (column_exponents),
        .checkpoint_valid      (checkpoint_valid),
        .checkpoint_slot       (checkpoint_slot),
        .checkpoint_address    (checkpoint_address),
        .checkpoint_beat       (checkpoint_beat),
        .checkpoint_data       (checkpoint_data),
        .checkpoint_credit     (checkpoint_credit),
        .consumed_row_blocks   (consumed_row_blocks),
        .busy                  (stream_busy)
    );

    akepa_sequencer sequencer (
        .clk                    (clk),
        .reset                  (reset),
        .job_valid              (job_valid),
        .job_pairs              (job_pairs),
        .job_decay              (job_decay),
        .job_accept             (job_accept),
        .staging_full           (staging_full),
        .staging_free           (staging_free),
        .row_exponents          (row_exponents),
        .column_exponents       (column_exponents),
        .staging_read_valid     (read_valid),
        .staging_read_pair      (read_pair),
        .staging_row_address    (row_address),
        .staging_column_address (column_address),
        .staging_read_half      (read_half),
        .staging_read_data      (read_data),
        .operand_bus            (operand_bus),
        .exponent_query_buffer  (exponent_query_buffer),
        .exponent_query_block   (exponent_query_block),
        .exponent_answer        (exponent_answer),
        .consumed_row_blocks    (consumed_row_blocks),
        .descriptor_valid       (descriptor_valid),
        .descriptor_buffer      (descriptor_buffer),
        .descriptor_block       (descriptor_block),
        .descriptor_exponent    (descriptor_exponent),
        .fetch_start            (fetch_start),
        .fetch_buffer           (fetch_buffer),
        .fetch_block            (fetch_block),
        .group_ready            (group_ready),
        .issue_tag              (issue_tag),
        .issue_flags            (issue_flags),
        .issue_values           (issue_values),
        .issue_exponent         (issue_exponent),
        .issue_decay            (issue_decay),
        .busy                   (sequencer_busy)
    );

    akepa_preload_path preload_path (
        .clk            (clk),
        .reset          (reset),
        .fetch_start    (fetch_start),
        .fetch_buffer   (fetch_buffer),
        .fetch_block    (fetch_block),
        .read_valid     (preload_read_valid),
        .read_buffer    (preload_read_buffer),
        .read_address   (preload_read_address),
        .data_valid     (preload_data_valid),
        .data           (preload_data),
        .group_ready    (group_ready),
        .issue_tag      (issue_tag),
        .issue_flags    (issue_flags),
        .issue_values   (issue_values),
        .issue_exponent (issue_exponent),
        .issue_decay    (issue_decay),
        .drain_bus      (drain_bus),
        .busy           (preload_busy)
    );

    // staging sram inputs; a pair is read or written, never both, because of the full flags
    logic [3:0] read_select;
    logic [3:0] write_hit;
    logic [3:0] request_enable;
    logic [3:0] request_write;
    logic [3:0] request_read;
    logic [7:0] request_address [4];
    logic [3:0] read_pending;
    logic [3:0] read_capture;
    logic [3:0] request_half;
    logic [3:0] pending_half;
    logic [3:0] capture_half;

    // Each sram input is registered twice, beside the sequencer and beside the sram, because
    // one cycle does not cover the decode and the wire to the north and south rows.
    for (genvar x = 0; x < 4; x++) begin : staging_port
        assign read_select[x] = read_valid && (read_pair == x[1]);
        assign write_hit[x] = write_valid && (write_select == x[1:0]);

        always_ff @(posedge clk) begin
            if (reset) begin
                request_enable[x] <= 1'b0;
                request_write[x] <= 1'b0;
                request_read[x] <= 1'b0;
                staging_enable[x] <= 1'b0;
                staging_write[x] <= 1'b0;
                read_pending[x] <= 1'b0;
                read_capture[x] <= 1'b0;
            end else begin
                request_enable[x] <= read_select[x] || write_hit[x];
                request_write[x] <= write_hit[x];
                request_read[x] <= read_select[x];
                staging_enable[x] <= request_enable[x];
                staging_write[x] <= request_write[x];
                read_pending[x] <= request_read[x];
                read_capture[x] <= read_pending[x];
            end
        end

        always_ff @(posedge clk) begin
            if (read_select[x] || write_hit[x]) begin
                request_address[x] <= write_hit[x] ? write_address : (x[0] ? column_address : row_address);
            end
        end

        always_ff @(posedge clk) begin
            if (request_enable[x]) begin
                staging_address[8*x +: 8] <= request_address[x];
            end
        end

        // row half of the read, in step with the read enables
        always_ff @(posedge clk) begin
            if (read_select[x]) begin
                request_half[x] <= read_half;
            end
            pending_half[x] <= request_half[x];
            capture_half[x] <= pending_half[x];
        end

        // A row read keeps only the half of the word that the pass uses, selected as it is
        // registered. A column read keeps the whole word.
        if (x % 2 == 0) begin : row
            always_ff @(posedge clk) begin
                if (read_capture[x]) begin
                    read_data[384*(x/2) +: 128] <= capture_half[x] ? staging_read_data[256*x + 128 +: 128]
                                                                   : staging_read_data[256*x +: 128];
                end
            end
        end else begin : column
            always_ff @(posedge clk) begin
                if (read_capture[x]) begin
                    read_data[384*(x/2) + 128 +: 256] <= staging_read_data[256*x +: 256];
                end
            end
        end
    end

    // The write data is registered once, in step with the first address register. It still
    // holds at the sram two cycles later, because words are written at most every second cycle.
    // It is held inverted, so that the flip-flops' inverting outputs drive the sram directly.
    logic [255:0] inverted_write_data;

    always_ff @(posedge clk) begin
        if (write_valid) begin
            inverted_write_data <= ~write_data;
        end
    end

    assign staging_write_data = ~inverted_write_data;

    assign busy = stream_busy || sequencer_busy || preload_busy;

endmodule
