// Output FIFO of a merge node, placed at its parent's input
// Child tuples of CHILD_WIDTH entries are written into rows of that width, and PARENT_WIDTH / CHILD_WIDTH
// consecutive rows form one parent tuple. A child tuple of end markers closes the open group with end markers and,
// if the group already held data, adds one all-end group, so no parent tuple mixes two steps. An empty FIFO
// presents a group to the parent in the cycle in which its last row is written.
module merge_fifo #(
    parameter int CHILD_WIDTH = 1,
    parameter int PARENT_WIDTH = 2,
    parameter int DEPTH = 24
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       in_valid,
    input  logic [CHILD_WIDTH*65-1:0]  in_tuple,
    output logic                       in_room,
    output logic                       out_valid,
    output logic [PARENT_WIDTH*65-1:0] out_tuple,
    input  logic                       out_pop,
    output logic                       busy
);

    localparam int PARTS = PARENT_WIDTH / CHILD_WIDTH;
    localparam int GROUPS = DEPTH / PARENT_WIDTH;
    localparam int PART_BITS = PARTS > 1 ? $clog2(PARTS) : 1;
    localparam int COUNT_BITS = $clog2(GROUPS + 1);
    localparam int ROW_BITS = CHILD_WIDTH * 65;
    localparam logic [64:0] END_ENTRY = {1'b1, 32'hFFFF_FFFF, 32'h0};

    logic [GROUPS-1:0]          write_group;
    logic [GROUPS-1:0]          write_group_after;
    logic [GROUPS-1:0]          write_group_second;
    logic [GROUPS-1:0]          write_group_next;
    logic [PART_BITS-1:0]       write_part;
    logic [PART_BITS-1:0]       write_part_next;
    logic [PARTS-1:0]           part_at;
    logic [PARTS-1:0]           part_from;
    logic [GROUPS-1:0]          read_group;
    logic [COUNT_BITS-1:0]      count;
    logic [COUNT_BITS-1:0]      count_kept;
    logic [COUNT_BITS:0]        fill_kept;
    logic                       room_kept;
    logic                       room_popped;
    logic                       empty;
    logic                       write_end;
    logic                       completes;
    logic                       adds_end_group;
    logic [PARENT_WIDTH*65-1:0] write_bus;
    logic [GROUPS*PARTS-1:0]    row_write;
    logic [PARENT_WIDTH*65-1:0] group_data [GROUPS];
    logic [PARENT_WIDTH*65-1:0] read_bus;

    // Write decode
    assign write_end = in_tuple[64];
    assign completes = in_valid & ((write_part == PART_BITS'(PARTS - 1)) | write_end);
    assign adds_end_group = in_valid & write_end & (write_part != '0);
    assign write_group_after = {write_group[GROUPS-2:0], write_group[GROUPS-1]};
    assign write_group_second = {write_group_after[GROUPS-2:0], write_group_after[GROUPS-1]};

    // Write part decode, the part itself and every part from it on
    for (genvar p = 0; p < PARTS; p++) begin : g_part_decode
        assign part_at[p] = write_part == PART_BITS'(p);
        assign part_from[p] = |part_at[p:0];
    end

    // End markers fill the parts after the written one
    for (genvar p = 0; p < PARTS; p++) begin : g_bus
        assign write_bus[p*ROW_BITS +: ROW_BITS] = part_at[p] ? in_tuple : {CHILD_WIDTH{END_ENTRY}};
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group_write
        for (genvar p = 0; p < PARTS; p++) begin : g_part
            logic in_open_group;
            logic in_end_group;
            assign in_open_group = write_group[g] & (part_at[p] | (write_end & part_from[p]));
            assign in_end_group = adds_end_group & write_group_after[g];
            assign row_write[g*PARTS+p] = in_valid & (in_open_group | in_end_group);
        end
    end

    // Rows, one clock gate each
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        for (genvar p = 0; p < PARTS; p++) begin : g_row
            logic                row_clock;
            logic [ROW_BITS-1:0] row;

            clock_gate u_row_gate (
                .clk      (clk),
                .enable   (row_write[g*PARTS+p]),
                .scan_en  (scan_en),
                .gated_clk(row_clock)
            );

            always_ff @(posedge row_clock) begin
                row <= write_bus[p*ROW_BITS +: ROW_BITS];
            end

            assign group_data[g][p*ROW_BITS +: ROW_BITS] = row;
        end
    end

    // Pointers and count
    always_comb begin
        write_group_next = write_group;
        if (adds_end_group) begin
            write_group_next = write_group_second;
        end else if (completes) begin
            write_group_next = write_group_after;
        end
    end

    always_comb begin
        write_part_next = write_part;
        if (completes) begin
            write_part_next = '0;
        end else if (in_valid) begin
            write_part_next = write_part + 1'b1;
        end
    end

    // Count and room are prepared for both pop outcomes, because the pop arrives late from the parent's decision.
    // Room keeps one group free for the all-end group that a closing child tuple can add.
    assign count_kept = count + COUNT_BITS'(completes) + COUNT_BITS'(adds_end_group);
    assign fill_kept = {1'b0, count_kept} + (COUNT_BITS + 1)'(write_part_next != '0);
    assign room_kept = fill_kept < (COUNT_BITS + 1)'(GROUPS);
    assign room_popped = fill_kept <= (COUNT_BITS + 1)'(GROUPS);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_group <= GROUPS'(1);
            write_part <= '0;
            read_group <= GROUPS'(1);
            count <= '0;
            in_room <= 1'b0;
        end else begin
            write_group <= write_group_next;
            write_part <= write_part_next;
            if (out_pop) begin
                read_group <= {read_group[GROUPS-2:0], read_group[GROUPS-1]};
                count <= count_kept - 1'b1;
                in_room <= room_popped;
            end else begin
                count <= count_kept;
                in_room <= room_kept;
            end
        end
    end

    // Read side
    always_comb begin
        read_bus = '0;
        for (int g = 0; g < GROUPS; g++) begin
            read_bus = read_bus | ({PARENT_WIDTH*65{read_group[g]}} & group_data[g]);
        end
    end

    // Bypass: an empty FIFO shows the group being completed, the parts before the write part already stored
    assign empty = count == '0;
    assign out_valid = !empty | completes;

    for (genvar p = 0; p < PARTS; p++) begin : g_present
        logic from_bus;
        assign from_bus = empty & part_from[p];
        assign out_tuple[p*ROW_BITS +: ROW_BITS] = from_bus ? write_bus[p*ROW_BITS +: ROW_BITS] : read_bus[p*ROW_BITS +: ROW_BITS];
    end

    assign busy = !empty | (write_part != '0);

endmodule
