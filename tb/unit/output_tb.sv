// Unit bench of combine and formatter with the two window SRAMs
module output_tb;

    parameter int W = 4;

    typedef struct {
        logic [255:0] data;
        logic         dense;
        logic [28:0]  group;
        logic [2:0]   count;
        logic         last;
        logic         dense_done;
        logic [2:0]   sparse_done;
        int           entries;
    } beat_t;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic              root_valid;
    logic [W*65-1:0]   root_tuple;
    logic              root_room;
    logic              out_valid;
    logic [2:0]        out_count;
    logic [W*64-1:0]   out_entries;
    logic              out_step_end;
    logic              out_room;
    logic              combine_busy;
    logic [8:0]        threshold;

    logic              window0_write_enable;
    logic [5:0]        window0_write_address;
    logic [255:0]      window0_write_data;
    logic              window0_read_enable;
    logic [5:0]        window0_read_address;
    logic [255:0]      window0_read_data;
    logic              window1_write_enable;
    logic [5:0]        window1_write_address;
    logic [255:0]      window1_write_data;
    logic              window1_read_enable;
    logic [5:0]        window1_read_address;
    logic [255:0]      window1_read_data;

    logic              tx_valid;
    logic              tx_ready;
    logic [255:0]      tx_data;
    logic              tx_dense;
    logic [28:0]       tx_group;
    logic [2:0]        tx_count;
    logic              tx_end;
    logic              step_done;
    logic              dense_done;
    logic [2:0]        sparse_done;
    logic              formatter_busy;

    always #1 clk = ~clk;

    combine #(.ROOT_WIDTH(W)) u_combine (
        .clk         (clk),
        .rst_n       (rst_n),
        .root_valid  (root_valid),
        .root_tuple  (root_tuple),
        .root_room   (root_room),
        .out_valid   (out_valid),
        .out_count   (out_count),
        .out_entries (out_entries),
        .out_step_end(out_step_end),
        .out_room    (out_room),
        .busy        (combine_busy)
    );

    formatter #(.ROOT_WIDTH(W)) u_formatter (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .in_valid             (out_valid),
        .in_count             (out_count),
        .in_entries           (out_entries),
        .in_step_end          (out_step_end),
        .in_room              (out_room),
        .threshold            (threshold),
        .window0_write_enable (window0_write_enable),
        .window0_write_address(window0_write_address),
        .window0_write_data   (window0_write_data),
        .window0_read_enable  (window0_read_enable),
        .window0_read_address (window0_read_address),
        .window0_read_data    (window0_read_data),
        .window1_write_enable (window1_write_enable),
        .window1_write_address(window1_write_address),
        .window1_write_data   (window1_write_data),
        .window1_read_enable  (window1_read_enable),
        .window1_read_address (window1_read_address),
        .window1_read_data    (window1_read_data),
        .tx_valid             (tx_valid),
        .tx_ready             (tx_ready),
        .tx_data              (tx_data),
        .tx_dense             (tx_dense),
        .tx_group             (tx_group),
        .tx_count             (tx_count),
        .tx_end               (tx_end),
        .step_done            (step_done),
        .dense_done           (dense_done),
        .sparse_done          (sparse_done),
        .busy                 (formatter_busy)
    );

    sram_64x256 u_window_sram_0 (
        .clk          (clk),
        .write_enable (window0_write_enable),
        .write_address(window0_write_address),
        .write_data   (window0_write_data),
        .read_enable  (window0_read_enable),
        .read_address (window0_read_address),
        .read_data    (window0_read_data)
    );

    sram_64x256 u_window_sram_1 (
        .clk          (clk),
        .write_enable (window1_write_enable),
        .write_address(window1_write_address),
        .write_data   (window1_write_data),
        .read_enable  (window1_read_enable),
        .read_address (window1_read_address),
        .read_data    (window1_read_data)
    );

    // Run settings
    string       test_name;
    int          seed;
    int          ready_percent;
    int          source_percent;
    int          errors;
    logic [W*65-1:0] tuples [$];
    beat_t       expected [$];
    longint      input_entries;
    int          steps_sent;
    int          dense_windows;
    int          sparse_windows;
    int          fill_value;

    // Source side
    logic        source_gate;

    assign root_valid = root_room & source_gate & (tuples.size() != 0);
    assign root_tuple = tuples.size() != 0 ? tuples[0] : '0;

    // Summed list of one step, built as distinct sorted indices with their multiplicity
    logic [31:0] step_index [$];
    logic [31:0] step_sum [$];
    int          step_copies [$];

    function automatic logic [64:0] end_entry();
        return {1'b1, 32'hFFFF_FFFF, 32'd0};
    endfunction

    // Split each index into copies whose values add up to its sum, and pack them into tuples
    task automatic send_step();
        logic [64:0] stream [$];
        logic [W*65-1:0] tuple;
        logic [31:0] remaining;
        logic [31:0] part;
        int position;
        for (int i = 0; i < step_index.size(); i++) begin
            remaining = step_sum[i];
            for (int c = 0; c < step_copies[i]; c++) begin
                part = (c == step_copies[i] - 1) ? remaining : $urandom();
                remaining = remaining - part;
                stream.push_back({1'b0, step_index[i], part});
            end
        end
        input_entries += stream.size();
        position = 0;
        while (position < stream.size()) begin
            for (int lane = 0; lane < W; lane++) begin
                tuple[lane*65 +: 65] = position + lane < stream.size() ? stream[position+lane] : end_entry();
            end
            tuples.push_back(tuple);
            position += W;
        end
        for (int lane = 0; lane < W; lane++) begin
            tuple[lane*65 +: 65] = end_entry();
        end
        tuples.push_back(tuple);
        model_step();
        steps_sent++;
    endtask

    // Expected beats of one step, from the interface's Egress rules
    task automatic model_step();
        beat_t beat;
        logic [63:0] pending [$];
        int pending_windows;
        int i;
        int j;
        int k;
        int n;
        logic [28:0] group;
        n = step_index.size();
        pending_windows = 0;
        if (n == 0) begin
            beat = '{data: '0, dense: 1'b0, group: '0, count: 3'd0, last: 1'b1, dense_done: 1'b0, sparse_done: 3'd0,
                     entries: 0};
            expected.push_back(beat);
            return;
        end
        i = 0;
        while (i < n) begin
            j = i;
            while (j < n && step_index[j][31:8] == step_index[i][31:8]) begin
                j++;
            end
            if (j - i > int'(threshold)) begin
                dense_windows++;
                if (pending.size() != 0) begin
                    expected.push_back(sparse_beat(pending, pending_windows, 1'b0));
                    pending.delete();
                    pending_windows = 0;
                end
                k = i;
                while (k < j) begin
                    group = step_index[k][31:3];
                    beat = '{data: '0, dense: 1'b1, group: group, count: 3'd0, last: 1'b0, dense_done: 1'b0,
                             sparse_done: 3'd0, entries: 0};
                    while (k < j && step_index[k][31:3] == group) begin
                        beat.data[step_index[k][2:0]*32 +: 32] = step_sum[k];
                        beat.entries++;
                        k++;
                    end
                    beat.dense_done = k == j;
                    beat.last = k == n;
                    expected.push_back(beat);
                end
            end else begin
                sparse_windows++;
                for (k = i; k < j; k++) begin
                    pending.push_back({step_index[k], step_sum[k]});
                    if (k == j - 1) begin
                        pending_windows++;
                    end
                    if (pending.size() == 4) begin
                        expected.push_back(sparse_beat(pending, pending_windows, k == n - 1));
                        pending.delete();
                        pending_windows = 0;
                    end
                end
            end
            i = j;
        end
        if (pending.size() != 0) begin
            expected.push_back(sparse_beat(pending, pending_windows, 1'b1));
        end
    endtask

    function automatic beat_t sparse_beat(logic [63:0] entries [$], int windows, logic last);
        beat_t beat;
        beat = '{data: '0, dense: 1'b0, group: '0, count: 3'(entries.size()), last: last, dense_done: 1'b0,
                 sparse_done: 3'(windows), entries: entries.size()};
        for (int p = 0; p < entries.size(); p++) begin
            beat.data[p*64 +: 64] = entries[p];
        end
        return beat;
    endfunction

    // Step generators
    task automatic add_window(logic [23:0] window, int fill, int max_copies);
        int offsets [256];
        int pick;
        int swap;
        logic [31:0] chosen [$];
        for (int o = 0; o < 256; o++) begin
            offsets[o] = o;
        end
        for (int o = 0; o < fill; o++) begin
            pick = o + int'($urandom_range(0, 255 - o));
            swap = offsets[o];
            offsets[o] = offsets[pick];
            offsets[pick] = swap;
            chosen.push_back({window, 8'(offsets[o])});
        end
        chosen.sort();
        foreach (chosen[c]) begin
            step_index.push_back(chosen[c]);
            step_sum.push_back($urandom_range(0, 7) == 0 ? 32'd0 : $urandom());
            step_copies.push_back(int'($urandom_range(1, max_copies)));
        end
    endtask

    function automatic int pick_fill();
        case ($urandom_range(0, 11))
            0: return 1;
            1: return 2;
            2: return 3;
            3: return 4;
            4: return 5;
            5: return 8;
            6: return int'(threshold);
            7: return int'(threshold) + 1;
            8: return 256;
            default: return int'($urandom_range(1, 256));
        endcase
    endfunction

    task automatic clear_step();
        step_index.delete();
        step_sum.delete();
        step_copies.delete();
    endtask

    task automatic mixed_step();
        logic [23:0] window;
        int windows;
        int fill;
        clear_step();
        windows = int'($urandom_range(0, 6));
        window = $urandom_range(0, 3) == 0 ? 24'd0 : 24'($urandom_range(0, 1000));
        for (int k = 0; k < windows; k++) begin
            fill = pick_fill();
            if (fill > 256) begin
                fill = 256;
            end
            if (fill == 0) begin
                fill = 1;
            end
            add_window(window, fill, 8);
            window = window + 24'($urandom_range(1, 3));
        end
        if ($urandom_range(0, 7) == 0) begin
            step_index.push_back(32'hFFFF_FFFF);
            step_sum.push_back($urandom());
            step_copies.push_back(int'($urandom_range(1, 8)));
        end
        send_step();
    endtask

    task automatic fixed_step(int windows, int fill_a, int fill_b, int max_copies);
        clear_step();
        for (int k = 0; k < windows; k++) begin
            add_window(24'(k * 2 + 5), k % 2 == 0 ? fill_a : fill_b, max_copies);
        end
        send_step();
    endtask

    // Stimulus and egress handshake
    longint cycle;
    longint entries_out;
    longint accept_cycle [$];
    longint retire_cycle [$];
    longint retire_entries [$];
    beat_t  held_beat;
    logic   held;
    logic   expect_step_done;
    logic   expect_dense_done;
    logic [2:0] expect_sparse_done;
    int     beats_checked;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        source_gate <= int'($urandom_range(0, 99)) < source_percent;
        tx_ready <= int'($urandom_range(0, 99)) < ready_percent;
        if (root_valid) begin
            accept_cycle.push_back(cycle);
            void'(tuples.pop_front());
        end
        if (root_valid && !root_room) begin
            $display("ERROR: root_valid without room");
            errors++;
        end
        if (out_valid && !out_room) begin
            $display("ERROR: out_valid without room at cycle %0d", cycle);
            errors++;
        end
    end

    // Egress checks
    // The synchronous reset clears the outputs at the first edge that sees it.
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        reset_seen <= !rst_n;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            expect_step_done <= 1'b0;
            expect_dense_done <= 1'b0;
            expect_sparse_done <= 3'd0;
            held <= 1'b0;
            if (reset_seen && (tx_valid !== 1'b0 || root_room !== 1'b0 || out_room !== 1'b0)) begin
                $display("ERROR: cycle %0d a port offers or takes a transfer in reset", cycle);
                errors++;
            end
        end else begin
            if (step_done !== expect_step_done || dense_done !== expect_dense_done
                || sparse_done !== expect_sparse_done) begin
                $display("ERROR: cycle %0d events %b %b %0d, expected %b %b %0d", cycle, step_done, dense_done,
                         sparse_done, expect_step_done, expect_dense_done, expect_sparse_done);
                errors++;
            end
            expect_step_done <= 1'b0;
            expect_dense_done <= 1'b0;
            expect_sparse_done <= 3'd0;
            if (held && (tx_valid !== 1'b1 || tx_data !== held_beat.data || tx_dense !== held_beat.dense
                         || tx_group !== held_beat.group || tx_count !== held_beat.count
                         || tx_end !== held_beat.last)) begin
                $display("ERROR: cycle %0d tx outputs changed while held", cycle);
                errors++;
            end
            held <= tx_valid && !tx_ready;
            held_beat <= '{data: tx_data, dense: tx_dense, group: tx_group, count: tx_count, last: tx_end,
                           dense_done: 1'b0, sparse_done: 3'd0, entries: 0};
            if (tx_valid && tx_ready) begin
                if (expected.size() == 0) begin
                    $display("ERROR: cycle %0d unexpected beat", cycle);
                    errors++;
                end else begin
                    if (tx_data !== expected[0].data || tx_dense !== expected[0].dense
                        || tx_group !== expected[0].group || tx_count !== expected[0].count
                        || tx_end !== expected[0].last) begin
                        $display("ERROR: cycle %0d beat %0d: got dense %b group %h count %0d end %b data %h",
                                 cycle, beats_checked, tx_dense, tx_group, tx_count, tx_end, tx_data);
                        $display("       expected dense %b group %h count %0d end %b data %h",
                                 expected[0].dense, expected[0].group, expected[0].count, expected[0].last,
                                 expected[0].data);
                        errors++;
                    end
                    entries_out <= entries_out + expected[0].entries;
                    retire_cycle.push_back(cycle);
                    retire_entries.push_back(entries_out + expected[0].entries);
                    expect_step_done <= expected[0].last;
                    expect_dense_done <= expected[0].dense_done;
                    expect_sparse_done <= expected[0].sparse_done;
                    void'(expected.pop_front());
                    beats_checked++;
                end
            end
        end
    end

    task automatic wait_drain(int limit);
        int waited;
        waited = 0;
        while ((tuples.size() != 0 || expected.size() != 0 || combine_busy || formatter_busy) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            $display("ERROR: drain timeout, %0d tuples and %0d beats left", tuples.size(), expected.size());
            errors++;
        end
        repeat (4) @(posedge clk);
    endtask

    // Rates between the first and the last quarter, as sign-off measures them
    task automatic report_rate(string label);
        real input_rate;
        real output_rate;
        longint total;
        longint quarter_cycle;
        longint three_quarter_cycle;
        int a;
        int b;
        a = accept_cycle.size() / 4;
        b = accept_cycle.size() * 3 / 4;
        input_rate = real'((b - a) * W) / real'(accept_cycle[b] - accept_cycle[a]);
        total = entries_out;
        quarter_cycle = 0;
        three_quarter_cycle = 0;
        foreach (retire_entries[i]) begin
            if (quarter_cycle == 0 && retire_entries[i] >= total / 4) begin
                quarter_cycle = retire_cycle[i];
                a = int'(retire_entries[i]);
            end
            if (three_quarter_cycle == 0 && retire_entries[i] >= total * 3 / 4) begin
                three_quarter_cycle = retire_cycle[i];
                b = int'(retire_entries[i]);
            end
        end
        output_rate = real'(b - a) / real'(three_quarter_cycle - quarter_cycle);
        $display("RATE %s: %0d entries, %.3f tuple lanes a cycle in, %.3f entries a cycle out", label,
                 total, input_rate, output_rate);
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        entries_out = 0;
        held = 1'b0;
        expect_step_done = 1'b0;
        expect_dense_done = 1'b0;
        expect_sparse_done = 3'd0;
        beats_checked = 0;
        input_entries = 0;
        steps_sent = 0;
        dense_windows = 0;
        sparse_windows = 0;
        source_gate = 1'b0;
        tx_ready = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "mixed";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        ready_percent = 100;
        source_percent = 100;
        threshold = 9'd128;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;

        case (test_name)
            "mixed": begin
                ready_percent = 70;
                source_percent = 80;
                void'($value$plusargs("ready=%d", ready_percent));
                void'($value$plusargs("source=%d", source_percent));
                for (int s = 0; s < 300; s++) begin
                    if (s % 50 == 0) begin
                        wait_drain(200000);
                        threshold = s == 0 ? 9'd128 : 9'($urandom_range(0, 256));
                    end
                    mixed_step();
                end
                wait_drain(400000);
            end
            "thresholds": begin
                for (int t = 0; t < 4; t++) begin
                    wait_drain(100000);
                    threshold = t == 0 ? 9'd0 : (t == 1 ? 9'd256 : (t == 2 ? 9'd1 : 9'd255));
                    for (int s = 0; s < 20; s++) begin
                        mixed_step();
                    end
                end
                clear_step();
                send_step();
                wait_drain(100000);
            end
            "dense256": begin
                for (int s = 0; s < 10; s++) begin
                    fixed_step(20, 256, 256, 1);
                end
                wait_drain(100000);
                report_rate("dense windows of 256");
            end
            "dense129": begin
                for (int s = 0; s < 10; s++) begin
                    fixed_step(20, 129, 129, 1);
                end
                wait_drain(100000);
                report_rate("dense windows of 129");
            end
            "reset": begin
                ready_percent = 80;
                source_percent = 90;
                for (int r = 0; r < 6; r++) begin
                    for (int s = 0; s < 20; s++) begin
                        mixed_step();
                    end
                    repeat (int'($urandom_range(50, 3000))) @(posedge clk);
                    rst_n <= 1'b0;
                    repeat (2) @(posedge clk);
                    tuples.delete();
                    expected.delete();
                    repeat (14) @(posedge clk);
                    rst_n <= 1'b1;
                end
                for (int s = 0; s < 20; s++) begin
                    mixed_step();
                end
                wait_drain(200000);
            end
            "fill": begin
                if (!$value$plusargs("fill=%d", fill_value)) begin
                    fill_value = 160;
                end
                for (int s = 0; s < 10; s++) begin
                    fixed_step(20, fill_value, fill_value, 1);
                end
                wait_drain(100000);
                report_rate($sformatf("windows of %0d", fill_value));
            end
            "sparse8": begin
                for (int s = 0; s < 10; s++) begin
                    fixed_step(100, 8, 8, 1);
                end
                wait_drain(100000);
                report_rate("sparse windows of 8");
            end
            "alternate": begin
                for (int s = 0; s < 10; s++) begin
                    fixed_step(20, 256, 4, 1);
                end
                wait_drain(100000);
                report_rate("windows of 256 and 4 alternating");
            end
            "tiny": begin
                for (int s = 0; s < 10; s++) begin
                    fixed_step(200, 2, 1, 1);
                end
                wait_drain(100000);
                report_rate("windows of 1 and 2");
            end
            default: begin
                $display("ERROR: unknown test %s", test_name);
                errors++;
            end
        endcase

        if (expected.size() != 0) begin
            $display("ERROR: %0d beats never sent", expected.size());
            errors++;
        end
        $display("%s: %0d steps, %0d input entries, %0d beats checked, %0d dense and %0d sparse windows",
                 test_name, steps_sent, input_entries, beats_checked, dense_windows, sparse_windows);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
