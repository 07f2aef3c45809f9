// Builds one egress beat a cycle from the head row of the entry queue
// A dense beat collects the entries of one group of eight indices, a sparse beat up to four entries of sparse
// windows. The first lane of the next row tells whether a beat that reaches lane 3 goes on. A beat that the head
// row cannot finish waits in the expander, a register in egress format behind its own clock gate. When a beat
// leaves, the lanes after it start the next beat in the expander in the same cycle, unless they finish a beat of
// their own, which then leaves in the next cycle.
module beat_builder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         head_valid,
    input  logic [255:0] head_data,
    input  logic [3:0]   head_lane_valid,
    input  logic [3:0]   head_dense,
    input  logic [3:0]   head_window_last,
    input  logic [3:0]   head_step_last,
    input  logic [3:0]   head_same_group,
    input  logic         head_marker,
    input  logic         next_valid,
    input  logic         next_dense,
    input  logic         next_same_group,
    input  logic         next_marker,
    output logic         head_pop,
    input  logic         beat_room,
    output logic         beat_valid,
    output logic [255:0] beat_data,
    output logic         beat_dense,
    output logic [28:0]  beat_group,
    output logic [2:0]   beat_count,
    output logic         beat_end,
    output logic         beat_dense_done,
    output logic [2:0]   beat_sparse_done,
    output logic         busy
);

    logic [1:0]   offset;
    logic         held_valid;
    logic         held_dense;
    logic [1:0]   held_count;
    logic [1:0]   held_windows;
    logic [28:0]  held_group;
    logic [255:0] held_data;

    logic         head_entries;
    logic         ahead;
    logic [63:0]  lane_entry [4];
    logic [28:0]  lane_group [4];
    logic [2:0]   lane_low [4];
    logic [3:0]   available;
    logic [1:0]   last_available;
    logic [3:0]   dense_break;
    logic [3:0]   sparse_break;

    logic [1:0]   start;
    logic [1:0]   used_count;
    logic         mode_dense;
    logic [3:0]   row_lane;
    logic [3:0]   dense_link;
    logic [3:0]   sparse_link;
    logic [3:0]   run_from [4];
    logic [3:0]   run_held;
    logic [3:0]   take;
    logic         any_take;
    logic [1:0]   last;
    logic [2:0]   take_count;
    logic         next_available;
    logic         stop_mark;
    logic         sparse_full;
    logic         complete;
    logic         incomplete;

    logic [2:0]   rest_from;
    logic [3:0]   rest_mask;
    logic         rest_any;
    logic [1:0]   rest_lane;
    logic         rest_dense;
    logic         rest_breaks;
    logic         rest_incomplete;

    logic         use_held [2];
    logic [3:0]   merge_mask [2];
    logic [1:0]   merge_start [2];
    logic [1:0]   merge_base [2];
    logic         merge_dense [2];
    logic [255:0] merge_data [2];
    logic [28:0]  merge_group [2];
    logic [2:0]   merge_count [2];
    logic [2:0]   merge_windows [2];

    logic         emit;
    logic         load_held;
    logic         held_clock;

    // Head lanes, and whether the next row is there to look at
    assign head_entries = head_valid & ~head_marker;
    assign ahead = head_entries & next_valid & ~next_marker;

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            lane_entry[v] = head_data[v*64 +: 64];
            lane_group[v] = lane_entry[v][63:35];
            lane_low[v] = lane_entry[v][34:32];
            available[v] = head_entries & head_lane_valid[v] & (2'(v) >= offset);
        end
    end

    always_comb begin
        last_available = '0;
        for (int v = 0; v < 4; v++) begin
            if (available[v]) begin
                last_available = 2'(v);
            end
        end
    end

    // Where a beat must end after each lane
    // A group also ends at its highest index, which saves waiting for the next row.
    always_comb begin
        for (int v = 0; v < 4; v++) begin
            dense_break[v] = head_window_last[v] | (lane_low[v] == 3'd7);
            sparse_break[v] = head_step_last[v];
            if (v < 3) begin
                dense_break[v] = dense_break[v] | (available[v+1] & ~head_same_group[v+1]);
                sparse_break[v] = sparse_break[v] | (available[v+1] & head_dense[v+1]);
            end else begin
                dense_break[v] = dense_break[v] | (ahead & ~next_same_group);
                sparse_break[v] = sparse_break[v] | (ahead & next_dense);
            end
        end
    end

    // Run of lanes that joins the current beat
    // The expander holds a beat only after it took the head row up to lane 3, so the offset is zero whenever it is
    // used.
    assign start = held_valid ? 2'd0 : offset;
    assign used_count = held_valid ? held_count : 2'd0;
    assign mode_dense = held_valid ? held_dense : head_dense[offset];

    // Runs are worked out for every start lane and for the expander's beat, all from registers, and the
    // offset only picks one at the end.
    always_comb begin
        for (int v = 0; v < 4; v++) begin
            row_lane[v] = head_entries & head_lane_valid[v];
            if (v == 0) begin
                dense_link[v] = 1'b0;
                sparse_link[v] = 1'b0;
            end else begin
                dense_link[v] = row_lane[v] & head_same_group[v] & ~head_window_last[v-1];
                sparse_link[v] = row_lane[v] & ~head_dense[v] & ~head_step_last[v-1];
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            for (int v = 0; v < 4; v++) begin
                run_from[s][v] = (v >= s) & row_lane[s];
                for (int k = s + 1; k <= v; k++) begin
                    run_from[s][v] = run_from[s][v] & (head_dense[s] ? dense_link[k] : sparse_link[k]);
                end
            end
        end
    end

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            run_held[v] = row_lane[0] & (held_dense ? head_same_group[0] : ~head_dense[0]);
            for (int k = 1; k <= v; k++) begin
                run_held[v] = run_held[v] & (held_dense ? dense_link[k] : sparse_link[k]);
            end
            if (!held_dense && {1'b0, held_count} + 3'(v) >= 3'd4) begin
                run_held[v] = 1'b0;
            end
        end
    end

    assign take = held_valid ? run_held : run_from[offset];

    always_comb begin
        any_take = |take;
        last = '0;
        take_count = '0;
        for (int v = 0; v < 4; v++) begin
            if (take[v]) begin
                last = 2'(v);
                take_count = take_count + 3'd1;
            end
        end
    end

    // Whether the beat is finished within the head row
    // At lane 3 the next row's first lane decides, when that row is already queued.
    always_comb begin
        if (!any_take) begin
            next_available = available[start];
        end else if (last != 2'd3) begin
            next_available = available[last+2'd1];
        end else begin
            next_available = ahead & (mode_dense ? ~next_same_group : next_dense);
        end
    end

    assign stop_mark = any_take & (mode_dense ? head_window_last[last] | (lane_low[last] == 3'd7) : head_step_last[last]);
    assign sparse_full = ~mode_dense & ({1'b0, used_count} + take_count == 3'd4);
    assign complete = head_entries & (stop_mark | sparse_full | next_available);
    assign incomplete = head_entries & ~complete;

    // Lanes after the beat
    always_comb begin
        rest_from = any_take ? {1'b0, last} + 3'd1 : {1'b0, start};
        rest_lane = '0;
        for (int v = 3; v >= 0; v--) begin
            rest_mask[v] = available[v] & (3'(v) >= rest_from);
            if (rest_mask[v]) begin
                rest_lane = 2'(v);
            end
        end
    end

    assign rest_any = |rest_mask;
    assign rest_dense = head_dense[rest_lane];

    // The lanes after the beat start a beat that the next row may still extend
    always_comb begin
        rest_breaks = 1'b0;
        for (int v = 0; v < 4; v++) begin
            if (rest_mask[v] && (rest_dense ? dense_break[v] : sparse_break[v])) begin
                rest_breaks = 1'b1;
            end
        end
    end

    assign rest_incomplete = rest_any & ~rest_breaks & (rest_dense | (rest_lane != 2'd0)) & (last_available == 2'd3);

    // Two merges: the expander with the run, and the lanes after the beat alone
    assign use_held[0] = held_valid;
    assign merge_mask[0] = take;
    assign merge_start[0] = start;
    assign merge_base[0] = used_count;
    assign merge_dense[0] = mode_dense;
    assign use_held[1] = 1'b0;
    assign merge_mask[1] = rest_mask;
    assign merge_start[1] = rest_lane;
    assign merge_base[1] = 2'd0;
    assign merge_dense[1] = rest_dense;

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            merge_data[m] = '0;
            merge_group[m] = use_held[m] ? held_group : lane_group[merge_start[m]];
            merge_count[m] = {1'b0, merge_base[m]};
            merge_windows[m] = use_held[m] ? {1'b0, held_windows} : 3'd0;
            for (int v = 0; v < 4; v++) begin
                if (merge_mask[m][v]) begin
                    merge_count[m] = merge_count[m] + 3'd1;
                    merge_windows[m] = merge_windows[m] + {2'b00, head_window_last[v]};
                end
            end
            if (merge_dense[m]) begin
                for (int j = 0; j < 8; j++) begin
                    merge_data[m][j*32 +: 32] = use_held[m] ? held_data[j*32 +: 32] : 32'd0;
                    for (int v = 0; v < 4; v++) begin
                        if (merge_mask[m][v] && lane_low[v] == 3'(j)) begin
                            merge_data[m][j*32 +: 32] = lane_entry[v][31:0];
                        end
                    end
                end
            end else begin
                for (int p = 0; p < 4; p++) begin
                    if (use_held[m] && 2'(p) < held_count) begin
                        merge_data[m][p*64 +: 64] = held_data[p*64 +: 64];
                    end
                    for (int v = 0; v < 4; v++) begin
                        if (merge_mask[m][v] && 3'(v) - {1'b0, merge_start[m]} + {1'b0, merge_base[m]} == 3'(p)) begin
                            merge_data[m][p*64 +: 64] = lane_entry[v];
                        end
                    end
                end
            end
        end
    end

    // Beat out, or the empty beat of a step with no entry
    assign emit = beat_room & (complete | (head_valid & head_marker));
    assign beat_valid = emit;
    assign beat_data = head_marker ? 256'd0 : merge_data[0];
    assign beat_dense = ~head_marker & mode_dense;
    assign beat_group = head_marker | ~mode_dense ? 29'd0 : merge_group[0];
    assign beat_count = head_marker | mode_dense ? 3'd0 : merge_count[0];
    assign beat_end = head_marker | stop_mark & head_step_last[last];
    assign beat_dense_done = ~head_marker & mode_dense & any_take & head_window_last[last];
    assign beat_sparse_done = head_marker | mode_dense ? 3'd0 : merge_windows[0];

    // Head row leaves once every lane has gone into a beat or the expander
    assign head_pop = incomplete | (emit & (head_marker | ~rest_any | rest_incomplete));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offset <= '0;
            held_valid <= 1'b0;
        end else if (incomplete) begin
            offset <= '0;
            held_valid <= 1'b1;
        end else if (emit) begin
            offset <= rest_incomplete | head_marker ? 2'd0 : rest_lane;
            held_valid <= ~head_marker & rest_incomplete;
        end
    end

    assign busy = held_valid;

    // Expander behind its own clock gate
    assign load_held = incomplete | (emit & ~head_marker & rest_incomplete);

    clock_gate u_held_gate (
        .clk      (clk),
        .enable   (load_held),
        .scan_en  (scan_en),
        .gated_clk(held_clock)
    );

    always_ff @(posedge held_clock) begin
        if (incomplete) begin
            held_dense <= mode_dense;
            held_group <= merge_group[0];
            held_data <= merge_data[0];
            held_count <= merge_count[0][1:0];
            held_windows <= merge_windows[0][1:0];
        end else begin
            held_dense <= merge_dense[1];
            held_group <= merge_group[1];
            held_data <= merge_data[1];
            held_count <= merge_count[1][1:0];
            held_windows <= merge_windows[1][1:0];
        end
    end

endmodule
