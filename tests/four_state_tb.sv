`timescale 1ns / 100fs

module four_state_tb;

    localparam realtime CLOCK_PERIOD = 0.8928;
    localparam realtime RING_PERIOD = 20.0;
    localparam int RESET_CYCLES = 4;
    localparam int CORE_OPEN_EDGE = 7;
    localparam int RING_OPEN_EDGE = 4;
    localparam int RING_SAMPLES = 16;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n;
    logic ring_rst_n;

    logic         w_ready;
    logic         e_valid;
    logic [127:0] e_data;
    logic         ring_out_valid;
    logic [15:0]  ring_out_data;
    logic [40:0]  scan_out;

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    // ring clock phase kept off the core edges
    initial begin
        #0.3;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    akepa dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .w_valid        (1'b0),
        .w_ready        (w_ready),
        .w_data         (128'd0),
        .e_valid        (e_valid),
        .e_ready        (1'b0),
        .e_data         (e_data),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (41'd0),
        .scan_out       (scan_out)
    );

    // resets for their minimum length
    // A run with +no_reset never asserts either reset and must fail.
    int reset_cycles;

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = RESET_CYCLES;
        end
    end

    // power-up order: rst_n is released no earlier than ring_rst_n
    initial begin
        rst_n = $test$plusargs("no_reset");
        #0.1;
        if (!$test$plusargs("no_reset")) begin
            wait (ring_rst_n === 1'b1);
        end
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        #0.1;
        rst_n = 1'b1;
    end

    initial begin
        ring_rst_n = $test$plusargs("no_reset");
        #0.1;
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
    end

    // port opening
    int core_edges = -1;
    int ring_edges = -1;

    always @(posedge clk) begin
        if (rst_n === 1'b1 && core_edges < CORE_OPEN_EDGE) begin
            core_edges <= core_edges + 1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n === 1'b1 && ring_edges < RING_OPEN_EDGE) begin
            ring_edges <= ring_edges + 1;
        end
    end

    // samples at falling edges
    int core_cycles = 0;
    int ring_cycles = 0;
    int unknown [5];
    int first_unknown [5];
    string names [5] = '{"w_ready", "e_valid", "e_data", "ring_out_valid", "ring_out_data"};

    initial begin
        for (int i = 0; i < 5; i++) begin
            unknown[i] = 0;
            first_unknown[i] = -1;
        end
    end

    function automatic void note(int index, logic known, int cycle);
        if (!known) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = cycle;
            end
            unknown[index]++;
        end
    endfunction

    always @(negedge clk) begin
        if (core_edges + 1 >= CORE_OPEN_EDGE) begin
            note(0, !$isunknown(w_ready), core_cycles);
            note(1, !$isunknown(e_valid), core_cycles);
            note(2, e_valid !== 1'b1 || !$isunknown(e_data), core_cycles);
            core_cycles++;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_edges + 1 >= RING_OPEN_EDGE) begin
            note(3, !$isunknown(ring_out_valid), ring_cycles);
            note(4, !$isunknown(ring_out_data), ring_cycles);
            ring_cycles++;
        end
    end

    // verdict
    int cycles;
    int failures;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 600;
        end
        wait (core_cycles >= cycles && ring_cycles >= RING_SAMPLES);
        $display("checked %0d core cycles and %0d ring cycles after the ports opened", core_cycles, ring_cycles);
        failures = 0;
        for (int i = 0; i < 5; i++) begin
            if (unknown[i] != 0) begin
                $display("  %-14s unknown in %0d cycles, first in cycle %0d", names[i], unknown[i], first_unknown[i]);
                failures++;
            end else begin
                $display("  %-14s known in every cycle", names[i]);
            end
        end
        if (failures == 0) begin
            $display("PASS four_state: no unknown output after the ports opened");
        end else begin
            $display("FAIL four_state: %0d of 5 outputs unknown after the ports opened", failures);
        end
        $finish;
    end

    // watchdog
    initial begin
        #100000;
        $display("FAIL four_state: time-out before the ports opened");
        $finish;
    end

endmodule
