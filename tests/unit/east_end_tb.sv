`timescale 1ns/1ps

module east_end_tb;

    localparam int HEADS = 3;
    localparam int PAIRS = 6;
    localparam int STATES = 4 * PAIRS + HEADS;
    localparam int WINDOWS = PAIRS * 3 * 32;
    localparam longint TIMEOUT = 2000000;

    int head_pairs [HEADS] = '{2, 1, 3};

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    // unit under test
    logic          reset;
    logic          port_block;
    logic [161:0]  drain_bus;
    logic          descriptor_valid;
    logic [1:0]    descriptor_buffer;
    logic [4:0]    descriptor_block;
    logic [8:0]    descriptor_exponent;
    logic          checkpoint_valid;
    logic          checkpoint_ready;
    logic          checkpoint_slot;
    logic [7:0]    checkpoint_address;
    logic [511:0]  checkpoint_data;
    logic          preload_read_valid;
    logic          preload_read_ready;
    logic [1:0]    preload_read_buffer;
    logic [7:0]    preload_read_address;
    logic          preload_data_valid;
    logic [511:0]  preload_data;
    logic [1:0]    exponent_query_buffer;
    logic [4:0]    exponent_query_block;
    logic [7:0]    exponent_answer;
    logic [11:0]   consumed_row_blocks;
    logic          job_valid;
    logic [15:0]   job_pairs;
    logic          east_busy;
    logic          e_valid;
    logic          e_ready;
    logic [127:0]  e_data;
    logic [5:0]    sram_enable;
    logic [5:0]    sram_write;
    logic [47:0]   sram_address;
    logic [1535:0] sram_write_data;
    logic [1535:0] sram_read_data;

    akepa_east_end dut (.*);

    for (genvar index = 0; index < 6; index++) begin : memories
        akepa_sram sram (
            .clk        (clk),
            .enable     (sram_enable[index]),
            .write      (sram_write[index]),
            .address    (sram_address[8*index +: 8]),
            .write_data (sram_write_data[256*index +: 256]),
            .read_data  (sram_read_data[256*index +: 256])
        );
    end

    // bench state
    int     errors = 0;
    longint cycle = 0;
    int     east_state = 0;
    int     east_beat = 0;

    always @(negedge clk) begin
        cycle++;
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // stimulus by state of the east stream: 0 contention, 1 random ready, 2 long stalls, 3 full rate
    int forced_mode = -1;

    function automatic int mode();
        if (forced_mode >= 0) begin
            return forced_mode;
        end
        return (east_state < 5) ? 3 : east_state % 4;
    endfunction

    function automatic longint data_key(input int buffer, input int generation, input int address);
        return (longint'(buffer) * 65536 + longint'(generation)) * 256 + longint'(address);
    endfunction

    function automatic int random_below(input int limit);
        return int'($urandom % limit);
    endfunction

    function automatic logic [7:0] segment_exponent(input logic [511:0] segment);
        logic [7:0] largest = 8'd0;
        for (int n = 0; n < 16; n++) begin
            if (segment[32*n + 23 +: 8] > largest) begin
                largest = segment[32*n + 23 +: 8];
            end
        end
        return largest;
    endfunction

    logic [511:0] expected_data [longint];
    int           row_block_writes [longint];

    // the pointers cannot tell generation G from G + 2, and the producers of one buffer
    // keep their generations in order as the phase order does
    function automatic bit may_write(input int buffer, input int generation, input int row_block);
        int position = (generation % 2) * 8 + row_block;
        int consumed = int'(consumed_row_blocks[4*buffer +: 4]);
        longint previous = data_key(buffer, generation - 1, row_block);
        bit written = generation == 0 || (row_block_writes.exists(previous) && row_block_writes[previous] == 32);
        return written && ((position - consumed) & 15) < 8;
    endfunction

    longint       completed_at [longint];
    int           generation_writes [longint];

    // east order
    typedef struct {
        bit zero;
        int buffer;
        int generation;
    } state_type;

    state_type sequence_list [$];

    task automatic add_state(input bit zero, input int buffer, input int generation);
        state_type item;
        item.zero = zero;
        item.buffer = buffer;
        item.generation = generation;
        sequence_list.push_back(item);
    endtask

    initial begin
        int pair = 0;
        for (int head = 0; head < HEADS; head++) begin
            add_state(1'b1, 0, 0);
            for (int index = 0; index < head_pairs[head]; index++) begin
                if (index > 0) begin
                    add_state(1'b0, 2, 2 * pair - 1);
                end
                add_state(1'b0, (pair + 1) % 2, pair);
                add_state(1'b0, 2, 2 * pair);
                add_state(1'b0, pair % 2, pair);
                pair++;
            end
            add_state(1'b0, 2, 2 * pair - 1);
        end
        if (sequence_list.size() != STATES || pair != PAIRS) begin
            $fatal(1, "east order has %0d states", sequence_list.size());
        end
    end

    // normalization vectors: exponent sum, accumulator, result
    logic [83:0] vectors [WINDOWS * 128];

    initial begin
        string path;
        int    windows;
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors file given");
        end
        if (!$value$plusargs("windows=%d", windows) || windows != WINDOWS) begin
            $fatal(1, "+windows must be %0d", WINDOWS);
        end
        $readmemh(path, vectors);
        if (^vectors[WINDOWS * 128 - 1] === 1'bx) begin
            $fatal(1, "vector file %s is short", path);
        end
    end

    // reset and jobs
    initial begin
        reset = 1'b1;
        job_valid = 1'b0;
        job_pairs = 16'd0;
        repeat (5) @(negedge clk);
        reset = 1'b0;
        repeat (10) @(negedge clk);
        for (int head = 0; head < HEADS; head++) begin
            job_valid = 1'b1;
            job_pairs = 16'(head_pairs[head]);
            @(negedge clk);
            job_valid = 1'b0;
            repeat (random_below(20)) @(negedge clk);
        end
    end

    // drain descriptors, one window per pass
    typedef struct {
        int     index;
        int     buffer;
        int     generation;
        int     block;
        longint issued;
    } window_type;

    window_type windows [$];

    initial begin
        int index = 0;
        descriptor_valid = 1'b0;
        descriptor_buffer = 2'd0;
        descriptor_block = 5'd0;
        descriptor_exponent = 9'd0;
        wait (!reset);
        for (int pair = 0; pair < PAIRS; pair++) begin
            for (int phase = 0; phase < 3; phase++) begin
                for (int pass = 0; pass < 32; pass++) begin
                    window_type window;
                    window.index = index;
                    window.buffer = (phase == 0) ? (pair + 1) % 2 : 2;
                    window.generation = (phase == 0) ? pair : 2 * pair + phase - 1;
                    window.block = pass;
                    @(negedge clk);
                    descriptor_valid = 1'b0;
                    while (!may_write(window.buffer, window.generation, pass / 4) || windows.size() >= 3) begin
                        @(negedge clk);
                    end
                    if (mode() != 3) begin
                        repeat (random_below(40)) @(negedge clk);
                    end
                    descriptor_valid = 1'b1;
                    // buffer 3 is taken as the gradient
                    descriptor_buffer = (window.buffer == 2 && random_below(2) == 1) ? 2'd3 : 2'(window.buffer);
                    descriptor_block = 5'(pass);
                    descriptor_exponent = vectors[128 * index][80:72];
                    window.issued = cycle;
                    windows.push_back(window);
                    index++;
                end
            end
        end
        @(negedge clk);
        descriptor_valid = 1'b0;
    end

    // drain results, 32 a window
    int result_run = 0;
    int longest_result_run = 0;

    initial begin
        drain_bus = '0;
        wait (!reset);
        forever begin
            window_type   window;
            logic [511:0] segment;
            @(negedge clk);
            drain_bus = {2'(random_below(2)), {5{$urandom}}};
            if (windows.size() != 0 && cycle >= windows[0].issued + 3) begin
                window = windows[0];
                for (int result = 0; result < 32; result++) begin
                    if (result > 0) begin
                        @(negedge clk);
                    end
                    if (mode() == 1 || mode() == 2) begin
                        while (random_below(3) == 0) begin
                            drain_bus = {2'(random_below(2)), {5{$urandom}}};
                            @(negedge clk);
                        end
                    end
                    drain_bus[161:160] = 2'd3;
                    for (int value = 0; value < 4; value++) begin
                        logic [83:0] vector;
                        vector = vectors[128 * window.index + 4 * result + value];
                        drain_bus[40*value +: 40] = vector[71:32];
                        segment[128*(result % 4) + 32*value +: 32] = vector[31:0];
                    end
                    if (result % 4 == 3) begin
                        expected_data[data_key(window.buffer, window.generation,
                                               (window.block / 4) * 32 + (result / 4) * 4 + window.block % 4)] = segment;
                    end
                end
                void'(windows.pop_front());
            end
        end
    end

    // checkpoints, one state a pair
    initial begin
        checkpoint_valid = 1'b0;
        checkpoint_slot = 1'b0;
        checkpoint_address = 8'd0;
        checkpoint_data = '0;
        wait (!reset);
        for (int pair = 0; pair < PAIRS; pair++) begin
            for (int address = 0; address < 256; address++) begin
                logic [511:0] segment;
                @(negedge clk);
                checkpoint_valid = 1'b0;
                while (!may_write(pair % 2, pair, address / 32)) begin
                    @(negedge clk);
                end
                repeat ((mode() == 3) ? 3 : random_below(mode() == 0 ? 2 : 8)) @(negedge clk);
                for (int n = 0; n < 16; n++) begin
                    logic [7:0] exponent;
                    exponent = (random_below(10) == 0) ? 8'd0 : 8'(1 + random_below((n % 5 == 0) ? 254 : 40));
                    segment[32*n +: 32] = (exponent == 8'd0) ? 32'd0 : {1'(random_below(2)), exponent, 23'($urandom)};
                end
                expected_data[data_key(pair % 2, pair, address)] = segment;
                checkpoint_valid = 1'b1;
                checkpoint_slot = 1'(pair % 2);
                checkpoint_address = 8'(address);
                checkpoint_data = segment;
                do begin
                    @(posedge clk);
                end while (!checkpoint_ready);
            end
        end
        @(negedge clk);
        checkpoint_valid = 1'b0;
    end

    // preload reads
    initial begin
        bit taken;
        preload_read_valid = 1'b0;
        preload_read_buffer = 2'd0;
        preload_read_address = 8'd0;
        wait (!reset);
        forever begin
            @(posedge clk);
            taken = preload_read_valid && preload_read_ready;
            @(negedge clk);
            if (!preload_read_valid || taken) begin
                int rate;
                case (mode())
                    0:       rate = 80;
                    3:       rate = 0;
                    default: rate = 25;
                endcase
                preload_read_valid = random_below(100) < rate;
                preload_read_buffer = 2'(random_below(4));
                preload_read_address = 8'($urandom);
            end
        end
    end

    // exponent queries
    initial begin
        exponent_query_buffer = 2'd0;
        exponent_query_block = 5'd0;
        forever begin
            @(negedge clk);
            exponent_query_buffer = 2'(random_below(4));
            exponent_query_block = 5'($urandom);
        end
    end

    // east sink
    initial begin
        int stretch = 0;
        bit level = 1'b1;
        e_ready = 1'b0;
        port_block = 1'b1;
        wait (!reset);
        @(negedge clk);
        port_block = 1'b0;
        forever begin
            @(negedge clk);
            case (mode())
                1: begin
                    e_ready = random_below(2) == 1;
                    port_block = random_below(3000) == 0 || (port_block && random_below(4) != 0);
                end
                2: begin
                    if (stretch == 0) begin
                        level = !level;
                        stretch = level ? 20 + random_below(400) : 100 + random_below(1400);
                    end
                    stretch--;
                    e_ready = level;
                end
                default: e_ready = 1'b1;
            endcase
            if (mode() != 1) begin
                port_block = 1'b0;
            end
        end
    end

    // monitor
    logic [511:0] shadow [3][256];
    bit           shadow_known [3][256];
    int           write_count [3][256];
    logic [7:0]   exponent_model [3][32];
    bit           exponent_known [3][32];
    logic [512:0] preload_expected [$];
    logic [15:0]  exponent_updates [8][$];
    bit           checkpoint_granted [3];
    logic [8:0]   query_expected [4];
    logic         held_valid = 1'b0;
    logic [127:0] held_data;
    longint       state_start;
    bit           state_full_rate;
    int           full_rate_states = 0;
    int           preload_wait = 0;
    int           checkpoint_wait = 0;
    int           east_wait = 0;
    int           longest_preload_wait = 0;
    int           longest_checkpoint_wait = 0;
    int           longest_east_wait = 0;
    int           preload_reads = 0;
    int           checkpoint_writes = 0;

    function automatic int buffer_index(input logic [1:0] buffer);
        return buffer[1] ? 2 : int'(buffer);
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
            for (int slot = 0; slot < 4; slot++) begin
                query_expected[slot] = '0;
            end
        end else begin
            // sram writes
            for (int buffer = 0; buffer < 3; buffer++) begin
                if (sram_enable[2*buffer] !== sram_enable[2*buffer+1] || sram_write[2*buffer] !== sram_write[2*buffer+1]
                    || (sram_enable[2*buffer] && sram_address[16*buffer +: 8] !== sram_address[16*buffer+8 +: 8])) begin
                    fail($sformatf("buffer %0d SRAM pair out of step", buffer));
                end
                if (sram_enable[2*buffer] && sram_write[2*buffer]) begin
                    int           address;
                    logic [511:0] segment;
                    int           generation;
                    longint       key;
                    int           block;
                    address = int'(sram_address[16*buffer +: 8]);
                    segment = sram_write_data[512*buffer +: 512];
                    generation = write_count[buffer][address];
                    key = data_key(buffer, generation, address);
                    block = (address / 32) * 4 + address % 4;
                    if (!expected_data.exists(key)) begin
                        fail($sformatf("buffer %0d address %0d written with no data expected", buffer, address));
                    end else if (expected_data[key] !== segment) begin
                        fail($sformatf("buffer %0d generation %0d address %0d written wrong", buffer, generation, address));
                        for (int n = 0; n < 16; n++) begin
                            if (expected_data[key][32*n +: 32] !== segment[32*n +: 32]) begin
                                $display("  value %0d: %h, expected %h", n, segment[32*n +: 32], expected_data[key][32*n +: 32]);
                            end
                        end
                    end
                    shadow[buffer][address] = segment;
                    shadow_known[buffer][address] = 1'b1;
                    write_count[buffer][address]++;
                    row_block_writes[data_key(buffer, generation, address / 32)]++;
                    generation_writes[data_key(buffer, generation, 0)]++;
                    if (generation_writes[data_key(buffer, generation, 0)] == 256) begin
                        completed_at[data_key(buffer, generation, 0)] = cycle;
                    end
                    exponent_updates[3'(cycle + (checkpoint_granted[buffer] ? 6 : 3))].push_back(
                        {buffer[1:0], 5'(block), (address / 4) % 8 == 0, segment_exponent(segment)});
                end
            end

            // a drain write reaches the table three cycles after the SRAM sees it, a checkpoint six
            for (int buffer = 0; buffer < 3; buffer++) begin
                checkpoint_granted[buffer] = checkpoint_valid && checkpoint_ready && buffer == int'(checkpoint_slot);
            end
            foreach (exponent_updates[3'(cycle)][entry]) begin
                logic [15:0] update;
                update = exponent_updates[3'(cycle)][entry];
                if (update[8]) begin
                    exponent_model[update[15:14]][update[13:9]] = update[7:0];
                    exponent_known[update[15:14]][update[13:9]] = 1'b1;
                end else if (exponent_known[update[15:14]][update[13:9]] && update[7:0] > exponent_model[update[15:14]][update[13:9]]) begin
                    exponent_model[update[15:14]][update[13:9]] = update[7:0];
                end
            end
            exponent_updates[3'(cycle)].delete();

            // preload reads return in order, three cycles after the grant
            if (preload_data_valid) begin
                logic [512:0] expected;
                if (preload_expected.size() == 0) begin
                    fail("preload data with no read outstanding");
                end else begin
                    expected = preload_expected.pop_front();
                    if (expected[512] && preload_data !== expected[511:0]) begin
                        fail("preload data wrong");
                    end
                end
            end
            if (preload_read_valid && preload_read_ready) begin
                int buffer;
                buffer = buffer_index(preload_read_buffer);
                preload_expected.push_back({shadow_known[buffer][preload_read_address], shadow[buffer][preload_read_address]});
                preload_reads++;
            end

            // waits
            preload_wait = (preload_read_valid && !preload_read_ready) ? preload_wait + 1 : 0;
            checkpoint_wait = (checkpoint_valid && !checkpoint_ready) ? checkpoint_wait + 1 : 0;
            east_wait = (dut.east_request && !dut.east_grant) ? east_wait + 1 : 0;
            longest_preload_wait = (preload_wait > longest_preload_wait) ? preload_wait : longest_preload_wait;
            longest_checkpoint_wait = (checkpoint_wait > longest_checkpoint_wait) ? checkpoint_wait : longest_checkpoint_wait;
            longest_east_wait = (east_wait > longest_east_wait) ? east_wait : longest_east_wait;
            if (checkpoint_valid && checkpoint_ready) begin
                checkpoint_writes++;
            end
            result_run = (drain_bus[161:160] == 2'd3) ? result_run + 1 : 0;
            longest_result_run = (result_run > longest_result_run) ? result_run : longest_result_run;

            // exponent answers, exactly two cycles after the query
            if (query_expected[2'(cycle + 2)][8] && exponent_answer !== query_expected[2'(cycle + 2)][7:0]) begin
                fail($sformatf("exponent answer %0d, expected %0d", exponent_answer, query_expected[2'(cycle + 2)][7:0]));
            end
            query_expected[2'(cycle)] = {exponent_known[buffer_index(exponent_query_buffer)][exponent_query_block],
                                         exponent_model[buffer_index(exponent_query_buffer)][exponent_query_block]};

            // east stream
            if (port_block && e_valid) begin
                fail("e_valid high while the port is blocked");
            end
            if (held_valid && !port_block && (!e_valid || e_data !== held_data)) begin
                fail("east beat dropped or changed before it moved");
            end
            held_valid <= e_valid && !e_ready;
            held_data <= e_data;
            if (e_valid && e_ready) begin
                if (east_state >= STATES) begin
                    fail("east beat beyond the last state");
                end else begin
                    state_type    item;
                    logic [127:0] expected;
                    longint       key;
                    item = sequence_list[east_state];
                    expected = '0;
                    key = data_key(item.buffer, item.generation, east_beat / 4);
                    if (!item.zero) begin
                        if (expected_data.exists(key)) begin
                            expected = expected_data[key][128*(east_beat % 4) +: 128];
                        end else begin
                            expected = 'x;
                        end
                    end
                    if (e_data !== expected) begin
                        fail($sformatf("east state %0d beat %0d wrong", east_state, east_beat));
                    end
                    if (east_beat == 0) begin
                        state_start = cycle;
                        state_full_rate = mode() == 3 && (item.zero
                            || (completed_at.exists(data_key(item.buffer, item.generation, 0))
                                && completed_at[data_key(item.buffer, item.generation, 0)] < cycle));
                    end
                    east_beat++;
                    if (east_beat == 1024) begin
                        string source;
                        source = item.zero ? "zeros" : $sformatf("buffer %0d, generation %0d", item.buffer, item.generation);
                        $display("east state %0d (%s): 1024 beats in %0d cycles%s", east_state, source,
                                 cycle - state_start + 1, state_full_rate ? ", at full rate" : "");
                        if (state_full_rate) begin
                            full_rate_states++;
                            if (cycle - state_start + 1 != 1024) begin
                                fail($sformatf("east state %0d not at one beat a cycle", east_state));
                            end
                        end
                        east_beat = 0;
                        east_state++;
                    end
                end
            end
        end
    end

    // contention inside each buffer
    int conflicts [3];
    int held_by_assembly [3];

    for (genvar index = 0; index < 3; index++) begin : contention
        always @(posedge clk) begin
            if (!reset) begin
                if (int'(dut.buffers[index].buffer.drain_write) + int'(dut.buffers[index].buffer.preload_request)
                    + int'(dut.buffers[index].buffer.checkpoint_request) + int'(dut.buffers[index].buffer.east_request) > 1) begin
                    conflicts[index]++;
                end
                if (dut.buffers[index].buffer.checkpoint_request && !dut.buffers[index].buffer.drain_write
                    && (dut.buffers[index].buffer.drain_open || dut.buffers[index].buffer.drain_quarter)) begin
                    held_by_assembly[index]++;
                end
            end
        end
    end

    // end of run
    initial begin
        wait (!reset);
        while (east_state < STATES && cycle < TIMEOUT) begin
            @(negedge clk);
        end
        if (east_state < STATES) begin
            fail($sformatf("timeout in east state %0d beat %0d", east_state, east_beat));
        end
        repeat (20) @(negedge clk);
        if (east_busy) begin
            fail("east_busy still high after the last beat");
        end
        if (windows.size() != 0 || preload_expected.size() != 0) begin
            fail("windows or preload reads left over");
        end
        if (consumed_row_blocks !== {4'(2 * PAIRS * 8), 4'(PAIRS * 8), 4'(PAIRS * 8)}) begin
            fail($sformatf("consumed row blocks %h", consumed_row_blocks));
        end

        // reset clears the pointers and the stream
        @(negedge clk);
        reset = 1'b1;
        repeat (2) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        if (consumed_row_blocks !== 12'd0 || e_valid || east_busy || dut.buffers[2].buffer.produced !== 4'd0) begin
            fail("pointers or stream not cleared by reset");
        end

        // drain segments and checkpoint writes on one slot, back to back and then with gaps
        for (int window = 0; window < 2; window++) begin
            window_type item;
            forced_mode = (window == 0) ? 3 : 1;
            item.index = window;
            item.buffer = 0;
            item.generation = PAIRS;
            item.block = 4 * window;
            @(negedge clk);
            descriptor_valid = 1'b1;
            descriptor_buffer = 2'd0;
            descriptor_block = 5'(item.block);
            descriptor_exponent = vectors[128 * window][80:72];
            item.issued = cycle;
            windows.push_back(item);
            for (int address = 64 + 32 * window; address < 96 + 32 * window; address++) begin
                logic [511:0] segment;
                @(negedge clk);
                descriptor_valid = 1'b0;
                for (int n = 0; n < 16; n++) begin
                    segment[32*n +: 32] = {1'(random_below(2)), 8'(1 + random_below(254)), 23'($urandom)};
                end
                expected_data[data_key(0, PAIRS, address)] = segment;
                checkpoint_valid = 1'b1;
                checkpoint_slot = 1'b0;
                checkpoint_address = 8'(address);
                checkpoint_data = segment;
                do begin
                    @(posedge clk);
                end while (!checkpoint_ready);
            end
            @(negedge clk);
            checkpoint_valid = 1'b0;
            while (windows.size() != 0) begin
                @(negedge clk);
            end
        end
        repeat (20) @(negedge clk);
        for (int address = 0; address < 128; address++) begin
            if (address % 4 == 0 || address >= 64) begin
                if (write_count[0][address] != PAIRS + 1) begin
                    fail($sformatf("slot 0 address %0d not written in the directed test", address));
                end
            end
        end

        $display("%0d cycles, %0d preload reads, %0d checkpoint writes, %0d full-rate states checked",
                 cycle, preload_reads, checkpoint_writes, full_rate_states);
        $display("longest waits: preload %0d, checkpoint %0d, east read %0d cycles; longest run of results %0d",
                 longest_preload_wait, longest_checkpoint_wait, longest_east_wait, longest_result_run);
        $display("cycles with two or more requests: slot 0 %0d, slot 1 %0d, gradient %0d; checkpoint held by a drain segment %0d cycles",
                 conflicts[0], conflicts[1], conflicts[2], held_by_assembly[0] + held_by_assembly[1]);
        if (held_by_assembly[0] == 0) begin
            fail("no checkpoint write was held by a drain segment");
        end
        if (full_rate_states == 0) begin
            fail("no state was checked at full rate");
        end
        if (longest_result_run < 64) begin
            fail("results never arrived back to back across windows");
        end
        if (longest_preload_wait > 1) begin
            fail("a preload read waited more than one cycle");
        end
        $display("%s: %0d errors", (errors == 0) ? "PASS" : "FAIL", errors);
        $finish;
    end

endmodule
