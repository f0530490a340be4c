// the clock period comes from a plusarg, so verilator cannot prove the clock delays nonzero
/* verilator lint_off ZERODLY */
module akepa_tb;

    localparam int BEAT_DEPTH = 1 << 17;
    localparam int RING_DEPTH = 1 << 14;
    localparam int PACKET_DEPTH = 1024;
    localparam int QUEUE_DEPTH = 512;
    localparam int SLOT_DEPTH = 128;
    localparam int ID_DEPTH = 1024;
    localparam int DELAY_DEPTH = 32;
    localparam int PAIR_BEATS = 4096;
    localparam int STATE_BEATS = 1024;
    localparam int CYCLES_PER_CHUNK_LIMIT = 3600;
    localparam int IDLE_LIMIT = 100000;
    localparam longint CYCLE_LIMIT = 3000000;

    localparam logic [15:0] ALLOW_ACCEPTED = 16'h0001;
    localparam logic [15:0] ALLOW_BUSY = 16'h0002;
    localparam logic [15:0] ALLOW_MALFORMED = 16'h0008;
    localparam logic [15:0] ALLOW_READ = 16'h0005;
    localparam logic [15:0] ALLOW_ANY = 16'hffff;

    localparam logic [15:0] STATUS_CROSSING = 16'h0001;
    localparam logic [15:0] STATUS_CORE_RESET = 16'h0002;
    localparam logic [15:0] STATUS_REFUSED = 16'h0004;
    localparam logic [15:0] STATUS_STICKY = 16'h0008;
    localparam logic [15:0] STATUS_QUEUED = 16'h0010;
    localparam logic [15:0] STATUS_RUNNING = 16'h0020;
    localparam logic [15:0] STATUS_MALFORMED = 16'h0040;

    // ports
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic w_valid = 1'b0;
    logic [127:0] w_data = '0;
    logic w_ready;
    logic e_valid;
    logic e_ready = 1'b0;
    logic [127:0] e_data;
    logic ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic ring_out_valid;
    logic [15:0] ring_out_data;
    logic [40:0] scan_out;

    akepa dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .w_valid        (w_valid),
        .w_ready        (w_ready),
        .w_data         (w_data),
        .e_valid        (e_valid),
        .e_ready        (e_ready),
        .e_data         (e_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (41'd0),
        .scan_out       (scan_out)
    );

    // run settings
    string test_name = "workload";
    string case_name = "small";
    string case_dir = "tests/cases";
    int seed = 1;
    real period_ns = 0.8928;
    real ring_phase_ns = 0.0;
    logic clocks_running = 1'b0;
    logic verbose = 1'b0;

    // case contents
    logic [127:0] west_beats [BEAT_DEPTH];
    logic [127:0] east_beats [BEAT_DEPTH];
    logic [16:0] ring_words [RING_DEPTH];
    logic [31:0] release_counts [PACKET_DEPTH];
    logic [31:0] case_counts [4];
    int west_count = 0;
    int east_count = 0;
    int packet_count = 0;
    int packet_first [PACKET_DEPTH];
    int packet_words [PACKET_DEPTH];
    logic [15:0] table_image [68];

    // stream controls
    int west_total = 0;
    int east_total = 0;
    int west_mode = 0;
    int east_mode = 0;
    logic west_enable = 1'b0;
    logic west_probe = 1'b0;
    logic west_forced_open = 1'b0;
    logic random_inputs = 1'b0;
    int job_epoch = 0;
    int ring_delay = 0;
    logic busy_copies = 1'b0;

    // stream state
    int west_index = 0;
    int east_index = 0;
    int stream_epoch = 0;
    longint last_east_cycle = 0;
    longint first_west_cycle = -1;
    longint stream_progress_cycle = 0;
    longint last_reset_cycle = -1;

    // west beats moved and beats covered by the starts sent, both since the last core reset
    longint west_moved = 0;
    longint west_granted = 0;
    int written_pairs = 0;

    // cycle and reset edge counts
    longint clk_cycle = 0;
    longint ring_cycle = 0;
    int core_low_edges = 0;
    int core_high_edges = 0;
    int ring_low_edges = 0;
    int ring_high_edges = 0;

    // ring transmit queue
    logic queue_valid [QUEUE_DEPTH];
    logic [15:0] queue_data [QUEUE_DEPTH];
    int queue_packet [QUEUE_DEPTH];
    int queue_word [QUEUE_DEPTH];
    logic queue_last [QUEUE_DEPTH];
    logic queue_write [QUEUE_DEPTH];
    logic queue_start [QUEUE_DEPTH];
    logic [15:0] queue_allowed [QUEUE_DEPTH];
    logic queue_pass [QUEUE_DEPTH];
    logic [15:0] queue_expect [QUEUE_DEPTH];
    logic queue_loose [QUEUE_DEPTH];
    int queue_pairs [QUEUE_DEPTH];
    int queue_tail = 0;
    int next_packet = 0;
    logic [15:0] packet_buffer [18];

    // ring receive state
    int queue_head = 0;
    logic slot_busy [SLOT_DEPTH];
    logic [15:0] slot_word [SLOT_DEPTH];
    int slot_packet [SLOT_DEPTH];
    int slot_index [SLOT_DEPTH];
    logic slot_last [SLOT_DEPTH];
    logic slot_lossy [SLOT_DEPTH];
    logic slot_write [SLOT_DEPTH];
    logic [15:0] slot_allowed [SLOT_DEPTH];
    logic slot_pass [SLOT_DEPTH];
    logic slot_loose [SLOT_DEPTH];
    logic delay_valid [DELAY_DEPTH];
    logic [15:0] delay_data [DELAY_DEPTH];
    int response_done [ID_DEPTH];
    int response_lost [ID_DEPTH];
    logic response_whole [ID_DEPTH];
    logic [3:0] response_status [ID_DEPTH];
    logic [15:0] response_value [ID_DEPTH];
    longint header_cycle [ID_DEPTH];
    int header_packet [ID_DEPTH];
    longint first_write_cycle = -1;
    longint last_start_cycle = -1;
    longint ring_progress_cycle = 0;

    // random streams
    logic [63:0] west_random = 64'h0;
    logic [63:0] east_random = 64'h0;
    logic [63:0] ring_random = 64'h0;
    logic [63:0] test_random = 64'h0;

    function automatic logic [63:0] advance(input logic [63:0] state);
        logic [63:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 7);
        value = value ^ (value << 17);
        return value;
    endfunction

    function automatic int pick(input logic [63:0] state, input int range);
        logic [63:0] mixed;
        mixed = state * 64'h2545_f491_4f6c_dd1d;
        return int'(mixed[63:32] % 32'(range));
    endfunction

    // a failure found inside a task returns to its caller before $finish takes effect, so this
    // flag keeps the main sequence from printing a pass in the same time step
    logic failed = 1'b0;

    function automatic void bench_fail(input string reason);
        if (!failed) begin
            $display("BENCH FAIL %s", reason);
        end
        failed = 1'b1;
        $finish;
    endfunction

    function automatic void bench_mismatch(input string reason);
        $display("BENCH FAIL %s", reason);
        failed = 1'b1;
        $error("%s", reason);
        $finish;
    endfunction

    // clocks
    initial begin
        wait (clocks_running);
        forever begin
            #(period_ns * 0.5 * 1ns);
            clk = ~clk;
        end
    end

    initial begin
        wait (clocks_running);
        #(ring_phase_ns * 1ns);
        forever begin
            #10ns;
            ring_clk = ~ring_clk;
        end
    end

    // reset edge counts
    always @(posedge clk) begin
        clk_cycle = clk_cycle + 1;
        if (!rst_n) begin
            core_low_edges = core_low_edges + 1;
            core_high_edges = 0;
        end else begin
            core_low_edges = 0;
            if (core_high_edges < 1000) begin
                core_high_edges = core_high_edges + 1;
            end
        end
    end

    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (!ring_rst_n) begin
            ring_low_edges = ring_low_edges + 1;
            ring_high_edges = 0;
        end else begin
            ring_low_edges = 0;
            if (ring_high_edges < 1000) begin
                ring_high_edges = ring_high_edges + 1;
            end
        end
    end

    // ports closed in reset
    function automatic logic core_ports_closed();
        return (!rst_n && core_low_edges >= 2) || (rst_n && core_high_edges <= 6);
    endfunction

    function automatic logic ring_port_closed();
        return (!ring_rst_n && ring_low_edges >= 2) || (ring_rst_n && ring_high_edges <= 3);
    endfunction

    // watchdog
    always @(posedge clk) begin
        if (clocks_running && !random_inputs) begin
            if (clk_cycle > CYCLE_LIMIT) begin
                bench_fail($sformatf("watchdog: %0d clk cycles passed, %0d of %0d west beats, %0d of %0d east beats",
                                     clk_cycle, west_index, west_total, east_index, east_total));
            end
            if (clk_cycle - stream_progress_cycle > longint'(IDLE_LIMIT)
                && clk_cycle - ring_progress_cycle > longint'(IDLE_LIMIT)) begin
                bench_fail($sformatf("watchdog: no progress for %0d clk cycles, %0d of %0d west beats, %0d of %0d east beats",
                                     IDLE_LIMIT, west_index, west_total, east_index, east_total));
            end
        end
    end

    // west source and east sink
    logic west_stall_done = 1'b0;
    int west_stall = 0;
    int west_sparse_item = -1;
    int west_sparse_period = 2;
    int west_sparse_phase = 0;
    int east_stall = 0;
    int east_stall_index = -1;
    logic east_held = 1'b0;
    logic [127:0] east_held_data = '0;

    function automatic logic west_item_start(input int index);
        int offset;
        offset = index % PAIR_BEATS;
        return offset == 0 || offset == 512 || offset == 1024 || offset == 2048 || offset == 2560
            || offset == 3072 || offset == 3584;
    endfunction

    function automatic logic west_item_middle(input int index);
        int offset;
        offset = index % PAIR_BEATS;
        return offset == 257 || offset == 769 || offset == 1537 || offset == 2305 || offset == 2817
            || offset == 3329 || offset == 3841;
    endfunction

    always @(negedge clk) begin
        if (random_inputs) begin
            west_random = advance(west_random);
            w_valid = west_random[5];
            w_data = {west_random, advance(west_random)};
            east_random = advance(east_random);
            e_ready = east_random[9];
        end else begin

            // reset window
            if (core_ports_closed()) begin
                if (w_ready) begin
                    bench_fail($sformatf("w_ready high while the core is in reset (clk cycle %0d)", clk_cycle));
                end
                if (e_valid) begin
                    bench_fail($sformatf("e_valid high while the core is in reset (clk cycle %0d)", clk_cycle));
                end
                west_index = 0;
                east_index = 0;
                west_stall = 0;
                east_stall = 0;
                last_reset_cycle = clk_cycle;
                west_moved = 0;
                west_granted = 0;
            end
            // while rst_n is low the inputs hold and nothing is counted, because the reset
            // discards the current job anyway
            if (!rst_n) begin
                east_held = 1'b0;
            end else if (stream_epoch != job_epoch) begin
                stream_epoch = job_epoch;
                west_index = 0;
                east_index = 0;
                west_stall = 0;
                east_stall = 0;
                east_stall_index = -1;
                west_stall_done = 1'b0;
                west_sparse_item = -1;
            end

            if (rst_n) begin
                stream_step();
            end
        end
    end

    task automatic stream_step();
        logic beat_valid;
        logic [127:0] expected;
        int offset;
        int mode;

        // west source
        // mode 3 stalls through the first head, goes sparse in the second and is always valid after it
        west_random = advance(west_random);
        beat_valid = 1'b0;
        mode = west_mode;
        if (west_mode == 3) begin
            mode = west_index < west_count ? 1 : west_index < 2 * west_count ? 2 : 0;
        end
        if (west_probe) begin
            beat_valid = 1'b1;
        end else if (west_enable && west_index < west_total) begin
            if (mode == 0) begin
                beat_valid = 1'b1;
            end else if (mode == 2) begin
                if (west_item_start(west_index) && west_sparse_item != west_index) begin
                    west_sparse_period = 2 * (1 + pick(west_random, 3));
                    west_sparse_phase = pick(advance(west_random), west_sparse_period);
                    west_sparse_item = west_index;
                    $display("west beat %0d on: valid in one cycle of %0d, phase %0d", west_index, west_sparse_period,
                             west_sparse_phase);
                end
                beat_valid = clk_cycle % longint'(west_sparse_period) == longint'(west_sparse_phase);
            end else begin
                if (west_stall == 0 && !west_stall_done && west_item_start(west_index)) begin
                    west_stall = 1 + pick(west_random, 400);
                    west_stall_done = 1'b1;
                end else if (west_stall == 0 && !west_stall_done && west_item_middle(west_index)) begin
                    west_stall = 20 + pick(west_random, 300);
                    west_stall_done = 1'b1;
                end else if (west_stall == 0 && pick(west_random, 1500) == 0) begin
                    west_stall = 200 + pick(advance(west_random), 500);
                end else if (west_stall == 0 && pick(west_random, 5) == 0) begin
                    west_stall = 1 + pick(advance(west_random), 4);
                end
                if (west_stall > 0) begin
                    west_stall = west_stall - 1;
                end else begin
                    beat_valid = 1'b1;
                end
            end
        end
        w_valid = beat_valid;
        if (beat_valid && west_count > 0) begin
            w_data = west_beats[west_index % west_count];
        end else begin
            w_data = {west_random, advance(west_random)};
        end
        if (beat_valid && w_ready) begin
            if (west_probe) begin
                bench_fail($sformatf("west beat accepted with no job started (clk cycle %0d)", clk_cycle));
            end
            if (last_start_cycle <= last_reset_cycle && !west_forced_open) begin
                bench_fail($sformatf("west beat %0d accepted before any start was sent", west_index));
            end

            // A core reset clears the credit, so the beats of a start carried out across one are
            // not counted.
            if (!west_forced_open) begin
                west_moved = west_moved + 1;
                if (west_moved > west_granted) begin
                    bench_fail($sformatf("west beat %0d accepted beyond the %0d beats of the starts sent (clk cycle %0d)",
                                         west_index, west_granted, clk_cycle));
                end
            end
            if (first_west_cycle < 0) begin
                first_west_cycle = clk_cycle;
            end
            west_index = west_index + 1;
            west_stall_done = 1'b0;
            stream_progress_cycle = clk_cycle;
        end

        // east sink
        east_random = advance(east_random);
        if (east_mode == 0) begin
            e_ready = 1'b1;
        end else begin
            offset = east_index % STATE_BEATS;
            if (east_stall == 0 && east_stall_index != east_index && offset == 0) begin
                east_stall = 1 + pick(east_random, 500);
                east_stall_index = east_index;
            end else if (east_stall == 0 && east_stall_index != east_index && (offset == 333 || offset == 700)) begin
                east_stall = 10 + pick(east_random, 200);
                east_stall_index = east_index;
            end else if (east_stall == 0 && pick(east_random, 1500) == 0) begin
                east_stall = 200 + pick(advance(east_random), 600);
            end else if (east_stall == 0 && pick(east_random, 4) == 0) begin
                east_stall = 1 + pick(advance(east_random), 3);
            end
            if (east_stall > 0) begin
                east_stall = east_stall - 1;
                e_ready = 1'b0;
            end else begin
                e_ready = 1'b1;
            end
        end

        // east beats that wait must hold
        if (east_held && rst_n && core_high_edges > 3) begin
            if (!e_valid) begin
                bench_fail($sformatf("e_valid fell before east beat %0d moved", east_index));
            end else if (e_data !== east_held_data) begin
                bench_fail($sformatf("e_data changed before east beat %0d moved", east_index));
            end
        end
        east_held = e_valid && !e_ready;
        east_held_data = e_data;

        if (e_valid && e_ready) begin
            if (east_index >= east_total) begin
                bench_mismatch($sformatf("extra east beat %0d (%0d expected) data %h", east_index, east_total, e_data));
            end
            expected = east_beats[east_index % east_count];
            if (e_data !== expected) begin
                offset = east_index % STATE_BEATS;
                bench_mismatch($sformatf("east beat %0d (state %0d, row %0d, columns %0d to %0d) expected %h got %h",
                                         east_index, east_index / STATE_BEATS, offset / 16, 4 * (offset % 16),
                                         4 * (offset % 16) + 3, expected, e_data));
            end
            east_index = east_index + 1;
            last_east_cycle = clk_cycle;
            stream_progress_cycle = clk_cycle;
        end
    endtask

    // ring controller
    always @(negedge ring_clk) begin
        logic sample_valid;
        logic [15:0] sample_data;
        logic [15:0] expected;
        int slot;
        int id;
        int word;

        if (random_inputs) begin
            ring_random = advance(ring_random);
            ring_in_valid = ring_random[3];
            ring_in_data = ring_random[31:16];
        end else begin

            // ring reset window and flush
            if (ring_port_closed() && ring_out_valid) begin
                bench_fail($sformatf("ring_out_valid high while the ring node is in reset (ring cycle %0d)",
                                     ring_cycle));
            end
            if (!ring_rst_n) begin
                for (int i = 0; i < SLOT_DEPTH; i++) begin
                    slot_lossy[i] = 1'b1;
                end
                while (queue_head != queue_tail) begin
                    id = queue_packet[queue_head % QUEUE_DEPTH];
                    if (queue_valid[queue_head % QUEUE_DEPTH]) begin
                        response_lost[id % ID_DEPTH] = id;
                    end
                    queue_head = queue_head + 1;
                end
                for (int i = 0; i < SLOT_DEPTH; i++) begin
                    if (slot_busy[i]) begin
                        response_lost[slot_packet[i] % ID_DEPTH] = slot_packet[i];
                    end
                end
            end

            if (verbose && (ring_in_valid || ring_out_valid)) begin
                $display("ring cycle %0d: in %b %h, out %b %h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid,
                         ring_out_data);
            end

            // receive
            if (ring_delay == 0) begin
                sample_valid = ring_out_valid;
                sample_data = ring_out_data;
            end else begin
                sample_valid = delay_valid[ring_delay - 1];
                sample_data = delay_data[ring_delay - 1];
            end
            for (int i = DELAY_DEPTH - 1; i > 0; i--) begin
                delay_valid[i] = delay_valid[i - 1];
                delay_data[i] = delay_data[i - 1];
            end
            delay_valid[0] = ring_out_valid;
            delay_data[0] = ring_out_data;

            slot = int'(ring_cycle % longint'(SLOT_DEPTH));
            if (!ring_rst_n) begin
                if (slot_busy[slot]) begin
                    response_lost[slot_packet[slot] % ID_DEPTH] = slot_packet[slot];
                    slot_busy[slot] = 1'b0;
                end
            end else if (slot_busy[slot]) begin
                id = slot_packet[slot];
                word = slot_index[slot];
                if (sample_valid && !slot_loose[slot]) begin
                    if (slot_pass[slot]) begin
                        if (sample_data !== slot_word[slot]) begin
                            bench_mismatch($sformatf("ring packet %0d for another node: word %0d is %h, expected %h", id,
                                                     word, sample_data, slot_word[slot]));
                        end
                    end else if (word == 0) begin
                        expected = {6'd0, 1'b1, slot_word[slot][8:0]};
                        if (sample_data !== expected) begin
                            bench_mismatch($sformatf("ring packet %0d response header %h, expected %h", id, sample_data,
                                                     expected));
                        end
                    end else if (word == 1) begin
                        if (sample_data[4:0] !== slot_word[slot][4:0]) begin
                            bench_mismatch($sformatf("ring packet %0d response length word %h, request %h", id, sample_data,
                                                     slot_word[slot]));
                        end
                        response_status[id % ID_DEPTH] = sample_data[15:12];
                        if (!slot_allowed[slot][sample_data[15:12]]) begin
                            bench_mismatch($sformatf("ring packet %0d response status %0d, allowed set %h", id,
                                                     sample_data[15:12], slot_allowed[slot]));
                        end
                    end else if (slot_write[slot]) begin
                        if (sample_data !== slot_word[slot]) begin
                            bench_mismatch($sformatf("ring packet %0d response word %0d is %h, written %h", id, word,
                                                     sample_data, slot_word[slot]));
                        end
                    end else begin
                        response_value[id % ID_DEPTH] = sample_data;
                    end
                end else if (slot_lossy[slot]) begin
                    response_whole[id % ID_DEPTH] = 1'b0;
                end else if (!slot_loose[slot]) begin
                    bench_mismatch($sformatf("ring packet %0d response word %0d missing", id, word));
                end
                if (slot_last[slot]) begin
                    response_done[id % ID_DEPTH] = id;
                    ring_progress_cycle = clk_cycle;
                end
                slot_busy[slot] = 1'b0;
            end else if (sample_valid) begin
                bench_mismatch($sformatf("unexpected ring word %h in ring cycle %0d", sample_data, ring_cycle));
            end

            // transmit
            ring_random = advance(ring_random);
            ring_in_valid = 1'b0;
            ring_in_data = ring_random[31:16];
            if (ring_rst_n && queue_head != queue_tail) begin
                word = queue_head % QUEUE_DEPTH;
                queue_head = queue_head + 1;
                if (queue_valid[word]) begin
                    id = queue_packet[word];
                    ring_in_valid = 1'b1;
                    ring_in_data = queue_data[word];
                    slot = int'((ring_cycle + 1 + longint'(ring_delay)) % longint'(SLOT_DEPTH));
                    if (slot_busy[slot]) begin
                        bench_fail("ring slot table overrun");
                    end
                    slot_busy[slot] = 1'b1;
                    slot_word[slot] = queue_pass[word] ? queue_expect[word] : queue_data[word];
                    slot_pass[slot] = queue_pass[word];
                    slot_loose[slot] = queue_loose[word];
                    slot_packet[slot] = id;
                    slot_index[slot] = queue_word[word];
                    slot_last[slot] = queue_last[word];
                    slot_lossy[slot] = 1'b0;
                    slot_write[slot] = queue_write[word];
                    slot_allowed[slot] = queue_allowed[word];
                    if (queue_word[word] == 0) begin
                        response_whole[id % ID_DEPTH] = 1'b1;
                        response_status[id % ID_DEPTH] = 4'hf;
                        response_value[id % ID_DEPTH] = 16'hffff;
                        header_cycle[id % ID_DEPTH] = ring_cycle;
                        header_packet[id % ID_DEPTH] = id;
                        if (queue_write[word] && first_write_cycle < 0) begin
                            first_write_cycle = clk_cycle;
                        end
                        if (queue_start[word]) begin
                            last_start_cycle = clk_cycle;
                            west_granted = west_granted + longint'(PAIR_BEATS) * longint'(queue_pairs[word]);
                        end
                    end
                end
            end
        end
    end

    // ring packets
    function automatic void queue_push(input logic valid, input logic [15:0] data, input int id, input int word,
                                       input logic last, input logic write, input logic start,
                                       input logic [15:0] allowed, input logic pass, input logic [15:0] expect_word);
        int entry;
        if (queue_tail - queue_head >= QUEUE_DEPTH) begin
            bench_fail("ring transmit queue overrun");
        end
        entry = queue_tail % QUEUE_DEPTH;
        queue_valid[entry] = valid;
        queue_data[entry] = data;
        queue_packet[entry] = id;
        queue_word[entry] = word;
        queue_last[entry] = last;
        queue_write[entry] = write;
        queue_start[entry] = start;
        queue_allowed[entry] = allowed;
        queue_pass[entry] = pass;
        queue_expect[entry] = expect_word;
        queue_loose[entry] = 1'b0;
        queue_pairs[entry] = 0;
        queue_tail = queue_tail + 1;
    endfunction

    // sends packet_buffer, or only its first cut words if cut is nonzero
    function automatic int send_packet(input int words, input int cut, input logic [15:0] allowed, input int gap);
        int id;
        int sent;
        int address;
        int count;
        logic write;
        logic start;
        id = next_packet;
        next_packet = next_packet + 1;
        sent = cut > 0 ? cut : words;
        write = packet_buffer[0][8];
        address = int'(packet_buffer[0][7:0]);
        count = int'(packet_buffer[1][4:0]);
        start = write && address <= 'h41 && address + count > 'h41 && 'h41 - address + 2 < sent
            && packet_buffer['h41 - address + 2][0];

        // A refused write still sets the pair count here, so a later start may be credited with
        // more beats than the core takes. This only loosens the bound.
        if (write && address <= 'h40 && address + count > 'h40 && 'h40 - address + 2 < sent) begin
            written_pairs = int'(packet_buffer['h40 - address + 2]);
        end

        // words past the count may come back in any form or not at all
        for (int i = 0; i < sent; i++) begin
            queue_push(1'b1, packet_buffer[i], id, i, i == sent - 1, write, start, allowed, 1'b0, 16'h0);
            queue_loose[(queue_tail - 1) % QUEUE_DEPTH] = i >= count + 2;
            if (i == 0 && start) begin
                queue_pairs[(queue_tail - 1) % QUEUE_DEPTH] = written_pairs;
            end
        end
        for (int i = 0; i < gap; i++) begin
            queue_push(1'b0, 16'h0, id, 0, 1'b0, 1'b0, 1'b0, 16'h0, 1'b0, 16'h0);
        end
        return id;
    endfunction

    // a packet for another node, which must come back unchanged apart from a request's hop count
    function automatic int send_passing(input int words, input int gap);
        int id;
        logic [15:0] header;
        id = next_packet;
        next_packet = next_packet + 1;
        header = packet_buffer[0];
        if (!header[9]) begin
            header[15:10] = header[15:10] - 6'd1;
        end
        for (int i = 0; i < words; i++) begin
            queue_push(1'b1, packet_buffer[i], id, i, i == words - 1, 1'b0, 1'b0, ALLOW_ANY, 1'b1,
                       i == 0 ? header : packet_buffer[i]);
        end
        for (int i = 0; i < gap; i++) begin
            queue_push(1'b0, 16'h0, id, 0, 1'b0, 1'b0, 1'b0, 16'h0, 1'b0, 16'h0);
        end
        return id;
    endfunction

    // reads leave packet_buffer alone, so a write can be prepared before its status poll
    function automatic int send_read(input int gap);
        int id;
        id = next_packet;
        next_packet = next_packet + 1;
        queue_push(1'b1, 16'h0080, id, 0, 1'b0, 1'b0, 1'b0, ALLOW_READ, 1'b0, 16'h0);
        queue_push(1'b1, 16'h0001, id, 1, 1'b0, 1'b0, 1'b0, ALLOW_READ, 1'b0, 16'h0);
        queue_push(1'b1, 16'h0000, id, 2, 1'b1, 1'b0, 1'b0, ALLOW_READ, 1'b0, 16'h0);
        for (int i = 0; i < gap; i++) begin
            queue_push(1'b0, 16'h0, id, 0, 1'b0, 1'b0, 1'b0, 16'h0, 1'b0, 16'h0);
        end
        return id;
    endfunction

    function automatic logic packet_done(input int id);
        return response_done[id % ID_DEPTH] == id;
    endfunction

    function automatic logic header_sent(input int id);
        return header_packet[id % ID_DEPTH] == id;
    endfunction

    function automatic logic packet_lost(input int id);
        return response_lost[id % ID_DEPTH] == id;
    endfunction

    task automatic wait_packet(input int id);
        int guard;
        guard = 0;
        while (!packet_done(id) && !packet_lost(id)) begin
            @(negedge ring_clk);
            guard = guard + 1;
            if (guard > 4000) begin
                bench_fail($sformatf("ring packet %0d never came back", id));
            end
        end
    endtask

    // status reads go out back to back, so the first one answered after the crossing ends
    // returns as early as the ring delay allows
    task automatic wait_clear(input logic [15:0] mask, output logic [15:0] status);
        int pending [$];
        int id;
        int guard;
        logic found;
        found = 1'b0;
        guard = 0;
        status = 16'h0;
        while (!found) begin
            if (queue_head == queue_tail && pending.size() < 12) begin
                pending.push_back(send_read(1));
            end
            @(negedge ring_clk);
            while (!found && pending.size() > 0 && (packet_done(pending[0]) || packet_lost(pending[0]))) begin
                id = pending.pop_front();
                if (packet_done(id) && response_whole[id % ID_DEPTH] && response_status[id % ID_DEPTH] == 4'd0
                    && (response_value[id % ID_DEPTH] & mask) == 16'h0) begin
                    found = 1'b1;
                    status = response_value[id % ID_DEPTH];
                end
            end
            guard = guard + 1;
            if (guard > 3000) begin
                bench_fail($sformatf("status register kept bits %h set for 3000 ring cycles", mask));
            end
        end
    endtask

    task automatic read_status(output logic [15:0] status);
        int id;
        id = send_read(1);
        wait_packet(id);
        if (!packet_done(id) || response_status[id % ID_DEPTH] != 4'd0) begin
            bench_fail($sformatf("status read %0d not answered", id));
        end
        status = response_value[id % ID_DEPTH];
    endtask

    task automatic write_word(input logic [7:0] address, input logic [15:0] data, input logic [15:0] allowed,
                              input logic poll, output int id);
        logic [15:0] status;
        if (poll) begin
            wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        end
        packet_buffer[0] = {8'h01, address};
        packet_buffer[1] = 16'h0001;
        packet_buffer[2] = data;
        id = send_packet(3, 0, allowed, 2);
    endtask

    // status refreshed by a no-operation write
    task automatic refreshed_status(output logic [15:0] status);
        int id;
        write_word(8'h43, 16'h0000, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
    endtask

    function automatic void expect_status(input logic [15:0] status, input logic [15:0] mask,
                                          input logic [15:0] value, input string what);
        if ((status & mask) !== value) begin
            bench_fail($sformatf("%s: status register %h, bits %h should read %h", what, status, mask, value));
        end
    endfunction

    // case files
    function automatic void require_file(input string path);
        int descriptor;
        descriptor = $fopen(path, "r");
        if (descriptor == 0) begin
            bench_fail($sformatf("case file %s is missing", path));
        end
        $fclose(descriptor);
    endfunction

    task automatic load_case(input string name);
        string base;
        int word;
        int first;
        int address;
        base = {case_dir, "/", name, "/"};
        require_file({base, "count.hex"});
        require_file({base, "west.hex"});
        require_file({base, "east.hex"});
        require_file({base, "ring.hex"});
        require_file({base, "release.hex"});
        for (int i = 0; i < 4; i++) begin
            case_counts[i] = 32'hffff_ffff;
        end
        for (int i = 0; i < BEAT_DEPTH; i++) begin
            west_beats[i] = {4{32'hdead_0bad}};
            east_beats[i] = {4{32'hdead_0bad}};
        end
        for (int i = 0; i < RING_DEPTH; i++) begin
            ring_words[i] = 17'h0_ffff;
        end
        for (int i = 0; i < PACKET_DEPTH; i++) begin
            release_counts[i] = 32'hffff_ffff;
        end
        $readmemh({base, "count.hex"}, case_counts);
        $readmemh({base, "west.hex"}, west_beats);
        $readmemh({base, "east.hex"}, east_beats);
        $readmemh({base, "ring.hex"}, ring_words);
        $readmemh({base, "release.hex"}, release_counts);
        if (case_counts[0] == 32'hffff_ffff || case_counts[1] == 32'hffff_ffff || case_counts[2] == 32'hffff_ffff) begin
            bench_fail($sformatf("%scount.hex holds fewer than three numbers", base));
        end
        west_count = int'(case_counts[0]);
        east_count = int'(case_counts[1]);
        packet_count = int'(case_counts[2]);
        if (west_count <= 0 || west_count >= BEAT_DEPTH || east_count <= 0 || east_count >= BEAT_DEPTH
            || packet_count <= 0 || packet_count >= PACKET_DEPTH) begin
            bench_fail($sformatf("case %s counts %0d %0d %0d out of range", name, west_count, east_count,
                                 packet_count));
        end
        if (west_beats[west_count - 1] === {4{32'hdead_0bad}} || west_beats[west_count] !== {4{32'hdead_0bad}}) begin
            bench_fail($sformatf("west.hex of case %s does not hold %0d beats", name, west_count));
        end
        if (east_beats[east_count - 1] === {4{32'hdead_0bad}} || east_beats[east_count] !== {4{32'hdead_0bad}}) begin
            bench_fail($sformatf("east.hex of case %s does not hold %0d beats", name, east_count));
        end
        if (release_counts[packet_count - 1] == 32'hffff_ffff) begin
            bench_fail($sformatf("release.hex of case %s holds fewer than %0d numbers", name, packet_count));
        end

        // split the ring words into packets and keep an image of the pending set
        for (int i = 0; i < 68; i++) begin
            table_image[i] = 16'h0;
        end
        word = 0;
        for (int p = 0; p < packet_count; p++) begin
            first = word;
            while (word < RING_DEPTH && ring_words[word][16]) begin
                word = word + 1;
            end
            if (word >= RING_DEPTH || ring_words[word] != 17'h0) begin
                bench_fail($sformatf("ring.hex of case %s ends inside packet %0d", name, p));
            end
            packet_first[p] = first;
            packet_words[p] = word - first;
            if (packet_words[p] < 2 || packet_words[p] > 18 || ring_words[first][15:9] != 7'd0
                || packet_words[p] != int'(ring_words[first + 1][4:0]) + 2) begin
                bench_fail($sformatf("ring.hex of case %s: packet %0d is not a request to this node", name, p));
            end
            if (ring_words[first][8]) begin
                address = int'(ring_words[first][7:0]);
                for (int i = 2; i < packet_words[p]; i++) begin
                    if (address + i - 2 < 68) begin
                        table_image[address + i - 2] = ring_words[first + i][15:0];
                    end
                end
            end
            word = word + 1;
        end
        if (west_count % PAIR_BEATS != 0) begin
            bench_fail($sformatf("case %s: %0d west beats is not a whole number of pairs", name, west_count));
        end
    endtask

    // the case's packets in their release order, with the start removed on request
    task automatic send_case_packets(input logic without_start);
        logic [15:0] status;
        int id;
        int first;
        int words;
        int address;
        id = -1;
        for (int p = 0; p < packet_count; p++) begin
            while (west_index < int'(release_counts[p])) begin
                @(negedge clk);
            end
            first = packet_first[p];
            words = packet_words[p];
            address = int'(ring_words[first][7:0]);
            for (int i = 0; i < words; i++) begin
                packet_buffer[i] = ring_words[first + i][15:0];
            end
            if (without_start && ring_words[first][8] && address <= 'h41 && address + words - 2 > 'h41) begin
                words = 'h41 - address + 2;
                packet_buffer[1] = 16'(words - 2);
            end
            if (words > 2) begin
                if (ring_words[first][8]) begin
                    wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
                end
                if (busy_copies && ring_words[first][8]) begin
                    id = send_packet(words, 0, ALLOW_ACCEPTED, 1);
                    for (int i = 2; i < words; i++) begin
                        packet_buffer[i] = packet_buffer[i] ^ 16'h0040;
                    end
                    id = send_packet(words, 0, ALLOW_BUSY, 2);
                end else begin
                    id = send_packet(words, 0, ring_words[first][8] ? ALLOW_ACCEPTED : ALLOW_READ, 2);
                end
            end
        end
        if (id >= 0) begin
            wait_packet(id);
        end
    endtask

    // streams
    task automatic start_streams(input int repeats, input logic enable);
        west_total = west_count * repeats;
        east_total = east_count * repeats;
        west_enable = enable;
        west_probe = 1'b0;
        job_epoch = job_epoch + 1;
        @(negedge clk);
        @(negedge clk);
    endtask

    task automatic wait_streams();
        while (east_index < east_total) begin
            @(negedge clk);
        end
        if (west_index != west_total) begin
            bench_fail($sformatf("east stream complete with %0d of %0d west beats accepted", west_index, west_total));
        end
        repeat (64) @(negedge clk);
    endtask

    task automatic final_check(input string what);
        logic [15:0] status;
        refreshed_status(status);
        expect_status(status, STATUS_REFUSED | STATUS_STICKY | STATUS_QUEUED | STATUS_RUNNING | STATUS_MALFORMED,
                      16'h0, what);
    endtask

    // probes w_valid with the first beat and fails on any acceptance
    task automatic probe_west(input int cycles);
        west_enable = 1'b0;
        west_total = 0;
        east_total = 0;
        west_probe = 1'b1;
        repeat (cycles) @(negedge clk);
        west_probe = 1'b0;
        @(negedge clk);
    endtask

    // resets change a fraction of a cycle after a falling edge and never on a rising edge, so
    // the bench counts the same edges as the synchronizers
    task automatic pulse_core_reset(input int cycles, input logic before_edge);
        real fraction;
        test_random = advance(test_random);
        fraction = before_edge ? 0.5 - 0.006 / period_ns : 0.02 + 0.01 * real'(pick(test_random, 45));
        @(negedge clk);
        #(fraction * period_ns * 1ns);
        if (before_edge && !w_valid) begin
            bench_fail("w_valid low at the reset placed before a clk edge");
        end
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        #(fraction * period_ns * 1ns);
        rst_n = 1'b1;
    endtask

    // rst_n falls between lead and lead + 1 clk cycles ahead of edge_time
    task automatic pulse_core_reset_ahead(input realtime edge_time, input int lead, input int cycles);
        real fraction;
        realtime target;
        test_random = advance(test_random);
        fraction = 0.02 + 0.01 * real'(pick(test_random, 45));
        target = edge_time - real'(lead) * period_ns * 1ns;
        @(negedge clk);
        if ($realtime + fraction * period_ns * 1ns > target) begin
            bench_fail($sformatf("rst_n cannot fall %0d clk cycles ahead of the ring edge", lead));
        end
        while ($realtime + (1.0 + fraction) * period_ns * 1ns <= target) begin
            @(negedge clk);
        end
        #(fraction * period_ns * 1ns);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        #(fraction * period_ns * 1ns);
        rst_n = 1'b1;
    endtask

    task automatic pulse_ring_reset(input int cycles);
        real delay;
        test_random = advance(test_random);
        delay = 0.55 + 0.1 * real'(pick(test_random, 90));
        @(negedge ring_clk);
        #(delay * 1ns);
        ring_rst_n = 1'b0;
        repeat (cycles) @(negedge ring_clk);
        #(delay * 1ns);
        ring_rst_n = 1'b1;
    endtask

    // after this the next queued word goes out in the first allowed ring cycle
    task automatic wait_ring_open();
        repeat (3) @(posedge ring_clk);
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (5) @(negedge ring_clk);
        @(negedge clk);
        #(0.3 * period_ns * 1ns);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_ring_open();
    endtask

    // runs
    task automatic run_standard();
        int cycles;
        int chunks;
        int per_chunk;
        start_streams(1, 1'b1);
        send_case_packets(1'b0);
        wait_streams();
        if (test_name == "workload") begin
            chunks = west_count / (PAIR_BEATS / 2);
            cycles = int'(last_east_cycle - first_write_cycle);
            per_chunk = (cycles + chunks - 1) / chunks;
            $display("first ring write at clk cycle %0d, first west beat at %0d, last east beat at %0d",
                     first_write_cycle, first_west_cycle, last_east_cycle);
            $display("FIGURE cycles_per_chunk %0d", per_chunk);
            if (per_chunk > CYCLES_PER_CHUNK_LIMIT) begin
                bench_fail($sformatf("%0d cycles per chunk over %0d chunks is above %0d", per_chunk, chunks,
                                     CYCLES_PER_CHUNK_LIMIT));
            end
        end
        final_check("after the last east beat");
    endtask

    // the case four times, the second start sent once the first has been taken and each later
    // one only after the head before has left the west port
    task automatic run_west_stall();
        logic [15:0] status;
        int id;
        int delay;
        start_streams(4, 1'b1);
        send_case_packets(1'b0);
        refreshed_status(status);
        while ((status & STATUS_QUEUED) != 16'h0) begin
            refreshed_status(status);
        end
        write_word(8'h41, 16'h0001, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_REFUSED, 16'h0, "second start");

        // late starts
        for (int head = 2; head < 4; head++) begin

            // The status poll goes ahead of the head boundary, so the third start can follow the
            // last beat within one ring cycle.
            wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
            while (west_index < head * west_count) begin
                @(negedge clk);
            end
            test_random = advance(test_random);
            delay = head == 2 ? 0 : 200 + pick(test_random, 2000);
            repeat (delay) @(negedge clk);

            // source still waiting on the first beat of the head
            if (!w_valid || west_index != head * west_count) begin
                bench_fail($sformatf("west beat %0d moved before the start of head %0d was sent", west_index, head));
            end
            $display("start of head %0d sent %0d clk cycles after the last beat of the head before", head, delay);
            write_word(8'h41, 16'h0001, ALLOW_ACCEPTED, 1'b0, id);
            wait_packet(id);
            wait_clear(STATUS_CROSSING, status);
            expect_status(status, STATUS_REFUSED, 16'h0, $sformatf("start of head %0d", head));
        end
        wait_streams();
        final_check("after four heads");
    endtask

    task automatic run_core_reset();
        logic [15:0] status;
        int id;
        int target;
        for (int round = 0; round < 3; round++) begin
            start_streams(1, 1'b1);
            send_case_packets(1'b0);
            test_random = advance(test_random);
            if (round < 2) begin
                target = round == 0 ? 1024 + pick(test_random, 1024) : 1 + pick(test_random, 400);
                while (east_index < target) begin
                    @(negedge clk);
                end
            end else begin
                target = 1000 + pick(test_random, 2000);
                while (west_index < target) begin
                    @(negedge clk);
                end
            end
            $display("core reset %0d at west beat %0d, east beat %0d", round, west_index, east_index);
            if (round == 1) begin
                fork
                    pulse_core_reset(300, 1'b0);
                    begin
                        repeat (5) @(negedge ring_clk);
                        id = send_read(1);
                        wait_packet(id);
                        status = response_value[id % ID_DEPTH];
                        if (response_status[id % ID_DEPTH] != 4'd2 && (status & STATUS_CORE_RESET) == 16'h0) begin
                            bench_fail($sformatf("status read during the core reset answered %0d, %h",
                                                 response_status[id % ID_DEPTH], status));
                        end
                    end
                join
            end else begin
                pulse_core_reset(4, round == 2);
            end
            repeat (8) @(negedge clk);
        end
        start_streams(1, 1'b1);
        send_case_packets(1'b0);
        wait_streams();
        final_check("after the job that followed the core resets");
    endtask

    task automatic run_ring_reset();
        logic [15:0] status;
        int id;
        start_streams(1, 1'b1);
        send_case_packets(1'b0);
        while (west_index < 64) begin
            @(negedge clk);
        end

        // reset during a packet, which must be dropped and so queue no start
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        packet_buffer[0] = 16'h0132;
        packet_buffer[1] = 16'h0010;
        for (int i = 0; i < 14; i++) begin
            packet_buffer[2 + i] = table_image['h32 + i];
        end
        packet_buffer[16] = table_image['h40];
        packet_buffer[17] = 16'h0001;
        id = send_packet(18, 0, ALLOW_ANY, 2);
        while (!header_sent(id) || ring_cycle < header_cycle[id % ID_DEPTH] + 5) begin
            @(negedge ring_clk);
        end
        pulse_ring_reset(4);
        wait_ring_open();
        read_status(status);
        $display("ring reset during a packet, status %h afterwards", status);

        // reset during the crossing of a sticky error clear, which must still reach the core
        write_word(8'h40, 16'h0000, ALLOW_ACCEPTED, 1'b1, id);
        write_word(8'h41, 16'h0001, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        expect_status(status, STATUS_REFUSED | STATUS_STICKY, STATUS_REFUSED | STATUS_STICKY,
                      "start with a pair count of 0");
        write_word(8'h42, 16'h0001, ALLOW_ACCEPTED, 1'b1, id);
        while (!header_sent(id) || ring_cycle < header_cycle[id % ID_DEPTH] + 2) begin
            @(negedge ring_clk);
        end
        pulse_ring_reset(4);
        wait_ring_open();
        read_status(status);
        $display("ring reset during a crossing, status %h afterwards", status);

        // while idle, then a write in the first allowed cycle
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        repeat (10) @(negedge ring_clk);
        pulse_ring_reset(4);
        wait_ring_open();
        write_word(8'h43, 16'h0000, ALLOW_ACCEPTED, 1'b0, id);
        wait_packet(id);
        if (!packet_done(id)) begin
            bench_fail("write in the first allowed ring cycle lost");
        end

        wait_streams();
        final_check("after the ring resets");
    endtask

    task automatic run_both_resets();
        test_random = advance(test_random);
        random_inputs = 1'b1;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (20 + pick(test_random, 300)) @(negedge clk);
        @(negedge ring_clk);
        @(negedge clk);
        #(0.3 * period_ns * 1ns);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        random_inputs = 1'b0;
        fork
            begin
                repeat (4) @(negedge clk);
                #(0.3 * period_ns * 1ns);
                rst_n = 1'b1;
            end
            begin
                repeat (4) @(negedge ring_clk);
                #(0.3 * period_ns * 1ns);
                ring_rst_n = 1'b1;
            end
        join
        wait_ring_open();
        start_streams(1, 1'b1);
        send_case_packets(1'b0);
        wait_streams();
        final_check("after both resets");
    endtask

    task automatic run_reset_sweep();
        logic [15:0] status;
        logic [15:0] acknowledge;
        logic job;
        int id;
        int response;
        int offset;
        int carried;
        int cleared;
        int node_refused;
        int core_refused;
        string outcome;
        carried = 0;
        cleared = 0;
        node_refused = 0;
        core_refused = 0;
        start_streams(1, 1'b0);
        send_case_packets(1'b1);

        // the core side of a crossing lasts only a few clk cycles, so each ring cycle offset is
        // tried at ten points 2 ns apart, about half a minimum reset length each
        for (int point = 0; point < 100; point++) begin
            offset = point / 10;
            west_forced_open = 1'b0;
            start_streams(1, 1'b0);
            wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
            repeat (4) @(negedge ring_clk);
            packet_buffer[0] = 16'h0141;
            packet_buffer[1] = 16'h0001;
            packet_buffer[2] = 16'h0001;
            id = send_packet(3, 0, ALLOW_ACCEPTED | 16'h0004, 2);
            while (!header_sent(id) || ring_cycle < header_cycle[id % ID_DEPTH] + longint'(offset)) begin
                @(negedge ring_clk);
            end
            test_random = advance(test_random);
            #((2.0 * real'(point % 10) + 0.1 * real'(pick(test_random, 18)) + 0.1) * 1ns);
            pulse_core_reset(4, 1'b0);
            wait_packet(id);
            response = int'(response_status[id % ID_DEPTH]);
            wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, acknowledge);
            refreshed_status(status);
            job = (status & (STATUS_QUEUED | STATUS_RUNNING)) != 16'h0;
            if (response == 2) begin
                outcome = "refused by the node";
                node_refused = node_refused + 1;
            end else if ((acknowledge & STATUS_REFUSED) != 16'h0) begin
                outcome = "refused by the core";
                core_refused = core_refused + 1;
            end else if (job) begin
                outcome = "carried out";
                carried = carried + 1;
            end else begin
                outcome = "carried out, then cleared by the reset";
                cleared = cleared + 1;
            end
            if (verbose) begin
                $display("reset sweep point %0d (ring cycle %0d): response %0d, status %h then %h, %s", point, offset,
                         response, acknowledge, status, outcome);
            end
            if (job && (response == 2 || (acknowledge & STATUS_REFUSED) != 16'h0)) begin
                bench_fail($sformatf("reset sweep offset %0d: a refused start queued a job", offset));
            end
            if (job) begin
                west_forced_open = 1'b1;
                west_enable = 1'b1;
                wait_streams();
                probe_west(600);
                refreshed_status(status);
                expect_status(status, STATUS_QUEUED | STATUS_RUNNING, 16'h0, "after the job of the reset sweep");
            end else begin
                probe_west(600);
            end
        end
        $display("reset sweep: %0d carried out, %0d carried out and cleared by the reset, %0d refused by the core, %0d by the node",
                 carried, cleared, core_refused, node_refused);
        if (carried == 0 || core_refused == 0) begin
            bench_fail("reset sweep never produced both a carried out and a refused start");
        end
        final_check("after the reset sweep");
    endtask

    // a start packet (M and the start) or a write of 16 changed table entries, with rst_n falling
    // a number of clk cycles before the node samples the last data word
    task automatic reset_write(input logic table_write, input int lead, input int cycles, output logic refused);
        logic [15:0] acknowledge;
        logic [15:0] status;
        logic job;
        realtime last_word;
        int block;
        int words;
        int id;
        int response;
        string kind;

        west_forced_open = 1'b0;
        start_streams(1, 1'b0);
        block = (lead / 2) % 4;
        if (table_write) begin
            kind = $sformatf("write of table entries %0d to %0d", 16 * block, 16 * block + 15);
            packet_buffer[0] = {8'h01, 8'(16 * block)};
            packet_buffer[1] = 16'h0010;
            for (int i = 0; i < 16; i++) begin
                packet_buffer[2 + i] = table_image[16 * block + i] ^ 16'h0040;
            end
            words = 18;
        end else begin
            kind = "start packet";
            packet_buffer[0] = 16'h0140;
            packet_buffer[1] = 16'h0002;
            packet_buffer[2] = table_image['h40];
            packet_buffer[3] = 16'h0001;
            words = 4;
        end

        // with the queue empty, the header goes out at the next falling edge of ring_clk and
        // the node samples word i at the rising edge i + 1 ring cycles from now
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        while (queue_head != queue_tail) begin
            @(negedge ring_clk);
        end
        @(posedge ring_clk);
        last_word = $realtime + real'(words) * 20ns;
        id = send_packet(words, 0, ALLOW_ACCEPTED | 16'h0004, 2);
        pulse_core_reset_ahead(last_word, lead, cycles);
        wait_packet(id);
        response = int'(response_status[id % ID_DEPTH]);
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, acknowledge);
        refreshed_status(status);
        refused = response == 2 || (acknowledge & STATUS_REFUSED) != 16'h0;
        job = (status & (STATUS_QUEUED | STATUS_RUNNING)) != 16'h0;
        if (verbose) begin
            $display("%s, rst_n low for %0d cycles from %0d cycles before the last word: response %0d, status %h then %h",
                     kind, cycles, lead, response, acknowledge, status);
        end

        // outcome
        if (cycles > 4 && lead >= 25 && lead <= 45 && !refused) begin
            bench_fail($sformatf("%s with rst_n falling %0d cycles before its last word not refused: response %0d, status %h then %h",
                                 kind, lead, response, acknowledge, status));
        end
        if (refused && job) begin
            bench_fail($sformatf("refused %s (rst_n %0d cycles before its last word) started a job, status %h then %h",
                                 kind, lead, acknowledge, status));
        end
        if (table_write && job) begin
            bench_fail($sformatf("%s started a job, status %h then %h", kind, acknowledge, status));
        end
        if (!table_write && !refused && !job) begin
            bench_fail($sformatf("start packet not refused (rst_n %0d cycles before its last word) started no job, status %h then %h",
                                 lead, acknowledge, status));
        end

        // a refused table write must have left the stored table, which the next job shows
        if (job) begin
            west_forced_open = 1'b1;
            west_enable = 1'b1;
            wait_streams();
        end else if (table_write && refused) begin
            write_word(8'h41, 16'h0001, ALLOW_ACCEPTED, 1'b1, id);
            west_enable = 1'b1;
            wait_streams();
        end else if (table_write) begin
            wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
            packet_buffer[0] = {8'h01, 8'(16 * block)};
            packet_buffer[1] = 16'h0010;
            for (int i = 0; i < 16; i++) begin
                packet_buffer[2 + i] = table_image[16 * block + i];
            end
            id = send_packet(18, 0, ALLOW_ACCEPTED, 2);
            wait_packet(id);
            wait_clear(STATUS_CROSSING, status);
            expect_status(status, STATUS_REFUSED | STATUS_MALFORMED, 16'h0, "table entries written again");
        end
        probe_west(600);
        refreshed_status(status);
        expect_status(status, STATUS_QUEUED | STATUS_RUNNING, 16'h0, $sformatf("after the %s", kind));
    endtask

    task automatic run_ring_reset_write();
        logic refused;
        int id;
        int lead;
        int refusals [2][2];
        int carried [2][2];
        start_streams(1, 1'b0);
        send_case_packets(1'b1);
        write_word(8'h42, 16'h0001, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        for (int pulse = 0; pulse < 2; pulse++) begin
            for (int kind = 0; kind < 2; kind++) begin
                refusals[pulse][kind] = 0;
                carried[pulse][kind] = 0;
            end
        end

        // 120-cycle resets over every fall point, the table write at every second one
        for (lead = 12; lead <= 54; lead++) begin
            for (int kind = 0; kind < 2; kind++) begin
                if (kind == 0 || lead % 2 == 0) begin
                    reset_write(kind == 1, lead, 120, refused);
                    refusals[0][kind] = refusals[0][kind] + int'(refused);
                    carried[0][kind] = carried[0][kind] + int'(!refused);
                end
            end
        end

        // minimum resets, which the node may miss
        for (int pulse = 0; pulse < 8; pulse++) begin
            test_random = advance(test_random);
            lead = 15 + pick(test_random, 36);
            reset_write(pulse % 2 == 1, lead, 4, refused);
            refusals[1][pulse % 2] = refusals[1][pulse % 2] + int'(refused);
            carried[1][pulse % 2] = carried[1][pulse % 2] + int'(!refused);
        end
        west_forced_open = 1'b0;
        for (int pulse = 0; pulse < 2; pulse++) begin
            $display("%0d-cycle resets: %0d starts refused, %0d carried out, %0d table writes refused, %0d carried out",
                     pulse == 0 ? 120 : 4, refusals[pulse][0], carried[pulse][0], refusals[pulse][1], carried[pulse][1]);
        end
        final_check("after the writes across core resets");
    endtask

    task automatic run_ring_meet();
        logic [15:0] status;
        int second;
        int id;
        start_streams(2, 1'b0);
        send_case_packets(1'b1);

        // packet cut short, garbage for the first table entries
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        packet_buffer[0] = 16'h0100;
        packet_buffer[1] = 16'h0010;
        for (int i = 0; i < 16; i++) begin
            packet_buffer[2 + i] = 16'h4b4b ^ 16'(i);
        end
        id = send_packet(18, 6, ALLOW_ANY, 2);
        wait_packet(id);
        read_status(status);
        expect_status(status, STATUS_MALFORMED | STATUS_CROSSING, STATUS_MALFORMED, "packet cut short");

        // bad address
        write_word(8'h50, 16'h0001, ALLOW_MALFORMED, 1'b1, id);
        wait_packet(id);
        read_status(status);
        expect_status(status, STATUS_MALFORMED | STATUS_CROSSING, STATUS_MALFORMED, "write to address 0x50");

        // other malformed requests, none of which may write anything
        packet_buffer[0] = 16'h0081;
        packet_buffer[1] = 16'h0001;
        packet_buffer[2] = 16'h0000;
        id = send_packet(3, 0, ALLOW_MALFORMED, 2);
        packet_buffer[0] = 16'h0080;
        packet_buffer[1] = 16'h0002;
        packet_buffer[3] = 16'h0000;
        id = send_packet(4, 0, ALLOW_MALFORMED, 2);
        packet_buffer[0] = 16'h0141;
        packet_buffer[1] = 16'h0000;
        id = send_packet(2, 0, ALLOW_MALFORMED, 2);
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        packet_buffer[0] = 16'h0140;
        packet_buffer[1] = 16'h0005;
        packet_buffer[2] = table_image['h40] + 16'h0001;
        packet_buffer[3] = 16'h0001;
        packet_buffer[4] = 16'h0001;
        packet_buffer[5] = 16'h0000;
        packet_buffer[6] = 16'h0000;
        id = send_packet(7, 0, ALLOW_MALFORMED, 2);
        wait_packet(id);
        read_status(status);
        expect_status(status, STATUS_MALFORMED | STATUS_CROSSING, STATUS_MALFORMED, "write past register 0x43");

        // a start packet that runs past its count
        write_word(8'h43, 16'h0000, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        packet_buffer[0] = 16'h0141;
        packet_buffer[1] = 16'h0001;
        packet_buffer[2] = 16'h0001;
        packet_buffer[3] = 16'h0001;
        id = send_packet(4, 0, ALLOW_ACCEPTED | ALLOW_MALFORMED, 2);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_MALFORMED | STATUS_QUEUED | STATUS_RUNNING, STATUS_MALFORMED,
                      "start packet longer than its count");

        // a start request for a node further on, and a response from a node before, pass through
        packet_buffer[0] = {6'd5, 2'b01, 8'h41};
        packet_buffer[1] = 16'h0001;
        packet_buffer[2] = 16'h0001;
        id = send_passing(3, 1);
        packet_buffer[0] = {6'd0, 2'b11, 8'h41};
        id = send_passing(3, 1);
        packet_buffer[0] = {6'd63, 2'b00, 8'h80};
        packet_buffer[2] = 16'h5a5a;
        id = send_passing(3, 2);
        wait_packet(id);

        // a command write without the start bit
        write_word(8'h41, 16'h0000, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_REFUSED | STATUS_QUEUED | STATUS_RUNNING, 16'h0, "command write with bit 0 clear");

        // start with a pair count of 0 in a packet from entry 0x38, so the command is word 9 and
        // word 1 (entry 0x39) is even
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        packet_buffer[0] = 16'h0138;
        packet_buffer[1] = 16'h000a;
        for (int i = 0; i < 8; i++) begin
            packet_buffer[2 + i] = table_image['h38 + i];
        end
        packet_buffer[3] = table_image['h39] & 16'hfffe;
        packet_buffer[10] = 16'h0000;
        packet_buffer[11] = 16'h0001;
        id = send_packet(12, 0, ALLOW_ACCEPTED, 2);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_REFUSED | STATUS_STICKY | STATUS_QUEUED | STATUS_RUNNING,
                      STATUS_REFUSED | STATUS_STICKY, "start with a pair count of 0 from entry 0x38");
        write_word(8'h42, 16'h0001, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_STICKY, 16'h0, "sticky error clear after the refused start");

        // a start right behind a write, while the write crosses
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        packet_buffer[0] = 16'h0143;
        packet_buffer[1] = 16'h0001;
        packet_buffer[2] = 16'h0000;
        id = send_packet(3, 0, ALLOW_ACCEPTED, 1);
        write_word(8'h41, 16'h0001, ALLOW_BUSY, 1'b0, second);
        wait_packet(second);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_QUEUED | STATUS_STICKY, 16'h0, "start answered busy");

        // status read right behind a write, while the write crosses
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        packet_buffer[0] = 16'h0143;
        packet_buffer[1] = 16'h0001;
        packet_buffer[2] = 16'h0000;
        id = send_packet(3, 0, ALLOW_ACCEPTED, 1);
        id = send_read(1);
        wait_packet(id);
        if (!packet_done(id) || response_status[id % ID_DEPTH] != 4'd0) begin
            bench_fail("status read behind a write not answered");
        end

        // first start in one packet with the upper table entries and the pair count, taken by the
        // west stream with or without beats
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        packet_buffer[0] = 16'h0132;
        packet_buffer[1] = 16'h0010;
        for (int i = 0; i < 14; i++) begin
            packet_buffer[2 + i] = table_image['h32 + i];
        end
        packet_buffer[16] = table_image['h40];
        packet_buffer[17] = 16'h0001;
        id = send_packet(18, 0, ALLOW_ACCEPTED, 2);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_REFUSED | STATUS_STICKY, 16'h0, "first start");
        refreshed_status(status);
        while ((status & STATUS_QUEUED) != 16'h0) begin
            west_enable = 1'b1;
            refreshed_status(status);
        end
        west_enable = 1'b0;
        expect_status(status, STATUS_RUNNING, STATUS_RUNNING, "first job taken");

        // a start while the job runs is queued, a start while one is queued is refused
        write_word(8'h41, 16'h0001, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_REFUSED | STATUS_STICKY | STATUS_QUEUED | STATUS_RUNNING,
                      STATUS_QUEUED | STATUS_RUNNING, "start while a job runs");
        write_word(8'h41, 16'h0001, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_REFUSED | STATUS_STICKY | STATUS_QUEUED,
                      STATUS_REFUSED | STATUS_STICKY | STATUS_QUEUED, "start while a start is queued");

        // pending set writes while a start is queued
        wait_clear(STATUS_CROSSING | STATUS_CORE_RESET, status);
        packet_buffer[0] = 16'h0130;
        packet_buffer[1] = 16'h0010;
        for (int i = 0; i < 16; i++) begin
            packet_buffer[2 + i] = table_image['h30 + i] ^ 16'h0001;
        end
        id = send_packet(18, 0, ALLOW_ACCEPTED, 2);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_REFUSED | STATUS_STICKY | STATUS_QUEUED,
                      STATUS_REFUSED | STATUS_STICKY | STATUS_QUEUED, "table write while a start is queued");
        write_word(8'h40, table_image['h40] + 16'h0001, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_REFUSED | STATUS_STICKY | STATUS_QUEUED,
                      STATUS_REFUSED | STATUS_STICKY | STATUS_QUEUED, "pair count write while a start is queued");

        // sticky error clear, first with bit 0 clear
        write_word(8'h42, 16'h0000, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_STICKY | STATUS_REFUSED, STATUS_STICKY, "error clear with bit 0 clear");
        write_word(8'h42, 16'h0001, ALLOW_ACCEPTED, 1'b1, id);
        wait_packet(id);
        wait_clear(STATUS_CROSSING, status);
        expect_status(status, STATUS_STICKY | STATUS_REFUSED, 16'h0, "sticky error clear");

        west_enable = 1'b1;
        wait_streams();
        final_check("after the two jobs of the meeting run");
    endtask

    // main sequence
    initial begin
        for (int i = 0; i < SLOT_DEPTH; i++) begin
            slot_busy[i] = 1'b0;
            slot_lossy[i] = 1'b0;
        end
        for (int i = 0; i < ID_DEPTH; i++) begin
            response_done[i] = -1;
            response_lost[i] = -1;
            header_cycle[i] = 0;
            header_packet[i] = -1;
        end
        for (int i = 0; i < DELAY_DEPTH; i++) begin
            delay_valid[i] = 1'b0;
            delay_data[i] = 16'h0;
        end

        void'($value$plusargs("test=%s", test_name));
        verbose = $test$plusargs("verbose") != 0;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case_dir=%s", case_dir));
        void'($value$plusargs("period_ns=%f", period_ns));
        if (test_name == "workload" || test_name == "numerics" || test_name == "table") begin
            case_name = test_name;
        end
        void'($value$plusargs("case=%s", case_name));
        if (period_ns <= 0.0) begin
            bench_fail("clk period must be positive");
        end

        west_random = advance(64'h5851_f42d_4c95_7f2d ^ 64'(seed));
        east_random = advance(64'h1405_7b7e_f767_814f ^ 64'(seed));
        ring_random = advance(64'h9e37_79b9_7f4a_7c15 ^ 64'(seed));
        test_random = advance(64'hbf58_476d_1ce4_e5b9 ^ 64'(seed));
        ring_phase_ns = 0.001 * real'(pick(advance(test_random), 20000));

        load_case(case_name);
        if (test_name == "workload") begin
            ring_delay = 31;
        end

        // the table run sends a changed copy of each write right behind it, which must be
        // answered busy. clk runs slower than ring_clk here, so the copy arrives while the core
        // is still copying the held words of the write.
        if (test_name == "table") begin
            period_ns = 25.0;
            busy_copies = 1'b1;
        end

        if (test_name == "stall") begin
            west_mode = 1;
        end
        if (test_name == "west_stall") begin
            west_mode = 3;
        end
        if (test_name == "east_stall" || test_name == "stall") begin
            east_mode = 1;
        end

        clocks_running = 1'b1;
        if (test_name == "both_resets") begin
            run_both_resets();
        end else begin
            power_up();
            if (test_name == "core_reset") begin
                run_core_reset();
            end else if (test_name == "ring_reset") begin
                run_ring_reset();
            end else if (test_name == "reset_sweep") begin
                run_reset_sweep();
                run_ring_reset_write();
            end else if (test_name == "ring_meet") begin
                run_ring_meet();
            end else if (test_name == "west_stall") begin
                run_west_stall();
            end else if (test_name == "workload" || test_name == "east_stall"
                         || test_name == "stall" || test_name == "numerics" || test_name == "table") begin
                run_standard();
            end else begin
                bench_fail($sformatf("unknown test %s", test_name));
            end
        end
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
