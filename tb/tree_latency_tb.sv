// Leaf-to-root latency of the leaf readers and the merge tree
module tree_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROOT_WIDTH = 4;
  localparam int TRIALS = 40;
  localparam logic [64:0] END_ENTRY = {1'b1, 32'hFFFF_FFFF, 32'h0};
  localparam logic [63:0] FILLER = 64'hDEAD_BEEF_DEAD_BEEF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  // Run writer side
  logic [15:0]  write_enable = '0;
  logic [5:0]   write_address[16];
  logic [255:0] write_data[16];
  logic [7:0]   chunk_valid = '0;
  logic [7:0]   chunk_buffer = '0;
  logic [5:0]   chunk_row[8];
  logic [8:0]   chunk_count[8];
  logic [7:0]   chunk_eol = '0;

  // Leaf reader side
  logic [1:0]   read_enable[8];
  logic [5:0]   read_address[8];
  logic [255:0] read_data[16];
  logic [7:0]   buffer_free;
  logic [7:0]   leaf_valid;
  logic [8*65-1:0] leaf_entry;
  logic [7:0]   leaf_pop;
  logic [7:0]   leaf_busy;

  // Root
  logic                     root_valid;
  logic [ROOT_WIDTH*65-1:0] root_tuple;
  logic                     root_room = 1'b1;
  logic                     tree_busy;

  for (genvar p = 0; p < 8; p++) begin : g_peer
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      sram_64x256 u_leaf_sram (
        .clk          (clk),
        .write_enable (write_enable[2*p+b]),
        .write_address(write_address[2*p+b]),
        .write_data   (write_data[2*p+b]),
        .read_enable  (read_enable[p][b]),
        .read_address (read_address[p]),
        .read_data    (read_data[2*p+b])
      );
    end

    leaf_reader u_leaf_reader (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .chunk_valid (chunk_valid[p]),
      .chunk_buffer(chunk_buffer[p]),
      .chunk_row   (chunk_row[p]),
      .chunk_count (chunk_count[p]),
      .chunk_eol   (chunk_eol[p]),
      .write_active(write_enable[2*p +: 2]),
      .read_enable (read_enable[p]),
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

  merge_tree #(.ROOT_WIDTH(ROOT_WIDTH)) u_merge_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .leaf_valid(leaf_valid),
    .leaf_entry(leaf_entry),
    .leaf_pop  (leaf_pop),
    .root_valid(root_valid),
    .root_tuple(root_tuple),
    .root_room (root_room),
    .busy      (tree_busy)
  );

  always begin
    #0.47059;
    clk = ~clk;
  end

  // Cycle k is the time after rising edge k
  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int    error_count = 0;
  int    max_latency = 10;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Per trial: the lists loaded, the root stream seen and the two events timed
  logic [31:0] list_index[8][$];
  logic [31:0] list_value[8][$];
  logic [64:0] root_seen[$];
  bit          end_tuple_seen = 1'b0;
  longint      first_read_cycle = -1;
  longint      first_root_cycle = -1;
  logic [7:0]  readers_started = '0;
  longint      reader_start_cycle[8];
  int          frees_seen[8];

  always @(negedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 8; p++) begin
        if (read_enable[p] != 0 && !readers_started[p]) begin
          readers_started[p] = 1'b1;
          reader_start_cycle[p] = cycle;
        end
        if (buffer_free[p]) frees_seen[p]++;
      end
      if (first_read_cycle < 0 && readers_started != 0) first_read_cycle = cycle;
      if (root_valid && root_room) begin
        if (first_root_cycle < 0) first_root_cycle = cycle;
        if (end_tuple_seen) fail("root tuple after the end-marker tuple");
        end_tuple_seen = 1'b1;
        for (int lane = 0; lane < ROOT_WIDTH; lane++) begin
          root_seen.push_back(root_tuple[lane*65 +: 65]);
          if (!root_tuple[lane*65+64]) end_tuple_seen = 1'b0;
        end
        if (end_tuple_seen) begin
          for (int lane = 0; lane < ROOT_WIDTH; lane++) begin
            if (root_tuple[lane*65 +: 65] != END_ENTRY) begin
              fail($sformatf("end-marker tuple lane %0d is %h", lane, root_tuple[lane*65 +: 65]));
            end
          end
        end
      end
    end
  end

  // Run writer model
  // Each peer fills its ring of 128 rows from the row after its previous chunk, ring row r in SRAM r mod 2 at
  // address r / 2, one row a cycle, and hands the chunk over in the cycle of its last row write, as the run writer
  // does. It starts a chunk only with a credit, two from reset and one for each buffer_free pulse.
  int           fill_row[8];
  int           credits[8];
  logic [127:0] landed[8];

  // Ring rows and credits, checked with the values of the cycle that ends at this edge. A handed-over chunk's rows
  // count as landed from the next cycle, so its last row write does not meet them.
  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!rst_n) begin
        landed[p] = '0;
      end else begin
        if (buffer_free[p]) begin
          credits[p]++;
          if (credits[p] > 2) fail($sformatf("peer %0d holds %0d credits", p, credits[p]));
          if (128 - $countones(landed[p]) < 64 * credits[p]) begin
            fail($sformatf("peer %0d gets credit %0d with %0d ring rows free", p, credits[p], 128 - $countones(landed[p])));
          end
        end
        for (int b = 0; b < 2; b++) begin
          if (write_enable[2*p+b] && landed[p][2*int'(write_address[2*p+b])+b]) begin
            fail($sformatf("peer %0d writes ring row %0d, which holds unread rows", p, 2*int'(write_address[2*p+b])+b));
          end
          if (read_enable[p][b]) begin
            int row;
            row = 2 * int'(read_address[p]) + b;
            if (write_enable[2*p+b]) fail($sformatf("peer %0d reads SRAM %0d while it is written", p, b));
            if (!landed[p][row]) fail($sformatf("peer %0d reads ring row %0d, which holds no landed row", p, row));
            landed[p][row] = 1'b0;
          end
        end
        if (chunk_valid[p]) begin
          for (int r = 0; r < (int'(chunk_count[p]) + 3) / 4; r++) begin
            landed[p][(2 * int'(chunk_row[p]) + int'(chunk_buffer[p]) + r) % 128] = 1'b1;
          end
        end
      end
    end
  end

  function automatic logic [255:0] ring_data(int p, int r);
    logic [255:0] data;
    for (int e = 0; e < 4; e++) begin
      if (4 * r + e < list_index[p].size()) data[64*e +: 64] = {list_index[p][4*r+e], list_value[p][4*r+e]};
      else data[64*e +: 64] = FILLER;
    end
    return data;
  endfunction

  // Every peer's last row write and handover fall in one common cycle, so every leaf starts together
  task automatic write_chunks();
    int rows[8];
    int longest;
    int start[8];
    longest = 0;
    for (int p = 0; p < 8; p++) begin
      rows[p] = (list_index[p].size() + 3) / 4;
      if (rows[p] > longest) longest = rows[p];
      start[p] = fill_row[p];
      if (credits[p] == 0) fail($sformatf("peer %0d has no credit for its chunk", p));
      credits[p]--;
    end
    if (longest == 0) longest = 1;

    for (int c = 0; c < longest; c++) begin
      @(negedge clk);
      for (int p = 0; p < 8; p++) begin
        int r;
        int ring_row;
        r = c - (longest - rows[p]);
        ring_row = (start[p] + r) % 128;
        write_enable[2*p] = 1'b0;
        write_enable[2*p+1] = 1'b0;
        if (r >= 0) begin
          write_enable[2*p+ring_row%2] = 1'b1;
          write_address[2*p+ring_row%2] = 6'(ring_row / 2);
          write_data[2*p+ring_row%2] = ring_data(p, r);
        end
      end
    end

    // Handover with the last row write
    for (int p = 0; p < 8; p++) begin
      chunk_count[p] = 9'(list_index[p].size());
      chunk_buffer[p] = 1'(start[p] % 2);
      chunk_row[p] = 6'(start[p] / 2);
      fill_row[p] = (start[p] + rows[p]) % 128;
    end
    chunk_eol = 8'hFF;
    chunk_valid = 8'hFF;
    @(negedge clk);
    chunk_valid = '0;
    write_enable = '0;
  endtask

  // Root output must be the sorted union, then padding, then one tuple of end markers
  function automatic void check_root_stream(int trial);
    logic [31:0] expected[$];
    logic [63:0] expected_entries[$];
    logic [31:0] seen[$];
    logic [63:0] seen_entries[$];
    bit in_padding;
    for (int p = 0; p < 8; p++) begin
      foreach (list_index[p][i]) begin
        expected.push_back(list_index[p][i]);
        expected_entries.push_back({list_index[p][i], list_value[p][i]});
      end
    end
    expected.sort();
    expected_entries.sort();
    in_padding = 1'b0;
    foreach (root_seen[i]) begin
      if (root_seen[i][64]) begin
        in_padding = 1'b1;
      end else begin
        if (in_padding) fail($sformatf("trial %0d: entry after an end marker in the root stream", trial));
        seen.push_back(root_seen[i][63:32]);
        seen_entries.push_back(root_seen[i][63:0]);
      end
    end
    if (seen.size() != expected.size()) begin
      fail($sformatf("trial %0d: root passed %0d entries, the leaves held %0d", trial, seen.size(), expected.size()));
      return;
    end
    foreach (seen[i]) begin
      if (seen[i] != expected[i]) begin
        fail($sformatf("trial %0d: root entry %0d has index 0x%08h, expected 0x%08h", trial, i, seen[i], expected[i]));
        return;
      end
    end

    // Equal indices may leave in either peer order, so values are compared as sorted entries
    seen_entries.sort();
    foreach (seen_entries[i]) begin
      if (seen_entries[i] != expected_entries[i]) begin
        fail($sformatf("trial %0d: root passed entry %h, expected %h", trial, seen_entries[i], expected_entries[i]));
        return;
      end
    end
  endfunction

  // One step from idle: every leaf gets its chunk in the same cycle
  task automatic run_trial(int trial, int fixed_count, output int latency);
    int count;
    logic [31:0] index;
    int waited;

    for (int p = 0; p < 8; p++) begin
      list_index[p].delete();
      list_value[p].delete();
      count = (fixed_count >= 0) ? fixed_count : (($urandom_range(9, 0) == 0) ? 0 : $urandom_range(256, 1));
      index = $urandom_range(255, 0);
      for (int i = 0; i < count; i++) begin
        list_index[p].push_back(index);
        list_value[p].push_back($urandom());
        index += 32'($urandom_range(600, 1));
      end
    end
    if (fixed_count < 0 && list_index[0].size() == 0) begin
      list_index[0].push_back(32'd5);
      list_value[0].push_back(32'd1);
    end

    root_seen.delete();
    end_tuple_seen = 1'b0;
    first_read_cycle = -1;
    first_root_cycle = -1;
    readers_started = '0;
    for (int p = 0; p < 8; p++) frees_seen[p] = 0;
    write_chunks();

    waited = 0;
    while (!(end_tuple_seen && leaf_busy == 0 && !tree_busy) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 5000) fail($sformatf("trial %0d: the tree did not finish the step", trial));
    check_root_stream(trial);
    for (int p = 0; p < 8; p++) begin
      if (frees_seen[p] != 1) fail($sformatf("trial %0d: leaf %0d freed its buffer %0d times", trial, p, frees_seen[p]));
      if (credits[p] != 2) fail($sformatf("trial %0d: peer %0d holds %0d credits after the step", trial, p, credits[p]));
      if (landed[p] != 0) fail($sformatf("trial %0d: peer %0d left landed rows unread", trial, p));
      if (list_index[p].size() > 0 && reader_start_cycle[p] != first_read_cycle) begin
        fail($sformatf("trial %0d: leaf %0d started reading %0d cycles after the first", trial, p,
                       reader_start_cycle[p] - first_read_cycle));
      end
    end
    latency = int'(first_root_cycle - first_read_cycle - 1);
    repeat (4) @(negedge clk);
  endtask

  initial begin : run
    int latency;
    int worst;
    int first;
    int worst_trial;
    void'($value$plusargs("max_latency=%d", max_latency));
    for (int i = 0; i < 16; i++) begin
      write_address[i] = '0;
      write_data[i] = '0;
    end
    for (int p = 0; p < 8; p++) begin
      chunk_row[p] = '0;
      chunk_count[p] = '0;
      fill_row[p] = 0;
      credits[p] = 2;
    end

    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Latency counts edges, from the one that reads the SRAMs to the one that loads the root register
    run_trial(0, 16, first);
    $display("first entry after idle, every leaf starting together: SRAMs read at edge %0d, root register loaded at edge %0d",
             first_read_cycle + 1, first_root_cycle);
    worst = first;
    worst_trial = 0;
    for (int t = 1; t <= TRIALS; t++) begin
      run_trial(t, -1, latency);
      if (latency > worst) begin
        worst = latency;
        worst_trial = t;
      end
    end
    $display("FIGURE leaf_to_root_cycles %0d", first);
    $display("FIGURE leaf_to_root_worst_cycles %0d", worst);
    $display("%0d random trials from idle, worst in trial %0d, limit %0d cycles", TRIALS, worst_trial, max_latency);
    if (first > max_latency) fail($sformatf("first entry takes %0d cycles from SRAM read to root, limit %0d", first, max_latency));
    if (worst > max_latency) fail($sformatf("worst trial takes %0d cycles from SRAM read to root, limit %0d", worst, max_latency));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #200000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
