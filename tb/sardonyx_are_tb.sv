// Top-level testbench of sardonyx_are
module sardonyx_are_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import are_bench_pkg::*;

  // Pins
  logic         clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         mgmt_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         rx_valid = 1'b0;
  logic [2:0]   rx_peer = '0;
  logic [3:0]   rx_keep = '0;
  logic         rx_last = 1'b0;
  logic         rx_eol = 1'b0;
  logic [255:0] rx_data = '0;
  wire  [7:0]   rx_credit;
  wire          tx_valid;
  logic         tx_ready = 1'b0;
  wire  [255:0] tx_data;
  wire          tx_dense;
  wire  [28:0]  tx_group;
  wire  [2:0]   tx_count;
  wire          tx_end;
  logic         mgmt_req = 1'b0;
  logic         mgmt_we = 1'b0;
  logic [15:0]  mgmt_addr = '0;
  logic [31:0]  mgmt_wdata = '0;
  wire          mgmt_ack;
  wire  [31:0]  mgmt_rdata;

  sardonyx_are dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .rx_valid   (rx_valid),
    .rx_peer    (rx_peer),
    .rx_keep    (rx_keep),
    .rx_last    (rx_last),
    .rx_eol     (rx_eol),
    .rx_data    (rx_data),
    .rx_credit  (rx_credit),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .tx_dense   (tx_dense),
    .tx_group   (tx_group),
    .tx_count   (tx_count),
    .tx_end     (tx_end),
    .mgmt_req   (mgmt_req),
    .mgmt_we    (mgmt_we),
    .mgmt_addr  (mgmt_addr),
    .mgmt_wdata (mgmt_wdata),
    .mgmt_ack   (mgmt_ack),
    .mgmt_rdata (mgmt_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string  test_name = "";
  int     seed = 0;
  real    clk_period = 0.94118;
  real    mgmt_offset = 0.0;
  real    reset_min_ns = 16.0;
  real    watchdog_ns = 300000.0;
  bit     clocks_running = 1'b0;
  longint cycle = 0;

  // Clocks
  initial begin : core_clock
    wait (clocks_running);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin : register_clock
    wait (clocks_running);
    #(mgmt_offset);
    forever begin
      #(MGMT_PERIOD / 2.0);
      mgmt_clk = ~mgmt_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bench state and checks
  are_bench bench = new();

  // Outputs are sampled and inputs driven half a cycle ahead of the edge that takes them
  always @(negedge clk) begin
    if (clocks_running && !bench.finished) begin
      bench.cycle = cycle;
      bench.rst_n = rst_n;
      bench.mgmt_rst_n = mgmt_rst_n;
      bench.rx_credit = rx_credit;
      bench.tx_valid = tx_valid;
      bench.tx_data = tx_data;
      bench.tx_dense = tx_dense;
      bench.tx_group = tx_group;
      bench.tx_count = tx_count;
      bench.tx_end = tx_end;
      bench.core_cycle();
      rx_valid = bench.rx_valid;
      rx_peer = bench.rx_peer;
      rx_keep = bench.rx_keep;
      rx_last = bench.rx_last;
      rx_eol = bench.rx_eol;
      rx_data = bench.rx_data;
      tx_ready = bench.tx_ready;
      -> bench.cycle_event;
    end
  end

  initial begin : watchdog
    wait (clocks_running);
    #(watchdog_ns);
    bench.fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    bench.end_run();
  end

  // Register port checks
  int mgmt_reset_cycles = 0;
  bit previous_ack = 1'b0;
  bit request_at_edge = 1'b0;

  always @(posedge mgmt_clk) begin
    request_at_edge = mgmt_req;
  end

  always @(negedge mgmt_clk) begin
    if (clocks_running && !bench.finished) begin
      if (!mgmt_rst_n) begin
        mgmt_reset_cycles++;
        if (mgmt_reset_cycles >= 2 && mgmt_ack) bench.fail("mgmt_ack high during register port reset");
      end else begin
        if (mgmt_reset_cycles == 0 && mgmt_ack && !previous_ack && !request_at_edge) bench.fail("mgmt_ack rose without a request");
        if (mgmt_reset_cycles == 0 && !mgmt_ack && previous_ack && request_at_edge) bench.fail("mgmt_ack fell while mgmt_req was high");
        mgmt_reset_cycles = 0;
      end
      if ((mgmt_rst_n || mgmt_reset_cycles >= 2) && !mgmt_ack && mgmt_rdata != 0) begin
        bench.fail($sformatf("mgmt_rdata 0x%08h while mgmt_ack is low", mgmt_rdata));
      end
      previous_ack = mgmt_ack;
    end
  end

  // Register port requester, one process for every access
  initial begin : register_agent
    int waited;
    int epoch;
    bit core_before;
    bit abandoned;
    forever begin
      while (!bench.agent_request) @(bench.agent_start);
      bench.agent_completed = 1'b0;
      bench.agent_read_data = '0;
      abandoned = 1'b0;
      epoch = -1;
      @(negedge mgmt_clk);
      bench.agent_request_time = $realtime;
      bench.agent_acknowledge_time = $realtime;
      if (!mgmt_rst_n) begin
        bench.agent_request = 1'b0;
        -> bench.agent_done;
        continue;
      end
      core_before = bench.core_reset_active;
      mgmt_we = bench.agent_write;
      mgmt_addr = bench.agent_address;
      mgmt_wdata = bench.agent_data;
      mgmt_req = 1'b1;
      -> bench.agent_raised;
      if (bench.agent_write && bench.agent_address[15:2] == ADDRESS_THRESHOLD[15:2]) begin
        epoch = bench.add_epoch(int'(bench.agent_data[8:0]), bench.agent_request_time);
      end

      waited = 0;
      forever begin
        @(negedge mgmt_clk);
        if (!mgmt_rst_n) begin
          abandoned = 1'b1;
          break;
        end
        if (mgmt_ack) break;
        waited++;
        if (waited > 300) begin
          bench.fail($sformatf("no mgmt_ack for access (write %0b) to 0x%04h", bench.agent_write, bench.agent_address));
          abandoned = 1'b1;
          break;
        end
      end
      if (abandoned) begin
        mgmt_req = 1'b0;
        bench.agent_acknowledge_time = $realtime;
        bench.agent_request = 1'b0;
        -> bench.agent_done;
        continue;
      end

      bench.agent_read_data = mgmt_rdata;
      bench.agent_acknowledge_time = $realtime;
      if (bench.agent_write && mgmt_rdata != 0) bench.fail($sformatf("mgmt_rdata 0x%08h on a write acknowledge", mgmt_rdata));
      mgmt_req = 1'b0;
      if (epoch >= 0) begin
        bench.epoch_end[epoch] = bench.agent_acknowledge_time;
        bench.threshold_register = int'(bench.agent_data[8:0]);
      end
      if (bench.agent_write && bench.agent_address[15:2] == ADDRESS_CONTROL[15:2] && bench.agent_data[0] &&
          !core_before && !bench.core_reset_active) begin
        for (int c = COUNTER_ENTRIES; c <= COUNTER_SPARSE; c++) begin
          bench.clear_request[c] = bench.agent_request_time;
          bench.clear_acknowledge[c] = bench.agent_acknowledge_time;
        end
      end
      if (bench.agent_write && bench.agent_address[15:2] == ADDRESS_ERRORS[15:2] && !core_before && !bench.core_reset_active) begin
        for (int b = 0; b < 5; b++) begin
          if (bench.agent_data[b]) begin
            bench.error_clear_request[b] = bench.agent_request_time;
            bench.error_clear_acknowledge[b] = bench.agent_acknowledge_time;
          end
        end
      end

      waited = 0;
      forever begin
        @(negedge mgmt_clk);
        if (!mgmt_rst_n || !mgmt_ack) break;
        waited++;
        if (waited > 300) begin
          bench.fail($sformatf("mgmt_ack stays high after the request for 0x%04h fell", bench.agent_address));
          break;
        end
      end
      bench.agent_completed = 1'b1;
      bench.agent_request = 1'b0;
      -> bench.agent_done;
    end
  end

  // Reset pins as the bench asks
  initial begin : reset_driver
    forever begin
      @(bench.reset_change);
      rst_n = bench.core_reset_level;
      mgmt_rst_n = bench.mgmt_reset_level;
    end
  end

  // Run
  initial begin : run
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    reset_min_ns = (16.0 * clk_period > 4.0 * MGMT_PERIOD) ? 16.0 * clk_period : 4.0 * MGMT_PERIOD;
    mgmt_offset = real'($urandom_range(3999, 0)) / 1000.0;
    bench.test_name = test_name;
    bench.clk_period = clk_period;
    bench.lag_ns = 24.0 * clk_period;
    bench.reset_min_ns = reset_min_ns;
    bench.report($sformatf("test %s, clk period %0.5f ns, seed %0d (0 is the simulator's own), resets held %0.3f ns",
                           test_name, clk_period, seed, reset_min_ns));

    // Both resets at their minimum length from the power-up state
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    clocks_running = 1'b1;
    #(reset_min_ns);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    bench.wait_credits_home(400);
    bench.run_test();
    bench.end_run();
  end

endmodule
