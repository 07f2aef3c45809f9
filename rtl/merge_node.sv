// Two-way merge node of the merge tree
// Every firing outputs the WIDTH smallest entries of heads A and B. The head whose last key is smaller reloads
// from its input (ties go to A) and the other head keeps the upper WIDTH entries, so the kept head always holds
// the larger last key. A one-entry node needs no head registers, because the kept entry is always the one its
// own input still presents, so it merges the presented entries directly.
module merge_node #(
    parameter int WIDTH = 1
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                a_valid,
    input  logic [WIDTH*65-1:0] a_tuple,
    output logic                a_pop,
    input  logic                b_valid,
    input  logic [WIDTH*65-1:0] b_tuple,
    output logic                b_pop,
    output logic                out_valid,
    output logic [WIDTH*65-1:0] out_tuple,
    input  logic                out_room,
    output logic                busy
);

    localparam logic [64:0] END_ENTRY = {1'b1, 32'hFFFF_FFFF, 32'h0};

    logic out_full;
    logic out_ready;

    assign out_ready = !out_full | out_room;
    assign out_valid = out_full & out_room;

    if (WIDTH == 1) begin : g_direct

        logic a_first;
        logic step_end;
        logic fire;

        // Decision
        assign a_first = a_tuple[64:32] <= b_tuple[64:32];
        assign step_end = a_tuple[64] & b_tuple[64];
        assign fire = a_valid & b_valid & out_ready;
        assign a_pop = fire & (a_first | step_end);
        assign b_pop = fire & (!a_first | step_end);

        // Output register
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                out_full <= 1'b0;
            end else begin
                out_full <= fire | (out_full & !out_room);
            end
        end

        always_ff @(posedge clk) begin
            if (fire) begin
                if (step_end) begin
                    out_tuple <= END_ENTRY;
                end else if (a_first) begin
                    out_tuple <= a_tuple;
                end else begin
                    out_tuple <= b_tuple;
                end
            end
        end

        assign busy = out_full;

    end else begin : g_headed

        logic [WIDTH*65-1:0]     head_a;
        logic [WIDTH*65-1:0]     head_b;
        logic                    head_a_valid;
        logic                    head_b_valid;
        logic                    a_finished;
        logic                    b_finished;
        logic [WIDTH*WIDTH-1:0]  a_before_b;
        logic [2*WIDTH*65-1:0]   merged;
        logic                    fire;
        logic                    step_end;
        logic                    data_out;
        logic                    a_reloads;
        logic                    a_load;
        logic                    b_load;

        // Key compares, A first on equal keys
        always_comb begin
            for (int i = 0; i < WIDTH; i++) begin
                for (int j = 0; j < WIDTH; j++) begin
                    a_before_b[i*WIDTH+j] = head_a[i*65+32 +: 33] <= head_b[j*65+32 +: 33];
                end
            end
        end

        // Merge by rank
        // Both heads are sorted, so A[i] lands at position i+n when exactly n entries of B sort below it, and
        // B[j] at j+n when exactly n entries of A sort at or below it. One compare level replaces the
        // log2(2 WIDTH) compare-exchange stages of a bitonic merge, which do not close in one cycle.
        for (genvar k = 0; k < 2 * WIDTH; k++) begin : g_position
            logic [2*WIDTH-1:0] pick;
            logic [64:0]        entry;

            for (genvar i = 0; i < WIDTH; i++) begin : g_from_a
                localparam int BELOW = k - i;
                if (BELOW < 0 || BELOW > WIDTH) begin : g_never
                    assign pick[i] = 1'b0;
                end else begin : g_rank
                    logic past_lower;
                    logic under_upper;
                    if (BELOW == 0) begin : g_first
                        assign past_lower = 1'b1;
                    end else begin : g_lower_compare
                        assign past_lower = !a_before_b[i*WIDTH+BELOW-1];
                    end
                    if (BELOW == WIDTH) begin : g_last
                        assign under_upper = 1'b1;
                    end else begin : g_upper_compare
                        assign under_upper = a_before_b[i*WIDTH+BELOW];
                    end
                    assign pick[i] = past_lower & under_upper;
                end
            end

            for (genvar j = 0; j < WIDTH; j++) begin : g_from_b
                localparam int ABOVE = k - j;
                if (ABOVE < 0 || ABOVE > WIDTH) begin : g_never
                    assign pick[WIDTH+j] = 1'b0;
                end else begin : g_rank
                    logic past_lower;
                    logic under_upper;
                    if (ABOVE == 0) begin : g_first
                        assign past_lower = 1'b1;
                    end else begin : g_lower_compare
                        assign past_lower = a_before_b[(ABOVE-1)*WIDTH+j];
                    end
                    if (ABOVE == WIDTH) begin : g_last
                        assign under_upper = 1'b1;
                    end else begin : g_upper_compare
                        assign under_upper = !a_before_b[ABOVE*WIDTH+j];
                    end
                    assign pick[WIDTH+j] = past_lower & under_upper;
                end
            end

            always_comb begin
                entry = '0;
                for (int i = 0; i < WIDTH; i++) begin
                    entry = entry | ({65{pick[i]}} & head_a[i*65 +: 65]);
                end
                for (int j = 0; j < WIDTH; j++) begin
                    entry = entry | ({65{pick[WIDTH+j]}} & head_b[j*65 +: 65]);
                end
            end

            assign merged[k*65 +: 65] = entry;
        end

        // Decision
        // A finished side holds only end markers and never reloads before the step ends. Two heads of end
        // markers produce no output until both sides have taken their all-end tuple, so a step leaves the
        // node with exactly one all-end tuple.
        assign fire = head_a_valid & head_b_valid & out_ready;
        assign step_end = a_finished & b_finished;
        assign data_out = !(head_a[64] & head_b[64]) | step_end;
        assign a_reloads = !a_finished & a_before_b[WIDTH*WIDTH-1];
        assign a_load = !head_a_valid | (fire & (step_end | a_reloads));
        assign b_load = !head_b_valid | (fire & (step_end | !a_reloads));
        assign a_pop = a_load & a_valid;
        assign b_pop = b_load & b_valid;

        // Head state
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head_a_valid <= 1'b0;
                head_b_valid <= 1'b0;
                a_finished <= 1'b0;
                b_finished <= 1'b0;
            end else begin
                if (a_load) begin
                    head_a_valid <= a_valid;
                    a_finished <= a_valid & a_tuple[64];
                end
                if (b_load) begin
                    head_b_valid <= b_valid;
                    b_finished <= b_valid & b_tuple[64];
                end
            end
        end

        // Head data
        always_ff @(posedge clk) begin
            if (a_load) begin
                head_a <= a_tuple;
            end else if (fire) begin
                head_a <= merged[WIDTH*65 +: WIDTH*65];
            end
            if (b_load) begin
                head_b <= b_tuple;
            end else if (fire) begin
                head_b <= merged[WIDTH*65 +: WIDTH*65];
            end
        end

        // Output register
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                out_full <= 1'b0;
            end else begin
                out_full <= (fire & data_out) | (out_full & !out_room);
            end
        end

        always_ff @(posedge clk) begin
            if (fire & data_out) begin
                out_tuple <= merged[0 +: WIDTH*65];
            end
        end

        assign busy = head_a_valid | head_b_valid | out_full;

    end

endmodule
