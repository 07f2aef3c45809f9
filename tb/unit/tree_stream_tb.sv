// Merge tree unit bench with ideal leaves: stream rules, sums by step and throughput
module tree_stream_tb;

    parameter int ROOT_WIDTH = 4;
    parameter int L1_DEPTH = 24;
    parameter int L2_DEPTH = 48;

    localparam int STEPS_MAX = 512;

    logic                     clk = 1'b0;
    logic                     rst_n = 1'b0;
    logic [7:0]               leaf_valid;
    logic [8*65-1:0]          leaf_entry;
    logic [7:0]               leaf_pop;
    logic                     root_valid;
    logic [ROOT_WIDTH*65-1:0] root_tuple;
    logic                     root_room;
    logic                     busy;

    merge_tree #(
        .ROOT_WIDTH(ROOT_WIDTH),
        .L1_DEPTH  (L1_DEPTH),
        .L2_DEPTH  (L2_DEPTH)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .leaf_valid(leaf_valid),
        .leaf_entry(leaf_entry),
        .leaf_pop  (leaf_pop),
        .root_valid(root_valid),
        .root_tuple(root_tuple),
        .root_room (root_room),
        .busy      (busy)
    );

    always #1 clk = !clk;

    // Leaf queues, an end marker after each step's list
    logic [64:0] leaf_queue [8][$];
    logic [63:0] expected [STEPS_MAX][$];
    logic [63:0] received [$];
    int          steps;
    int          gap_percent;
    int          room_percent;
    string       test;

    // Root stream state
    int          step_seen;
    logic        step_padded;
    logic [32:0] last_key;
    int          errors;
    longint      cycle;
    longint      window_valid;
    longint      window_start;
    longint      window_end;
    longint      window_first;
    longint      window_last;
    longint      total_entries;
    longint      entries_seen;

    function automatic logic [64:0] end_marker();
        return {1'b1, 32'hFFFF_FFFF, 32'h0};
    endfunction

    task automatic add_step(input int peer_lists [8][$]);
        for (int p = 0; p < 8; p++) begin
            foreach (peer_lists[p][k]) begin
                logic [31:0] value;
                value = $urandom();
                leaf_queue[p].push_back({1'b0, peer_lists[p][k][31:0], value});
                expected[steps].push_back({peer_lists[p][k][31:0], value});
            end
            leaf_queue[p].push_back(end_marker());
        end
        total_entries += expected[steps].size();
        steps++;
    endtask

    // Uniform random lists, each index present with the given per-mille density
    task automatic random_step(input int span, input int per_mille);
        int lists [8][$];
        for (int p = 0; p < 8; p++) begin
            for (int i = 0; i < span; i++) begin
                if ($urandom_range(999) < per_mille) begin
                    lists[p].push_back(i);
                end
            end
        end
        add_step(lists);
    endtask

    // Peer p holds indices equal to p modulo 8
    task automatic interleaved_step(input int length);
        int lists [8][$];
        for (int p = 0; p < 8; p++) begin
            for (int k = 0; k < length; k++) begin
                lists[p].push_back(8 * k + p);
            end
        end
        add_step(lists);
    endtask

    // Short lists with empty peers, shared indices, index 0 and all ones
    task automatic edge_step();
        int lists [8][$];
        int kind;
        kind = $urandom_range(7);
        for (int p = 0; p < 8; p++) begin
            int length;
            int base;
            length = $urandom_range(3) == 0 ? 0 : $urandom_range(12);
            base = 0;
            for (int k = 0; k < length; k++) begin
                base = base + $urandom_range(1, 3);
                lists[p].push_back(base);
            end
            if (kind == 1 && $urandom_range(1) == 1) begin
                lists[p].push_front(0);
            end
            if (kind == 2 || (kind == 3 && p == 3)) begin
                lists[p].push_back(-1);
            end
        end
        if (kind == 4) begin
            for (int p = 0; p < 8; p++) begin
                lists[p].delete();
            end
        end
        if (kind == 5) begin
            for (int p = 0; p < 8; p++) begin
                lists[p].delete();
                lists[p].push_back(32'hFFFF_FFFF);
            end
        end
        add_step(lists);
    endtask

    // Leaf drivers: a presented entry stays until popped
    always @(posedge clk) begin
        cycle = cycle + 1;
        for (int p = 0; p < 8; p++) begin
            logic present;
            if (leaf_pop[p] && !leaf_valid[p]) begin
                $display("ERROR cycle %0d: leaf_pop[%0d] without leaf_valid", cycle, p);
                errors++;
            end
            if (leaf_pop[p]) begin
                void'(leaf_queue[p].pop_front());
            end
            present = leaf_valid[p] && !leaf_pop[p];
            if (!present) begin
                present = rst_n && leaf_queue[p].size() > 0 && $urandom_range(99) >= gap_percent;
            end
            leaf_valid[p] <= present;
            leaf_entry[p*65 +: 65] <= present ? leaf_queue[p][0] : 65'h0;
        end
        root_room <= rst_n && $urandom_range(99) < room_percent;
    end

    // Root checks
    always @(posedge clk) begin
        if (root_valid && !root_room) begin
            $display("ERROR cycle %0d: root_valid without root_room", cycle);
            errors++;
        end
        if (window_start >= 0 && window_end < 0 && root_valid) begin
            window_valid++;
        end
        if (root_valid) begin
            if (step_seen >= steps) begin
                $display("ERROR cycle %0d: tuple after the last step", cycle);
                errors++;
            end else if (root_tuple[64]) begin
                for (int lane = 0; lane < ROOT_WIDTH; lane++) begin
                    if (root_tuple[lane*65 +: 65] != end_marker()) begin
                        $display("ERROR cycle %0d: step %0d all-end tuple lane %0d is %h", cycle, step_seen, lane, root_tuple[lane*65 +: 65]);
                        errors++;
                    end
                end
                check_step();
            end else begin
                if (step_padded) begin
                    $display("ERROR cycle %0d: step %0d data tuple after a padded tuple", cycle, step_seen);
                    errors++;
                end
                for (int lane = 0; lane < ROOT_WIDTH; lane++) begin
                    logic [64:0] entry;
                    entry = root_tuple[lane*65 +: 65];
                    if (entry[64]) begin
                        step_padded = 1'b1;
                        if (entry != end_marker()) begin
                            $display("ERROR cycle %0d: padding lane %0d is %h", cycle, lane, entry);
                            errors++;
                        end
                    end else begin
                        if (step_padded) begin
                            $display("ERROR cycle %0d: data after padding in lane %0d", cycle, lane);
                            errors++;
                        end
                        if (entry[64:32] < last_key) begin
                            $display("ERROR cycle %0d: step %0d index %h after %h", cycle, step_seen, entry[63:32], last_key[31:0]);
                            errors++;
                        end
                        last_key = entry[64:32];
                        received.push_back(entry[63:0]);
                        entries_seen++;
                        if (window_start < 0 && entries_seen * 4 >= total_entries) begin
                            window_start = cycle;
                            window_first = entries_seen;
                        end
                        if (window_end < 0 && entries_seen * 4 >= total_entries * 3) begin
                            window_end = cycle;
                            window_last = entries_seen;
                        end
                    end
                end
            end
        end
    end

    task automatic check_step();
        logic [63:0] want [$];
        want = expected[step_seen];
        want.sort();
        received.sort();
        if (want.size() != received.size()) begin
            $display("ERROR step %0d: %0d entries out, %0d in", step_seen, received.size(), want.size());
            errors++;
        end else begin
            foreach (want[k]) begin
                if (want[k] != received[k]) begin
                    $display("ERROR step %0d: entry %0d is %h, expected %h", step_seen, k, received[k], want[k]);
                    errors++;
                    break;
                end
            end
        end
        received.delete();
        step_seen++;
        step_padded = 1'b0;
        last_key = '0;
    endtask

    initial begin
        int seed;
        int span;
        int per_mille;
        int count;
        steps = 0;
        errors = 0;
        cycle = 0;
        window_valid = 0;
        window_start = -1;
        window_end = -1;
        window_first = 0;
        window_last = 0;
        total_entries = 0;
        entries_seen = 0;
        step_seen = 0;
        step_padded = 1'b0;
        last_key = '0;
        leaf_valid = '0;
        leaf_entry = '0;
        root_room = 1'b0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (!$value$plusargs("test=%s", test)) begin
            test = "edges";
        end
        if (!$value$plusargs("gap=%d", gap_percent)) begin
            gap_percent = 0;
        end
        if (!$value$plusargs("room=%d", room_percent)) begin
            room_percent = 100;
        end
        if (!$value$plusargs("steps=%d", count)) begin
            count = 1;
        end
        if (!$value$plusargs("span=%d", span)) begin
            span = 32768;
        end
        if (!$value$plusargs("density=%d", per_mille)) begin
            per_mille = 250;
        end

        for (int s = 0; s < count; s++) begin
            if (test == "random") begin
                random_step(span, per_mille);
            end else if (test == "interleave") begin
                interleaved_step(span / 8);
            end else begin
                edge_step();
            end
        end

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;

        fork
            begin
                wait (step_seen == steps);
                repeat (10) @(posedge clk);
            end
            begin
                repeat (200 * steps + 20 * int'(total_entries) + 1000) @(posedge clk);
                $display("ERROR timeout: %0d of %0d steps done", step_seen, steps);
                errors++;
            end
        join_any

        if (busy) begin
            $display("ERROR busy after the last step");
            errors++;
        end
        for (int p = 0; p < 8; p++) begin
            if (leaf_queue[p].size() != 0) begin
                $display("ERROR leaf %0d still holds %0d entries", p, leaf_queue[p].size());
                errors++;
            end
        end
        $display("L1_DEPTH %0d L2_DEPTH %0d", L1_DEPTH, L2_DEPTH);
        $display("test %s ROOT_WIDTH %0d steps %0d entries %0d cycles %0d", test, ROOT_WIDTH, steps, total_entries, cycle);
        if (window_end > window_start) begin
            $display("middle half: %0d cycles, root_valid rate x width %0.3f, data entries per cycle %0.3f",
                     window_end - window_start, real'(ROOT_WIDTH) * real'(window_valid) / real'(window_end - window_start),
                     real'(window_last - window_first) / real'(window_end - window_start));
        end
        if (errors == 0) begin
            $display("TREE STREAM PASS");
        end else begin
            $display("TREE STREAM FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
