`timescale 1ps / 100fs

module control_tb;

    logic          clk;
    logic          rst_n;
    logic          ring_clk;
    logic          ring_rst_n;
    logic          ring_in_valid;
    logic [15:0]   ring_in_data;
    logic          ring_out_valid;
    logic [15:0]   ring_out_data;
    logic          core_reset;
    logic [7:0]    tile_reset;
    logic          port_block;
    logic [1023:0] pending_table;
    logic [15:0]   pending_pairs;
    logic          start_queued;
    logic          start_take;
    logic          running;

    akepa_control dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .test_mode      (1'b0),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_reset     (core_reset),
        .tile_reset     (tile_reset),
        .port_block     (port_block),
        .pending_table  (pending_table),
        .pending_pairs  (pending_pairs),
        .start_queued   (start_queued),
        .start_take     (start_take),
        .running        (running)
    );

    // clocks, asynchronous to each other
    initial begin
        clk = 1'b0;
        forever #446.4 clk = ~clk;
    end

    // the ring clock phase can be moved with +ring_phase=<ps> to shift the two domains
    int ring_phase = 3217;

    initial begin
        ring_clk = 1'b0;
        if ($value$plusargs("ring_phase=%d", ring_phase)) begin
            $display("ring clock phase %0d ps", ring_phase);
        end
        #(ring_phase * 1.0);
        forever #10000 ring_clk = ~ring_clk;
    end

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t ps: %s", $time, message);
    endtask

    // unknown values after the first reset
    logic x_check = 1'b0;

    always @(posedge ring_clk) begin
        if (x_check & ($isunknown(ring_out_valid) | $isunknown(ring_out_data) | $isunknown(dut.request) | $isunknown(dut.acknowledge_ring))) begin
            fail("unknown value in the ring domain");
        end
    end

    always @(posedge clk) begin
        if (x_check & ($isunknown(start_queued) | $isunknown(dut.acknowledge) | $isunknown(dut.request_core) | $isunknown(dut.result))) begin
            fail("unknown value in the core domain");
        end
    end

    // reset pipeline checks
    logic       request_previous = 1'b0;
    logic [3:0] stage_expected = 4'd0;

    always @(posedge clk) begin
        if (x_check) begin
            if (port_block !== (dut.reset_request | stage_expected[0] | stage_expected[1] | stage_expected[2] | stage_expected[3])) begin
                fail("port block does not follow the reset pipeline");
            end
            if (core_reset !== stage_expected[2]) begin
                fail("core reset is not two registers after the first stage");
            end
            if (tile_reset !== {8{stage_expected[1]}}) begin
                fail("tile reset is not one register after the first stage");
            end
        end
        stage_expected <= {stage_expected[2:0], dut.reset_request};
    end

    // a request still high when the core leaves reset must never be carried out
    logic         core_reset_previous = 1'b0;
    logic         exit_pending = 1'b0;
    logic [1023:0] exit_table;
    logic [15:0]  exit_pairs;
    int           exit_refusals = 0;

    // a request already acknowledged as done when the reset arrives keeps its acknowledge
    logic done_at_entry = 1'b0;

    always @(posedge clk) begin
        core_reset_previous <= core_reset;
        if (~core_reset_previous & core_reset) begin
            done_at_entry <= dut.acknowledge & ~dut.result[0] & dut.request_core;
        end
        if (core_reset_previous & ~core_reset & dut.request_core) begin
            exit_pending <= 1'b1;
            exit_table <= pending_table;
            exit_pairs <= pending_pairs;
            exit_refusals++;
        end else if (exit_pending & ~dut.request_core) begin
            exit_pending <= 1'b0;
        end
        if (exit_pending) begin
            if (dut.registers.copying | start_queued | (pending_table !== exit_table) | (pending_pairs !== exit_pairs)) begin
                fail("a request pending at the core reset exit was carried out");
            end
            if (dut.acknowledge & ~dut.result[0] & ~done_at_entry) begin
                fail("a request pending at the core reset exit was not refused");
            end
        end
    end

    // ring driver: words go out on the falling edge, responses are read one cycle later
    logic [15:0] tx [0:39];
    logic [15:0] rx [0:39];
    logic        rx_valid [0:39];

    task automatic ring_transfer(input int length);
        for (int i = 0; i <= length; i++) begin
            @(negedge ring_clk);
            if (i > 0) begin
                rx[i-1] = ring_out_data;
                rx_valid[i-1] = ring_out_valid;
            end
            if (i < length) begin
                ring_in_valid = 1'b1;
                ring_in_data = tx[i];
            end else begin
                ring_in_valid = 1'b0;
                ring_in_data = 16'h0000;
            end
        end
    endtask

    task automatic ring_idle(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            @(negedge ring_clk);
            if (ring_out_valid) begin
                fail("ring output valid in an idle word");
            end
        end
    endtask

    logic [15:0] write_data [0:15];

    task automatic ring_write(input logic [7:0] address, input int count, output logic [3:0] status);
        tx[0] = {8'h01, address};
        tx[1] = 16'(count);
        for (int i = 0; i < count; i++) begin
            tx[2+i] = write_data[i];
        end
        ring_transfer(count + 2);
        status = rx[1][15:12];
        if (!rx_valid[0] | (rx[0] !== (tx[0] | 16'h0200))) begin
            fail($sformatf("write header answered as %h", rx[0]));
        end
        if (!rx_valid[1] | (rx[1][11:0] !== tx[1][11:0])) begin
            fail($sformatf("write length answered as %h", rx[1]));
        end
        for (int i = 0; i < count; i++) begin
            if (!rx_valid[2+i] | (rx[2+i] !== tx[2+i])) begin
                fail($sformatf("write data word %0d answered as %h", i, rx[2+i]));
            end
        end
    endtask

    task automatic ring_read(output logic [15:0] value);
        tx[0] = 16'h0080;
        tx[1] = 16'h0001;
        tx[2] = 16'h5A5A;
        ring_transfer(3);
        value = rx[2];
        if (!rx_valid[0] | !rx_valid[1] | !rx_valid[2] | (rx[0] !== 16'h0280) | (rx[1] !== 16'h0001)) begin
            fail($sformatf("status read answered as %h %h %h", rx[0], rx[1], rx[2]));
        end
    endtask

    // core-side model
    logic [15:0] model_table [0:63];
    logic [15:0] model_pairs;
    logic        model_queued = 1'b0;
    logic        model_sticky = 1'b0;
    logic        model_refused = 1'b0;

    function automatic logic [15:0] clamp(input logic [15:0] value);
        if (value[14:7] == 8'h00) begin
            return 16'h0000;
        end
        if (value[14:7] == 8'hFF) begin
            return {value[15], 15'h7F7F};
        end
        return value;
    endfunction

    task automatic model_write(input logic [7:0] address, input int count);
        logic touches;
        logic starts;
        logic [15:0] pairs;
        touches = address <= 8'h40;
        starts = 1'b0;
        pairs = model_pairs;
        for (int i = 0; i < count; i++) begin
            if (address + i == 8'h40) begin
                pairs = write_data[i];
            end
            if ((address + i == 8'h41) & write_data[i][0]) begin
                starts = 1'b1;
            end
        end
        model_refused = (model_queued & (touches | starts)) | (starts & (pairs == 16'd0));
        if (model_refused) begin
            model_sticky = 1'b1;
            return;
        end
        for (int i = 0; i < count; i++) begin
            if (address + i < 8'h40) begin
                model_table[address + i] = clamp(write_data[i]);
            end else if (address + i == 8'h40) begin
                model_pairs = write_data[i];
            end else if ((address + i == 8'h41) & write_data[i][0]) begin
                model_queued = 1'b1;
            end else if ((address + i == 8'h42) & write_data[i][0]) begin
                model_sticky = 1'b0;
            end
        end
    endtask

    task automatic model_from_design;
        for (int e = 0; e < 64; e++) begin
            model_table[e] = pending_table[16*e +: 16];
        end
        model_pairs = pending_pairs;
        model_queued = start_queued;
    endtask

    task automatic wait_crossing(output logic [15:0] value);
        int tries;
        tries = 0;
        ring_read(value);
        while (value[0] & (tries < 40)) begin
            ring_read(value);
            tries++;
        end
        if (value[0]) begin
            fail("crossing never ended");
        end
    endtask

    task automatic check_model(input string label);
        logic [15:0] value;
        wait_crossing(value);
        if (value[5:2] !== {running, model_queued, model_sticky, model_refused}) begin
            fail($sformatf("%s: status %h, expected snapshot %b", label, value, {running, model_queued, model_sticky, model_refused}));
        end
        for (int e = 0; e < 64; e++) begin
            if (pending_table[16*e +: 16] !== model_table[e]) begin
                fail($sformatf("%s: table entry %0d is %h, expected %h", label, e, pending_table[16*e +: 16], model_table[e]));
            end
        end
        if (pending_pairs !== model_pairs) begin
            fail($sformatf("%s: pair count %h, expected %h", label, pending_pairs, model_pairs));
        end
        if (start_queued !== model_queued) begin
            fail($sformatf("%s: start queued %b, expected %b", label, start_queued, model_queued));
        end
    endtask

    task automatic write_and_check(input logic [7:0] address, input int count, input string label);
        logic [3:0] status;
        ring_write(address, count, status);
        if (status !== 4'd0) begin
            fail($sformatf("%s: write answered with status %0d", label, status));
        end
        model_write(address, count);
        check_model(label);
    endtask

    task automatic take_start;
        @(posedge clk);
        #1;
        start_take = 1'b1;
        @(posedge clk);
        #1;
        start_take = 1'b0;
        model_queued = 1'b0;
    endtask

    task automatic core_reset_pulse(input int cycles);
        @(posedge clk);
        #100;
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #100;
        rst_n = 1'b1;
    endtask

    task automatic ring_reset_pulse(input int cycles);
        @(posedge ring_clk);
        #1000;
        ring_rst_n = 1'b0;
        repeat (cycles) @(posedge ring_clk);
        #1000;
        ring_rst_n = 1'b1;
    endtask

    // the first transfer is allowed in the cycle after three edges with ring_rst_n high
    task automatic wait_ring_ready;
        repeat (3) @(posedge ring_clk);
    endtask

    task automatic wait_core_ready;
        while (port_block) @(posedge clk);
    endtask

    // crossing timing of one write
    realtime last_word_time;
    realtime request_rise_time;
    realtime core_seen_time;
    realtime copy_time;
    realtime acknowledge_time;
    realtime acknowledge_ring_time;
    realtime request_fall_time;
    realtime acknowledge_fall_time;
    realtime acknowledge_ring_fall_time;

    always @(posedge dut.request) request_rise_time = $realtime;
    always @(posedge dut.request_core) core_seen_time = $realtime;
    always @(posedge dut.registers.copying) copy_time = $realtime;
    always @(posedge dut.acknowledge) acknowledge_time = $realtime;
    always @(posedge dut.acknowledge_ring) acknowledge_ring_time = $realtime;
    always @(negedge dut.request) request_fall_time = $realtime;
    always @(negedge dut.acknowledge) acknowledge_fall_time = $realtime;
    always @(negedge dut.acknowledge_ring) acknowledge_ring_fall_time = $realtime;

    int          outcome_done;
    int          outcome_refused;
    int          outcome_partial;
    logic [15:0] old_table [0:63];

    task automatic save_table;
        for (int e = 0; e < 64; e++) begin
            old_table[e] = pending_table[16*e +: 16];
        end
    endtask

    // every entry of the packet is either all old or all new, or a prefix of new entries
    task automatic check_table_outcome(input logic [7:0] address, input int count, input logic refused, input string label);
        int written;
        logic prefix;
        written = 0;
        prefix = 1'b1;
        for (int i = 0; i < count; i++) begin
            if ((pending_table[16*(address+i) +: 16] === clamp(write_data[i])) & (clamp(write_data[i]) !== old_table[address+i])) begin
                if (!prefix) begin
                    fail($sformatf("%s: entry %0d written after a skipped entry", label, address + i));
                end
                written++;
            end else begin
                prefix = 1'b0;
                if (pending_table[16*(address+i) +: 16] !== old_table[address+i]) begin
                    fail($sformatf("%s: entry %0d holds neither value", label, address + i));
                end
            end
        end
        if (!refused & (written != count)) begin
            fail($sformatf("%s: done but only %0d of %0d entries written", label, written, count));
        end
        if (!refused) begin
            outcome_done++;
        end else if (written == 0) begin
            outcome_refused++;
        end else begin
            outcome_partial++;
        end
    endtask

    task automatic fill_random(input int count);
        for (int i = 0; i < count; i++) begin
            write_data[i] = 16'($urandom);
        end
    endtask

    task automatic fill_distinct(input logic [7:0] address, input int count);
        for (int i = 0; i < count; i++) begin
            write_data[i] = 16'($urandom);
            while (clamp(write_data[i]) === pending_table[16*(address+i) +: 16]) begin
                write_data[i] = 16'($urandom);
            end
        end
        save_table;
    endtask

    task automatic check_core_reset_outcome(input logic [7:0] address, input string label);
        logic [15:0] value;
        wait_crossing(value);
        check_table_outcome(address, 16, value[2], label);
        if (value[3] | start_queued) fail($sformatf("%s: start or error survived a core reset", label));
        model_from_design;
        model_sticky = 1'b0;
        write_data[0] = 16'h0000;
        write_and_check(8'h43, 1, "refresh after core reset");
    endtask

    logic [3:0]  status;
    logic [15:0] value;
    int          seen;

    initial begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
        start_take = 1'b0;
        running = 1'b0;

        // power-up, both resets together at minimum length
        repeat (4) @(posedge ring_clk);
        #1000;
        fork
            begin
                repeat (4) @(posedge clk);
                #100;
                rst_n = 1'b1;
            end
            begin
                ring_rst_n = 1'b1;
            end
        join
        wait_ring_ready;
        @(negedge ring_clk);
        x_check = 1'b1;
        wait_core_ready;
        ring_read(value);
        $display("status after power-up: %h", value);
        if (value !== 16'h0000) begin
            fail("status after power-up is not zero");
        end

        model_from_design;

        // pending set starts unknown, so fill it first
        for (int packet = 0; packet < 4; packet++) begin
            for (int i = 0; i < 16; i++) begin
                write_data[i] = 16'h3F00 + 16'(16 * packet + i);
            end
            write_and_check(8'(16 * packet), 16, "table fill");
        end
        write_data[0] = 16'd4;
        write_and_check(8'h40, 1, "pair count");

        // packets of 1 to 16 words
        for (int count = 1; count <= 16; count++) begin
            fill_random(count);
            write_and_check(8'($urandom_range(0, 64 - count)), count, $sformatf("write of %0d words", count));
        end

        // input rules on the table
        write_data[0] = 16'h0000;
        write_data[1] = 16'h8000;
        write_data[2] = 16'h0055;
        write_data[3] = 16'h807F;
        write_data[4] = 16'h7F80;
        write_data[5] = 16'hFF80;
        write_data[6] = 16'h7FC1;
        write_data[7] = 16'hFFFF;
        write_data[8] = 16'h0080;
        write_data[9] = 16'h7F7F;
        write_data[10] = 16'h3F80;
        write_data[11] = 16'hBF80;
        write_data[12] = 16'h7F00;
        write_data[13] = 16'h8081;
        write_data[14] = 16'h0001;
        write_data[15] = 16'h7FFF;
        write_and_check(8'h30, 16, "input rules");

        // 64-entry table in four packets, then the pair count and a start in one packet
        for (int packet = 0; packet < 4; packet++) begin
            fill_random(16);
            write_and_check(8'(16 * packet), 16, "table packet");
        end
        write_data[0] = 16'd7;
        write_data[1] = 16'h0001;
        write_and_check(8'h40, 2, "pair count and start");
        if (!start_queued | (pending_pairs !== 16'd7)) begin
            fail("start of a new pair count not queued");
        end

        // refusals while a start is queued
        write_data[0] = 16'h0001;
        write_and_check(8'h41, 1, "start while queued");
        fill_random(4);
        write_and_check(8'h08, 4, "table write while queued");
        write_data[0] = 16'd9;
        write_and_check(8'h40, 1, "pair count while queued");
        write_data[0] = 16'h0001;
        write_data[1] = 16'h0000;
        write_data[2] = 16'h0000;
        write_and_check(8'h41, 3, "start and refresh while queued");
        write_data[0] = 16'h0000;
        write_and_check(8'h43, 1, "refresh while queued");
        write_data[0] = 16'h0001;
        write_and_check(8'h42, 1, "clear sticky while queued");

        // take the job, then a start with a zero pair count
        running = 1'b1;
        take_start;
        write_data[0] = 16'h0000;
        write_data[1] = 16'h0001;
        write_and_check(8'h40, 2, "start with zero pairs");
        write_data[0] = 16'd3;
        write_data[1] = 16'h0001;
        write_data[2] = 16'h0001;
        write_and_check(8'h40, 3, "start and clear sticky");
        write_data[0] = 16'h0000;
        write_and_check(8'h41, 1, "command without a start while queued");
        take_start;
        running = 1'b0;
        write_data[0] = 16'h0001;
        write_and_check(8'h41, 1, "start reusing the table");
        take_start;
        write_data[0] = 16'h0000;
        write_and_check(8'h43, 1, "refresh");

        // hop count and passing responses
        tx[0] = 16'h0C85;
        tx[1] = 16'h0003;
        tx[2] = 16'h1111;
        tx[3] = 16'h2222;
        tx[4] = 16'h3333;
        ring_transfer(5);
        if ((rx[0] !== 16'h0885) | (rx[1] !== 16'h0003) | (rx[4] !== 16'h3333) | !rx_valid[4]) begin
            fail("request for a later node not passed on with the hop count decreased");
        end
        tx[0] = 16'h0385;
        tx[1] = 16'h1003;
        ring_transfer(5);
        if ((rx[0] !== 16'h0385) | (rx[1] !== 16'h1003) | (rx[2] !== 16'h1111)) begin
            fail("response not passed unchanged");
        end
        check_model("after passing packets");

        // busy: a second write right after the first
        fill_random(16);
        ring_write(8'h00, 16, status);
        model_write(8'h00, 16);
        write_data[0] = 16'h1234;
        ring_write(8'h20, 1, status);
        if (status !== 4'd1) begin
            fail($sformatf("write during a crossing answered %0d, expected busy", status));
        end
        check_model("busy");
        fill_random(16);
        ring_write(8'h00, 16, status);
        model_write(8'h00, 16);
        ring_read(value);
        if (!value[0]) begin
            fail("status read does not show the crossing");
        end
        check_model("status read while crossing");

        // table writes with five idle words between packets
        for (int packet = 0; packet < 24; packet++) begin
            fill_random(16);
            ring_write(8'(16 * (packet % 4)), 16, status);
            if (status !== 4'd0) fail($sformatf("write %0d after five idle words answered %0d", packet, status));
            model_write(8'(16 * (packet % 4)), 16);
            ring_idle(4);
        end
        check_model("writes five idle words apart");

        // crossing timing of a 16-word write
        fill_random(16);
        ring_write(8'h10, 16, status);
        last_word_time = $realtime - 10000;
        model_write(8'h10, 16);
        check_model("timed write");
        $display("timing: request rises %0.1f ring cycles after the last word's edge", (request_rise_time - last_word_time) / 20000.0);
        $display("timing: core sees request %0.2f core cycles after it rises", (core_seen_time - request_rise_time) / 892.8);
        $display("timing: copy starts %0.2f, acknowledge rises %0.2f core cycles after the core sees the request", (copy_time - core_seen_time) / 892.8, (acknowledge_time - core_seen_time) / 892.8);
        $display("timing: ring sees acknowledge %0.2f ring cycles after it rises", (acknowledge_ring_time - acknowledge_time) / 20000.0);
        $display("timing: request falls %0.2f ring cycles after request rise", (request_fall_time - request_rise_time) / 20000.0);
        $display("timing: acknowledge falls %0.2f core cycles after request falls", (acknowledge_fall_time - request_fall_time) / 892.8);
        $display("timing: ring sees the acknowledge fall %0.2f ring cycles after request rise", (acknowledge_ring_fall_time - request_rise_time) / 20000.0);

        // malformed requests
        tx[0] = 16'h0144;
        tx[1] = 16'h0001;
        tx[2] = 16'h0000;
        ring_transfer(3);
        if (rx[1][15:12] !== 4'd3) fail("write to 0x44 not malformed");
        tx[0] = 16'h0140;
        tx[1] = 16'h0005;
        ring_transfer(7);
        if (rx[1][15:12] !== 4'd3) fail("write past 0x43 not malformed");
        tx[0] = 16'h0100;
        tx[1] = 16'h0000;
        ring_transfer(2);
        if (rx[1][15:12] !== 4'd3) fail("write of 0 words not malformed");
        tx[0] = 16'h0100;
        tx[1] = 16'h0011;
        for (int i = 0; i < 17; i++) tx[2+i] = 16'h7777;
        ring_transfer(19);
        if (rx[1][15:12] !== 4'd3) fail("write of 17 words not malformed");
        tx[0] = 16'h0081;
        tx[1] = 16'h0001;
        tx[2] = 16'h0000;
        ring_transfer(3);
        if ((rx[1][15:12] !== 4'd3) | (rx[2] !== 16'h0000)) fail("read of 0x81 not malformed");
        tx[0] = 16'h0080;
        tx[1] = 16'h0002;
        tx[3] = 16'h0000;
        ring_transfer(4);
        if (rx[1][15:12] !== 4'd3) fail("read of 2 words not malformed");
        ring_read(value);
        if (!value[6]) fail("malformed bit not set");
        ring_read(value);
        if (value[6]) fail("malformed bit not cleared by a good request");
        check_model("after malformed");

        // packets cut short
        for (int cut = 1; cut < 6; cut++) begin
            tx[0] = 16'h0104;
            tx[1] = 16'h0004;
            for (int i = 0; i < 4; i++) tx[2+i] = 16'h4000 + 16'(cut);
            ring_transfer(cut);
            if ((rx[0] !== 16'h0304) | !rx_valid[cut-1]) fail("cut packet not answered in place");
            ring_read(value);
            if (!value[6] | value[0]) fail($sformatf("packet cut after %0d words: status %h", cut, value));
        end
        check_model("after cut packets");
        tx[0] = 16'h0104;
        tx[1] = 16'h0001;
        tx[2] = 16'h4444;
        tx[3] = 16'h4545;
        ring_transfer(4);
        ring_read(value);
        if (!value[6] | value[0]) fail("packet longer than its count not malformed");
        check_model("after long packet");

        // core held in reset
        rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        ring_read(value);
        if (!value[1]) fail("status does not show the core in reset");
        write_data[0] = 16'h0101;
        ring_write(8'h00, 1, status);
        if (status !== 4'd2) fail($sformatf("write during core reset answered %0d", status));
        rst_n = 1'b1;
        wait_core_ready;
        model_queued = 1'b0;
        model_sticky = 1'b0;
        repeat (3) @(posedge ring_clk);
        ring_read(value);
        if (value[1]) fail("core reset still shown");
        check_model("after core reset");

        // rst_n in every phase of a crossing, timed from the request rise
        outcome_done = 0;
        outcome_refused = 0;
        outcome_partial = 0;
        for (int offset = 0; offset < 100; offset++) begin
            fill_distinct(8'h20, 16);
            fork
                ring_write(8'h20, 16, status);
                begin
                    @(posedge dut.request);
                    repeat (offset) @(posedge clk);
                    core_reset_pulse(4);
                end
            join
            check_core_reset_outcome(8'h20, $sformatf("core reset %0d cycles after the request", offset));
        end

        // rst_n from before the request rises, short and long
        for (int length = 4; length <= 40; length += 36) begin
            for (int edge_count = 15; edge_count <= 19; edge_count++) begin
                for (int offset = 0; offset < 25; offset += 5) begin
                    fill_distinct(8'h20, 16);
                    fork
                        ring_write(8'h20, 16, status);
                        begin
                            @(posedge ring_in_valid);
                            repeat (edge_count) @(posedge ring_clk);
                            repeat (offset) @(posedge clk);
                            core_reset_pulse(length);
                        end
                    join
                    check_core_reset_outcome(8'h20, $sformatf("core reset of %0d cycles at edge %0d and %0d", length, edge_count, offset));
                end
            end
        end
        $display("core reset in a 16-word crossing: %0d done, %0d refused with nothing written, %0d refused after a partial copy, %0d requests pending at a reset exit", outcome_done, outcome_refused, outcome_partial, exit_refusals);

        // rst_n in every phase of a start
        for (int offset = 0; offset < 80; offset += 2) begin
            write_data[0] = 16'd5;
            write_data[1] = 16'h0001;
            fork
                ring_write(8'h40, 2, status);
                begin
                    @(posedge dut.request);
                    repeat (offset) @(posedge clk);
                    core_reset_pulse(4);
                end
            join
            wait_crossing(value);
            if (start_queued) fail($sformatf("start survived a core reset at %0d", offset));
            model_from_design;
            model_sticky = 1'b0;
            write_data[0] = 16'h0000;
            write_and_check(8'h43, 1, "refresh after a start with core reset");
        end

        // ring reset alone in the middle of a packet
        for (int cut = 0; cut < 8; cut++) begin
            fill_random(6);
            save_table;
            fork
                begin
                    tx[0] = 16'h0128;
                    tx[1] = 16'h0006;
                    for (int i = 0; i < 6; i++) tx[2+i] = write_data[i];
                    ring_transfer(8);
                end
                begin
                    repeat (cut) @(negedge ring_clk);
                    #1000;
                    ring_rst_n = 1'b0;
                    repeat (4) @(posedge ring_clk);
                    #1000;
                    ring_rst_n = 1'b1;
                end
            join
            seen = 0;
            for (int i = 0; i < 8; i++) begin
                if (rx_valid[i]) begin
                    if (i != seen) fail("ring output resumed within the dropped packet");
                    seen++;
                end
            end
            wait_ring_ready;
            wait_crossing(value);
            // the reset takes effect on the third edge, so a packet that ends by then completes
            if (cut < 6) begin
                for (int e = 0; e < 64; e++) begin
                    if (pending_table[16*e +: 16] !== old_table[e]) fail($sformatf("ring reset at word %0d: dropped packet written", cut));
                end
            end
            model_from_design;
            model_refused = value[2];
            check_model($sformatf("ring reset at word %0d", cut));
        end

        // first transfer exactly when allowed after a ring reset
        ring_reset_pulse(4);
        wait_ring_ready;
        ring_read(value);
        check_model("first transfer after a ring reset");

        // ring reset alone during a crossing: the core completes it
        for (int offset = 0; offset < 4; offset++) begin
            fill_random(16);
            save_table;
            fork
                ring_write(8'h00, 16, status);
                begin
                    @(posedge dut.request);
                    repeat (offset) @(posedge ring_clk);
                    ring_reset_pulse(4);
                end
            join
            wait_ring_ready;
            wait_crossing(value);
            check_table_outcome(8'h00, 16, 1'b0, $sformatf("ring reset in a crossing at %0d", offset));
            model_write(8'h00, 16);
            model_refused = 1'b0;
            write_data[0] = 16'h0000;
            write_and_check(8'h43, 1, "refresh after ring reset");
        end

        // both resets together, at minimum length, during a crossing
        for (int offset = 0; offset < 6; offset++) begin
            fill_random(16);
            save_table;
            fork
                ring_write(8'h30, 16, status);
                begin
                    @(posedge dut.request);
                    repeat (offset) @(posedge ring_clk);
                    fork
                        core_reset_pulse(4);
                        ring_reset_pulse(4);
                    join
                end
            join
            wait_ring_ready;
            wait_core_ready;
            wait_crossing(value);
            if (start_queued) fail("start survived both resets");
            for (int i = 0; i < 16; i++) begin
                if ((pending_table[16*(48+i) +: 16] !== old_table[48+i]) & (pending_table[16*(48+i) +: 16] !== clamp(write_data[i]))) begin
                    fail("both resets: entry holds neither value");
                end
            end
            model_from_design;
            model_sticky = 1'b0;
            write_data[0] = 16'h0000;
            write_and_check(8'h43, 1, "refresh after both resets");
        end

        // both resets together in the middle of a packet
        fill_random(6);
        save_table;
        fork
            begin
                tx[0] = 16'h0128;
                tx[1] = 16'h0006;
                for (int i = 0; i < 6; i++) tx[2+i] = write_data[i];
                ring_transfer(8);
            end
            begin
                repeat (3) @(negedge ring_clk);
                fork
                    core_reset_pulse(4);
                    ring_reset_pulse(4);
                join
            end
        join
        wait_ring_ready;
        wait_core_ready;
        model_refused = 1'b0;
        model_sticky = 1'b0;
        check_model("both resets in a packet");

        ring_idle(4);
        if (errors == 0) begin
            $display("PASS control_tb");
        end else begin
            $display("FAIL control_tb: %0d errors", errors);
            $fatal(1, "control_tb failed");
        end
        $finish;
    end

    initial begin
        #200ms;
        $display("FAIL control_tb: timeout");
        $fatal(1, "timeout");
    end

endmodule
