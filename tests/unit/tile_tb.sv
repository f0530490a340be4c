module tile_tb;

    localparam int TILES = 8;
    localparam int DEPTH = 32768;
    localparam int LATENCY = 2 * TILES;

    logic clk = 1'b0;

    always #1 clk = ~clk;

    logic         rst;
    logic         test_mode;
    logic [395:0] op [TILES+1];
    logic [161:0] dr [TILES+1];
    int           edges [TILES][4];
    logic         reset_source;
    logic [395:0] operand_source;
    logic [161:0] drain_source;

    // tile 0 inputs come from registers, as in the top
    always_ff @(posedge clk) begin
        rst <= reset_source;
        op[0] <= operand_source;
        dr[0] <= drain_source;
    end

    // the tile row as the top connects it
    for (genvar k = 0; k < TILES; k++) begin : chain

        akepa_tile tile (
            .clk       (clk),
            .rst       (rst),
            .op_in     (op[k]),
            .dr_in     (dr[k]),
            .op_out    (op[k+1]),
            .dr_out    (dr[k+1]),
            .scan_en   (1'b0),
            .test_mode (test_mode),
            .scan_in   (4'd0),
            .scan_out  ()
        );

        for (genvar s = 0; s < 4; s++) begin : probe
            initial edges[k][s] = 0;
            always @(posedge tile.group[s].gated_clk) begin
                edges[k][s] <= edges[k][s] + 1;
            end
        end

    end

    // stimulus: rst (4 bits), dr_in (164 bits), op_in; expected: check (4 bits), dr_out (164 bits)
    logic [563:0] stimulus [DEPTH];
    logic [167:0] expected [DEPTH];
    logic [395:0] history [TILES][3];

    int count;
    int errors = 0;
    int results = 0;
    int reset_age = 0;
    int idle_edges [TILES][4];
    string directory;

    function automatic logic [395:0] shifted(input logic [395:0] bus);
        return {bus[395:128], bus[15:0], bus[127:16]};
    endfunction

    task automatic check_edges(input int expect_count, input string what);
        for (int k = 0; k < TILES; k++) begin
            for (int s = 0; s < 4; s++) begin
                if (edges[k][s] - idle_edges[k][s] != expect_count) begin
                    $error("%s: tile %0d group %0d clock had %0d edges, expected %0d", what, k, s, edges[k][s] - idle_edges[k][s], expect_count);
                    errors++;
                end
            end
        end
    endtask

    task automatic mark_edges();
        for (int k = 0; k < TILES; k++) begin
            for (int s = 0; s < 4; s++) begin
                idle_edges[k][s] = edges[k][s];
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("tile_count=%d", count) || count < 100) begin
            $fatal(1, "tile vectors missing");
        end
        $readmemh({directory, "/tile_stimulus.hex"}, stimulus, 0, count - 1);
        $readmemh({directory, "/tile_expected.hex"}, expected, 0, count - 1);
        test_mode = 1'b0;

        for (int c = 0; c < count; c++) begin
            reset_source = stimulus[c][560];
            drain_source = stimulus[c][557:396];
            operand_source = stimulus[c][395:0];
            @(negedge clk);

            // drain bus at the east edge of tile 7
            if (expected[c][164]) begin
                if (dr[TILES] !== expected[c][161:0]) begin
                    $error("cycle %0d: drain bus %041h, expected %041h", c, dr[TILES], expected[c][161:0]);
                    errors++;
                end
                if (expected[c][161:160] == 2'd3) begin
                    results++;
                end
            end

            // operand bus, two cycles through each tile with the row slots moved down
            reset_age = (rst || reset_source) ? 0 : reset_age + 1;
            for (int k = 0; k < TILES; k++) begin
                if (c >= 2 * k + 8 && reset_age > 2 * k + 6 && op[k+1] !== shifted(history[k][1])) begin
                    $error("cycle %0d: tile %0d operand bus %099h, expected %099h", c, k, op[k+1], shifted(history[k][1]));
                    errors++;
                end
                history[k][1] = history[k][0];
                history[k][0] = op[k];
            end

            // the last stretch of the stimulus is idle, so every lane clock must stop
            if (c == count - 40) begin
                mark_edges();
            end
        end
        check_edges(0, "idle");

        // test mode opens every gate
        test_mode = 1'b1;
        mark_edges();
        repeat (10) @(negedge clk);
        check_edges(10, "test mode");
        test_mode = 1'b0;

        // reset opens every gate too
        reset_source = 1'b1;
        operand_source = '0;
        drain_source = '0;
        @(negedge clk);
        @(negedge clk);
        mark_edges();
        repeat (6) @(negedge clk);
        check_edges(6, "reset");
        if (dr[TILES][161:160] !== 2'd0 || op[TILES][384] !== 1'b0) begin
            $error("bus valid or tag not cleared by reset");
            errors++;
        end

        $display("tile chain %0d cycles, %0d result cycles checked, %0d errors", count, results, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
