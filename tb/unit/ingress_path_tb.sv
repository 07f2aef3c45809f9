// Unit bench of rx_ingress and run_writer with the 16 leaf SRAMs and a model of the leaf readers
module ingress_path_tb;

    timeunit 1ns;
    timeprecision 1ps;

    int unsigned seed = 1;
    int beats_to_send = 20000;
    int error_rate = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = !clk;

    // Ingress pins
    logic         rx_valid = 1'b0;
    logic [2:0]   rx_peer = '0;
    logic [3:0]   rx_keep = '0;
    logic         rx_last = 1'b0;
    logic         rx_eol = 1'b0;
    logic [255:0] rx_data = '0;
    logic [7:0]   rx_credit;
    logic [7:0]   credit_return = '0;
    logic         start_credits = 1'b0;

    logic         beat_valid;
    logic [2:0]   beat_peer;
    logic [2:0]   beat_count;
    logic         beat_last;
    logic         beat_eol;
    logic [255:0] beat_data;
    logic         error_credit;
    logic         error_length;
    logic         error_order;
    logic         error_format;
    logic [2:0]   accepted;
    logic         ingress_busy;

    rx_ingress u_rx_ingress (
        .clk          (clk),
        .rst_n        (rst_n),
        .rx_valid     (rx_valid),
        .rx_peer      (rx_peer),
        .rx_keep      (rx_keep),
        .rx_last      (rx_last),
        .rx_eol       (rx_eol),
        .rx_data      (rx_data),
        .rx_credit    (rx_credit),
        .credit_return(credit_return),
        .start_credits(start_credits),
        .beat_valid   (beat_valid),
        .beat_peer    (beat_peer),
        .beat_count   (beat_count),
        .beat_last    (beat_last),
        .beat_eol     (beat_eol),
        .beat_data    (beat_data),
        .error_credit (error_credit),
        .error_length (error_length),
        .error_order  (error_order),
        .error_format (error_format),
        .accepted     (accepted),
        .busy         (ingress_busy)
    );

    logic [15:0]   leaf_write_enable;
    logic [23:0]   leaf_write_address;
    logic [1023:0] leaf_write_data;
    logic [7:0]    chunk_valid;
    logic [7:0]    chunk_buffer;
    logic [47:0]   chunk_row;
    logic [71:0]   chunk_count;
    logic [7:0]    chunk_eol;
    logic          writer_busy;

    run_writer u_run_writer (
        .clk               (clk),
        .rst_n             (rst_n),
        .beat_valid        (beat_valid),
        .beat_peer         (beat_peer),
        .beat_count        (beat_count),
        .beat_last         (beat_last),
        .beat_eol          (beat_eol),
        .beat_data         (beat_data),
        .leaf_write_enable (leaf_write_enable),
        .leaf_write_address(leaf_write_address),
        .leaf_write_data   (leaf_write_data),
        .chunk_valid       (chunk_valid),
        .chunk_buffer      (chunk_buffer),
        .chunk_row         (chunk_row),
        .chunk_count       (chunk_count),
        .chunk_eol         (chunk_eol),
        .busy              (writer_busy)
    );

    // Leaf SRAMs, read by the bench's reader model
    logic [15:0]  read_enable = '0;
    logic [5:0]   read_address [8];
    logic [255:0] read_data [16];

    for (genvar m = 0; m < 16; m++) begin : leaf_sram
        sram_64x256 u_sram (
            .clk          (clk),
            .write_enable (leaf_write_enable[m]),
            .write_address(leaf_write_address[6*(m/4) +: 6]),
            .write_data   (leaf_write_data[256*(m/4) +: 256]),
            .read_enable  (read_enable[m]),
            .read_address (read_address[m/2]),
            .read_data    (read_data[m])
        );
    end

    // Reference state, kept by the rules of the interface document
    int          ref_credits [8];
    bit          ref_open [8];
    int          ref_count [8];
    bit          ref_has_last [8];
    bit          ref_in_list [8];
    logic [31:0] ref_last [8];
    logic [63:0] ref_entries [8][$];

    typedef struct {
        logic [63:0] entries [$];
        int          count;
        bit          eol;
    } chunk_t;

    chunk_t expected_chunks [8][$];

    typedef struct packed {
        logic       credit;
        logic       length;
        logic       order;
        logic       format;
        logic [2:0] accepted;
    } event_t;

    event_t expected_events [$];
    logic [7:0] expected_credits [$];

    int failures = 0;
    int chunks_checked = 0;
    int rows_checked = 0;
    int count_credit = 0;
    int count_length = 0;
    int count_order = 0;
    int count_format = 0;
    int count_accepted = 0;

    task automatic fail(input string what);
        failures++;
        if (failures <= 20) begin
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    function automatic int keep_entries(input logic [3:0] keep, output bit legal);
        legal = 1'b1;
        case (keep)
            4'b0000: return 0;
            4'b0001: return 1;
            4'b0011: return 2;
            4'b0111: return 3;
            4'b1111: return 4;
            default: begin
                legal = 1'b0;
                return 0;
            end
        endcase
    endfunction

    // Apply one beat to the reference and return its expected events
    function automatic event_t reference_beat(input int p, input logic [3:0] keep, input bit last, input bit eol,
                                              input logic [255:0] data);
        event_t result = '0;
        bit legal;
        int present;
        int stored;
        bit has_max;
        logic [31:0] running;

        if (!ref_open[p] && ref_credits[p] == 0) begin
            result.credit = 1'b1;
            return result;
        end
        if (!ref_open[p]) begin
            ref_credits[p]--;
        end
        ref_in_list[p] = !(last && eol);

        present = keep_entries(keep, legal);
        stored = present;
        if (!legal || (!last && keep != 4'b1111) || (eol && !last)) begin
            result.format = 1'b1;
            stored = 0;
        end else if (present > 0 && ref_count[p] + present > 256) begin
            result.length = 1'b1;
            stored = 0;
        end

        has_max = ref_has_last[p];
        running = ref_last[p];
        for (int e = 0; e < stored; e++) begin
            logic [31:0] index = data[64*e+32 +: 32];
            if (!has_max || index > running) begin
                ref_entries[p].push_back(data[64*e +: 64]);
                running = index;
                has_max = 1'b1;
                result.accepted++;
            end else begin
                ref_entries[p].push_back({running, 32'd0});
                result.order = 1'b1;
            end
        end
        ref_count[p] += stored;
        ref_has_last[p] = has_max;
        ref_last[p] = running;

        if (last) begin
            chunk_t chunk;
            chunk.entries = ref_entries[p];
            chunk.count = ref_count[p];
            chunk.eol = eol;
            expected_chunks[p].push_back(chunk);
            ref_entries[p].delete();
            ref_count[p] = 0;
            ref_open[p] = 1'b0;
            if (eol) begin
                ref_has_last[p] = 1'b0;
            end
        end else begin
            ref_open[p] = 1'b1;
        end
        return result;
    endfunction

    // Sender plan of each peer
    bit          plan_active [8];
    int          plan_left [8];
    bit          plan_eol [8];
    logic [31:0] plan_index [8];
    bit          plan_at_top [8];
    bit          finishing = 1'b0;

    function automatic int chunk_length();
        int pick = $urandom_range(99);
        if (pick < 10) return 0;
        if (pick < 30) return $urandom_range(1, 8);
        if (pick < 45) return 256;
        if (pick < 45 + error_rate) return $urandom_range(257, 268);
        return $urandom_range(9, 255);
    endfunction

    function automatic logic [31:0] next_index(input int p);
        logic [31:0] gap;
        if (plan_at_top[p]) begin
            return plan_index[p];
        end
        gap = $urandom_range(99) < 80 ? 32'($urandom_range(1, 3)) : 32'($urandom_range(1, 100000));
        if (plan_index[p] > 32'hFFFF_FFFF - gap) begin
            plan_at_top[p] = 1'b1;
            return 32'hFFFF_FFFF;
        end
        return plan_index[p] + gap;
    endfunction

    // Build the next beat of peer p, with an occasional error
    task automatic make_beat(input int p, output logic [3:0] keep, output bit last, output bit eol,
                             output logic [255:0] data);
        int lanes;
        int fault = $urandom_range(99);

        if (!plan_active[p]) begin
            plan_active[p] = 1'b1;
            plan_left[p] = finishing ? $urandom_range(0, 6) : chunk_length();
            plan_eol[p] = $urandom_range(99) < 25;
        end
        if (finishing) begin
            plan_eol[p] = 1'b1;
            fault = 100;
        end
        lanes = plan_left[p] < 4 ? plan_left[p] : 4;
        last = plan_left[p] <= 4;
        eol = last && plan_eol[p];
        keep = 4'((1 << lanes) - 1);
        data = '0;
        for (int e = 0; e < lanes; e++) begin
            logic [31:0] index = next_index(p);
            data[64*e +: 64] = {index, $urandom()};
            if (!plan_at_top[p]) begin
                plan_index[p] = index;
            end
        end
        for (int e = lanes; e < 4; e++) begin
            data[64*e +: 64] = {$urandom(), $urandom()};
        end

        // Injected errors
        if (fault < error_rate && lanes > 0) begin
            int lane = $urandom_range(lanes - 1);
            data[64*lane+32 +: 32] = $urandom_range(1) ? plan_index[p] - 32'($urandom_range(3)) : 32'd0;
        end else if (fault < 2 * error_rate) begin
            case ($urandom_range(2))
                0: keep = 4'b0101;
                1: keep = last ? 4'b1011 : 4'b0011;
                default: eol = !last;
            endcase
        end

        plan_left[p] -= lanes;
        if (last) begin
            plan_active[p] = 1'b0;
            if (eol) begin
                plan_at_top[p] = 1'b0;
                plan_index[p] = $urandom_range(3) == 0 ? 32'd0 : $urandom();
            end
        end
    endtask

    // Reader model of each peer: takes chunks in handover order, reads their rows, returns a credit. A peer's two
    // SRAMs hold a ring of 128 rows, ring row r in SRAM r mod 2 at address r / 2, and each chunk starts on the row
    // after the previous one. A read waits while the run writer writes that SRAM.
    int          reader_phase [8];
    int          reader_row [8];
    int          reader_rows [8];
    int          reader_wait [8];
    int          reader_start [8];
    int          expected_start [8];
    chunk_t      reader_chunk [8];
    chunk_t      handed [8][$];
    int          handed_start [8][$];
    bit          row_pending [8];
    int          row_pending_index [8];
    int          row_pending_buffer [8];

    // Per-cycle checks, reader model and sender, in this order at each falling edge
    int beats_sent = 0;
    int cycle = 0;
    int initial_credit_cycles = 0;
    int start_cycle = 8;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("beats=%d", beats_to_send));
        void'($value$plusargs("error_rate=%d", error_rate));
        void'($urandom(seed));
        for (int p = 0; p < 8; p++) begin
            ref_credits[p] = 0;
            ref_open[p] = 1'b0;
            ref_count[p] = 0;
            ref_has_last[p] = 1'b0;
            ref_in_list[p] = 1'b0;
            ref_last[p] = '0;
            plan_active[p] = 1'b0;
            plan_index[p] = p == 0 ? 32'd0 : $urandom();
            plan_at_top[p] = 1'b0;
            reader_phase[p] = 0;
            expected_start[p] = 0;
            read_address[p] = '0;
            row_pending[p] = 1'b0;
        end
        #5.25;
        rst_n = 1'b1;
    end

    always @(negedge clk) begin
        if (rst_n) begin
            event_t seen;
            logic [7:0] want_credit;

            cycle++;

            // Checker events, three cycles after each beat
            seen = {error_credit, error_length, error_order, error_format, accepted};
            if (expected_events.size() >= 3) begin
                event_t want;
                want = expected_events.pop_front();
                if (seen !== want) begin
                    fail($sformatf("events %b, expected %b", seen, want));
                end
            end
            count_credit += int'(error_credit);
            count_length += int'(error_length);
            count_order += int'(error_order);
            count_format += int'(error_format);
            count_accepted += int'(accepted);

            // Credits, the initial two exactly two and three cycles after start_credits rises
            want_credit = 8'h00;
            if (expected_credits.size() >= 1) begin
                want_credit = expected_credits.pop_front();
            end
            if (cycle == start_cycle + 2 || cycle == start_cycle + 3) begin
                want_credit = want_credit | 8'hFF;
                initial_credit_cycles += int'(rx_credit == 8'hFF);
            end
            if (rx_credit !== want_credit) begin
                fail($sformatf("rx_credit %h, expected %h", rx_credit, want_credit));
            end
            for (int p = 0; p < 8; p++) begin
                if (rx_credit[p]) begin
                    ref_credits[p]++;
                    if (ref_credits[p] > 2) begin
                        fail($sformatf("peer %0d holds %0d credits", p, ref_credits[p]));
                    end
                end
            end

            // Reader model
            credit_return = '0;
            read_enable = '0;
            for (int p = 0; p < 8; p++) begin
                // Row read in the previous cycle
                if (row_pending[p]) begin
                    logic [255:0] row;
                    row = read_data[2*p + row_pending_buffer[p]];
                    for (int e = 0; e < 4; e++) begin
                        int position;
                        position = 4 * row_pending_index[p] + e;
                        if (position < reader_chunk[p].count) begin
                            if (row[64*e +: 64] !== reader_chunk[p].entries[position]) begin
                                fail($sformatf("peer %0d entry %0d is %h, expected %h", p, position,
                                               row[64*e +: 64], reader_chunk[p].entries[position]));
                            end
                        end
                    end
                    rows_checked++;
                    row_pending[p] = 1'b0;
                end

                // Handover
                if (chunk_valid[p]) begin
                    chunk_t want;
                    if (expected_chunks[p].size() == 0) begin
                        fail($sformatf("peer %0d handed over an unexpected chunk", p));
                    end else begin
                        want = expected_chunks[p].pop_front();
                        if (chunk_count[9*p +: 9] != 9'(want.count) || chunk_eol[p] != want.eol) begin
                            fail($sformatf("peer %0d chunk count %0d eol %0d, expected %0d and %0d", p,
                                           chunk_count[9*p +: 9], chunk_eol[p], want.count, want.eol));
                        end
                        if (2 * int'(chunk_row[6*p +: 6]) + int'(chunk_buffer[p]) != expected_start[p]) begin
                            fail($sformatf("peer %0d chunk starts at ring row %0d, expected %0d", p,
                                           2 * int'(chunk_row[6*p +: 6]) + int'(chunk_buffer[p]), expected_start[p]));
                        end
                        handed[p].push_back(want);
                        handed_start[p].push_back(expected_start[p]);
                        expected_start[p] = (expected_start[p] + (want.count + 3) / 4) % 128;
                        chunks_checked++;
                    end
                end

                // Phases: 0 idle, 1 reading rows then waiting to return the credit
                if (reader_phase[p] == 0) begin
                    if (handed[p].size() > 0 && !chunk_valid[p]) begin
                        reader_chunk[p] = handed[p].pop_front();
                        reader_start[p] = handed_start[p].pop_front();
                        reader_rows[p] = (reader_chunk[p].count + 3) / 4;
                        reader_row[p] = 0;
                        reader_wait[p] = $urandom_range(0, 30);
                        reader_phase[p] = 1;
                    end
                end else if (reader_row[p] < reader_rows[p]) begin
                    int ring_row;
                    ring_row = (reader_start[p] + reader_row[p]) % 128;
                    if ($urandom_range(3) != 0 && !leaf_write_enable[2*p + ring_row % 2]) begin
                        read_enable[2*p + ring_row % 2] = 1'b1;
                        read_address[p] = 6'(ring_row / 2);
                        row_pending[p] = 1'b1;
                        row_pending_index[p] = reader_row[p];
                        row_pending_buffer[p] = ring_row % 2;
                        reader_row[p]++;
                    end
                end else if (reader_wait[p] > 0) begin
                    reader_wait[p]--;
                end else begin
                    credit_return[p] = 1'b1;
                    reader_phase[p] = 0;
                end
            end
            expected_credits.push_back(credit_return);

            // Sender, with one beat before the initial credits that must count as a credit overrun
            rx_valid = 1'b0;
            if (cycle == start_cycle) begin
                start_credits = 1'b1;
            end
            if (cycle == 3) begin
                logic [3:0] keep;
                bit last;
                bit eol;
                logic [255:0] data;
                event_t early;
                make_beat(3, keep, last, eol, data);
                plan_active[3] = 1'b0;
                rx_valid = 1'b1;
                rx_peer = 3'd3;
                rx_keep = keep;
                rx_last = last;
                rx_eol = eol;
                rx_data = data;
                early = reference_beat(3, keep, last, eol, data);
                if (!early.credit) begin
                    fail("early beat not judged a credit overrun by the reference");
                end
                expected_events.push_back(early);
            end else if (cycle > start_cycle && $urandom_range(99) < 85) begin
                int p;
                bit ready;
                p = $urandom_range(7);
                finishing = beats_sent >= beats_to_send;
                ready = plan_active[p] || ref_open[p] || ref_credits[p] > 0 || $urandom_range(99) < error_rate;
                if (finishing) begin
                    ready = (plan_active[p] || ref_open[p] || ref_in_list[p]) && (ref_open[p] || ref_credits[p] > 0);
                end
                if (ready) begin
                    logic [3:0] keep;
                    bit last;
                    bit eol;
                    logic [255:0] data;
                    make_beat(p, keep, last, eol, data);
                    rx_valid = 1'b1;
                    rx_peer = 3'(p);
                    rx_keep = keep;
                    rx_last = last;
                    rx_eol = eol;
                    rx_data = data;
                    expected_events.push_back(reference_beat(p, keep, last, eol, data));
                    beats_sent++;
                end else begin
                    expected_events.push_back('0);
                end
            end else begin
                expected_events.push_back('0);
            end
        end
    end

    // End of run
    initial begin
        int settle = 0;
        wait (rst_n);
        while (beats_sent < beats_to_send) begin
            @(negedge clk);
        end
        for (int p = 0; p < 8; p++) begin
            while (plan_active[p] || ref_open[p] || ref_in_list[p]) begin
                @(negedge clk);
            end
        end
        while (settle < 200) begin
            @(negedge clk);
            settle = (ingress_busy || writer_busy) ? 0 : settle + 1;
            for (int p = 0; p < 8; p++) begin
                if (reader_phase[p] != 0 || handed[p].size() != 0) begin
                    settle = 0;
                end
            end
            if (cycle > 40 * beats_to_send) begin
                fail("traffic did not drain");
                break;
            end
        end
        for (int p = 0; p < 8; p++) begin
            if (expected_chunks[p].size() != 0) begin
                fail($sformatf("peer %0d has %0d chunks never handed over", p, expected_chunks[p].size()));
            end
        end
        if (initial_credit_cycles != 2) begin
            fail($sformatf("initial credits seen in %0d cycles", initial_credit_cycles));
        end
        $display("beats %0d, chunks %0d, rows %0d, accepted %0d, errors credit %0d length %0d order %0d format %0d",
                 beats_sent, chunks_checked, rows_checked, count_accepted, count_credit, count_length, count_order,
                 count_format);
        if (failures == 0 && chunks_checked > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d failures)", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        wait (rst_n);
        repeat (40 * beats_to_send + 2000) @(negedge clk);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
