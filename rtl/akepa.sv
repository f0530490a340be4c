module akepa (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         w_valid,
    output logic         w_ready,
    input  logic [127:0] w_data,
    output logic         e_valid,
    input  logic         e_ready,
    output logic [127:0] e_data,
    input  logic         ring_in_valid,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [15:0]  ring_out_data,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [40:0]  scan_in,
    output logic [40:0]  scan_out
);

    localparam int HAUL_STAGES = 4;

    // ring node, registers and reset pipeline
    logic          core_reset;
    logic [7:0]    tile_reset;
    logic          west_port_block;
    logic          east_port_block;
    logic [1023:0] pending_table;
    logic [15:0]   pending_pairs;
    logic          start_queued;
    logic          start_take;
    logic          running;
    logic          west_busy;
    logic          east_busy;

    akepa_control control (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .test_mode       (test_mode),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .core_reset      (core_reset),
        .tile_reset      (tile_reset),
        .port_block      (),
        .west_port_block (west_port_block),
        .east_port_block (east_port_block),
        .pending_table   (pending_table),
        .pending_pairs   (pending_pairs),
        .start_queued    (start_queued),
        .start_take      (start_take),
        .running         (running)
    );

    assign running = west_busy | east_busy;

    // west end
    logic [395:0]  west_operand_bus;
    logic [161:0]  west_drain_bus;
    logic          west_job_valid;
    logic [15:0]   west_job_pairs;
    logic          west_checkpoint_valid;
    logic          west_checkpoint_slot;
    logic [7:0]    west_checkpoint_address;
    logic [1:0]    west_checkpoint_beat;
    logic [127:0]  west_checkpoint_data;
    logic          west_read_valid;
    logic [1:0]    west_read_buffer;
    logic [7:0]    west_read_address;
    logic [1:0]    west_query_buffer;
    logic [4:0]    west_query_block;
    logic          west_descriptor_valid;
    logic [1:0]    west_descriptor_buffer;
    logic [4:0]    west_descriptor_block;
    logic [8:0]    west_descriptor_exponent;
    logic          west_checkpoint_credit;
    logic          west_preload_valid;
    logic [127:0]  west_preload_data;
    logic [7:0]    west_exponent_answer;
    logic [11:0]   west_consumed;
    logic [3:0]    staging_enable;
    logic [3:0]    staging_write;
    logic [31:0]   staging_address;
    logic [255:0]  staging_write_data;
    logic [1023:0] staging_read_data;

    akepa_west_end west_end (
        .clk                   (clk),
        .reset                 (core_reset),
        .port_block            (west_port_block),
        .w_valid               (w_valid),
        .w_ready               (w_ready),
        .w_data                (w_data),
        .start_queued          (start_queued),
        .start_take            (start_take),
        .pending_table         (pending_table),
        .pending_pairs         (pending_pairs),
        .east_job_valid        (west_job_valid),
        .east_job_pairs        (west_job_pairs),
        .operand_bus           (west_operand_bus),
        .drain_bus             (west_drain_bus),
        .checkpoint_valid      (west_checkpoint_valid),
        .checkpoint_slot       (west_checkpoint_slot),
        .checkpoint_address    (west_checkpoint_address),
        .checkpoint_beat       (west_checkpoint_beat),
        .checkpoint_data       (west_checkpoint_data),
        .preload_read_valid    (west_read_valid),
        .preload_read_buffer   (west_read_buffer),
        .preload_read_address  (west_read_address),
        .exponent_query_buffer (west_query_buffer),
        .exponent_query_block  (west_query_block),
        .descriptor_valid      (west_descriptor_valid),
        .descriptor_buffer     (west_descriptor_buffer),
        .descriptor_block      (west_descriptor_block),
        .descriptor_exponent   (west_descriptor_exponent),
        .checkpoint_credit     (west_checkpoint_credit),
        .preload_data_valid    (west_preload_valid),
        .preload_data          (west_preload_data),
        .exponent_answer       (west_exponent_answer),
        .consumed_row_blocks   (west_consumed),
        .staging_enable        (staging_enable),
        .staging_write         (staging_write),
        .staging_address       (staging_address),
        .staging_write_data    (staging_write_data),
        .staging_read_data     (staging_read_data),
        .busy                  (west_busy)
    );

    // staging srams
    akepa_sram staging_row0 (
        .clk        (clk),
        .enable     (staging_enable[0]),
        .write      (staging_write[0]),
        .address    (staging_address[7:0]),
        .write_data (staging_write_data),
        .read_data  (staging_read_data[255:0])
    );

    akepa_sram staging_column0 (
        .clk        (clk),
        .enable     (staging_enable[1]),
        .write      (staging_write[1]),
        .address    (staging_address[15:8]),
        .write_data (staging_write_data),
        .read_data  (staging_read_data[511:256])
    );

    akepa_sram staging_row1 (
        .clk        (clk),
        .enable     (staging_enable[2]),
        .write      (staging_write[2]),
        .address    (staging_address[23:16]),
        .write_data (staging_write_data),
        .read_data  (staging_read_data[767:512])
    );

    akepa_sram staging_column1 (
        .clk        (clk),
        .enable     (staging_enable[3]),
        .write      (staging_write[3]),
        .address    (staging_address[31:24]),
        .write_data (staging_write_data),
        .read_data  (staging_read_data[1023:768])
    );

    // tile chain
    logic [395:0] operand_chain [9];
    logic [161:0] drain_chain [9];

    assign operand_chain[0] = west_operand_bus;
    assign drain_chain[0] = west_drain_bus;

    akepa_tile tile0 (
        .clk       (clk),
        .rst       (tile_reset[0]),
        .op_in     (operand_chain[0]),
        .dr_in     (drain_chain[0]),
        .op_out    (operand_chain[1]),
        .dr_out    (drain_chain[1]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0])
    );

    akepa_tile tile1 (
        .clk       (clk),
        .rst       (tile_reset[1]),
        .op_in     (operand_chain[1]),
        .dr_in     (drain_chain[1]),
        .op_out    (operand_chain[2]),
        .dr_out    (drain_chain[2]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4])
    );

    akepa_tile tile2 (
        .clk       (clk),
        .rst       (tile_reset[2]),
        .op_in     (operand_chain[2]),
        .dr_in     (drain_chain[2]),
        .op_out    (operand_chain[3]),
        .dr_out    (drain_chain[3]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8])
    );

    akepa_tile tile3 (
        .clk       (clk),
        .rst       (tile_reset[3]),
        .op_in     (operand_chain[3]),
        .dr_in     (drain_chain[3]),
        .op_out    (operand_chain[4]),
        .dr_out    (drain_chain[4]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12])
    );

    akepa_tile tile4 (
        .clk       (clk),
        .rst       (tile_reset[4]),
        .op_in     (operand_chain[4]),
        .dr_in     (drain_chain[4]),
        .op_out    (operand_chain[5]),
        .dr_out    (drain_chain[5]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[19:16]),
        .scan_out  (scan_out[19:16])
    );

    akepa_tile tile5 (
        .clk       (clk),
        .rst       (tile_reset[5]),
        .op_in     (operand_chain[5]),
        .dr_in     (drain_chain[5]),
        .op_out    (operand_chain[6]),
        .dr_out    (drain_chain[6]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[23:20]),
        .scan_out  (scan_out[23:20])
    );

    akepa_tile tile6 (
        .clk       (clk),
        .rst       (tile_reset[6]),
        .op_in     (operand_chain[6]),
        .dr_in     (drain_chain[6]),
        .op_out    (operand_chain[7]),
        .dr_out    (drain_chain[7]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[27:24]),
        .scan_out  (scan_out[27:24])
    );

    akepa_tile tile7 (
        .clk       (clk),
        .rst       (tile_reset[7]),
        .op_in     (operand_chain[7]),
        .dr_in     (drain_chain[7]),
        .op_out    (operand_chain[8]),
        .dr_out    (drain_chain[8]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[31:28]),
        .scan_out  (scan_out[31:28])
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[40:32] = 9'd0;

    // tile 7 east edge
    logic [161:0] drain_east;

    always_ff @(posedge clk) begin
        drain_east <= drain_chain[8];
    end

    // eastward long haul, one stage about every 200 um
    // Every stage holds the complement of the one before, because the library's flip-flops have
    // only an inverting output and a true copy would need an inverter per bit and stage. The
    // stage count is even, so the last stage holds the true value.
    logic         checkpoint_haul_valid [HAUL_STAGES];
    logic [138:0] checkpoint_haul [HAUL_STAGES];
    logic         read_haul_valid [HAUL_STAGES];
    logic [9:0]   read_haul [HAUL_STAGES];
    logic [6:0]   query_haul [HAUL_STAGES];
    logic         descriptor_haul_valid [HAUL_STAGES];
    logic [15:0]  descriptor_haul [HAUL_STAGES];
    logic         job_haul_valid [HAUL_STAGES];
    logic [15:0]  job_haul [HAUL_STAGES];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            for (int s = 0; s < HAUL_STAGES; s++) begin
                checkpoint_haul_valid[s] <= s % 2 == 0;
                read_haul_valid[s] <= s % 2 == 0;
                descriptor_haul_valid[s] <= s % 2 == 0;
                job_haul_valid[s] <= s % 2 == 0;
            end
        end else begin
            checkpoint_haul_valid[0] <= ~west_checkpoint_valid;
            read_haul_valid[0] <= ~west_read_valid;
            descriptor_haul_valid[0] <= ~west_descriptor_valid;
            job_haul_valid[0] <= ~west_job_valid;
            for (int s = 1; s < HAUL_STAGES; s++) begin
                checkpoint_haul_valid[s] <= ~checkpoint_haul_valid[s-1];
                read_haul_valid[s] <= ~read_haul_valid[s-1];
                descriptor_haul_valid[s] <= ~descriptor_haul_valid[s-1];
                job_haul_valid[s] <= ~job_haul_valid[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        checkpoint_haul[0] <= ~{west_checkpoint_slot, west_checkpoint_address, west_checkpoint_beat, west_checkpoint_data};
        read_haul[0] <= ~{west_read_buffer, west_read_address};
        query_haul[0] <= ~{west_query_buffer, west_query_block};
        descriptor_haul[0] <= ~{west_descriptor_buffer, west_descriptor_block, west_descriptor_exponent};
        job_haul[0] <= ~west_job_pairs;
        for (int s = 1; s < HAUL_STAGES; s++) begin
            checkpoint_haul[s] <= ~checkpoint_haul[s-1];
            read_haul[s] <= ~read_haul[s-1];
            query_haul[s] <= ~query_haul[s-1];
            descriptor_haul[s] <= ~descriptor_haul[s-1];
            job_haul[s] <= ~job_haul[s-1];
        end
    end

    // checkpoint segments at the east end
    logic         checkpoint_valid;
    logic         checkpoint_ready;
    logic         checkpoint_slot;
    logic [7:0]   checkpoint_address;
    logic [511:0] checkpoint_data;
    logic         checkpoint_credit;

    akepa_checkpoint_buffer checkpoint_buffer (
        .clk                (clk),
        .reset              (core_reset),
        .beat_valid         (checkpoint_haul_valid[HAUL_STAGES-1]),
        .beat_slot          (checkpoint_haul[HAUL_STAGES-1][138]),
        .beat_address       (checkpoint_haul[HAUL_STAGES-1][137:130]),
        .beat_index         (checkpoint_haul[HAUL_STAGES-1][129:128]),
        .beat_data          (checkpoint_haul[HAUL_STAGES-1][127:0]),
        .checkpoint_valid   (checkpoint_valid),
        .checkpoint_ready   (checkpoint_ready),
        .checkpoint_slot    (checkpoint_slot),
        .checkpoint_address (checkpoint_address),
        .checkpoint_data    (checkpoint_data),
        .credit             (checkpoint_credit)
    );

    // east end
    logic         preload_read_valid;
    logic         preload_read_ready;
    logic [1:0]   preload_read_buffer;
    logic [7:0]   preload_read_address;
    logic         preload_data_valid;
    logic [511:0] preload_data;
    logic [7:0]   exponent_answer;
    logic [11:0]  consumed_row_blocks;
    logic [5:0]   sram_enable;
    logic [5:0]   sram_write;
    logic [47:0]  sram_address;
    logic [1535:0] sram_write_data;
    logic [1535:0] sram_read_data;

    akepa_east_end east_end (
        .clk                   (clk),
        .reset                 (core_reset),
        .port_block            (east_port_block),
        .drain_bus             (drain_east),
        .descriptor_valid      (descriptor_haul_valid[HAUL_STAGES-1]),
        .descriptor_buffer     (descriptor_haul[HAUL_STAGES-1][15:14]),
        .descriptor_block      (descriptor_haul[HAUL_STAGES-1][13:9]),
        .descriptor_exponent   (descriptor_haul[HAUL_STAGES-1][8:0]),
        .checkpoint_valid      (checkpoint_valid),
        .checkpoint_ready      (checkpoint_ready),
        .checkpoint_slot       (checkpoint_slot),
        .checkpoint_address    (checkpoint_address),
        .checkpoint_data       (checkpoint_data),
        .preload_read_valid    (preload_read_valid),
        .preload_read_ready    (preload_read_ready),
        .preload_read_buffer   (preload_read_buffer),
        .preload_read_address  (preload_read_address),
        .preload_data_valid    (preload_data_valid),
        .preload_data          (preload_data),
        .exponent_query_buffer (query_haul[HAUL_STAGES-1][6:5]),
        .exponent_query_block  (query_haul[HAUL_STAGES-1][4:0]),
        .exponent_answer       (exponent_answer),
        .consumed_row_blocks   (consumed_row_blocks),
        .job_valid             (job_haul_valid[HAUL_STAGES-1]),
        .job_pairs             (job_haul[HAUL_STAGES-1]),
        .east_busy             (east_busy),
        .e_valid               (e_valid),
        .e_ready               (e_ready),
        .e_data                (e_data),
        .sram_enable           (sram_enable),
        .sram_write            (sram_write),
        .sram_address          (sram_address),
        .sram_write_data       (sram_write_data),
        .sram_read_data        (sram_read_data)
    );

    // preload segments leave the east end a quarter at a time
    logic         group_valid;
    logic [127:0] group_data;

    akepa_preload_return preload_return (
        .clk                  (clk),
        .reset                (core_reset),
        .request_valid        (read_haul_valid[HAUL_STAGES-1]),
        .request_buffer       (read_haul[HAUL_STAGES-1][9:8]),
        .request_address      (read_haul[HAUL_STAGES-1][7:0]),
        .preload_read_valid   (preload_read_valid),
        .preload_read_ready   (preload_read_ready),
        .preload_read_buffer  (preload_read_buffer),
        .preload_read_address (preload_read_address),
        .preload_data_valid   (preload_data_valid),
        .preload_data         (preload_data),
        .group_valid          (group_valid),
        .group_data           (group_data)
    );

    // westward long haul, complemented stage by stage like the eastward one
    logic         credit_haul [HAUL_STAGES];
    logic         preload_haul_valid [HAUL_STAGES];
    logic [127:0] preload_haul [HAUL_STAGES];
    logic [7:0]   answer_haul [HAUL_STAGES];
    logic [11:0]  consumed_haul [HAUL_STAGES];

    always_ff @(posedge clk) begin
        if (core_reset) begin
            for (int s = 0; s < HAUL_STAGES; s++) begin
                credit_haul[s] <= s % 2 == 0;
                preload_haul_valid[s] <= s % 2 == 0;
                consumed_haul[s] <= {12{s % 2 == 0}};
            end
        end else begin
            credit_haul[0] <= ~checkpoint_credit;
            preload_haul_valid[0] <= ~group_valid;
            consumed_haul[0] <= ~consumed_row_blocks;
            for (int s = 1; s < HAUL_STAGES; s++) begin
                credit_haul[s] <= ~credit_haul[s-1];
                preload_haul_valid[s] <= ~preload_haul_valid[s-1];
                consumed_haul[s] <= ~consumed_haul[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        preload_haul[0] <= ~group_data;
        answer_haul[0] <= ~exponent_answer;
        for (int s = 1; s < HAUL_STAGES; s++) begin
            preload_haul[s] <= ~preload_haul[s-1];
            answer_haul[s] <= ~answer_haul[s-1];
        end
    end

    assign west_checkpoint_credit = credit_haul[HAUL_STAGES-1];
    assign west_preload_valid = preload_haul_valid[HAUL_STAGES-1];
    assign west_preload_data = preload_haul[HAUL_STAGES-1];
    assign west_exponent_answer = answer_haul[HAUL_STAGES-1];
    assign west_consumed = consumed_haul[HAUL_STAGES-1];

    // state and gradient srams
    akepa_sram state0_even (
        .clk        (clk),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[7:0]),
        .write_data (sram_write_data[255:0]),
        .read_data  (sram_read_data[255:0])
    );

    akepa_sram state0_odd (
        .clk        (clk),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[15:8]),
        .write_data (sram_write_data[511:256]),
        .read_data  (sram_read_data[511:256])
    );

    akepa_sram state1_even (
        .clk        (clk),
        .enable     (sram_enable[2]),
        .write      (sram_write[2]),
        .address    (sram_address[23:16]),
        .write_data (sram_write_data[767:512]),
        .read_data  (sram_read_data[767:512])
    );

    akepa_sram state1_odd (
        .clk        (clk),
        .enable     (sram_enable[3]),
        .write      (sram_write[3]),
        .address    (sram_address[31:24]),
        .write_data (sram_write_data[1023:768]),
        .read_data  (sram_read_data[1023:768])
    );

    akepa_sram gradient_even (
        .clk        (clk),
        .enable     (sram_enable[4]),
        .write      (sram_write[4]),
        .address    (sram_address[39:32]),
        .write_data (sram_write_data[1279:1024]),
        .read_data  (sram_read_data[1279:1024])
    );

    akepa_sram gradient_odd (
        .clk        (clk),
        .enable     (sram_enable[5]),
        .write      (sram_write[5]),
        .address    (sram_address[47:40]),
        .write_data (sram_write_data[1535:1280]),
        .read_data  (sram_read_data[1535:1280])
    );

endmodule
