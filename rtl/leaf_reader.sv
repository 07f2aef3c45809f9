// Leaf reader of one peer's pair of chunk SRAMs
// The two SRAMs hold one ring of 128 rows and each chunk starts on the row after the previous one, so a short chunk
// takes only the rows it needs. Landed chunks wait in a queue of three, their rows are read in order into two row
// slots behind clock gates, and the output register offers one entry a cycle. A credit goes back whenever 64 rows
// are free beyond those already promised, and the last row of a chunk with eol is followed by one end marker.
module leaf_reader (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         chunk_valid,
    input  logic         chunk_buffer,
    input  logic [5:0]   chunk_row,
    input  logic [8:0]   chunk_count,
    input  logic         chunk_eol,
    input  logic [1:0]   write_active,
    output logic [1:0]   read_enable,
    output logic [5:0]   read_address,
    input  logic [255:0] read_data0,
    input  logic [255:0] read_data1,
    output logic         buffer_free,
    output logic         leaf_valid,
    output logic [64:0]  leaf_entry,
    input  logic         leaf_pop,
    output logic         busy
);

    localparam logic [64:0] END_ENTRY = {1'b1, 32'hFFFF_FFFF, 32'h0};

    // Landed chunk
    // Ring row r sits in SRAM r[0] at address r[6:1], so the run writer streaming a chunk alternates SRAMs and
    // holds up a read for one cycle at most.
    logic [6:0] land_start;
    logic [6:0] land_rows;
    logic [2:0] land_lanes;

    assign land_start = {chunk_row, chunk_buffer};
    assign land_rows = 7'((chunk_count + 9'd3) >> 2);
    assign land_lanes = chunk_count[1:0] == 2'd0 ? {chunk_count != 9'd0, 2'b00} : {1'b0, chunk_count[1:0]};

    // Chunk queue, head in entry 0
    logic [1:0] queue_count;
    logic [6:0] queue_start [3];
    logic [6:0] queue_end [3];
    logic [2:0] queue_lanes [3];
    logic [2:0] queue_eol;
    logic       head_valid;
    logic [1:0] push_entry;

    // Row slots
    logic [1:0]   slot_valid;
    logic [1:0]   slot_loading;
    logic         load_source;
    logic [255:0] load_row;
    logic [2:0]   slot_count [2];
    logic [1:0]   slot_end;
    logic [255:0] slot_row [2];
    logic         fill_slot;
    logic         drain_slot;
    logic [2:0]   drain_position;
    logic         at_marker;
    logic         last_item;
    logic         take;

    // Read side
    logic [6:0] ring_row;
    logic       row_buffer;
    logic       row_needed;
    logic       last_row;
    logic       advance;
    logic       opens_slot;
    logic       finishes;
    logic       row_read;

    assign head_valid = queue_count != 2'd0;
    assign row_buffer = ring_row[0];
    assign row_needed = queue_start[0] != queue_end[0];
    assign last_row = ring_row + 7'd1 == queue_end[0];

    // The run writer has the port of an SRAM that it writes, so a read of that SRAM waits
    assign advance = head_valid & !slot_valid[fill_slot] & !(row_needed & write_active[row_buffer]);
    assign opens_slot = advance & (row_needed | queue_eol[0]);
    assign finishes = advance & (!row_needed | last_row);
    assign row_read = advance & row_needed;
    assign read_enable[0] = row_read & !row_buffer;
    assign read_enable[1] = row_read & row_buffer;
    assign read_address = ring_row[6:1];

    // Next row to read, loaded with a chunk's first row when the chunk comes to the head of the queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_row <= 7'd0;
        end else if (finishes && queue_count > 2'd1) begin
            ring_row <= queue_start[1];
        end else if (chunk_valid && (queue_count == 2'd0 || (finishes && queue_count == 2'd1))) begin
            ring_row <= land_start;
        end else if (row_read) begin
            ring_row <= ring_row + 7'd1;
        end
    end

    // Queue update
    assign push_entry = queue_count - 2'(finishes);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count - 2'(finishes) + 2'(chunk_valid);
        end
    end

    for (genvar q = 0; q < 3; q++) begin : g_queue
        localparam int BEHIND = q < 2 ? q + 1 : q;

        always_ff @(posedge clk) begin
            if (chunk_valid && push_entry == 2'(q)) begin
                queue_start[q] <= land_start;
                queue_end[q] <= land_start + land_rows;
                queue_lanes[q] <= land_lanes;
                queue_eol[q] <= chunk_eol;
            end else if (finishes) begin
                queue_start[q] <= queue_start[BEHIND];
                queue_end[q] <= queue_end[BEHIND];
                queue_lanes[q] <= queue_lanes[BEHIND];
                queue_eol[q] <= queue_eol[BEHIND];
            end
        end
    end

    // Credits
    // Free rows leave out the 64 promised to each credit still out. A landed chunk returns the rows of its promise
    // that it did not fill, and a credit also needs a queue entry for its chunk, so the queue never overflows and
    // the peer never holds more than two credits. Both credits of the initial return are promised from reset.
    logic [7:0] free_rows;
    logic [1:0] promised;
    logic       credit;

    assign credit = free_rows >= 8'd64 && 3'(queue_count) + 3'(promised) < 3'd3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_rows <= 8'd0;
            promised <= 2'd2;
            buffer_free <= 1'b0;
        end else begin
            free_rows <= free_rows + 8'(row_read) + (chunk_valid ? 8'd64 - 8'(land_rows) : 8'd0)
                         - (credit ? 8'd64 : 8'd0);
            promised <= promised + 2'(credit) - 2'(chunk_valid);
            buffer_free <= credit;
        end
    end

    // Slot state
    // The drain position and slot have the same next state as the group copies below, so keep holds synthesis
    // from merging them into one copy, which would then drive the whole fanout again.
    (* keep *) always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= '0;
            slot_loading <= '0;
            fill_slot <= 1'b0;
            drain_slot <= 1'b0;
            drain_position <= '0;
        end else begin
            slot_loading <= '0;
            if (opens_slot) begin
                slot_valid[fill_slot] <= 1'b1;
                slot_loading[fill_slot] <= row_needed;
                fill_slot <= !fill_slot;
            end
            if (take) begin
                if (last_item) begin
                    slot_valid[drain_slot] <= 1'b0;
                    drain_slot <= !drain_slot;
                    drain_position <= '0;
                end else begin
                    drain_position <= drain_position + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        load_source <= row_buffer;
        if (opens_slot) begin
            slot_count[fill_slot] <= row_needed && !last_row ? 3'd4 : queue_lanes[0];
            slot_end[fill_slot] <= queue_eol[0] & finishes;
        end
    end

    // Row registers
    // At most one slot loads in a cycle, from the SRAM read in the cycle before.
    assign load_row = load_source ? read_data1 : read_data0;

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic         slot_clock;
        logic [255:0] slot_data;

        clock_gate u_row_gate (
            .clk      (clk),
            .enable   (slot_loading[s]),
            .scan_en  (scan_en),
            .gated_clk(slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            slot_data <= load_row;
        end

        assign slot_row[s] = slot_data;
    end

    // Drain side, one copy of the selects for each group of eight entry bits
    // Each entry bit picks one of twelve row bits by the lane and the slot, or the end marker's bit. Driven from
    // drain_position and drain_slot alone, those selects reached every bit through a tree of large buffers, and that
    // tree led the worst setup paths of the routed block. Each group's copy follows drain_position and drain_slot
    // exactly, and keep holds synthesis from merging the copies into one register again. A slot in its loading
    // cycle is read straight from the SRAM output.
    localparam int LANE_GROUPS = 8;
    localparam int GROUP_BITS = 64 / LANE_GROUPS;

    logic end_flag;

    for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_drain
        localparam int LOW = g * GROUP_BITS;

        logic [2:0]            position_copy;
        logic                  slot_copy;
        logic                  group_marker;
        logic [GROUP_BITS-1:0] group_slot_bits;
        logic [GROUP_BITS-1:0] group_load_bits;
        logic [GROUP_BITS-1:0] group_entry;

        (* keep *) always_ff @(posedge clk) begin
            if (!rst_n) begin
                position_copy <= '0;
                slot_copy <= 1'b0;
            end else if (take) begin
                if (last_item) begin
                    position_copy <= '0;
                    slot_copy <= !drain_slot;
                end else begin
                    position_copy <= drain_position + 1'b1;
                end
            end
        end

        assign group_slot_bits = slot_row[slot_copy][position_copy[1:0]*64 + LOW +: GROUP_BITS];
        assign group_load_bits = load_row[position_copy[1:0]*64 + LOW +: GROUP_BITS];
        assign group_marker = position_copy == slot_count[slot_copy];

        always_ff @(posedge clk) begin
            if (take) begin
                group_entry <= group_marker ? END_ENTRY[LOW +: GROUP_BITS]
                             : slot_loading[slot_copy] ? group_load_bits : group_slot_bits;
            end
        end

        assign leaf_entry[LOW +: GROUP_BITS] = group_entry;
    end

    assign at_marker = drain_position == slot_count[drain_slot];
    assign last_item = slot_end[drain_slot] ? at_marker : (drain_position + 3'd1 == slot_count[drain_slot]);
    assign take = slot_valid[drain_slot] & (!leaf_valid | leaf_pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            leaf_valid <= 1'b0;
        end else begin
            leaf_valid <= take | (leaf_valid & !leaf_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            end_flag <= at_marker;
        end
    end

    assign leaf_entry[64] = end_flag;

    assign busy = head_valid | (|slot_valid) | leaf_valid | buffer_free | credit;

endmodule
