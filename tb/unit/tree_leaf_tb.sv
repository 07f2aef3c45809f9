// Leaf readers, leaf SRAMs and merge tree together: first-entry latency, chunk handling and steps
module tree_leaf_tb;

    localparam int ROOT_WIDTH = 4;
    localparam int STEPS_MAX = 256;

    logic                     clk = 1'b0;
    logic                     rst_n = 1'b0;
    logic [15:0]              write_enable;
    logic [5:0]               write_address [16];
    logic [255:0]             write_data [16];
    logic [255:0]             read_data [16];
    logic [15:0]              read_enable;
    logic [5:0]               read_address [8];
    logic [7:0]               chunk_valid;
    logic [7:0]               chunk_buffer;
    logic [5:0]               chunk_row [8];
    logic [8:0]               chunk_count [8];
    logic [7:0]               chunk_eol;
    logic [7:0]               buffer_free;
    logic [7:0]               leaf_valid;
    logic [8*65-1:0]          leaf_entry;
    logic [7:0]               leaf_pop;
    logic [7:0]               leaf_busy;
    logic                     root_valid;
    logic [ROOT_WIDTH*65-1:0] root_tuple;
    logic                     root_room;
    logic                     tree_busy;

    always #1 clk = !clk;

    for (genvar p = 0; p < 8; p++) begin : g_peer
        for (genvar b = 0; b < 2; b++) begin : g_buffer
            sram_64x256 u_sram (
                .clk          (clk),
                .write_enable (write_enable[2*p+b]),
                .write_address(write_address[2*p+b]),
                .write_data   (write_data[2*p+b]),
                .read_enable  (read_enable[2*p+b]),
                .read_address (read_address[p]),
                .read_data    (read_data[2*p+b])
            );
        end

        leaf_reader u_leaf (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (1'b0),
            .chunk_valid (chunk_valid[p]),
            .chunk_buffer(chunk_buffer[p]),
            .chunk_row   (chunk_row[p]),
            .chunk_count (chunk_count[p]),
            .chunk_eol   (chunk_eol[p]),
            .write_active(write_enable[2*p +: 2]),
            .read_enable (read_enable[2*p +: 2]),
            .read_address(read_address[p]),
            .read_data0  (read_data[2*p]),
            .read_data1  (read_data[2*p+1]),
            .buffer_free (buffer_free[p]),
            .leaf_valid  (leaf_valid[p]),
            .leaf_entry  (leaf_entry[p*65 +: 65]),
            .leaf_pop    (leaf_pop[p]),
            .busy        (leaf_busy[p])
        );
    end

    merge_tree #(
        .ROOT_WIDTH(ROOT_WIDTH)
    ) u_tree (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .leaf_valid(leaf_valid),
        .leaf_entry(leaf_entry),
        .leaf_pop  (leaf_pop),
        .root_valid(root_valid),
        .root_tuple(root_tuple),
        .root_room (root_room),
        .busy      (tree_busy)
    );

    // Chunks waiting per peer: entries, then count and eol
    logic [63:0] chunk_data [8][$];
    int          chunk_sizes [8][$];
    logic        chunk_last [8][$];
    logic [63:0] expected [STEPS_MAX][$];
    logic [63:0] received [$];
    int          steps;
    int          room_percent;
    int          errors;
    longint      cycle;
    longint      half_cycle;
    longint      first_read;
    longint      first_root;
    int          step_seen;
    logic        step_padded;
    logic [32:0] last_key;
    int          chunks_sent [8];
    int          buffers_freed [8];
    longint      entries_seen;
    longint      window_start;
    longint      window_end;
    longint      window_first;
    longint      window_last;
    longint      total_entries;
    logic        hold_chunks;
    bit          trace;
    logic [7:0]  start_together;
    int          ready_count;

    function automatic logic [64:0] end_marker();
        return {1'b1, 32'hFFFF_FFFF, 32'h0};
    endfunction

    // One step: each peer's sorted list cut into chunks of at most chunk_max entries, empty chunks included
    task automatic add_step(input int span, input int per_mille, input int chunk_max, input bit empty_chunks,
                            input bit full_chunks = 1'b0);
        for (int p = 0; p < 8; p++) begin
            logic [63:0] list [$];
            int          taken;
            for (int i = 0; i < span; i++) begin
                if ($urandom_range(999) < per_mille) begin
                    logic [31:0] value;
                    value = $urandom();
                    list.push_back({i[31:0], value});
                    expected[steps].push_back({i[31:0], value});
                end
            end
            taken = 0;
            do begin
                int size;
                size = full_chunks ? chunk_max : $urandom_range(chunk_max);
                if (!empty_chunks && size == 0) begin
                    size = 1;
                end
                if (size > list.size() - taken) begin
                    size = list.size() - taken;
                end
                for (int k = 0; k < size; k++) begin
                    chunk_data[p].push_back(list[taken + k]);
                end
                taken += size;
                chunk_sizes[p].push_back(size);
                chunk_last[p].push_back(taken == list.size());
            end while (taken < list.size());
        end
        total_entries += expected[steps].size();
        steps++;
    endtask

    // Run writer model: writes each chunk a row a cycle from the row after the previous chunk, ring row r in SRAM
    // r mod 2 at address r / 2, and starts a chunk only with a credit, two at reset and one for each free pulse.
    // With start_together set, a peer writes two chunks first and hands them over from one common cycle.
    for (genvar p = 0; p < 8; p++) begin : g_writer
        int fill_row;
        int credits;

        always @(posedge clk) begin
            if (buffer_free[p]) begin
                buffers_freed[p]++;
                credits++;
                if (credits > 2) begin
                    $display("ERROR cycle %0d: peer %0d holds %0d credits", cycle, p, credits);
                    errors++;
                end
            end
        end

        task automatic write_chunk(output int size, output logic eol, output int start);
            size = chunk_sizes[p].pop_front();
            eol = chunk_last[p].pop_front();
            start = fill_row;
            credits--;
            for (int row = 0; row < (size + 3) / 4; row++) begin
                logic [255:0] data;
                data = {4{64'hDEAD_BEEF_DEAD_BEEF}};
                for (int lane = 0; lane < 4; lane++) begin
                    if (4 * row + lane < size) begin
                        data[lane*64 +: 64] = chunk_data[p].pop_front();
                    end
                end
                write_enable[2*p+fill_row%2] <= 1'b1;
                write_address[2*p+fill_row%2] <= 6'(fill_row / 2);
                write_data[2*p+fill_row%2] <= data;
                write_ring(p, fill_row);
                @(posedge clk);
                write_enable[2*p+fill_row%2] <= 1'b0;
                fill_row = (fill_row + 1) % 128;
            end
        endtask

        task automatic hand_over(input int size, input logic eol, input int start);
            chunk_valid[p] <= 1'b1;
            chunk_buffer[p] <= 1'(start % 2);
            chunk_row[p] <= 6'(start / 2);
            chunk_count[p] <= size[8:0];
            chunk_eol[p] <= eol;
            land_ring(p, start, (size + 3) / 4);
            chunks_sent[p]++;
        endtask

        initial begin
            fill_row = 0;
            credits = 2;
            write_enable[2*p] = 1'b0;
            write_enable[2*p+1] = 1'b0;
            chunk_valid[p] = 1'b0;
            chunk_buffer[p] = 1'b0;
            chunk_row[p] = '0;
            chunk_count[p] = '0;
            chunk_eol[p] = 1'b0;
            wait (rst_n);
            forever begin
                @(posedge clk);
                chunk_valid[p] <= 1'b0;
                if (credits > 0 && chunk_sizes[p].size() > 0 && !hold_chunks) begin
                    int   size;
                    logic eol;
                    int   start;
                    write_chunk(size, eol, start);
                    if (start_together[p] && chunk_sizes[p].size() > 0) begin
                        int   second_size;
                        logic second_eol;
                        int   second_start;
                        write_chunk(second_size, second_eol, second_start);
                        ready_count++;
                        wait (ready_count == 8);
                        hand_over(size, eol, start);
                        @(posedge clk);
                        hand_over(second_size, second_eol, second_start);
                    end else begin
                        if (start_together[p]) begin
                            ready_count++;
                            wait (ready_count == 8);
                        end
                        hand_over(size, eol, start);
                    end
                    start_together[p] = 1'b0;
                end
            end
        end
    end

    // Latency marks, sampled mid-cycle
    always @(negedge clk) begin
        half_cycle = half_cycle + 1;
        if (first_read < 0 && |read_enable) begin
            first_read = half_cycle;
        end
        if (root_valid && first_root < 0) begin
            first_root = half_cycle;
        end
        if (trace && first_read >= 0 && half_cycle - first_read <= 10) begin
            $display("cycle +%0d: read_enable %h leaf_valid %b l1_valid %b l1_fifo_valid %b l2_heads %b%b%b%b l2_valid %b l2_fifo_valid %b root_heads %b%b root_valid %b",
                     half_cycle - first_read, read_enable, leaf_valid, u_tree.l1_valid, u_tree.l1_fifo_valid,
                     u_tree.g_level2[0].u_node.g_headed.head_a_valid, u_tree.g_level2[0].u_node.g_headed.head_b_valid,
                     u_tree.g_level2[1].u_node.g_headed.head_a_valid, u_tree.g_level2[1].u_node.g_headed.head_b_valid,
                     u_tree.l2_valid, u_tree.l2_fifo_valid,
                     u_tree.u_root.g_headed.head_a_valid, u_tree.u_root.g_headed.head_b_valid, root_valid);
        end
    end

    // Ring rows written, and landed rows not yet read: a write must find its row free, and a read must find it
    // landed and must not meet a write of the same SRAM
    logic [127:0] written [8];
    logic [127:0] landed [8];

    function automatic void write_ring(input int p, input int row);
        if (written[p][row] || landed[p][row]) begin
            $display("ERROR cycle %0d: peer %0d writes ring row %0d, which holds unread data", cycle, p, row);
            errors++;
        end
        written[p][row] = 1'b1;
    endfunction

    function automatic void land_ring(input int p, input int start, input int rows);
        for (int r = 0; r < rows; r++) begin
            written[p][(start + r) % 128] = 1'b0;
            landed[p][(start + r) % 128] = 1'b1;
        end
    endfunction

    always @(posedge clk) begin
        cycle = cycle + 1;
        root_room <= rst_n && $urandom_range(99) < room_percent;
        for (int p = 0; p < 8; p++) begin
            if (!rst_n) begin
                written[p] = '0;
                landed[p] = '0;
            end
            for (int b = 0; b < 2; b++) begin
                if (read_enable[2*p+b]) begin
                    int row;
                    row = 2 * int'(read_address[p]) + b;
                    if (write_enable[2*p+b]) begin
                        $display("ERROR cycle %0d: peer %0d reads SRAM %0d while it is written", cycle, p, b);
                        errors++;
                    end
                    if (!landed[p][row]) begin
                        $display("ERROR cycle %0d: peer %0d reads ring row %0d, which holds no landed data", cycle, p, row);
                        errors++;
                    end
                    landed[p][row] = 1'b0;
                end
            end
        end
    end

    // Root checks
    always @(posedge clk) begin
        if (root_valid && !root_room) begin
            $display("ERROR cycle %0d: root_valid without root_room", cycle);
            errors++;
        end
        if (root_valid) begin
            if (step_seen >= steps) begin
                $display("ERROR cycle %0d: tuple after the last step", cycle);
                errors++;
            end else if (root_tuple[64]) begin
                for (int lane = 0; lane < ROOT_WIDTH; lane++) begin
                    if (root_tuple[lane*65 +: 65] != end_marker()) begin
                        $display("ERROR cycle %0d: all-end tuple lane %0d is %h", cycle, lane, root_tuple[lane*65 +: 65]);
                        errors++;
                    end
                end
                check_step();
            end else begin
                if (step_padded) begin
                    $display("ERROR cycle %0d: data tuple after a padded tuple", cycle);
                    errors++;
                end
                for (int lane = 0; lane < ROOT_WIDTH; lane++) begin
                    logic [64:0] entry;
                    entry = root_tuple[lane*65 +: 65];
                    if (entry[64]) begin
                        step_padded = 1'b1;
                    end else begin
                        if (step_padded) begin
                            $display("ERROR cycle %0d: data after padding", cycle);
                            errors++;
                        end
                        if (entry[64:32] < last_key) begin
                            $display("ERROR cycle %0d: index %h after %h", cycle, entry[63:32], last_key[31:0]);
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

    task automatic wait_idle(input int limit);
        int waited;
        waited = 0;
        while ((step_seen < steps || tree_busy || |leaf_busy) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            $display("ERROR timeout: %0d of %0d steps done", step_seen, steps);
            errors++;
        end
    endtask

    initial begin
        int     seed;
        int     trials;
        int     latency;
        int     worst;
        int     best;
        int     limit;
        string  test;
        steps = 0;
        errors = 0;
        cycle = 0;
        half_cycle = 0;
        first_read = -1;
        first_root = -1;
        step_seen = 0;
        step_padded = 1'b0;
        last_key = '0;
        entries_seen = 0;
        window_start = -1;
        window_end = -1;
        window_first = 0;
        window_last = 0;
        total_entries = 0;
        hold_chunks = 1'b0;
        start_together = '0;
        ready_count = 0;
        for (int p = 0; p < 8; p++) begin
            chunks_sent[p] = 0;
            buffers_freed[p] = 0;
        end
        root_room = 1'b0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (!$value$plusargs("test=%s", test)) begin
            test = "latency";
        end
        if (!$value$plusargs("room=%d", room_percent)) begin
            room_percent = 100;
        end
        trace = $test$plusargs("trace");
        if (!$value$plusargs("max_latency=%d", limit)) begin
            limit = 10;
        end

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        if (test == "latency") begin
            // Every leaf starts in the same cycle: chunks are written first and handed over together
            worst = 0;
            best = 1000;
            trials = 24;
            for (int t = 0; t < trials; t++) begin
                hold_chunks = 1'b1;
                if (t == 0) begin
                    add_step(4096, 250, 256, 1'b0);
                end else begin
                    add_step($urandom_range(1, 2048), $urandom_range(1, 999), $urandom_range(1, 256), 1'b0);
                end
                ready_count = 0;
                start_together = '1;
                hold_chunks = 1'b0;
                first_read = -1;
                first_root = -1;
                wait (first_root >= 0);
                latency = int'(first_root - first_read);
                $display("trial %0d: first read_enable cycle %0d, first root_valid cycle %0d, latency %0d cycles",
                         t, first_read, first_root, latency);
                worst = latency > worst ? latency : worst;
                best = latency < best ? latency : best;
                wait_idle(200000);
            end
            $display("latency from read_enable to root_valid: best %0d, worst %0d cycles over %0d trials", best, worst, trials);
            if (worst > limit) begin
                $display("ERROR latency %0d above %0d", worst, limit);
                errors++;
            end
        end else if (test == "chunks") begin
            // Random chunk sizes, empty chunks and empty lists, steps back to back
            for (int s = 0; s < 40; s++) begin
                add_step($urandom_range(0, 1200), $urandom_range(0, 999), $urandom_range(0, 256), 1'b1);
            end
            wait_idle(400000);
        end else begin
            // Full chunks, uniform random lists
            for (int s = 0; s < 4; s++) begin
                add_step(8192, 250, 256, 1'b0, 1'b1);
            end
            wait_idle(400000);
            if (window_end > window_start) begin
                $display("middle half: %0d cycles, data entries per cycle %0.3f", window_end - window_start,
                         real'(window_last - window_first) / real'(window_end - window_start));
            end
        end

        for (int p = 0; p < 8; p++) begin
            if (buffers_freed[p] != chunks_sent[p]) begin
                $display("ERROR peer %0d: %0d chunks handed over, %0d buffers freed", p, chunks_sent[p], buffers_freed[p]);
                errors++;
            end
        end
        $display("test %s steps %0d entries %0d cycles %0d", test, steps, total_entries, cycle);
        if (errors == 0) begin
            $display("TREE LEAF PASS");
        end else begin
            $display("TREE LEAF FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
