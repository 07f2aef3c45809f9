// Read side of the formatter: reads closed rows of the ring into the entry queue
// A row is read only when it is written and every entry in it belongs to a closed window. The decisions at the
// head of the decision queue tag each lane with its window's dense decision, the window's and the step's last
// entry and padding, and the windows that end in the row leave the queue. A step with no entry passes through as
// a marker row.
module window_reader #(
    parameter int QUEUE_DEPTH = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [47:0]  decision_head,
    input  logic [5:0]   decision_count,
    output logic [3:0]   decision_pop,
    input  logic [7:0]   write_row,
    input  logic [7:0]   closed_row,
    output logic [7:0]   read_row,
    output logic         read_issue,
    output logic         window0_read_enable,
    output logic [5:0]   window0_read_address,
    input  logic [255:0] window0_read_data,
    output logic         window1_read_enable,
    output logic [5:0]   window1_read_address,
    input  logic [255:0] window1_read_data,
    output logic         head_valid,
    output logic [255:0] head_data,
    output logic [3:0]   head_lane_valid,
    output logic [3:0]   head_dense,
    output logic [3:0]   head_window_last,
    output logic [3:0]   head_step_last,
    output logic [3:0]   head_same_group,
    output logic         head_marker,
    output logic         next_valid,
    output logic         next_dense,
    output logic         next_same_group,
    output logic         next_marker,
    input  logic         head_pop,
    output logic         busy
);

    // Queue row: data, then lane valid, dense, window last, step last and same group (four bits each), then marker
    localparam int ROW_BITS = 256 + 5 * 4 + 1;
    localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

    logic [3:0]   present;
    logic [3:0]   decision_marker;
    logic [3:0]   decision_dense;
    logic [3:0]   decision_step;
    logic [6:0]   decision_row [4];
    logic [1:0]   decision_lane [4];
    logic [3:0]   ends;
    logic [3:0]   ended_before [4];
    logic [3:0]   tag_valid;
    logic [3:0]   tag_dense;
    logic [3:0]   tag_window_last;
    logic [3:0]   tag_step_last;

    logic         marker_first;
    logic         row_ready;
    logic         queue_room;
    logic         marker_issue;

    logic         flight_valid;
    logic         flight_marker;
    logic         flight_parity;
    logic [3:0]   flight_valid_lanes;
    logic [3:0]   flight_dense;
    logic [3:0]   flight_window_last;
    logic [3:0]   flight_step_last;

    logic [255:0] capture_data;
    logic [3:0]   capture_same_group;
    logic [28:0]  last_group;
    logic [ROW_BITS-1:0] capture_row;

    logic [COUNT_BITS-1:0] queue_count;
    logic [ROW_BITS-1:0] queue_row [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] queue_load;
    logic [QUEUE_DEPTH-1:0] queue_shift;

    // Decision fields
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            present[j] = decision_count > 6'(j);
            decision_marker[j] = decision_head[j*12+11];
            decision_dense[j] = decision_head[j*12+10];
            decision_step[j] = decision_head[j*12+9];
            decision_row[j] = decision_head[j*12+2 +: 7];
            decision_lane[j] = decision_head[j*12 +: 2];
        end
    end

    // Windows that end in the row about to be read
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            ends[j] = present[j] & ~decision_marker[j] & (decision_row[j] == read_row[6:0]);
            if (j > 0) begin
                ends[j] = ends[j] & ends[j-1] & ~decision_step[j-1];
            end
        end
    end

    // Lane tags
    // Lane e belongs to the first window that has not ended before it.
    always_comb begin
        for (int e = 0; e < 4; e++) begin
            tag_valid[e] = 1'b1;
            tag_window_last[e] = 1'b0;
            tag_step_last[e] = 1'b0;
            tag_dense[e] = 1'b0;
            for (int j = 0; j < 4; j++) begin
                ended_before[e][j] = ends[j] & (decision_lane[j] < 2'(e));
                if (ended_before[e][j] && decision_step[j]) begin
                    tag_valid[e] = 1'b0;
                end
                if (ends[j] && decision_lane[j] == 2'(e)) begin
                    tag_window_last[e] = 1'b1;
                    tag_step_last[e] = decision_step[j];
                end
            end
            for (int j = 0; j < 4; j++) begin
                if ((j == 0 || ended_before[e][j-1]) && !ended_before[e][j] && decision_dense[j]) begin
                    tag_dense[e] = 1'b1;
                end
            end
        end
    end

    // Issue a marker or one row a cycle
    assign marker_first = present[0] & decision_marker[0];
    assign row_ready = (read_row != write_row) & (read_row != closed_row);
    assign queue_room = {1'b0, queue_count} + (COUNT_BITS+1)'(flight_valid) < (COUNT_BITS+1)'(QUEUE_DEPTH);
    assign marker_issue = marker_first & queue_room;
    assign read_issue = ~marker_first & row_ready & queue_room;
    assign decision_pop = marker_issue ? 4'b0001 : (read_issue ? ends : 4'b0000);

    assign window0_read_enable = read_issue & ~read_row[0];
    assign window1_read_enable = read_issue & read_row[0];
    assign window0_read_address = read_row[6:1];
    assign window1_read_address = read_row[6:1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_row <= '0;
            flight_valid <= 1'b0;
        end else begin
            read_row <= read_row + {7'd0, read_issue};
            flight_valid <= read_issue | marker_issue;
        end
    end

    always_ff @(posedge clk) begin
        flight_marker <= marker_issue;
        flight_parity <= read_row[0];
        flight_valid_lanes <= marker_issue ? 4'd0 : tag_valid;
        flight_dense <= tag_dense;
        flight_window_last <= tag_window_last;
        flight_step_last <= tag_step_last;
    end

    // Capture the row and compare each lane's group with the lane before it
    assign capture_data = flight_parity ? window1_read_data : window0_read_data;

    always_comb begin
        capture_same_group[0] = capture_data[63:35] == last_group;
        for (int e = 1; e < 4; e++) begin
            capture_same_group[e] = capture_data[e*64+35 +: 29] == capture_data[(e-1)*64+35 +: 29];
        end
    end

    always_ff @(posedge clk) begin
        if (flight_valid & ~flight_marker) begin
            last_group <= capture_data[255:227];
        end
    end

    assign capture_row = {flight_marker, capture_same_group, flight_step_last, flight_window_last, flight_dense,
                          flight_valid_lanes, capture_data};

    // Entry queue, head in row 0, one clock gate a row
    // A row takes the row above it whenever one is there, so the late pop only reaches the clock gates.
    always_comb begin
        for (int s = 0; s < QUEUE_DEPTH; s++) begin
            queue_shift[s] = (COUNT_BITS+1)'(s) + 1 < {1'b0, queue_count};
            queue_load[s] = (head_pop & queue_shift[s])
                          | (flight_valid & ((COUNT_BITS+1)'(s) + (COUNT_BITS+1)'(head_pop) == {1'b0, queue_count}));
        end
    end

    for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_queue
        logic                row_clock;
        logic [ROW_BITS-1:0] row;

        clock_gate u_row_gate (
            .clk      (clk),
            .enable   (queue_load[s]),
            .scan_en  (scan_en),
            .gated_clk(row_clock)
        );

        if (s + 1 < QUEUE_DEPTH) begin : g_shift
            always_ff @(posedge row_clock) begin
                row <= queue_shift[s] ? queue_row[s+1] : capture_row;
            end
        end else begin : g_last
            always_ff @(posedge row_clock) begin
                row <= capture_row;
            end
        end

        assign queue_row[s] = row;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + COUNT_BITS'(flight_valid) - COUNT_BITS'(head_pop);
        end
    end

    assign head_valid = queue_count != '0;
    assign next_valid = queue_count >= COUNT_BITS'(2);
    assign {head_marker, head_same_group, head_step_last, head_window_last, head_dense, head_lane_valid, head_data}
        = queue_row[0];

    // First lane of the row behind the head, so that the builder can end a beat at lane 3
    assign next_marker = queue_row[1][ROW_BITS-1];
    assign next_same_group = queue_row[1][256+16];
    assign next_dense = queue_row[1][256+4];

    assign busy = (read_row != write_row) | flight_valid | head_valid | (decision_count != 6'd0);

    // The simulator evaluates clocked assertions once at time zero, before any reset has acted,
    // so the checks start after it.
    // A readable row always has its windows' decisions queued
    row_has_decision: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(read_issue && !present[0]));
    pop_only_held: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(head_pop && !head_valid));

endmodule
