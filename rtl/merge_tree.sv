// Three-level merge tree from eight leaf readers to the root output
// Four one-entry nodes merge leaf pairs, two nodes of ROOT_WIDTH/2 entries merge their FIFO outputs, and the root
// merges the two second-level FIFOs into tuples of ROOT_WIDTH entries. Input A of every node is the
// lower-numbered child. Entries with equal keys leave in no fixed peer order, since a kept head mixes both inputs.
module merge_tree #(
    parameter int ROOT_WIDTH = 4,
    parameter int L1_DEPTH = 24,
    parameter int L2_DEPTH = 48
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic [7:0]               leaf_valid,
    input  logic [8*65-1:0]          leaf_entry,
    output logic [7:0]               leaf_pop,
    output logic                     root_valid,
    output logic [ROOT_WIDTH*65-1:0] root_tuple,
    input  logic                     root_room,
    output logic                     busy
);

    localparam int L2_WIDTH = ROOT_WIDTH / 2 > 1 ? ROOT_WIDTH / 2 : 1;

    logic [3:0]               l1_valid;
    logic [4*65-1:0]          l1_tuple;
    logic [3:0]               l1_room;
    logic [3:0]               l1_busy;
    logic [3:0]               l1_fifo_valid;
    logic [4*L2_WIDTH*65-1:0] l1_fifo_tuple;
    logic [3:0]               l1_fifo_pop;
    logic [3:0]               l1_fifo_busy;
    logic [1:0]               l2_valid;
    logic [2*L2_WIDTH*65-1:0] l2_tuple;
    logic [1:0]               l2_room;
    logic [1:0]               l2_busy;
    logic [1:0]               l2_fifo_valid;
    logic [2*ROOT_WIDTH*65-1:0] l2_fifo_tuple;
    logic [1:0]               l2_fifo_pop;
    logic [1:0]               l2_fifo_busy;
    logic                     root_busy;

    // First level
    for (genvar n = 0; n < 4; n++) begin : g_level1
        merge_node #(
            .WIDTH(1)
        ) u_node (
            .clk      (clk),
            .rst_n    (rst_n),
            .a_valid  (leaf_valid[2*n]),
            .a_tuple  (leaf_entry[2*n*65 +: 65]),
            .a_pop    (leaf_pop[2*n]),
            .b_valid  (leaf_valid[2*n+1]),
            .b_tuple  (leaf_entry[(2*n+1)*65 +: 65]),
            .b_pop    (leaf_pop[2*n+1]),
            .out_valid(l1_valid[n]),
            .out_tuple(l1_tuple[n*65 +: 65]),
            .out_room (l1_room[n]),
            .busy     (l1_busy[n])
        );

        merge_fifo #(
            .CHILD_WIDTH (1),
            .PARENT_WIDTH(L2_WIDTH),
            .DEPTH       (L1_DEPTH)
        ) u_fifo (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .in_valid (l1_valid[n]),
            .in_tuple (l1_tuple[n*65 +: 65]),
            .in_room  (l1_room[n]),
            .out_valid(l1_fifo_valid[n]),
            .out_tuple(l1_fifo_tuple[n*L2_WIDTH*65 +: L2_WIDTH*65]),
            .out_pop  (l1_fifo_pop[n]),
            .busy     (l1_fifo_busy[n])
        );
    end

    // Second level
    for (genvar n = 0; n < 2; n++) begin : g_level2
        merge_node #(
            .WIDTH(L2_WIDTH)
        ) u_node (
            .clk      (clk),
            .rst_n    (rst_n),
            .a_valid  (l1_fifo_valid[2*n]),
            .a_tuple  (l1_fifo_tuple[2*n*L2_WIDTH*65 +: L2_WIDTH*65]),
            .a_pop    (l1_fifo_pop[2*n]),
            .b_valid  (l1_fifo_valid[2*n+1]),
            .b_tuple  (l1_fifo_tuple[(2*n+1)*L2_WIDTH*65 +: L2_WIDTH*65]),
            .b_pop    (l1_fifo_pop[2*n+1]),
            .out_valid(l2_valid[n]),
            .out_tuple(l2_tuple[n*L2_WIDTH*65 +: L2_WIDTH*65]),
            .out_room (l2_room[n]),
            .busy     (l2_busy[n])
        );

        merge_fifo #(
            .CHILD_WIDTH (L2_WIDTH),
            .PARENT_WIDTH(ROOT_WIDTH),
            .DEPTH       (L2_DEPTH)
        ) u_fifo (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .in_valid (l2_valid[n]),
            .in_tuple (l2_tuple[n*L2_WIDTH*65 +: L2_WIDTH*65]),
            .in_room  (l2_room[n]),
            .out_valid(l2_fifo_valid[n]),
            .out_tuple(l2_fifo_tuple[n*ROOT_WIDTH*65 +: ROOT_WIDTH*65]),
            .out_pop  (l2_fifo_pop[n]),
            .busy     (l2_fifo_busy[n])
        );
    end

    // Root
    merge_node #(
        .WIDTH(ROOT_WIDTH)
    ) u_root (
        .clk      (clk),
        .rst_n    (rst_n),
        .a_valid  (l2_fifo_valid[0]),
        .a_tuple  (l2_fifo_tuple[0 +: ROOT_WIDTH*65]),
        .a_pop    (l2_fifo_pop[0]),
        .b_valid  (l2_fifo_valid[1]),
        .b_tuple  (l2_fifo_tuple[ROOT_WIDTH*65 +: ROOT_WIDTH*65]),
        .b_pop    (l2_fifo_pop[1]),
        .out_valid(root_valid),
        .out_tuple(root_tuple),
        .out_room (root_room),
        .busy     (root_busy)
    );

    assign busy = (|l1_busy) | (|l1_fifo_busy) | (|l2_busy) | (|l2_fifo_busy) | root_busy;

endmodule
