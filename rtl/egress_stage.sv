// Egress pin registers with a skid register behind them
// The tx outputs come straight from the pin registers. tx_ready only holds the pin registers and updates the skid
// occupancy, and the builder sees room as the registered skid flag, so the pin never reaches the read side in the
// same cycle.
module egress_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         beat_valid,
    input  logic [255:0] beat_data,
    input  logic         beat_dense,
    input  logic [28:0]  beat_group,
    input  logic [2:0]   beat_count,
    input  logic         beat_end,
    input  logic         beat_dense_done,
    input  logic [2:0]   beat_sparse_done,
    output logic         beat_room,
    output logic         tx_valid,
    input  logic         tx_ready,
    output logic [255:0] tx_data,
    output logic         tx_dense,
    output logic [28:0]  tx_group,
    output logic [2:0]   tx_count,
    output logic         tx_end,
    output logic         step_done,
    output logic         dense_done,
    output logic [2:0]   sparse_done,
    output logic         busy
);

    logic [255:0] skid_data;
    logic         skid_dense;
    logic [28:0]  skid_group;
    logic [2:0]   skid_count;
    logic         skid_end;
    logic         skid_dense_done;
    logic [2:0]   skid_sparse_done;
    logic         skid_valid;
    logic         skid_clock;
    logic         pin_free;
    logic         pin_load;
    logic         pin_dense_done;
    logic [2:0]   pin_sparse_done;
    logic         transfer;

    // Skid register, written with every beat
    // A beat that goes straight to the pins is also written here, which is harmless since the skid stays empty.
    clock_gate u_skid_gate (
        .clk      (clk),
        .enable   (beat_valid),
        .scan_en  (scan_en),
        .gated_clk(skid_clock)
    );

    always_ff @(posedge skid_clock) begin
        skid_data <= beat_data;
        skid_dense <= beat_dense;
        skid_group <= beat_group;
        skid_count <= beat_count;
        skid_end <= beat_end;
        skid_dense_done <= beat_dense_done;
        skid_sparse_done <= beat_sparse_done;
    end

    // Pin registers
    assign transfer = tx_valid & tx_ready;
    assign pin_free = ~tx_valid | tx_ready;
    assign pin_load = pin_free & (skid_valid | beat_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (pin_free) begin
            tx_valid <= skid_valid | beat_valid;
            skid_valid <= skid_valid & beat_valid;
        end else begin
            skid_valid <= skid_valid | beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_dense <= 1'b0;
            tx_count <= '0;
            tx_end <= 1'b0;
        end else if (pin_load) begin
            tx_dense <= skid_valid ? skid_dense : beat_dense;
            tx_count <= skid_valid ? skid_count : beat_count;
            tx_end <= skid_valid ? skid_end : beat_end;
        end
    end

    // Wide pin registers behind a clock gate
    // tx_ready arrives late in the cycle, so it drives one gate enable instead of a hold mux on every bit.
    logic pin_clock;

    clock_gate u_pin_gate (
        .clk      (clk),
        .enable   (pin_load),
        .scan_en  (scan_en),
        .gated_clk(pin_clock)
    );

    always_ff @(posedge pin_clock) begin
        tx_data <= skid_valid ? skid_data : beat_data;
        tx_group <= skid_valid ? skid_group : beat_group;
        pin_dense_done <= skid_valid ? skid_dense_done : beat_dense_done;
        pin_sparse_done <= skid_valid ? skid_sparse_done : beat_sparse_done;
    end

    assign beat_room = ~skid_valid;

    // Window and step events, one cycle after the transfer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_done <= 1'b0;
            dense_done <= 1'b0;
            sparse_done <= '0;
        end else begin
            step_done <= transfer & tx_end;
            dense_done <= transfer & pin_dense_done;
            sparse_done <= transfer ? pin_sparse_done : 3'd0;
        end
    end

    assign busy = tx_valid | skid_valid;

    // The simulator evaluates clocked assertions once at time zero, before any reset has acted,
    // so the checks start after it.
    // The builder sends only when the skid is empty
    skid_room: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(beat_valid && skid_valid));

endmodule
