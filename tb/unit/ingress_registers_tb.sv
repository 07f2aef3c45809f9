// Unit bench of mgmt_port and core_registers with the reset synchronizers, both clocks and reset sweeps
module ingress_registers_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD = 0.941;
    localparam real MGMT_PERIOD = 4.0;
    localparam real RESET_LENGTH = 16.2;

    int unsigned seed = 1;

    logic clk = 1'b0;
    logic mgmt_clk = 1'b0;
    logic rst_n = 1'b0;
    logic mgmt_rst_n = 1'b0;

    always #(CLK_PERIOD / 2) clk = !clk;

    // The register port clock starts at a phase drawn from the seed
    initial begin
        int unsigned phase_seed = 1;
        void'($value$plusargs("seed=%d", phase_seed));
        #(0.1 + 0.001 * real'((phase_seed * 7919) % 3900));
        forever #(MGMT_PERIOD / 2) mgmt_clk = !mgmt_clk;
    end

    // Resets as the top builds them
    logic core_reset_n;
    logic mgmt_reset_n;
    logic core_reset_mgmt_n;
    logic registers_reset_n;

    reset_sync u_core_reset_sync (.clk(clk), .reset_n_in(rst_n), .reset_n_out(core_reset_n));
    reset_sync u_mgmt_reset_sync (.clk(mgmt_clk), .reset_n_in(mgmt_rst_n), .reset_n_out(mgmt_reset_n));
    reset_sync u_core_reset_mgmt_sync (.clk(mgmt_clk), .reset_n_in(rst_n), .reset_n_out(core_reset_mgmt_n));

    always_ff @(posedge clk) registers_reset_n <= core_reset_n;

    // Register port
    logic        mgmt_req = 1'b0;
    logic        mgmt_we = 1'b0;
    logic [15:0] mgmt_addr = '0;
    logic [31:0] mgmt_wdata = '0;
    logic        mgmt_ack;
    logic [31:0] mgmt_rdata;

    logic        request_level;
    logic        request_write;
    logic [3:0]  request_register;
    logic [8:0]  request_data;
    logic        answer_level;
    logic [31:0] answer_data;

    mgmt_port u_mgmt_port (
        .mgmt_clk        (mgmt_clk),
        .mgmt_rst_n      (mgmt_reset_n),
        .scan_en         (1'b0),
        .core_reset_n    (core_reset_mgmt_n),
        .mgmt_req        (mgmt_req),
        .mgmt_we         (mgmt_we),
        .mgmt_addr       (mgmt_addr),
        .mgmt_wdata      (mgmt_wdata),
        .mgmt_ack        (mgmt_ack),
        .mgmt_rdata      (mgmt_rdata),
        .request_level   (request_level),
        .request_write   (request_write),
        .request_register(request_register),
        .request_data    (request_data),
        .answer_level    (answer_level),
        .answer_data     (answer_data)
    );

    // Core events
    logic       error_credit = 1'b0;
    logic       error_length = 1'b0;
    logic       error_order = 1'b0;
    logic       error_format = 1'b0;
    logic [2:0] accepted = '0;
    logic       step_done = 1'b0;
    logic       dense_done = 1'b0;
    logic [2:0] sparse_done = '0;
    logic       idle = 1'b1;
    logic [8:0] threshold;
    logic       start_credits;

    core_registers u_core_registers (
        .clk             (clk),
        .rst_n           (registers_reset_n),
        .scan_en         (1'b0),
        .request_level   (request_level),
        .request_write   (request_write),
        .request_register(request_register),
        .request_data    (request_data),
        .answer_level    (answer_level),
        .answer_data     (answer_data),
        .error_credit    (error_credit),
        .error_length    (error_length),
        .error_order     (error_order),
        .error_format    (error_format),
        .accepted        (accepted),
        .step_done       (step_done),
        .dense_done      (dense_done),
        .sparse_done     (sparse_done),
        .idle            (idle),
        .threshold       (threshold),
        .start_credits   (start_credits)
    );

    localparam logic [15:0] ADDRESS_ID = 16'h0000;
    localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
    localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0008;
    localparam logic [15:0] ADDRESS_STATUS = 16'h000C;
    localparam logic [15:0] ADDRESS_ERRORS = 16'h0010;
    localparam logic [15:0] ADDRESS_STEPS = 16'h0014;
    localparam logic [15:0] ADDRESS_DENSE = 16'h0018;
    localparam logic [15:0] ADDRESS_SPARSE = 16'h001C;
    localparam logic [15:0] ADDRESS_ENTRIES = 16'h0020;

    int failures = 0;
    int accesses = 0;

    task automatic fail(input string what);
        failures++;
        if (failures <= 30) begin
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    // Event generator and tallies on clk
    bit          events_on = 1'b0;
    bit          inject_order = 1'b0;
    logic [3:0]  pending_errors = '0;
    int unsigned tally_steps = 0;
    int unsigned tally_dense = 0;
    int unsigned tally_sparse = 0;
    int unsigned tally_entries = 0;
    int unsigned tally_status_steps = 0;
    logic [3:0]  tally_errors = '0;

    always @(negedge clk) begin
        error_credit = 1'b0;
        error_length = 1'b0;
        error_order = 1'b0;
        error_format = 1'b0;
        accepted = '0;
        step_done = 1'b0;
        dense_done = 1'b0;
        sparse_done = '0;
        {error_format, error_order, error_length, error_credit} = pending_errors;
        pending_errors = '0;
        if (!registers_reset_n) begin
            tally_steps = 0;
            tally_dense = 0;
            tally_sparse = 0;
            tally_entries = 0;
            tally_status_steps = 0;
            tally_errors = '0;
        end else if (inject_order) begin
            error_order = u_core_registers.capture;
        end else if (events_on) begin
            step_done = $urandom_range(9) == 0;
            dense_done = $urandom_range(5) == 0;
            sparse_done = 3'($urandom_range(4));
            accepted = 3'($urandom_range(4));
            tally_steps += int'(step_done);
            tally_status_steps += int'(step_done);
            tally_dense += int'(dense_done);
            tally_sparse += sparse_done;
            tally_entries += accepted;
        end
    end

    // One access, four-phase, from the requester's side
    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] result);
        int waited = 0;
        @(negedge mgmt_clk);
        while (mgmt_ack) begin
            @(negedge mgmt_clk);
        end
        mgmt_we = write;
        mgmt_addr = address;
        mgmt_wdata = data;
        mgmt_req = 1'b1;
        do begin
            @(negedge mgmt_clk);
            waited++;
            if (waited > 2000) begin
                fail($sformatf("no acknowledge for address %h", address));
                break;
            end
        end while (!mgmt_ack);
        result = mgmt_rdata;
        mgmt_req = 1'b0;
        mgmt_we = $urandom_range(1);
        mgmt_addr = 16'($urandom());
        mgmt_wdata = $urandom();
        accesses++;
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] want, input string what);
        logic [31:0] got;
        access(1'b0, address, 32'd0, got);
        if (got !== want) begin
            fail($sformatf("%s read %h, expected %h", what, got, want));
        end
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] got;
        access(1'b1, address, data, got);
        if (got !== 32'd0) begin
            fail($sformatf("write to %h returned %h", address, got));
        end
    endtask

    // Events stop, and the counters settle, before exact reads
    task automatic quiet();
        @(negedge clk);
        events_on = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    task automatic expect_counters(input string what);
        expect_read(ADDRESS_STEPS, tally_steps, {what, " STEPS"});
        expect_read(ADDRESS_DENSE, tally_dense, {what, " DENSE"});
        expect_read(ADDRESS_SPARSE, tally_sparse, {what, " SPARSE"});
        expect_read(ADDRESS_ENTRIES, tally_entries, {what, " ENTRIES"});
    endtask

    // Protocol monitors
    int credit_starts = 0;
    logic [8:0] port_threshold;
    assign port_threshold = u_mgmt_port.threshold;

    logic start_previous = 1'b0;
    realtime core_release = 0;
    realtime credit_delay;
    realtime worst_credit_delay = 0;

    // Initial credits leave rx_credit two clk edges after start_credits rises
    always @(posedge rst_n) core_release = $realtime;

    always @(posedge clk) begin
        start_previous <= start_credits;
        if (registers_reset_n && start_credits && !start_previous) begin
            credit_starts++;
            credit_delay = $realtime - core_release + 2.0 * CLK_PERIOD;
            if (mgmt_rst_n && credit_delay > worst_credit_delay) begin
                worst_credit_delay = credit_delay;
            end
            if (mgmt_rst_n && credit_delay > 64.0 * CLK_PERIOD) begin
                fail($sformatf("initial credits %0.1f ns after the core reset", credit_delay));
            end
            if (threshold !== port_threshold) begin
                fail($sformatf("credits started with core threshold %0d, port copy %0d", threshold,
                               port_threshold));
            end
        end
    end

    // The acknowledge falls at the first mgmt_clk edge of a register port reset
    logic mgmt_reset_seen = 1'b0;

    always @(posedge mgmt_clk) begin
        if (mgmt_reset_seen && !mgmt_reset_n && mgmt_ack) begin
            fail("mgmt_ack high in register port reset");
        end
        mgmt_reset_seen <= !mgmt_reset_n;
        if (!mgmt_ack && mgmt_rdata !== 32'd0) begin
            fail("mgmt_rdata not zero while mgmt_ack is low");
        end
    end

    // Reset pulses at the minimum length
    task automatic core_reset();
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
    endtask

    task automatic port_reset();
        mgmt_rst_n = 1'b0;
        #(RESET_LENGTH);
        mgmt_rst_n = 1'b1;
    endtask

    task automatic expect_consistent(input string what);
        logic [31:0] got;
        repeat (40) @(negedge mgmt_clk);
        if (!start_credits) begin
            fail({what, ": start_credits low"});
        end
        if (threshold !== port_threshold) begin
            fail($sformatf("%s: core threshold %0d, port copy %0d", what, threshold, port_threshold));
        end
        access(1'b0, ADDRESS_STATUS, 32'd0, got);
        expect_read(ADDRESS_STATUS, {16'(tally_status_steps), 16'h0002}, {what, " STATUS"});
    endtask

    logic [31:0] value;
    int          sweep_steps;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Both resets together
        #(RESET_LENGTH);
        rst_n = 1'b1;
        mgmt_rst_n = 1'b1;
        repeat (30) @(negedge mgmt_clk);
        if (!start_credits || threshold != 9'd128) begin
            fail("configuration did not land after both resets");
        end

        // Registers of the port
        expect_read(ADDRESS_ID, 32'h5341_5201, "ID");
        expect_read(ADDRESS_THRESHOLD, 32'd128, "THRESHOLD reset");
        expect_read(ADDRESS_CONTROL, 32'd0, "CONTROL");
        expect_read(16'h0024, 32'd0, "unlisted");
        expect_read(16'h8008, 32'd0, "unlisted alias");
        write(16'h0024, 32'hFFFF_FFFF);
        write(ADDRESS_ID, 32'd0);
        expect_read(ADDRESS_ID, 32'h5341_5201, "ID after write");
        expect_read(16'h000B, 32'd128, "THRESHOLD at byte 3");
        expect_read(ADDRESS_STATUS, 32'h0000_0002, "STATUS idle");
        idle = 1'b0;
        repeat (3) @(negedge clk);
        expect_read(ADDRESS_STATUS, 32'h0000_0000, "STATUS busy");
        idle = 1'b1;

        // Threshold lands before the acknowledge
        write(ADDRESS_THRESHOLD, 32'hFFFF_FEC8);
        if (threshold != 9'd200) begin
            fail($sformatf("threshold %0d in the core at the acknowledge", threshold));
        end
        expect_read(ADDRESS_THRESHOLD, 32'd200, "THRESHOLD");

        // Counters, exact when quiet and bounded while counting
        events_on = 1'b1;
        repeat (500) @(negedge clk);
        quiet();
        expect_counters("quiet");
        events_on = 1'b1;
        for (int i = 0; i < 20; i++) begin
            int unsigned low_bound;
            low_bound = tally_entries;
            access(1'b0, ADDRESS_ENTRIES, 32'd0, value);
            if (value < low_bound || value > tally_entries) begin
                fail($sformatf("ENTRIES %0d outside %0d to %0d", value, low_bound, tally_entries));
            end
        end
        quiet();
        expect_read(ADDRESS_STATUS, {16'(tally_status_steps), 16'h0002}, "STATUS steps");

        // Clear while counting, then exact after a quiet clear
        events_on = 1'b1;
        begin
            int unsigned after_request;
            fork
                write(ADDRESS_CONTROL, 32'd1);
                begin
                    @(posedge mgmt_req);
                    after_request = tally_steps + tally_dense + tally_sparse + tally_entries;
                end
            join
            quiet();
            access(1'b0, ADDRESS_STEPS, 32'd0, value);
            sweep_steps = value;
            access(1'b0, ADDRESS_ENTRIES, 32'd0, value);
            if (value + sweep_steps > tally_steps + tally_entries) begin
                fail("counters kept counts from before the clear");
            end
        end
        write(ADDRESS_CONTROL, 32'd2);
        quiet();
        access(1'b0, ADDRESS_ENTRIES, 32'd0, value);
        if (value == 0 && tally_entries != 0) begin
            fail("CONTROL bit 1 cleared the counters");
        end
        write(ADDRESS_CONTROL, 32'd1);
        tally_steps = 0;
        tally_dense = 0;
        tally_sparse = 0;
        tally_entries = 0;
        expect_counters("cleared");
        expect_read(ADDRESS_STATUS, {16'(tally_status_steps), 16'h0002}, "STATUS steps after clear");

        // Errors, sticky and cleared by writing ones
        @(posedge clk);
        pending_errors = 4'b0101;
        @(posedge clk);
        @(posedge clk);
        pending_errors = 4'b1000;
        repeat (4) @(posedge clk);
        expect_read(ADDRESS_ERRORS, 32'h0000_0015, "ERRORS");
        write(ADDRESS_ERRORS, 32'h0000_0001);
        expect_read(ADDRESS_ERRORS, 32'h0000_0014, "ERRORS after clear of bit 0");
        @(posedge clk);
        pending_errors = 4'b0010;
        repeat (4) @(posedge clk);
        write(ADDRESS_ERRORS, 32'hFFFF_FFFF);
        expect_read(ADDRESS_ERRORS, 32'h0000_0000, "ERRORS after clear of all");

        // A new error in the cycle of the clear wins
        inject_order = 1'b1;
        write(ADDRESS_ERRORS, 32'h0000_0004);
        inject_order = 1'b0;
        repeat (3) @(negedge clk);
        expect_read(ADDRESS_ERRORS, 32'h0000_0004, "ERRORS with a new error during the clear");
        write(ADDRESS_ERRORS, 32'h0000_0004);

        // Core reset alone
        events_on = 1'b1;
        repeat (50) @(negedge clk);
        fork
            core_reset();
            begin
                #2.0;
                expect_read(ADDRESS_STATUS, 32'h0000_0005, "STATUS in core reset");
                expect_read(ADDRESS_THRESHOLD, 32'd200, "THRESHOLD in core reset");
                write(ADDRESS_THRESHOLD, 32'd77);
            end
        join
        quiet();
        if (credit_starts != 2) begin
            fail($sformatf("credits started %0d times, expected 2", credit_starts));
        end
        expect_read(ADDRESS_STATUS, {16'(tally_status_steps), 16'h0006}, "STATUS after core reset, NO_CORE kept");
        expect_read(ADDRESS_STATUS, {16'(tally_status_steps), 16'h0002}, "STATUS after core reset");
        expect_counters("after core reset");
        expect_read(ADDRESS_ERRORS, 32'd0, "ERRORS after core reset");
        if (threshold != 9'd77) begin
            fail($sformatf("core threshold %0d after core reset, expected 77", threshold));
        end

        // Register port reset alone
        events_on = 1'b1;
        port_reset();
        quiet();
        expect_read(ADDRESS_THRESHOLD, 32'd128, "THRESHOLD after port reset");
        expect_consistent("port reset");
        expect_counters("after port reset");
        if (credit_starts != 2) begin
            fail("a register port reset started credits again");
        end

        // A reset in every cycle of a transfer that needs the core
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 60; offset++) begin
                write(ADDRESS_THRESHOLD, 32'(9'($urandom())));
                events_on = 1'b1;
                fork
                    access(1'b0, ADDRESS_SPARSE, 32'd0, value);
                    begin
                        @(posedge mgmt_req);
                        #(offset * CLK_PERIOD / 2.0);
                        if (kind == 0) begin
                            core_reset();
                        end else if (kind == 1) begin
                            port_reset();
                        end else begin
                            fork
                                core_reset();
                                port_reset();
                            join
                        end
                    end
                join
                quiet();

                // A core reset that starts with the request leaves the core no time to answer
                if (kind == 0 && offset < 6) begin
                    logic [31:0] status;
                    if (value !== 32'd0) begin
                        fail($sformatf("offset %0d: read during core reset returned %h", offset, value));
                    end
                    repeat (10) @(negedge mgmt_clk);
                    access(1'b0, ADDRESS_STATUS, 32'd0, status);
                    if (status[2] !== 1'b1) begin
                        fail($sformatf("offset %0d: NO_CORE not set by an access cut by a core reset", offset));
                    end
                end
                expect_consistent($sformatf("reset kind %0d offset %0d", kind, offset));
                expect_counters($sformatf("reset kind %0d offset %0d", kind, offset));
            end
        end

        // Access in the first cycles after each reset ends
        fork
            port_reset();
            begin
                @(posedge mgmt_rst_n);
                expect_read(ADDRESS_ID, 32'h5341_5201, "ID right after port reset");
            end
        join
        fork
            core_reset();
            begin
                @(posedge rst_n);
                access(1'b0, ADDRESS_STEPS, 32'd0, value);
                if (value !== 32'd0) begin
                    fail("STEPS right after core reset");
                end
            end
        join
        expect_consistent("access after resets");

        $display("accesses %0d, credit starts %0d, initial credits at most %0.1f ns after rst_n rises", accesses,
                 credit_starts, worst_credit_delay);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d failures)", failures);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
