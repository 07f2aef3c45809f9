// Write side of the formatter: packs survivors into ring rows and closes windows
// Survivors are packed four to a row across window edges, with the partial row kept in a tail register and written
// padded at the end of a step. Each window's fill is counted, and when the window closes its dense decision and the
// ring position of its last entry go to the decision queue. Full rows wait in a small row queue for their window
// SRAM, and a row waits a cycle when the read side uses the same macro.
module window_writer #(
    parameter int ROOT_WIDTH = 4,
    parameter int ROW_QUEUE_DEPTH = 4,
    parameter int DECISION_DEPTH = 32
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         in_valid,
    input  logic [2:0]                   in_count,
    input  logic [ROOT_WIDTH*64-1:0]     in_entries,
    input  logic                         in_step_end,
    output logic                         in_room,
    input  logic [8:0]                   threshold,
    output logic [2:0]                   decision_push_count,
    output logic [(ROOT_WIDTH+1)*12-1:0] decision_push_data,
    input  logic [5:0]                   decision_count,
    output logic [7:0]                   write_row,
    output logic [7:0]                   closed_row,
    input  logic [7:0]                   read_row,
    input  logic                         read_issue,
    output logic                         window0_write_enable,
    output logic [5:0]                   window0_write_address,
    output logic [255:0]                 window0_write_data,
    output logic                         window1_write_enable,
    output logic [5:0]                   window1_write_address,
    output logic [255:0]                 window1_write_data,
    output logic                         busy
);

    // Decision entry: bit 11 empty step, bit 10 dense, bit 9 last window of the step, bits 8:0 ring position.
    // ROW_QUEUE_DEPTH must be a power of two, since a row's queue slot is its low row bits.
    localparam int W = ROOT_WIDTH;
    localparam int ITEMS = W + 1;
    localparam int SLOT_BITS = $clog2(ROW_QUEUE_DEPTH);

    logic              input_valid;
    logic [2:0]        input_count;
    logic [63:0]       input_entry [W];
    logic              input_step_end;
    logic [W-1:0]      input_same_window;
    logic              input_continues;

    logic [23:0]       arrive_window [W];

    logic [2:0]        count;
    logic [W-1:0]      lane_valid;
    logic [23:0]       lane_window [W];
    logic [W-1:0]      start;
    logic [W-1:0]      close;
    logic [2:0]        last_start;
    logic              any_start;
    logic [8:0]        close_fill [W];
    logic [8:0]        close_threshold [W];
    logic [9:0]        close_position [W];
    logic              end_close;
    logic              end_marker;
    logic [8:0]        end_fill;
    logic [8:0]        end_threshold;
    logic [9:0]        end_position;
    logic [9:0]        base_position;
    logic [ITEMS-1:0]  item_valid;
    logic [11:0]       item_data [ITEMS];
    logic [2:0]        item_slot [ITEMS];
    logic              last_close_valid;
    logic [9:0]        last_close_position;
    logic              last_close_step;

    logic              open_valid;
    logic [23:0]       open_window;
    logic [8:0]        open_fill;
    logic [8:0]        open_threshold;
    logic              open_valid_next;
    logic [23:0]       open_window_next;

    logic [1:0]        tail_count;
    logic [63:0]       tail_entry [3];
    logic [63:0]       packed_entry [7];
    logic [3:0]        total;
    logic              full_row;
    logic [3:0]        leftover;
    logic              single_flush;
    logic              two_rows;
    logic              flush_pending;
    logic              flush_push;
    logic              flush_next;
    logic              row_push;
    logic [1:0]        tail_count_next;
    logic              tail_clock;
    logic              tail_load;

    logic [7:0]        pack_row;
    logic [7:0]        pack_row_next;
    logic [255:0]      row_queue [ROW_QUEUE_DEPTH];
    logic [7:0]        queue_count;
    logic [2:0]        queue_room_if;
    logic              queue_ok;
    logic              queue_nonempty;
    logic              conflict;
    logic [6:1]        even_row;
    logic [6:1]        odd_row;
    logic              first_write;
    logic              second_write;
    logic [1:0]        rows_written;
    logic              row_pop;

    logic              two_rows_arriving;
    logic              push_bound;
    logic [6:0]        decision_bound;
    logic [7:0]        ring_used_next;

    // Arrival register
    // Window equality is compared on arrival, against the window that stays open after the transfer now in
    // the processing stage, so the processing stage starts from flags.
    always_comb begin
        for (int e = 0; e < W; e++) begin
            arrive_window[e] = in_entries[e*64+40 +: 24];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_count <= in_count;
        input_step_end <= in_step_end;
        input_continues <= open_valid_next & (arrive_window[0] == open_window_next);
        input_same_window[0] <= 1'b0;
        for (int e = 0; e < W; e++) begin
            input_entry[e] <= in_entries[e*64 +: 64];
        end
        for (int e = 1; e < W; e++) begin
            input_same_window[e] <= arrive_window[e] == arrive_window[e-1];
        end
    end

    // Window starts and closes
    assign count = input_valid ? input_count : 3'd0;

    always_comb begin
        for (int e = 0; e < W; e++) begin
            lane_valid[e] = 3'(e) < count;
            lane_window[e] = input_entry[e][63:40];
        end
    end

    always_comb begin
        for (int e = 0; e < W; e++) begin
            if (e == 0) begin
                start[e] = lane_valid[e] & ~input_continues;
                close[e] = start[e] & open_valid;
            end else begin
                start[e] = lane_valid[e] & ~input_same_window[e];
                close[e] = start[e];
            end
        end
    end

    always_comb begin
        last_start = '0;
        for (int e = 0; e < W; e++) begin
            if (start[e]) begin
                last_start = 3'(e);
            end
        end
    end

    assign any_start = |start;
    assign base_position = {pack_row, tail_count};

    // Threshold copy beside the writer
    // The core's copy sits with the register port's logic across the die, and its wire ended the dense
    // decision path. This copy follows it a cycle later, long before a write is acknowledged.
    logic [8:0] near_threshold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            near_threshold <= 9'd128;
        end else begin
            near_threshold <= threshold;
        end
    end

    // Fill and threshold of each window that closes
    // A window that opened in this transfer holds fewer than W entries and uses the current threshold.
    always_comb begin
        for (int e = 0; e < W; e++) begin
            close_fill[e] = open_fill + 9'(e);
            close_threshold[e] = open_threshold;
            for (int s = 0; s < e; s++) begin
                if (start[s]) begin
                    close_fill[e] = 9'(e - s);
                    close_threshold[e] = near_threshold;
                end
            end
            close_position[e] = base_position + 10'(e) - 10'd1;
        end
    end

    // Step end closes the open window, or marks a step with no entry
    assign end_close = input_valid & input_step_end & (open_valid | any_start);
    assign end_marker = input_valid & input_step_end & ~open_valid & ~any_start;
    assign end_fill = any_start ? 9'(count - last_start) : open_fill + 9'(count);
    assign end_threshold = any_start ? near_threshold : open_threshold;
    assign end_position = base_position + 10'(count) - 10'd1;

    // Decision items in window order
    always_comb begin
        for (int e = 0; e < W; e++) begin
            item_valid[e] = close[e];
            item_data[e] = {1'b0, close_fill[e] > close_threshold[e], 1'b0, close_position[e][8:0]};
        end
        item_valid[W] = end_close | end_marker;
        item_data[W] = {end_marker, ~end_marker & (end_fill > end_threshold), 1'b1, end_position[8:0]};
    end

    always_comb begin
        decision_push_count = '0;
        for (int i = 0; i < ITEMS; i++) begin
            item_slot[i] = decision_push_count;
            decision_push_count = decision_push_count + {2'b00, item_valid[i]};
        end
    end

    always_comb begin
        decision_push_data = '0;
        for (int q = 0; q < ITEMS; q++) begin
            for (int i = q; i < ITEMS; i++) begin
                if (item_valid[i] && item_slot[i] == 3'(q)) begin
                    decision_push_data[q*12 +: 12] = decision_push_data[q*12 +: 12] | item_data[i];
                end
            end
        end
    end

    // Ring position up to which every row holds closed windows only
    always_comb begin
        last_close_valid = end_close;
        last_close_position = end_position;
        last_close_step = 1'b1;
        if (!end_close) begin
            for (int e = 0; e < W; e++) begin
                if (close[e]) begin
                    last_close_valid = 1'b1;
                    last_close_position = close_position[e];
                    last_close_step = 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            closed_row <= '0;
        end else if (last_close_valid) begin
            closed_row <= last_close_position[9:2] + {7'd0, last_close_step | (last_close_position[1:0] == 2'd3)};
        end
    end

    // Open window
    assign open_valid_next = input_valid ? ~input_step_end & (open_valid | (count != 3'd0)) : open_valid;
    always_comb begin
        open_window_next = open_window;
        for (int e = 0; e < W; e++) begin
            if (lane_valid[e]) begin
                open_window_next = lane_window[e];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_valid <= 1'b0;
        end else begin
            open_valid <= open_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        open_window <= open_window_next;
        if (any_start) begin
            open_fill <= 9'(count - last_start);
            open_threshold <= near_threshold;
        end else begin
            open_fill <= open_fill + 9'(count);
        end
    end

    // Row packing behind the tail
    always_comb begin
        for (int p = 0; p < 7; p++) begin
            packed_entry[p] = '0;
            if (p < 3 && 2'(p) < tail_count) begin
                packed_entry[p] = tail_entry[p];
            end else begin
                for (int e = 0; e < W; e++) begin
                    if (p - e >= 0 && p - e < 4 && 2'(p - e) == tail_count) begin
                        packed_entry[p] = input_entry[e];
                    end
                end
            end
        end
    end

    assign total = {2'b00, tail_count} + {1'b0, count};
    assign full_row = total >= 4'd4;
    assign leftover = full_row ? total - 4'd4 : total;
    assign single_flush = input_valid & input_step_end & ~full_row & (total != 4'd0);
    assign two_rows = input_valid & input_step_end & full_row & (leftover != 4'd0);
    assign tail_count_next = (input_valid & input_step_end & ~two_rows) | flush_push ? 2'd0 : leftover[1:0];

    // A step end that needs two rows writes its padded tail in the next cycle
    assign flush_push = flush_pending & ((queue_count != 8'(ROW_QUEUE_DEPTH)) | row_pop);
    assign flush_next = two_rows | (flush_pending & ~flush_push);
    assign row_push = full_row | single_flush | flush_push;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail_count <= '0;
            flush_pending <= 1'b0;
        end else begin
            tail_count <= tail_count_next;
            flush_pending <= flush_next;
        end
    end

    // Tail register behind its own clock gate
    assign tail_load = count != 3'd0;

    clock_gate u_tail_gate (
        .clk      (clk),
        .enable   (tail_load),
        .scan_en  (scan_en),
        .gated_clk(tail_clock)
    );

    always_ff @(posedge tail_clock) begin
        for (int q = 0; q < 3; q++) begin
            tail_entry[q] <= full_row ? packed_entry[q+4] : packed_entry[q];
        end
    end

    // Row queue, one clock gate a row
    assign pack_row_next = pack_row + {7'd0, row_push};

    for (genvar r = 0; r < ROW_QUEUE_DEPTH; r++) begin : g_row
        logic         row_clock;
        logic [255:0] row;

        clock_gate u_row_gate (
            .clk      (clk),
            .enable   (row_push & (pack_row[SLOT_BITS-1:0] == SLOT_BITS'(r))),
            .scan_en  (scan_en),
            .gated_clk(row_clock)
        );

        always_ff @(posedge row_clock) begin
            row <= {packed_entry[3], packed_entry[2], packed_entry[1], packed_entry[0]};
        end

        assign row_queue[r] = row;
    end

    // Window SRAM write, waiting a cycle when the read side uses the same macro
    // When the read side is idle and two rows wait, both macros are written, so a wait is made up at the next
    // idle read cycle instead of costing an input cycle.
    assign queue_count = pack_row - write_row;
    assign queue_nonempty = queue_count != 8'd0;
    assign conflict = read_issue & (read_row[0] == write_row[0]);
    assign first_write = queue_nonempty & ~conflict;
    assign second_write = first_write & ~read_issue & (queue_count >= 8'd2);
    assign row_pop = first_write;
    assign rows_written = {1'b0, first_write} + {1'b0, second_write};
    assign even_row = write_row[6:1] + {5'd0, write_row[0]};
    assign odd_row = write_row[6:1];

    assign window0_write_enable = write_row[0] ? second_write : first_write;
    assign window1_write_enable = write_row[0] ? first_write : second_write;
    assign window0_write_address = even_row;
    assign window1_write_address = odd_row;

    // Even rows sit in even queue slots, so each macro chooses between two slots
    assign window0_write_data = row_queue[{even_row[SLOT_BITS-1:1], 1'b0}];
    assign window1_write_data = row_queue[{odd_row[SLOT_BITS-1:1], 1'b1}];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pack_row <= '0;
            write_row <= '0;
        end else begin
            pack_row <= pack_row_next;
            write_row <= write_row + {6'd0, rows_written};
        end
    end

    // Input room for the transfer after next
    // Room covers the transfer that is in the arrival register and one more, with no credit taken for rows or
    // decisions that leave in the meantime.
    assign two_rows_arriving = in_valid & in_step_end & ({2'b00, tail_count_next} + {1'b0, in_count} > 4'd4);
    assign push_bound = in_valid | flush_next;
    // Room is worked out for each number of rows written this cycle and chosen last, since that number
    // depends on the read side's decision in the same cycle.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            queue_room_if[k] = {1'b0, queue_count[2:0]} + {3'd0, row_push} + {3'd0, push_bound} + 4'd1
                            <= 4'(ROW_QUEUE_DEPTH + k);
        end
    end

    assign queue_ok = second_write ? queue_room_if[2] : (first_write ? queue_room_if[1] : queue_room_if[0]);
    assign decision_bound = {1'b0, decision_count} + {4'd0, decision_push_count}
                          + (in_valid ? {4'd0, in_count} + {6'd0, in_step_end} : 7'd0) + 7'(ITEMS);
    assign ring_used_next = pack_row_next - read_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_room <= 1'b0;
        end else begin
            in_room <= ~two_rows_arriving
                     & queue_ok
                     & (decision_bound <= 7'(DECISION_DEPTH))
                     & ({1'b0, ring_used_next} + {8'd0, push_bound} + 9'd2 <= 9'd128);
        end
    end

    assign busy = input_valid | flush_pending | (tail_count != 2'd0) | open_valid | queue_nonempty;

    // The simulator evaluates clocked assertions once at time zero, before any reset has acted,
    // so the checks start after it.
    // Room was granted for every processed transfer
    row_room: assert property (@(posedge clk) disable iff (!rst_n || $time == 0)
        !(row_push && !row_pop && queue_count == 8'(ROW_QUEUE_DEPTH)));
    flush_alone: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(flush_pending && input_valid));

endmodule
