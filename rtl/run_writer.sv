// Each checked beat is copied into a band register above the channel of its peer, and from there into the channel's
// write register, which drives one row write into one of the channel's four leaf SRAMs. A peer's two SRAMs hold one
// ring of 128 rows, ring row r in SRAM r[0] at address r[6:1], and each chunk starts on the row after the previous
// one. The last beat of a chunk hands the chunk's first row and count to the leaf reader in the same cycle as its
// row write, and a chunk without entries is handed over without any write.
module run_writer (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          beat_valid,
    input  logic [2:0]    beat_peer,
    input  logic [2:0]    beat_count,
    input  logic          beat_last,
    input  logic          beat_eol,
    input  logic [255:0]  beat_data,

    output logic [15:0]   leaf_write_enable,
    output logic [23:0]   leaf_write_address,
    output logic [1023:0] leaf_write_data,

    output logic [7:0]    chunk_valid,
    output logic [7:0]    chunk_buffer,
    output logic [47:0]   chunk_row,
    output logic [71:0]   chunk_count,
    output logic [7:0]    chunk_eol,
    output logic          busy
);

    // Each channel's busy flag is reduced within the channel: the keep attribute makes it a cut point for
    // synthesis, which otherwise chains the terms of all four channels across the die into one reduction.
    (* keep *) logic [3:0] channel_busy;

    for (genvar c = 0; c < 4; c++) begin : channel
        // Band register above the channel
        logic         band_valid;
        logic         band_side;
        logic [2:0]   band_count;
        logic         band_last;
        logic         band_eol;
        logic [255:0] band_data;

        logic         selected;

        assign selected = beat_valid && beat_peer[2:1] == 2'(c);

        (* keep *) always_ff @(posedge clk) begin
            if (!rst_n) begin
                band_valid <= 1'b0;
            end else begin
                band_valid <= selected;
            end
        end

        // The control fields are held at zero in the channels that the beat is not for, so that every channel's copy
        // differs from the others' and synthesis keeps one per channel, each with its own channel's loads; every use of
        // them is qualified by band_valid. The data copies are kept by the attribute.
        (* keep *) always_ff @(posedge clk) begin
            band_side <= selected && beat_peer[0];
            band_count <= selected ? beat_count : 3'd0;
            band_last <= selected && beat_last;
            band_eol <= selected && beat_eol;
            band_data <= beat_data;
        end

        // Fill state of peers 2c and 2c+1
        logic [6:0] fill_row [2];
        logic [6:0] first_row [2];
        logic [8:0] fill_entries [2];
        logic [6:0] current_row;
        logic [8:0] current_entries;
        logic [8:0] next_entries;
        logic       row_write;

        assign current_row = fill_row[band_side];
        assign current_entries = fill_entries[band_side];
        assign next_entries = current_entries + 9'(band_count);
        assign row_write = band_valid && band_count != 3'd0;

        for (genvar s = 0; s < 2; s++) begin : side
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    fill_row[s] <= 7'd0;
                    fill_entries[s] <= 9'd0;
                end else if (band_valid && band_side == 1'(s)) begin
                    fill_row[s] <= fill_row[s] + 7'(row_write);
                    fill_entries[s] <= band_last ? 9'd0 : next_entries;
                end
            end

            always_ff @(posedge clk) begin
                if (band_valid && band_side == 1'(s) && current_entries == 9'd0) begin
                    first_row[s] <= fill_row[s];
                end
            end
        end

        // Write register in the channel
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                leaf_write_enable[4*c +: 4] <= 4'd0;
                chunk_valid[2*c +: 2] <= 2'd0;
            end else begin
                leaf_write_enable[4*c +: 4] <= row_write ? 4'd1 << {band_side, current_row[0]} : 4'd0;
                chunk_valid[2*c] <= band_valid && band_last && !band_side;
                chunk_valid[2*c+1] <= band_valid && band_last && band_side;
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            leaf_write_address[6*c +: 6] <= current_row[6:1];
            leaf_write_data[256*c +: 256] <= band_data;
        end

        // Handover fields, shared by the channel's two leaf readers and read only with chunk_valid
        logic [6:0] handover_row;
        logic [8:0] handover_count;
        logic       handover_eol;

        always_ff @(posedge clk) begin
            handover_row <= current_entries == 9'd0 ? current_row : first_row[band_side];
            handover_count <= next_entries;
            handover_eol <= band_eol;
        end

        assign chunk_buffer[2*c +: 2] = {2{handover_row[0]}};
        assign chunk_row[12*c +: 12] = {2{handover_row[6:1]}};
        assign chunk_count[18*c +: 18] = {2{handover_count}};
        assign chunk_eol[2*c +: 2] = {2{handover_eol}};

        assign channel_busy[c] = band_valid || (|leaf_write_enable[4*c +: 4]) || (|chunk_valid[2*c +: 2])
                                 || fill_entries[0] != 9'd0 || fill_entries[1] != 9'd0;

        // The simulator evaluates clocked assertions once at time zero, before any reset has acted,
        // so the checks start after it.
        // A full chunk never takes another row, since ingress drops entries past the 256th
        full_chunk_write: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(row_write && current_entries[8]));
    end

    assign busy = |channel_busy;

endmodule
