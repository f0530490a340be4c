`timescale 1ns / 100fs

module operand_latency_tb;

    // MUTANT_TILE selects one position for akepa_tile_mutant, -1 for none
    parameter int MUTANT_TILE = -1;

    localparam realtime CLOCK_PERIOD = 0.8928;
    localparam int TILES = 8;
    localparam int POINTS = TILES + 1;
    localparam int MARKERS = 4;
    localparam int SPACING = 5;
    localparam int LATENCY = 2;
    localparam logic [1:0] TAG_IDLE = 2'd0;
    localparam logic [1:0] TAG_ARM = 2'd1;
    localparam logic [1:0] TAG_REQUEST = 2'd2;
    localparam logic [1:0] TAG_RESULT = 2'd3;

    logic clk = 1'b0;

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    logic         rst;
    logic [395:0] operand_source;
    logic [161:0] drain_source;
    wire  [395:0] op [POINTS];
    wire  [161:0] dr [POINTS];

    assign op[0] = operand_source;
    assign dr[0] = drain_source;

    // tile row as the top connects it
    for (genvar k = 0; k < TILES; k++) begin : chain
        if (k == MUTANT_TILE) begin : mutant
            akepa_tile_mutant tile (
                .clk       (clk),
                .rst       (rst),
                .op_in     (op[k]),
                .dr_in     (dr[k]),
                .op_out    (op[k+1]),
                .dr_out    (dr[k+1]),
                .scan_en   (1'b0),
                .test_mode (1'b0),
                .scan_in   (4'd0),
                .scan_out  ()
            );
        end else begin : normal
            akepa_tile tile (
                .clk       (clk),
                .rst       (rst),
                .op_in     (op[k]),
                .dr_in     (dr[k]),
                .op_out    (op[k+1]),
                .dr_out    (dr[k+1]),
                .scan_en   (1'b0),
                .test_mode (1'b0),
                .scan_in   (4'd0),
                .scan_out  ()
            );
        end
    end

    // markers
    // Row slot s carries 16'hR0m_s so that the rotation by one slot per tile can be checked.
    // Drain markers are request and result cycles, which pass unarmed tiles unchanged, and a
    // final arm cycle with neither flag set.
    function automatic logic [395:0] operand_marker(int m, int point);
        logic [395:0] bus;
        bus = '0;
        for (int s = 0; s < 8; s++) begin
            bus[16*s +: 16] = 16'h8000 | 16'(m << 8) | 16'((s + point) % 8);
        end
        for (int l = 0; l < 16; l++) begin
            bus[128 + 16*l +: 16] = 16'hC000 | 16'(m << 8) | 16'(l);
        end
        bus[384] = 1'b1;
        bus[385] = m[0];
        bus[386] = m[1];
        bus[395:387] = 9'(9'h100 + m);
        return bus;
    endfunction

    function automatic logic [161:0] drain_marker(int m);
        logic [161:0] bus;
        for (int v = 0; v < 4; v++) begin
            bus[40*v +: 40] = 40'hA5_0000_0000 | 40'(m << 16) | 40'(v << 2);
        end
        bus[161:160] = (m == MARKERS - 1) ? TAG_ARM : (m[0] ? TAG_RESULT : TAG_REQUEST);
        return bus;
    endfunction

    // stimulus at falling edges
    int cycle = 0;

    always @(negedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        rst = 1'b1;
        operand_source = '0;
        drain_source = '0;
        repeat (8) @(negedge clk);
        rst = 1'b0;
        repeat (24) @(negedge clk);
        for (int m = 0; m < MARKERS; m++) begin
            operand_source = operand_marker(m, 0);
            drain_source = drain_marker(m);
            @(negedge clk);
            operand_source = '0;
            drain_source = '0;
            repeat (SPACING - 1) @(negedge clk);
        end
    end

    // arrivals at each tile edge
    int operand_seen [POINTS][MARKERS];
    int drain_seen [POINTS][MARKERS];
    int errors = 0;
    bit watching = 1'b0;

    initial begin
        for (int p = 0; p < POINTS; p++) begin
            for (int m = 0; m < MARKERS; m++) begin
                operand_seen[p][m] = -1;
                drain_seen[p][m] = -1;
            end
        end
        repeat (20) @(negedge clk);
        watching = 1'b1;
    end

    bit matched;
    logic [395:0] operand_bus;
    logic [161:0] drain_bus;

    always @(negedge clk) begin
        if (watching) begin
            for (int p = 0; p < POINTS; p++) begin
                matched = 1'b0;
                operand_bus = op[p];
                drain_bus = dr[p];
                if ($isunknown(operand_bus[384]) || $isunknown(drain_bus[161:160])) begin
                    if (errors < 20) begin
                        $display("unknown valid or tag at tile edge %0d in cycle %0d", p, cycle);
                    end
                    errors++;
                end
                for (int m = 0; m < MARKERS; m++) begin
                    if (operand_bus === operand_marker(m, p)) begin
                        matched = 1'b1;
                        if (operand_seen[p][m] >= 0) begin
                            errors++;
                        end
                        operand_seen[p][m] = cycle;
                    end
                    if (drain_bus === drain_marker(m)) begin
                        drain_seen[p][m] = cycle;
                    end
                end
                if (operand_bus[384] === 1'b1 && !matched) begin
                    if (errors < 20) begin
                        $display("operand bus at tile edge %0d carries a valid cycle that is no marker in cycle %0d", p, cycle);
                    end
                    errors++;
                end
            end
        end
    end

    // latency table and verdict
    int misses = 0;
    int operand_delay;
    int drain_delay;
    int total_operand;
    int total_drain;
    string operand_text;
    string drain_text;

    initial begin
        wait (watching);
        repeat (MARKERS * SPACING + 2 * LATENCY * TILES + 10) @(negedge clk);

        $display("tile  op_in to op_out  dr_in to dr_out");
        for (int k = 0; k < TILES; k++) begin
            operand_text = "";
            drain_text = "";
            for (int m = 0; m < MARKERS; m++) begin
                operand_delay = -1;
                drain_delay = -1;
                if (operand_seen[k][m] >= 0 && operand_seen[k+1][m] >= 0) begin
                    operand_delay = operand_seen[k+1][m] - operand_seen[k][m];
                end
                if (drain_seen[k][m] >= 0 && drain_seen[k+1][m] >= 0) begin
                    drain_delay = drain_seen[k+1][m] - drain_seen[k][m];
                end
                if (operand_delay != LATENCY || drain_delay != LATENCY) begin
                    misses++;
                end
                if (operand_delay < 0) begin
                    operand_text = {operand_text, "  -"};
                end else begin
                    operand_text = {operand_text, $sformatf(" %2d", operand_delay)};
                end
                if (drain_delay < 0) begin
                    drain_text = {drain_text, "  -"};
                end else begin
                    drain_text = {drain_text, $sformatf(" %2d", drain_delay)};
                end
            end
            $display("%4d  %-15s  %s", k, operand_text, drain_text);
        end

        if (operand_seen[TILES][0] >= 0 && drain_seen[TILES][0] >= 0) begin
            total_operand = operand_seen[TILES][0] - operand_seen[0][0];
            total_drain = drain_seen[TILES][0] - drain_seen[0][0];
            $display("port to port over %0d tiles: operand %0d, drain %0d cycles", TILES, total_operand, total_drain);
        end else begin
            $display("port to port over %0d tiles: first marker missing at the east edge", TILES);
        end

        if (misses == 0 && errors == 0) begin
            $display("PASS operand_latency: every tile takes %0d cycles on both buses", LATENCY);
        end else begin
            $display("FAIL operand_latency: %0d marker delays differ from %0d or are missing, %0d other errors",
                     misses, LATENCY, errors);
        end
        $finish;
    end

endmodule
