module akepa_buffer (
    input  logic         clk,
    input  logic         reset,

    // drain normalizer, one quarter of a row segment a cycle
    input  logic         drain_quarter,
    input  logic [1:0]   drain_group,
    input  logic [127:0] drain_data,
    input  logic         drain_write,
    input  logic [7:0]   drain_address,

    // preload reads
    input  logic         preload_request,
    input  logic [7:0]   preload_address,
    output logic         preload_ready,

    // checkpoint writes
    input  logic         checkpoint_request,
    input  logic [7:0]   checkpoint_address,
    input  logic [511:0] checkpoint_data,
    output logic         checkpoint_ready,

    // east reads
    input  logic         east_request,
    input  logic [7:0]   east_address,
    output logic         east_grant,

    output logic [511:0] read_data,
    output logic [3:0]   produced,
    output logic [3:0]   consumed,
    output logic [255:0] exponents,

    // block exponent, already the running maximum of the block
    input  logic         exponent_write,
    input  logic [4:0]   exponent_block,
    input  logic [7:0]   exponent_value,

    // both SRAMs of the buffer share enable, write and address
    output logic         sram_enable,
    output logic         sram_write,
    output logic [7:0]   sram_address,
    output logic [511:0] sram_write_data,
    input  logic [511:0] sram_read_data
);

    // arbitration
    // a checkpoint write waits while a drain segment is open, because the drain normalizer
    // assembles its row segment in the write data register
    logic drain_open;
    logic preload_grant;
    logic checkpoint_grant;
    logic write_grant;
    logic read_grant;
    logic [7:0] grant_address;

    assign preload_ready = ~drain_write;
    assign checkpoint_ready = ~drain_write & ~drain_quarter & ~drain_open & ~preload_request;
    assign preload_grant = preload_request & preload_ready;
    assign checkpoint_grant = checkpoint_request & checkpoint_ready;
    assign east_grant = east_request & ~drain_write & ~preload_request & ~checkpoint_grant;

    assign write_grant = drain_write | checkpoint_grant;
    assign read_grant = preload_grant | east_grant;

    always_comb begin
        if (drain_write) begin
            grant_address = drain_address;
        end else if (preload_request) begin
            grant_address = preload_address;
        end else if (checkpoint_grant) begin
            grant_address = checkpoint_address;
        end else begin
            grant_address = east_address;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            drain_open <= 1'b0;
        end else if (drain_quarter) begin
            drain_open <= drain_group != 2'd3;
        end
    end

    // sram inputs
    always_ff @(posedge clk) begin
        if (reset) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
        end else begin
            sram_enable <= write_grant | read_grant;
            sram_write <= write_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (write_grant | read_grant) begin
            sram_address <= grant_address;
        end
    end

    // The write data is held inverted, so that the flip-flops' inverting outputs drive the SRAMs
    // without an inverter on each of the 512 bits.
    logic [511:0] inverted_write_data;

    for (genvar quarter = 0; quarter < 4; quarter++) begin : write_quarter
        always_ff @(posedge clk) begin
            if (drain_quarter && drain_group == quarter) begin
                inverted_write_data[128*quarter +: 128] <= ~drain_data;
            end else if (checkpoint_grant) begin
                inverted_write_data[128*quarter +: 128] <= ~checkpoint_data[128*quarter +: 128];
            end
        end
    end

    assign sram_write_data = ~inverted_write_data;

    // read data
    logic read_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= sram_enable & ~sram_write;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= sram_read_data;
        end
    end

    // row block pointers
    // produced counts from the registered SRAM write, a cycle after the grant, to keep the
    // checkpoint arbitration out of the counter
    always_ff @(posedge clk) begin
        if (reset) begin
            produced <= 4'd0;
            consumed <= 4'd0;
        end else begin
            if (sram_enable && sram_write && sram_address[4:0] == 5'd31) begin
                produced <= produced + 4'd1;
            end
            if (east_grant && east_address[4:0] == 5'd31) begin
                consumed <= consumed + 4'd1;
            end
        end
    end

    // block exponents, held inverted like the write data
    logic [7:0] inverted_exponents [32];

    always_ff @(posedge clk) begin
        if (exponent_write) begin
            inverted_exponents[exponent_block] <= ~exponent_value;
        end
    end

    for (genvar block = 0; block < 32; block++) begin : exponent_flat
        assign exponents[8*block +: 8] = ~inverted_exponents[block];
    end

endmodule
