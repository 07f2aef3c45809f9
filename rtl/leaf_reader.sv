// Leaf reader of one peer's pair of chunk buffers
// Landed chunks are read in buffer order 0, 1, 0, 1, one SRAM row at a time into two row slots that each sit behind
// a clock gate. The output register offers one entry a cycle and takes the first entry of a row straight from the
// SRAM read data, so it is loaded the cycle after the read. A chunk's buffer is freed once its last row is read,
// and the last row of a chunk with eol is followed by one end marker.
module leaf_reader (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         chunk_valid,
    input  logic         chunk_buffer,
    input  logic [8:0]   chunk_count,
    input  logic         chunk_eol,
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

    logic [1:0]   chunk_held;
    logic [8:0]   chunk_entries [2];
    logic [1:0]   chunk_end;
    logic         read_buffer;
    logic [5:0]   read_row;
    logic [8:0]   entries_left;
    logic         last_row;
    logic         row_needed;
    logic         advance;
    logic         opens_slot;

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
    logic [63:0]  slot_lane;
    logic [63:0]  load_lane;
    logic [63:0]  drain_lane;
    logic         at_marker;
    logic         last_item;
    logic         take;

    // Read side
    assign entries_left = chunk_entries[read_buffer];
    assign last_row = entries_left <= 9'd4;
    assign row_needed = entries_left != '0;
    assign advance = chunk_held[read_buffer] & !slot_valid[fill_slot];
    assign opens_slot = advance & (row_needed | chunk_end[read_buffer]);
    assign read_enable[0] = advance & row_needed & !read_buffer;
    assign read_enable[1] = advance & row_needed & read_buffer;
    assign read_address = read_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chunk_held <= '0;
            read_buffer <= 1'b0;
            read_row <= '0;
            buffer_free <= 1'b0;
        end else begin
            buffer_free <= advance & last_row;
            if (advance) begin
                if (last_row) begin
                    chunk_held[read_buffer] <= 1'b0;
                    read_buffer <= !read_buffer;
                    read_row <= '0;
                end else begin
                    read_row <= read_row + 1'b1;
                end
            end
            if (chunk_valid) begin
                chunk_held[chunk_buffer] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance & !last_row) begin
            chunk_entries[read_buffer] <= entries_left - 9'd4;
        end
        if (chunk_valid) begin
            chunk_entries[chunk_buffer] <= chunk_count;
            chunk_end[chunk_buffer] <= chunk_eol;
        end
    end

    // Slot state
    always_ff @(posedge clk) begin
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
        load_source <= read_buffer;
        if (opens_slot) begin
            slot_count[fill_slot] <= last_row ? entries_left[2:0] : 3'd4;
            slot_end[fill_slot] <= chunk_end[read_buffer] & last_row;
        end
    end

    // Row registers
    // At most one slot loads in a cycle, from the buffer read in the cycle before.
    assign load_row = load_source ? read_data1 : read_data0;

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic         slot_clock;
        logic [255:0] row;

        clock_gate u_row_gate (
            .clk      (clk),
            .enable   (slot_loading[s]),
            .scan_en  (scan_en),
            .gated_clk(slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            row <= load_row;
        end

        assign slot_row[s] = row;
    end

    // Drain side
    // A slot in its loading cycle is read straight from the SRAM output.
    assign slot_lane = slot_row[drain_slot][drain_position[1:0]*64 +: 64];
    assign load_lane = load_row[drain_position[1:0]*64 +: 64];
    assign drain_lane = slot_loading[drain_slot] ? load_lane : slot_lane;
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
            leaf_entry <= at_marker ? END_ENTRY : {1'b0, drain_lane};
        end
    end

    assign busy = (|chunk_held) | (|slot_valid) | leaf_valid | buffer_free;

endmodule
