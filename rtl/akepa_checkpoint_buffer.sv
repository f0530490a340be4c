module akepa_checkpoint_buffer (
    input  logic         clk,
    input  logic         reset,
    // checkpoint beats after the long haul, four to a row segment and in order
    input  logic         beat_valid,
    input  logic         beat_slot,
    input  logic [7:0]   beat_address,
    input  logic [1:0]   beat_index,
    input  logic [127:0] beat_data,
    // row segments to the state buffer
    output logic         checkpoint_valid,
    input  logic         checkpoint_ready,
    output logic         checkpoint_slot,
    output logic [7:0]   checkpoint_address,
    output logic [511:0] checkpoint_data,
    // one pulse per written segment, returned to the west stream as a credit
    output logic         credit
);

    // The credit loop through both long hauls is about 17 cycles, so four entries hold the
    // west stream close to one beat a cycle.
    localparam int ENTRIES = 4;

    logic [511:0] segment [ENTRIES];
    logic         segment_slot [ENTRIES];
    logic [7:0]   segment_address [ENTRIES];
    logic [1:0]   write_entry;
    logic [1:0]   read_entry;
    logic [2:0]   complete;
    logic         segment_done;
    logic         segment_taken;

    assign segment_done = beat_valid && (beat_index == 2'd3);
    assign segment_taken = checkpoint_valid && checkpoint_ready;

    for (genvar e = 0; e < ENTRIES; e++) begin : entry
        for (genvar b = 0; b < 4; b++) begin : quarter
            always_ff @(posedge clk) begin
                if (beat_valid && (write_entry == e[1:0]) && (beat_index == b[1:0])) begin
                    segment[e][128*b +: 128] <= beat_data;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (beat_valid && (write_entry == e[1:0]) && (beat_index == 2'd0)) begin
                segment_slot[e] <= beat_slot;
                segment_address[e] <= beat_address;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_entry <= 2'd0;
            read_entry <= 2'd0;
            complete <= 3'd0;
            credit <= 1'b0;
        end else begin
            credit <= segment_taken;
            if (segment_done) begin
                write_entry <= write_entry + 2'd1;
            end
            if (segment_taken) begin
                read_entry <= read_entry + 2'd1;
            end
            complete <= complete + {2'd0, segment_done} - {2'd0, segment_taken};
        end
    end

    assign checkpoint_valid = (complete != 3'd0);
    assign checkpoint_slot = segment_slot[read_entry];
    assign checkpoint_address = segment_address[read_entry];
    assign checkpoint_data = segment[read_entry];

endmodule
