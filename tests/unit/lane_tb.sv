module lane_tb;

    localparam int DEPTH = 65536;

    logic clk = 1'b0;

    always #1 clk = ~clk;

    logic        reset;
    logic [15:0] column_in;
    logic [15:0] row;
    logic [8:0]  exponent_sum;
    logic        accumulate;
    logic        first;
    logic        last;
    logic        preload_write;
    logic [39:0] preload_value;
    logic [39:0] drain;

    akepa_lane lane (
        .clk           (clk),
        .reset         (reset),
        .column_in     (column_in),
        .row           (row),
        .exponent_sum  (exponent_sum),
        .accumulate    (accumulate),
        .first         (first),
        .last          (last),
        .preload_write (preload_write),
        .preload_value (preload_value),
        .drain         (drain)
    );

    // vectors: row, column, exponent sum (12 bits), first (4 bits), preload, expected sum
    logic [127:0] vectors [DEPTH];

    int count;
    int errors = 0;
    string directory;

    // every position is marked last, so the drain register shows each sum
    initial begin
        if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("lane_count=%d", count) || count < 1) begin
            $fatal(1, "lane vectors missing");
        end
        $readmemh({directory, "/lane.hex"}, vectors, 0, count - 1);
        reset = 1'b1;
        accumulate = 1'b0;
        first = 1'b0;
        last = 1'b1;
        preload_write = 1'b0;
        @(negedge clk);
        reset = 1'b0;
        for (int c = 0; c < count + 4; c++) begin
            if (c >= 4) begin
                if (drain !== vectors[c-4][39:0]) begin
                    $error("position %0d: row %04h column %04h X=%0d gives %010h, expected %010h", c - 4, vectors[c-4][127:112], vectors[c-4][111:96], vectors[c-4][92:84], drain, vectors[c-4][39:0]);
                    errors++;
                end
            end
            column_in = (c < count) ? vectors[c][111:96] : 16'd0;
            row = (c >= 1 && c - 1 < count) ? vectors[c-1][127:112] : 16'd0;
            exponent_sum = (c >= 1 && c - 1 < count) ? vectors[c-1][92:84] : 9'd0;
            preload_write = (c >= 2 && c - 2 < count) ? vectors[c-2][80] : 1'b0;
            preload_value = (c >= 2 && c - 2 < count) ? vectors[c-2][79:40] : 40'd0;
            accumulate = c >= 2 && c - 2 < count;
            first = (c >= 2 && c - 2 < count) ? vectors[c-2][80] : 1'b0;
            @(negedge clk);
        end
        $display("lane %0d positions, %0d errors", count, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
