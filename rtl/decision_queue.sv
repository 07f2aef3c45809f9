// Queue of closed windows' decisions between the formatter's write and read sides
module decision_queue #(
    parameter int PUSH_WIDTH = 5,
    parameter int DEPTH = 32,
    parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [2:0]               push_count,
    input  logic [PUSH_WIDTH*12-1:0] push_data,
    input  logic [3:0]               pop_mask,
    output logic [4*12-1:0]          head_data,
    output logic [COUNT_BITS-1:0]    count
);

    localparam int INDEX_BITS = $clog2(DEPTH);

    logic [11:0]           slot [DEPTH];
    logic [DEPTH-1:0]      slot_write;
    logic [11:0]           slot_data [DEPTH];
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] head_index [4];
    logic [INDEX_BITS-1:0] head_index_next [4];
    logic [COUNT_BITS-1:0] count_next;
    logic [4:0]            pop_run;

    // Pushes land in consecutive slots from the write index
    always_comb begin
        for (int s = 0; s < DEPTH; s++) begin
            slot_write[s] = 1'b0;
            slot_data[s] = '0;
            for (int i = 0; i < PUSH_WIDTH; i++) begin
                if (INDEX_BITS'(s) - write_index == INDEX_BITS'(i) && 3'(i) < push_count) begin
                    slot_write[s] = 1'b1;
                    slot_data[s] = push_data[i*12 +: 12];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < DEPTH; s++) begin
            if (slot_write[s]) begin
                slot[s] <= slot_data[s];
            end
        end
    end

    // Four head entries for the read side, each from its own index register
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            head_data[j*12 +: 12] = slot[head_index[j]];
        end
    end

    // Pops come as a mask of the head entries that leave, always a run from entry 0. Each possible result is
    // formed ahead and the mask picks one, since the mask arrives late in the cycle.
    assign pop_run = {1'b0, pop_mask};

    always_comb begin
        count_next = count + COUNT_BITS'(push_count);
        for (int j = 0; j < 4; j++) begin
            head_index_next[j] = head_index[j];
        end
        for (int k = 1; k <= 4; k++) begin
            if (pop_run[k-1] && !pop_run[k]) begin
                count_next = count + COUNT_BITS'(push_count) - COUNT_BITS'(k);
                for (int j = 0; j < 4; j++) begin
                    head_index_next[j] = head_index[0] + INDEX_BITS'(j + k);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= '0;
            count <= '0;
            for (int j = 0; j < 4; j++) begin
                head_index[j] <= INDEX_BITS'(j);
            end
        end else begin
            write_index <= write_index + INDEX_BITS'(push_count);
            head_index <= head_index_next;
            count <= count_next;
        end
    end

    // The simulator evaluates clocked assertions once at time zero, before any reset has acted,
    // so the checks start after it.
    // The write side reserves room before it pushes
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) count_next <= COUNT_BITS'(DEPTH));
    no_underflow: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(pop_mask[0] && count == '0));

endmodule
