`timescale 1ps / 1ps

module akepa_top_tb;

    localparam int MAX_BEATS = 65536;
    localparam int MAX_RING = 4096;

    logic         clk;
    logic         rst_n;
    logic         ring_clk;
    logic         ring_rst_n;
    logic         w_valid;
    logic         w_ready;
    logic [127:0] w_data;
    logic         e_valid;
    logic         e_ready;
    logic [127:0] e_data;
    logic         ring_in_valid;
    logic [15:0]  ring_in_data;
    logic         ring_out_valid;
    logic [15:0]  ring_out_data;
    logic [40:0]  scan_out;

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

    // clocks
    initial begin
        clk = 1'b0;
        forever #446 clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        forever #10000 ring_clk = ~ring_clk;
    end

    // case files
    logic [127:0] west_beats [MAX_BEATS];
    logic [127:0] east_beats [MAX_BEATS];
    logic [16:0]  ring_words [MAX_RING];
    logic [31:0]  release_points [64];
    logic [31:0]  counts [3];
    string        case_path;
    int           west_count;
    int           east_count;
    int           packet_count;
    int           stall_percent;
    int           gap_words;
    int           violations;

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            case_path = "tests/cases/small";
        end
        if (!$value$plusargs("gap=%d", gap_words)) begin
            gap_words = 5;
        end
        if (!$value$plusargs("stall=%d", stall_percent)) begin
            stall_percent = 0;
        end
        $readmemh({case_path, "/count.hex"}, counts);
        $readmemh({case_path, "/west.hex"}, west_beats);
        $readmemh({case_path, "/east.hex"}, east_beats);
        $readmemh({case_path, "/ring.hex"}, ring_words);
        $readmemh({case_path, "/release.hex"}, release_points);
        west_count = counts[0];
        east_count = counts[1];
        packet_count = counts[2];
        $display("case %s: %0d west beats, %0d east beats, %0d packets", case_path, west_count, east_count, packet_count);
        if (west_count <= 0 || east_count <= 0 || packet_count <= 0) begin
            $display("FAIL: no usable case files at %s", case_path);
            $finish;
        end
    end

    // west source
    int west_index;
    int cycle;
    int first_ring_cycle;

    int west_gap_percent;
    int west_random;

    initial begin
        if (!$value$plusargs("west_gap=%d", west_gap_percent)) begin
            west_gap_percent = 0;
        end
    end

    always @(posedge clk) begin
        west_random <= $urandom_range(99);
    end

    assign w_valid = (west_index < west_count) && rst_n && (west_random >= west_gap_percent);
    assign w_data = west_beats[west_index];

    // a restart after a core reset replays the case from its first beat
    bit restart;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (restart) begin
            west_index <= 0;
        end else if (w_valid && w_ready) begin
            west_index <= west_index + 1;
        end
    end

    // east sink
    int east_index;
    int last_east_cycle;
    int mismatches;
    int random_value;

    always @(posedge clk) begin
        random_value <= $urandom_range(99);
    end

    assign e_ready = (random_value >= stall_percent);

    always @(posedge clk) begin
        if (restart) begin
            east_index <= 0;
            mismatches <= 0;
        end else if (e_valid && e_ready && rst_n) begin
            if (east_index >= east_count) begin
                $display("extra east beat %h", e_data);
                mismatches <= mismatches + 1;
            end else if (e_data !== east_beats[east_index]) begin
                if (mismatches < 20) begin
                    $display("east beat %0d (state %0d, row %0d, columns %0d): got %h expected %h",
                             east_index, east_index / 1024, (east_index % 1024) / 16, 4 * (east_index % 16),
                             e_data, east_beats[east_index]);
                end
                mismatches <= mismatches + 1;
            end
            east_index <= east_index + 1;
            last_east_cycle <= cycle;
        end
    end

    // ring driver: a packet waits for its release point and an idle gap for the crossing
    int word_index;
    int packet_index;
    int gap;
    int reset_at;
    int runs;

    initial begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = 16'd0;
        west_index = 0;
        east_index = 0;
        mismatches = 0;
        cycle = 0;
        first_ring_cycle = -1;
        repeat (6) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (6) @(posedge ring_clk);

        if (!$value$plusargs("reset_at=%d", reset_at)) begin
            reset_at = 0;
        end
        runs = (reset_at > 0) ? 2 : 1;
        for (int run = 0; run < runs; run++) begin
        if (run > 0) begin
            while (cycle < reset_at) begin
                @(negedge clk);
            end
            $display("core reset at cycle %0d with %0d west and %0d east beats moved", cycle, west_index, east_index);
            rst_n = 1'b0;
            restart = 1'b1;
            repeat (8) @(negedge clk);
            restart = 1'b0;
            rst_n = 1'b1;
            first_ring_cycle = -1;
            repeat (10) @(negedge ring_clk);
        end
        word_index = 0;
        for (packet_index = 0; packet_index < packet_count; packet_index++) begin
            while (west_index < release_points[packet_index]) begin
                @(negedge ring_clk);
            end
            if (first_ring_cycle < 0) begin
                first_ring_cycle = cycle;
            end
            while (ring_words[word_index][16]) begin
                @(negedge ring_clk);
                ring_in_valid = 1'b1;
                ring_in_data = ring_words[word_index][15:0];
                word_index++;
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 16'd0;
            word_index++;
            for (gap = 0; gap < gap_words; gap++) begin
                @(negedge ring_clk);
            end
        end
        end
    end

    // response status check
    logic [1:0] response_word;

    always @(posedge ring_clk) begin
        if (!ring_rst_n || !ring_out_valid) begin
            response_word <= 2'd0;
        end else begin
            if (response_word == 2'd1 && ring_out_data[15:12] != 4'd0) begin
                $display("ring response status %0d", ring_out_data[15:12]);
                mismatches <= mismatches + 1;
            end
            if (response_word != 2'd2) begin
                response_word <= response_word + 2'd1;
            end
        end
    end

    // end of run
    int limit;

    initial begin
        if (!$value$plusargs("limit=%d", limit)) begin
            limit = 400000;
        end
        wait (east_count > 0);
        while ((east_index < east_count) && (cycle < limit)) begin
            @(posedge clk);
        end
        repeat (200) @(posedge clk);
        if (east_index != east_count) begin
            $display("FAIL: %0d of %0d east beats after %0d cycles, %0d of %0d west beats taken",
                     east_index, east_count, cycle, west_index, west_count);
        end else if (violations != 0) begin
            $display("FAIL: %0d injection rule violations", violations);
        end else if (mismatches != 0) begin
            $display("FAIL: %0d mismatches", mismatches);
        end else begin
            $display("PASS: %0d east beats, %0d cycles from the first ring write, %0d per chunk",
                     east_count, last_east_cycle + 1 - first_ring_cycle, (last_east_cycle + 1 - first_ring_cycle) / (west_count / 2048));
        end
        $finish;
    end


    // injection rules at tile 0
    logic [395:0] tile0_operand;
    logic [161:0] tile0_drain;
    int last_first;
    int last_last;
    int last_request;
    int first_request;
    int requests;
    bit window_drain;
    bit window_load_flag;
    int window_arm;
    int windows;

    assign tile0_operand = dut.operand_chain[0];
    assign tile0_drain = dut.drain_chain[0];

    initial begin
        last_first = -1000;
        last_last = -1000;
        last_request = -1000;
        requests = 32;
        windows = 0;
        violations = 0;
    end

    task automatic violation(input string message);
        if (violations < 10) $display("rule violation at cycle %0d: %s", cycle, message);
        violations++;
    endtask

    always @(posedge clk) begin
        if (dut.core_reset) begin
            requests = 32;
        end else if (rst_n) begin
            if (tile0_drain[161:160] == 2'd1) begin
                if (requests != 32) violation("arm before the previous window ended");
                if (cycle - last_first < 8) violation("arm within 8 cycles of a first position");
                if (tile0_drain[1] && cycle - last_last < 8) violation("drain arm within 8 cycles of a last position");
                window_drain = tile0_drain[1];
                window_load_flag = tile0_drain[0];
                window_arm = cycle;
                requests = 0;
                windows++;
            end else if (tile0_drain[161:160] == 2'd2) begin
                if (requests >= 32) violation("request outside a window");
                if (requests == 0) first_request = cycle;
                requests++;
                last_request = cycle;
                if (requests == 32 && $test$plusargs("windows"))
                    $display("window: arm %0d, requests %0d to %0d, flags %0d%0d, after first position %0d",
                             window_arm - last_first, first_request - last_first, cycle - last_first,
                             window_drain, window_load_flag, last_first);
            end else if (tile0_drain[161:160] == 2'd3) begin
                violation("result cycle at tile 0");
            end
            if (dut.west_end.preload_path.data_valid && !dut.west_end.preload_path.issue_values
                && dut.west_end.preload_path.groups.count == 2) violation("preload quarter queue overflow");
            if (tile0_operand[384]) begin
                if (tile0_operand[385]) begin
                    if (requests != 32) violation("first position during a window");
                    if (cycle - last_request < 4) violation("first position within 4 cycles of a request");
                    last_first = cycle;
                end
                if (tile0_operand[386]) begin
                    if (requests != 32 && window_drain) violation("last position before the drain window ended");
                    last_last = cycle;
                end
            end
        end
    end

    final begin
        $display("%0d windows, %0d rule violations", windows, violations);
    end

    // schedule statistics
    int positions;
    int wait_staging;
    int hold_last;
    int west_blocked;

    always @(posedge clk) begin
        if (rst_n && first_ring_cycle >= 0 && east_index < east_count) begin
            if (dut.west_end.sequencer.position_issue) positions <= positions + 1;
            if (!dut.west_end.sequencer.running_valid && !dut.west_end.sequencer.loaded_valid) wait_staging <= wait_staging + 1;
            if (dut.west_end.sequencer.running_valid && !dut.west_end.sequencer.position_issue) hold_last <= hold_last + 1;
            if (w_valid && !w_ready) west_blocked <= west_blocked + 1;
        end
    end

    int idle_start;
    bit idle_before;

    always @(posedge clk) begin
        idle_before <= !dut.west_end.sequencer.running_valid;
        if (!idle_before && !dut.west_end.sequencer.running_valid) idle_start <= cycle;
        if (idle_before && dut.west_end.sequencer.running_valid && cycle - idle_start > 8 && $test$plusargs("trace"))
            $display("no pass from %0d for %0d cycles, next phase %0d pass %0d, west item %0d beat %0d",
                     idle_start, cycle - idle_start, dut.west_end.sequencer.next_phase, dut.west_end.sequencer.next_pass,
                     dut.west_end.stream.item, dut.west_end.stream.beat);
    end

    final begin
        $display("positions %0d, no pass loaded %0d, last position held %0d, west beats refused %0d",
                 positions, wait_staging, hold_last, west_blocked);
    end

endmodule
