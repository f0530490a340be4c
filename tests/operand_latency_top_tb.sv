`timescale 1ns / 100fs

module operand_latency_top_tb;

    localparam realtime CLOCK_PERIOD = 0.8928;
    localparam realtime RING_PERIOD = 4.0;
    localparam int TILES = 8;
    localparam int LATENCY = 2;
    localparam int OPERANDS = 128;
    localparam int CYCLE_LIMIT = 20000;
    localparam int BEAT_DEPTH = 4096;
    localparam int RING_DEPTH = 256;
    localparam logic [15:0] STATUS_CROSSING = 16'h0001;
    localparam logic [15:0] STATUS_CORE_RESET = 16'h0002;
    localparam logic [15:0] STATUS_REFUSED = 16'h0004;
    localparam logic [15:0] STATUS_STICKY = 16'h0008;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    // ring clock phase kept off the core edges
    // The ring clock runs at 4 ns instead of 20 ns to shorten the table writes. The crossing is a
    // four-phase handshake and the run has no delays, so only the number of polls changes.
    initial begin
        #3.3;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    logic         w_valid = 1'b0;
    logic [127:0] w_data = '0;
    logic         w_ready;
    logic         e_valid;
    logic [127:0] e_data;
    logic         ring_in_valid = 1'b0;
    logic [15:0]  ring_in_data = '0;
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
        .e_ready        (1'b1),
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

    // tile pins inside the top
    wire [395:0] op_in [TILES];
    wire [395:0] op_out [TILES];

    assign op_in[0] = dut.tile0.op_in;
    assign op_in[1] = dut.tile1.op_in;
    assign op_in[2] = dut.tile2.op_in;
    assign op_in[3] = dut.tile3.op_in;
    assign op_in[4] = dut.tile4.op_in;
    assign op_in[5] = dut.tile5.op_in;
    assign op_in[6] = dut.tile6.op_in;
    assign op_in[7] = dut.tile7.op_in;
    assign op_out[0] = dut.tile0.op_out;
    assign op_out[1] = dut.tile1.op_out;
    assign op_out[2] = dut.tile2.op_out;
    assign op_out[3] = dut.tile3.op_out;
    assign op_out[4] = dut.tile4.op_out;
    assign op_out[5] = dut.tile5.op_out;
    assign op_out[6] = dut.tile6.op_out;
    assign op_out[7] = dut.tile7.op_out;

    // test case
    logic [127:0] west_beats [BEAT_DEPTH];
    logic [16:0]  ring_words [RING_DEPTH];
    logic [31:0]  case_counts [3];
    string        case_dir = "tests/cases/small";

    initial begin
        void'($value$plusargs("case_dir=%s", case_dir));
        case_counts[0] = 'x;
        ring_words[0] = 'x;
        $readmemh({case_dir, "/count.hex"}, case_counts);
        $readmemh({case_dir, "/west.hex"}, west_beats);
        $readmemh({case_dir, "/ring.hex"}, ring_words);
        if ($isunknown(case_counts[0]) || $isunknown(ring_words[0])) begin
            $display("FAIL operand_latency: test case %s not read", case_dir);
            $finish;
        end
    end

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ring controller
    logic [15:0] packet [18];
    logic [15:0] response [18];

    task automatic send_packet(input int count);
        for (int i = 0; i <= count; i++) begin
            @(negedge ring_clk);
            if (i > 0) begin
                response[i-1] = ring_out_valid === 1'b1 ? ring_out_data : 16'hxxxx;
            end
            ring_in_valid = i < count;
            ring_in_data = i < count ? packet[i] : 16'h0000;
        end
        @(negedge ring_clk);
    endtask

    task automatic read_status(output logic [15:0] status);
        packet[0] = 16'h0080;
        packet[1] = 16'h0001;
        packet[2] = 16'h0000;
        send_packet(3);
        if ($isunknown(response[1]) || $isunknown(response[2])) begin
            $display("FAIL operand_latency: status read not answered in cycle %0d", cycle);
            $finish;
        end
        status = response[1][15:12] == 4'd0 ? response[2] : STATUS_CORE_RESET;
    endtask

    task automatic wait_clear(input logic [15:0] mask);
        logic [15:0] status;
        for (int poll = 0; poll < 400; poll++) begin
            read_status(status);
            if ((status & mask) == 16'h0000) begin
                return;
            end
        end
        $display("FAIL operand_latency: status kept bits %h set", mask);
        $finish;
    endtask

    task automatic send_case_packets();
        int count;
        int index;
        index = 0;
        for (int number = 0; number < case_counts[2]; number++) begin
            wait_clear(STATUS_CROSSING | STATUS_CORE_RESET);
            count = 0;
            while (ring_words[index][16]) begin
                packet[count] = ring_words[index][15:0];
                count++;
                index++;
            end
            index++;
            send_packet(count);
            if (response[1][15:12] !== 4'd0 || response[0] !== (packet[0] | 16'h0200)) begin
                $display("FAIL operand_latency: ring write %0d answered %h %h", number, response[0], response[1]);
                $finish;
            end
        end
    endtask

    // west source, always valid
    int west_index = 0;

    always @(negedge clk) begin
        if (w_valid && w_ready === 1'b1) begin
            west_index <= west_index + 1;
            w_valid <= west_index + 1 < case_counts[0];
            w_data <= west_beats[(west_index + 1) % BEAT_DEPTH];
        end
    end

    // power-up and stimulus
    logic [15:0] final_status;

    initial begin
        repeat (5) @(negedge ring_clk);
        @(negedge clk);
        #(0.3 * CLOCK_PERIOD);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        w_data = west_beats[0];
        w_valid = 1'b1;
        repeat (4) @(negedge ring_clk);
        send_case_packets();
        wait_clear(STATUS_CROSSING);
        read_status(final_status);
        if ((final_status & (STATUS_REFUSED | STATUS_STICKY)) != 16'h0000) begin
            $display("FAIL operand_latency: the core refused a ring write, status %h", final_status);
            $finish;
        end
        $display("ring writes done in cycle %0d", cycle);
    end

    // operands at each tile pin
    logic [395:0] in_value [TILES][OPERANDS];
    logic [395:0] out_value [TILES][OPERANDS];
    int in_cycle [TILES][OPERANDS];
    int out_cycle [TILES][OPERANDS];
    int in_count [TILES];
    int out_count [TILES];
    int unknown = 0;
    bit watching = 1'b0;

    initial begin
        for (int k = 0; k < TILES; k++) begin
            in_count[k] = 0;
            out_count[k] = 0;
        end
        @(posedge rst_n);
        repeat (12) @(negedge clk);
        watching = 1'b1;
    end

    function automatic logic [395:0] rotated(input logic [395:0] bus);
        return {bus[395:128], bus[15:0], bus[127:16]};
    endfunction

    logic [395:0] sample;

    always @(negedge clk) begin
        if (watching) begin
            for (int k = 0; k < TILES; k++) begin
                sample = op_in[k];
                if ($isunknown(sample[384])) begin
                    unknown++;
                end else if (sample[384] && in_count[k] < OPERANDS) begin
                    in_value[k][in_count[k]] = sample;
                    in_cycle[k][in_count[k]] = cycle;
                    in_count[k]++;
                end
                sample = op_out[k];
                if ($isunknown(sample[384])) begin
                    unknown++;
                end else if (sample[384] && out_count[k] < OPERANDS) begin
                    out_value[k][out_count[k]] = sample;
                    out_cycle[k][out_count[k]] = cycle;
                    out_count[k]++;
                end
            end
        end
    end

    // latency table and verdict
    int lowest [TILES];
    int highest [TILES];
    int changed [TILES];
    int common;
    int failures;
    int delay;
    int pairs;
    bit timed_out;
    string latency_text;

    initial begin
        timed_out = 1'b1;
        while (cycle < CYCLE_LIMIT) begin
            @(negedge clk);
            if (out_count[TILES-1] >= OPERANDS) begin
                timed_out = 1'b0;
                break;
            end
        end
        repeat (2) @(negedge clk);

        failures = 0;
        common = -1;
        $display("first operand at tile 0 in cycle %0d, run ends in cycle %0d",
                 in_count[0] > 0 ? in_cycle[0][0] : -1, cycle);
        $display("tile  latency (cycles)  operands seen  data mismatches");
        for (int k = 0; k < TILES; k++) begin
            lowest[k] = -1;
            highest[k] = -1;
            changed[k] = 0;
            pairs = in_count[k] < out_count[k] ? in_count[k] : out_count[k];
            for (int i = 0; i < pairs; i++) begin
                delay = out_cycle[k][i] - in_cycle[k][i];
                if (lowest[k] < 0 || delay < lowest[k]) begin
                    lowest[k] = delay;
                end
                if (delay > highest[k]) begin
                    highest[k] = delay;
                end
                if (out_value[k][i] !== rotated(in_value[k][i])) begin
                    changed[k]++;
                end
            end
            if (pairs == 0) begin
                latency_text = "-";
                failures++;
            end else if (lowest[k] == highest[k]) begin
                latency_text = $sformatf("%0d", lowest[k]);
            end else begin
                latency_text = $sformatf("%0d to %0d", lowest[k], highest[k]);
                failures++;
            end
            if (pairs > 0 && common < 0) begin
                common = lowest[k];
            end
            if (pairs > 0 && (lowest[k] != common || highest[k] != common)) begin
                failures++;
            end
            if (changed[k] > 0) begin
                failures++;
            end
            $display("%4d  %-16s  %13d  %15d", k, latency_text, pairs, changed[k]);
        end
        if (in_count[0] > 0 && out_count[TILES-1] > 0) begin
            $display("tile 0 op_in to tile 7 op_out: %0d cycles", out_cycle[TILES-1][0] - in_cycle[0][0]);
        end
        if (unknown > 0) begin
            $display("unknown valid bit at a tile pin in %0d samples", unknown);
        end

        if (timed_out) begin
            $display("FAIL operand_latency: time-out after %0d cycles, tile 7 op_out saw %0d of %0d operands",
                     cycle, out_count[TILES-1], OPERANDS);
        end else if (failures == 0 && unknown == 0 && common == LATENCY) begin
            $display("PASS operand_latency: every tile takes %0d cycles on %0d operands", LATENCY, OPERANDS);
        end else begin
            $display("FAIL operand_latency: latencies differ from each other or from %0d, or operands changed",
                     LATENCY);
        end
        $finish;
    end

endmodule
