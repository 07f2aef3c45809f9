// Stages each window in the window SRAM ring and sends it out dense or sparse
// The two window SRAMs form one ring of 128 rows, even rows in window 0 and odd rows in window 1. The write side
// packs survivors into rows and decides each window at its close, the read side reads closed rows back into an
// entry queue, and the builder turns them into one egress beat a cycle.
module formatter #(
    parameter int ROOT_WIDTH = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     in_valid,
    input  logic [2:0]               in_count,
    input  logic [ROOT_WIDTH*64-1:0] in_entries,
    input  logic                     in_step_end,
    output logic                     in_room,
    input  logic [8:0]               threshold,
    output logic                     window0_write_enable,
    output logic [5:0]               window0_write_address,
    output logic [255:0]             window0_write_data,
    output logic                     window0_read_enable,
    output logic [5:0]               window0_read_address,
    input  logic [255:0]             window0_read_data,
    output logic                     window1_write_enable,
    output logic [5:0]               window1_write_address,
    output logic [255:0]             window1_write_data,
    output logic                     window1_read_enable,
    output logic [5:0]               window1_read_address,
    input  logic [255:0]             window1_read_data,
    output logic                     tx_valid,
    input  logic                     tx_ready,
    output logic [255:0]             tx_data,
    output logic                     tx_dense,
    output logic [28:0]              tx_group,
    output logic [2:0]               tx_count,
    output logic                     tx_end,
    output logic                     step_done,
    output logic                     dense_done,
    output logic [2:0]               sparse_done,
    output logic                     busy
);

    // Windows of one survivor close four windows a root transfer, and about ten decisions wait for rows on their way
    // through the window SRAM, so the queue holds 32 to keep the root at full rate.
    localparam int DECISION_DEPTH = 32;
    localparam int PUSH_WIDTH = ROOT_WIDTH + 1;

    logic [2:0]              decision_push_count;
    logic [PUSH_WIDTH*12-1:0] decision_push_data;
    logic [3:0]              decision_pop;
    logic [47:0]             decision_head;
    logic [5:0]              decision_count;
    logic [7:0]              write_row;
    logic [7:0]              closed_row;
    logic [7:0]              read_row;
    logic                    read_issue;
    logic                    writer_busy;
    logic                    reader_busy;
    logic                    builder_busy;
    logic                    egress_busy;

    logic                    head_valid;
    logic [255:0]            head_data;
    logic [3:0]              head_lane_valid;
    logic [3:0]              head_dense;
    logic [3:0]              head_window_last;
    logic [3:0]              head_step_last;
    logic [3:0]              head_same_group;
    logic                    head_marker;
    logic                    next_valid;
    logic                    next_dense;
    logic                    next_same_group;
    logic                    next_marker;
    logic                    head_pop;

    logic                    beat_room;
    logic                    beat_valid;
    logic [255:0]            beat_data;
    logic                    beat_dense;
    logic [28:0]             beat_group;
    logic [2:0]              beat_count;
    logic                    beat_end;
    logic                    beat_dense_done;
    logic [2:0]              beat_sparse_done;

    window_writer #(
        .ROOT_WIDTH     (ROOT_WIDTH),
        .ROW_QUEUE_DEPTH(4),
        .DECISION_DEPTH (DECISION_DEPTH)
    ) u_window_writer (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .in_valid             (in_valid),
        .in_count             (in_count),
        .in_entries           (in_entries),
        .in_step_end          (in_step_end),
        .in_room              (in_room),
        .threshold            (threshold),
        .decision_push_count  (decision_push_count),
        .decision_push_data   (decision_push_data),
        .decision_count       (decision_count),
        .write_row            (write_row),
        .closed_row           (closed_row),
        .read_row             (read_row),
        .read_issue           (read_issue),
        .window0_write_enable (window0_write_enable),
        .window0_write_address(window0_write_address),
        .window0_write_data   (window0_write_data),
        .window1_write_enable (window1_write_enable),
        .window1_write_address(window1_write_address),
        .window1_write_data   (window1_write_data),
        .busy                 (writer_busy)
    );

    decision_queue #(
        .PUSH_WIDTH(PUSH_WIDTH),
        .DEPTH     (DECISION_DEPTH)
    ) u_decision_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push_count(decision_push_count),
        .push_data (decision_push_data),
        .pop_mask  (decision_pop),
        .head_data (decision_head),
        .count     (decision_count)
    );

    window_reader #(
        .QUEUE_DEPTH(3)
    ) u_window_reader (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .decision_head       (decision_head),
        .decision_count      (decision_count),
        .decision_pop        (decision_pop),
        .write_row           (write_row),
        .closed_row          (closed_row),
        .read_row            (read_row),
        .read_issue          (read_issue),
        .window0_read_enable (window0_read_enable),
        .window0_read_address(window0_read_address),
        .window0_read_data   (window0_read_data),
        .window1_read_enable (window1_read_enable),
        .window1_read_address(window1_read_address),
        .window1_read_data   (window1_read_data),
        .head_valid          (head_valid),
        .head_data           (head_data),
        .head_lane_valid     (head_lane_valid),
        .head_dense          (head_dense),
        .head_window_last    (head_window_last),
        .head_step_last      (head_step_last),
        .head_same_group     (head_same_group),
        .head_marker         (head_marker),
        .next_valid          (next_valid),
        .next_dense          (next_dense),
        .next_same_group     (next_same_group),
        .next_marker         (next_marker),
        .head_pop            (head_pop),
        .busy                (reader_busy)
    );

    beat_builder u_beat_builder (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .head_valid      (head_valid),
        .head_data       (head_data),
        .head_lane_valid (head_lane_valid),
        .head_dense      (head_dense),
        .head_window_last(head_window_last),
        .head_step_last  (head_step_last),
        .head_same_group (head_same_group),
        .head_marker     (head_marker),
        .next_valid      (next_valid),
        .next_dense      (next_dense),
        .next_same_group (next_same_group),
        .next_marker     (next_marker),
        .head_pop        (head_pop),
        .beat_room       (beat_room),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_dense      (beat_dense),
        .beat_group      (beat_group),
        .beat_count      (beat_count),
        .beat_end        (beat_end),
        .beat_dense_done (beat_dense_done),
        .beat_sparse_done(beat_sparse_done),
        .busy            (builder_busy)
    );

    egress_stage u_egress_stage (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_dense      (beat_dense),
        .beat_group      (beat_group),
        .beat_count      (beat_count),
        .beat_end        (beat_end),
        .beat_dense_done (beat_dense_done),
        .beat_sparse_done(beat_sparse_done),
        .beat_room       (beat_room),
        .tx_valid        (tx_valid),
        .tx_ready        (tx_ready),
        .tx_data         (tx_data),
        .tx_dense        (tx_dense),
        .tx_group        (tx_group),
        .tx_count        (tx_count),
        .tx_end          (tx_end),
        .step_done       (step_done),
        .dense_done      (dense_done),
        .sparse_done     (sparse_done),
        .busy            (egress_busy)
    );

    assign busy = writer_busy | reader_busy | builder_busy | egress_busy;

endmodule
