// Sums equal indices of the root stream and compacts the survivors
// Each root tuple is reduced by a segmented prefix sum over two stages, then its last run waits in a carry register
// until the next tuple shows whether that index continues. The continue flag is compared a stage ahead, so the
// carry loop holds only one 32-bit add and the select. Survivors leave compacted to the low lanes, and the tuple
// of end markers flushes the carry with out_step_end.
module combine #(
    parameter int ROOT_WIDTH = 4
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     root_valid,
    input  logic [ROOT_WIDTH*65-1:0] root_tuple,
    output logic                     root_room,
    output logic                     out_valid,
    output logic [2:0]               out_count,
    output logic [ROOT_WIDTH*64-1:0] out_entries,
    output logic                     out_step_end,
    input  logic                     out_room,
    output logic                     busy
);

    localparam int W = ROOT_WIDTH;

    logic advance;

    logic              skid_valid;
    logic [W*65-1:0]   skid_tuple;
    logic              stage1_valid;
    logic [W*65-1:0]   stage1_tuple;
    logic              stage1_load;

    logic [W-1:0]      stage1_end;
    logic [31:0]       stage1_index [W];
    logic [31:0]       stage1_value [W];
    logic [W-1:0]      stage1_lane_valid;
    logic [W-1:0]      stage1_run_start;
    logic [W-1:0]      stage1_span_start;
    logic [31:0]       stage1_partial [W];
    logic [31:0]       stage1_last_index;

    logic              stage2_valid;
    logic              stage2_all_end;
    logic [W-1:0]      stage2_lane_valid;
    logic [W-1:0]      stage2_run_start;
    logic [W-1:0]      stage2_span_start;
    logic [31:0]       stage2_index [W];
    logic [31:0]       stage2_partial [W];
    logic [31:0]       stage2_last_index;

    logic [31:0]       stage2_total [W];
    logic [W-1:0]      stage2_run_end;
    logic [W-1:0]      stage2_last_lane;
    logic [W-1:0]      stage2_first_end;
    logic [31:0]       stage2_first_sum;
    logic [31:0]       stage2_last_sum;
    logic              stage2_single;
    logic [31:0]       stage2_compare_index;
    logic              stage2_compare_valid;
    logic              stage2_continues;

    logic              stage3_valid;
    logic              stage3_all_end;
    logic [31:0]       stage3_index [W];
    logic [31:0]       stage3_total [W];
    logic [W-1:0]      stage3_emit;
    logic [W-1:0]      stage3_first_end;
    logic [31:0]       stage3_first_sum;
    logic [31:0]       stage3_last_sum;
    logic [31:0]       stage3_last_index;
    logic              stage3_single;
    logic              stage3_continues;

    logic              carry_valid;
    logic [31:0]       carry_index;
    logic [31:0]       carry_sum;
    logic [31:0]       carry_total;

    logic [W-1:0]      slot_valid;
    logic [63:0]       slot_entry [W];
    logic [2:0]        slot_position [W];
    logic [2:0]        emit_count;
    logic [W*64-1:0]   compacted;

    logic              out_pending;

    // Pipeline moves when the output register is free or leaves this cycle
    assign advance = ~out_pending | out_room;
    assign out_valid = out_pending & out_room;

    // Input and skid registers
    // The room flag is registered, so a tuple can arrive while the pipeline stalls and waits in the skid.
    assign stage1_load = advance | ~stage1_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            stage1_valid <= 1'b0;
        end else if (stage1_load) begin
            stage1_valid <= skid_valid | root_valid;
            skid_valid <= skid_valid & root_valid;
        end else if (root_valid) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_load) begin
            stage1_tuple <= skid_valid ? skid_tuple : root_tuple;
        end
        if (root_valid & (skid_valid | ~stage1_load)) begin
            skid_tuple <= root_tuple;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            root_room <= 1'b0;
        end else begin
            root_room <= stage1_load ? ~(skid_valid & root_valid) : ~(skid_valid | root_valid);
        end
    end

    // Lane fields
    always_comb begin
        for (int i = 0; i < W; i++) begin
            stage1_end[i] = stage1_tuple[i*65+64];
            stage1_index[i] = stage1_tuple[i*65+32 +: 32];
            stage1_value[i] = stage1_tuple[i*65 +: 32];
        end
    end

    // Run starts and first scan level
    // End markers and padding count as run starts, so they never add into a real lane.
    always_comb begin
        stage1_lane_valid = ~stage1_end;
        for (int i = 0; i < W; i++) begin
            if (i == 0) begin
                stage1_run_start[i] = 1'b1;
                stage1_span_start[i] = 1'b1;
                stage1_partial[i] = stage1_value[i];
            end else begin
                stage1_run_start[i] = stage1_end[i] | (stage1_index[i] != stage1_index[i-1]);
                stage1_span_start[i] = stage1_run_start[i] | stage1_run_start[i-1];
                stage1_partial[i] = stage1_run_start[i] ? stage1_value[i] : stage1_value[i-1] + stage1_value[i];
            end
        end
    end

    // Index of the highest real lane
    always_comb begin
        stage1_last_index = stage1_index[0];
        for (int i = 1; i < W; i++) begin
            if (stage1_lane_valid[i]) begin
                stage1_last_index = stage1_index[i];
            end
        end
    end

    // Stage 2 register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else if (advance) begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage2_all_end <= &stage1_end;
            stage2_lane_valid <= stage1_lane_valid;
            stage2_run_start <= stage1_run_start;
            stage2_span_start <= stage1_span_start;
            stage2_index <= stage1_index;
            stage2_partial <= stage1_partial;
            stage2_last_index <= stage1_last_index;
        end
    end

    // Second scan level
    always_comb begin
        for (int i = 0; i < W; i++) begin
            if (i >= 2 && !stage2_span_start[i]) begin
                stage2_total[i] = stage2_partial[i-2] + stage2_partial[i];
            end else begin
                stage2_total[i] = stage2_partial[i];
            end
        end
    end

    // Run ends, first and last run
    always_comb begin
        for (int i = 0; i < W; i++) begin
            if (i == W - 1) begin
                stage2_run_end[i] = stage2_lane_valid[i];
                stage2_last_lane[i] = stage2_lane_valid[i];
            end else begin
                stage2_run_end[i] = stage2_lane_valid[i] & stage2_run_start[i+1];
                stage2_last_lane[i] = stage2_lane_valid[i] & ~stage2_lane_valid[i+1];
            end
        end
    end

    always_comb begin
        stage2_first_end = '0;
        for (int i = W - 1; i >= 0; i--) begin
            if (stage2_run_end[i]) begin
                stage2_first_end = '0;
                stage2_first_end[i] = 1'b1;
            end
        end
    end

    always_comb begin
        stage2_first_sum = '0;
        stage2_last_sum = '0;
        for (int i = 0; i < W; i++) begin
            stage2_first_sum = stage2_first_sum | (stage2_first_end[i] ? stage2_total[i] : 32'd0);
            stage2_last_sum = stage2_last_sum | (stage2_last_lane[i] ? stage2_total[i] : 32'd0);
        end
    end

    assign stage2_single = stage2_first_end == stage2_last_lane;

    // Continue flag, one stage ahead of the carry loop
    // The tuple now in stage 3 sets the carry when it is consumed, so compare against its last index when present.
    assign stage2_compare_index = stage3_valid ? stage3_last_index : carry_index;
    assign stage2_compare_valid = stage3_valid ? ~stage3_all_end : carry_valid;
    assign stage2_continues = ~stage2_all_end & stage2_compare_valid & (stage2_index[0] == stage2_compare_index);

    // Stage 3 register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else if (advance) begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage3_all_end <= stage2_all_end;
            stage3_index <= stage2_index;
            stage3_total <= stage2_total;
            stage3_emit <= stage2_run_end & ~stage2_last_lane;
            stage3_first_end <= stage2_first_end;
            stage3_first_sum <= stage2_first_sum;
            stage3_last_sum <= stage2_last_sum;
            stage3_last_index <= stage2_last_index;
            stage3_single <= stage2_single;
            stage3_continues <= stage2_continues;
        end
    end

    // Carry loop
    assign carry_total = carry_sum + stage3_first_sum;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            carry_valid <= 1'b0;
        end else if (advance & stage3_valid) begin
            carry_valid <= ~stage3_all_end;
        end
    end

    always_ff @(posedge clk) begin
        if (advance & stage3_valid & ~stage3_all_end) begin
            carry_index <= stage3_last_index;
            if (!stage3_single) begin
                carry_sum <= stage3_last_sum;
            end else if (stage3_continues) begin
                carry_sum <= carry_total;
            end else begin
                carry_sum <= stage3_first_sum;
            end
        end
    end

    // Output slots, the carry first and then every finished run
    // The highest lane always ends the last run, which stays in the carry, so W slots cover every case.
    always_comb begin
        slot_valid[0] = carry_valid & (stage3_all_end | ~stage3_continues);
        slot_entry[0] = {carry_index, carry_sum};
        for (int i = 1; i < W; i++) begin
            slot_valid[i] = ~stage3_all_end & stage3_emit[i-1];
            if (stage3_first_end[i-1] && stage3_continues) begin
                slot_entry[i] = {stage3_index[i-1], carry_total};
            end else begin
                slot_entry[i] = {stage3_index[i-1], stage3_total[i-1]};
            end
        end
    end

    // Compaction to the low lanes
    always_comb begin
        emit_count = '0;
        for (int i = 0; i < W; i++) begin
            slot_position[i] = emit_count;
            emit_count = emit_count + {2'b00, slot_valid[i]};
        end
    end

    always_comb begin
        compacted = '0;
        for (int p = 0; p < W; p++) begin
            for (int i = p; i < W; i++) begin
                if (slot_valid[i] && slot_position[i] == 3'(p)) begin
                    compacted[p*64 +: 64] = compacted[p*64 +: 64] | slot_entry[i];
                end
            end
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_pending <= 1'b0;
        end else if (advance) begin
            out_pending <= stage3_valid & (stage3_all_end | (emit_count != 3'd0));
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            out_count <= emit_count;
            out_entries <= compacted;
            out_step_end <= stage3_valid & stage3_all_end;
        end
    end

    assign busy = skid_valid | stage1_valid | stage2_valid | stage3_valid | carry_valid | out_pending;

endmodule
