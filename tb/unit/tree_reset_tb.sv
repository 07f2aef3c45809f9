// Four-state check of the tree units: no control output unknown after reset, idle or moving one short step
module tree_reset_tb;

    logic          clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          chunk_valid;
    logic [255:0]  read_data;
    logic [1:0]    read_enable;
    logic [5:0]    read_address;
    logic          buffer_free;
    logic          leaf_reader_valid;
    logic [64:0]   leaf_reader_entry;
    logic          leaf_reader_busy;
    logic [7:0]    leaf_valid;
    logic [8*65-1:0] leaf_entry;
    logic [7:0]    leaf_pop;
    logic          root_valid;
    logic [4*65-1:0] root_tuple;
    logic          tree_busy;
    int            errors = 0;
    int            roots = 0;

    always #1 clk = !clk;

    // Leaf 0 comes from a reader, each other leaf offers one end marker
    logic [7:1]    marker_left;

    always @(posedge clk) begin
        if (!rst_n) begin
            marker_left <= '1;
        end else begin
            marker_left <= marker_left & ~leaf_pop[7:1];
        end
    end

    leaf_reader u_leaf (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .chunk_valid (chunk_valid),
        .chunk_buffer(1'b0),
        .chunk_row   (6'd0),
        .chunk_count (9'd5),
        .chunk_eol   (1'b1),
        .write_active(2'b00),
        .read_enable (read_enable),
        .read_address(read_address),
        .read_data0  (read_data),
        .read_data1  (read_data),
        .buffer_free (buffer_free),
        .leaf_valid  (leaf_reader_valid),
        .leaf_entry  (leaf_reader_entry),
        .leaf_pop    (leaf_pop[0]),
        .busy        (leaf_reader_busy)
    );

    assign leaf_valid = {marker_left & {7{rst_n}}, leaf_reader_valid};
    assign leaf_entry = {{7{1'b1, 32'hFFFF_FFFF, 32'h0}}, leaf_reader_entry};

    merge_tree u_tree (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .leaf_valid(leaf_valid),
        .leaf_entry(leaf_entry),
        .leaf_pop  (leaf_pop),
        .root_valid(root_valid),
        .root_tuple(root_tuple),
        .root_room (rst_n),
        .busy      (tree_busy)
    );

    always @(negedge clk) begin
        if (rst_n) begin
            if ($isunknown({read_enable, read_address, buffer_free, leaf_reader_valid, leaf_reader_busy, leaf_pop, root_valid, tree_busy})) begin
                $display("ERROR %0t: unknown control output", $time);
                errors++;
            end
            if (root_valid) begin
                roots++;
            end
        end
    end

    initial begin
        chunk_valid = 1'b0;
        read_data = 'x;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (20) @(posedge clk);
        read_data <= {64'h0000_0004_0000_0001, 64'h0000_0003_0000_0001, 64'h0000_0002_0000_0001, 64'h0000_0001_0000_0001};
        chunk_valid <= 1'b1;
        @(posedge clk);
        chunk_valid <= 1'b0;
        repeat (40) @(posedge clk);
        if (roots != 3 || tree_busy || leaf_reader_busy) begin
            $display("ERROR: %0d root tuples, busy %b %b", roots, tree_busy, leaf_reader_busy);
            errors++;
        end
        if (errors == 0) begin
            $display("TREE RESET PASS");
        end else begin
            $display("TREE RESET FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
