// The ingress beat is registered at the pins, then the peer's last index is read into a second stage while the
// beat's own lanes are compared with each other. The third stage checks credit, chunk length, format and index order
// for the peer, updates its state and registers the beat for the run writer. A lane that breaks the order becomes a
// copy of the running maximum with value zero, and credits go back to the sender from a register at the pins.
module rx_ingress (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         rx_valid,
    input  logic [2:0]   rx_peer,
    input  logic [3:0]   rx_keep,
    input  logic         rx_last,
    input  logic         rx_eol,
    input  logic [255:0] rx_data,
    output logic [7:0]   rx_credit,

    input  logic [7:0]   credit_return,
    input  logic         start_credits,

    output logic         beat_valid,
    output logic [2:0]   beat_peer,
    output logic [2:0]   beat_count,
    output logic         beat_last,
    output logic         beat_eol,
    output logic [255:0] beat_data,

    output logic         error_credit,
    output logic         error_length,
    output logic         error_order,
    output logic         error_format,
    output logic [2:0]   accepted,
    output logic         busy
);

    // Pin registers
    logic         pin_valid;
    logic [2:0]   pin_peer;
    logic [3:0]   pin_keep;
    logic         pin_last;
    logic         pin_eol;
    logic [255:0] pin_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= rx_valid;
        end
    end

    always_ff @(posedge clk) begin
        pin_peer <= rx_peer;
        pin_keep <= rx_keep;
        pin_last <= rx_last;
        pin_eol <= rx_eol;
        pin_data <= rx_data;
    end

    // Entry count and format
    logic       keep_legal;
    logic [2:0] pin_entries;
    logic       pin_format_bad;

    always_comb begin
        keep_legal = 1'b1;
        pin_entries = 3'd0;
        case (pin_keep)
            4'b0000: pin_entries = 3'd0;
            4'b0001: pin_entries = 3'd1;
            4'b0011: pin_entries = 3'd2;
            4'b0111: pin_entries = 3'd3;
            4'b1111: pin_entries = 3'd4;
            default: keep_legal = 1'b0;
        endcase
    end

    assign pin_format_bad = !keep_legal || (!pin_last && pin_keep != 4'b1111) || (pin_eol && !pin_last);

    // Order within the beat
    logic [31:0] pin_index [4];
    logic [5:0]  pin_lane_above;

    for (genvar e = 0; e < 4; e++) begin : pin_lane
        assign pin_index[e] = pin_data[64*e+32 +: 32];
    end

    assign pin_lane_above[0] = pin_index[1] > pin_index[0];
    assign pin_lane_above[1] = pin_index[2] > pin_index[0];
    assign pin_lane_above[2] = pin_index[2] > pin_index[1];
    assign pin_lane_above[3] = pin_index[3] > pin_index[0];
    assign pin_lane_above[4] = pin_index[3] > pin_index[1];
    assign pin_lane_above[5] = pin_index[3] > pin_index[2];

    // Per-peer state
    logic [1:0]  credits [8];
    logic [7:0]  chunk_open;
    logic [8:0]  chunk_entries [8];
    logic [7:0]  has_last;
    logic [7:0]  in_list;
    logic [31:0] last_index [8];

    // Read stage
    logic         read_valid;
    logic [2:0]   read_peer;
    logic [7:0]   read_select;
    logic         read_last;
    logic         read_eol;
    logic         read_format_bad;
    logic [2:0]   read_entries;
    logic [5:0]   read_lane_above;
    logic [255:0] read_data;
    logic [31:0]  read_last_index;
    logic         read_forward;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= pin_valid;
        end
    end

    // The array is written one cycle after the check, from the forward register. A beat of the peer that is being
    // checked takes the result from the forward register in the next stage, and a beat of the peer whose result is
    // waiting to be written takes it from the forward register here.
    logic        forward_valid;
    logic [2:0]  forward_peer;
    logic [31:0] forward_index;

    always_ff @(posedge clk) begin
        read_peer <= pin_peer;
        read_select <= 8'd1 << pin_peer;
        read_last <= pin_last;
        read_eol <= pin_eol;
        read_format_bad <= pin_format_bad;
        read_entries <= pin_entries;
        read_lane_above <= pin_lane_above;
        read_data <= pin_data;
        read_last_index <= forward_valid && pin_peer == forward_peer ? forward_index : last_index[pin_peer];
        read_forward <= read_valid && pin_peer == read_peer;
    end

    // Peer state of the beat
    logic [1:0]  peer_credits;
    logic        peer_open;
    logic [8:0]  peer_entries;
    logic        peer_has_last;
    logic [31:0] previous_index;

    always_comb begin
        peer_credits = 2'd0;
        peer_entries = 9'd0;
        for (int p = 0; p < 8; p++) begin
            peer_credits = peer_credits | (credits[p] & {2{read_select[p]}});
            peer_entries = peer_entries | (chunk_entries[p] & {9{read_select[p]}});
        end
    end

    assign peer_open = |(chunk_open & read_select);
    assign peer_has_last = |(has_last & read_select);
    assign previous_index = read_forward ? forward_index : read_last_index;

    // Credit, format and length
    logic       chunk_start;
    logic       credit_fail;
    logic       take;
    logic       length_fail;
    logic       store;
    logic [2:0] stored;
    logic       list_end;

    assign chunk_start = !peer_open;
    assign credit_fail = read_valid && chunk_start && peer_credits == 2'd0;
    assign take = read_valid && !credit_fail;
    assign length_fail = take && !read_format_bad && read_entries != 3'd0 && peer_entries[8];
    assign store = take && !read_format_bad && !length_fail;
    assign stored = store ? read_entries : 3'd0;
    assign list_end = read_last && read_eol;

    // Index order against the peer's last index
    logic [31:0] read_index [4];
    logic [3:0]  lane_present;
    logic [3:0]  above_read;
    logic [3:0]  above_forward;
    logic [3:0]  above_previous;
    logic [3:0]  lane_accept;

    // Both candidates for the previous index are compared, so that the forward select comes after the compares
    for (genvar e = 0; e < 4; e++) begin : read_lane
        assign read_index[e] = read_data[64*e+32 +: 32];
        assign lane_present[e] = read_entries > 3'(e);
        assign above_read[e] = read_index[e] > read_last_index;
        assign above_forward[e] = read_index[e] > forward_index;
        assign above_previous[e] = !peer_has_last || (read_forward ? above_forward[e] : above_read[e]);
    end

    assign lane_accept[0] = lane_present[0] && above_previous[0];
    assign lane_accept[1] = lane_present[1] && above_previous[1] && read_lane_above[0];
    assign lane_accept[2] = lane_present[2] && above_previous[2] && read_lane_above[1] && read_lane_above[2];
    assign lane_accept[3] = lane_present[3] && above_previous[3] && read_lane_above[3] && read_lane_above[4]
                            && read_lane_above[5];

    // Running maximum before each lane
    logic [31:0] running_index [4];
    logic [31:0] next_index;
    logic        any_accept;

    assign running_index[0] = previous_index;
    assign running_index[1] = lane_accept[0] ? read_index[0] : previous_index;
    assign running_index[2] = lane_accept[1] ? read_index[1] : running_index[1];
    assign running_index[3] = lane_accept[2] ? read_index[2] : running_index[2];
    assign next_index = lane_accept[3] ? read_index[3] : running_index[3];
    assign any_accept = store && (|lane_accept);

    // Lanes for the run writer
    logic [255:0] checked_data;
    logic         order_fail;
    logic [2:0]   accept_count;

    for (genvar e = 0; e < 4; e++) begin : checked_lane
        assign checked_data[64*e +: 64] = lane_accept[e] ? read_data[64*e +: 64] : {running_index[e], 32'd0};
    end

    assign order_fail = store && ((lane_present & ~lane_accept) != 4'd0);
    assign accept_count = 3'(lane_accept[0]) + 3'(lane_accept[1]) + 3'(lane_accept[2]) + 3'(lane_accept[3]);

    // Initial credits
    logic start_seen;
    logic start_previous;
    logic initial_first;
    logic initial_second;
    logic [7:0] credit_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_seen <= 1'b0;
            start_previous <= 1'b0;
            initial_second <= 1'b0;
        end else begin
            start_seen <= start_credits;
            start_previous <= start_seen;
            initial_second <= initial_first;
        end
    end

    assign initial_first = start_seen && !start_previous;
    assign credit_next = credit_return | {8{initial_first || initial_second}};

    // Credit pins
    // A credit may be spent by a beat that is on the pins in the cycle that rx_credit shows it. Such a beat reaches
    // the check two cycles later, so the credit is counted there one cycle after it leaves the pins.
    logic [7:0] credit_granted;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rx_credit <= 8'd0;
            credit_granted <= 8'd0;
        end else begin
            rx_credit <= credit_next;
            credit_granted <= rx_credit;
        end
    end

    // Per-peer state update
    for (genvar p = 0; p < 8; p++) begin : peer
        logic peer_take;
        logic credit_spent;

        assign peer_take = take && read_select[p];
        assign credit_spent = peer_take && chunk_start;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credits[p] <= 2'd0;
                chunk_open[p] <= 1'b0;
                chunk_entries[p] <= 9'd0;
                has_last[p] <= 1'b0;
                in_list[p] <= 1'b0;
            end else begin
                credits[p] <= credits[p] + 2'(credit_granted[p]) - 2'(credit_spent);
                if (peer_take) begin
                    chunk_open[p] <= !read_last;
                    chunk_entries[p] <= read_last ? 9'd0 : peer_entries + 9'(stored);
                    has_last[p] <= !list_end && (has_last[p] || any_accept);
                    in_list[p] <= !list_end;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (forward_valid && forward_peer == 3'(p)) begin
                last_index[p] <= forward_index;
            end
        end
    end

    // Forward register, the checked beat's last index
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            forward_valid <= 1'b0;
        end else begin
            forward_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        forward_peer <= read_peer;
        forward_index <= any_accept ? next_index : previous_index;
    end

    // Beat to the run writer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            error_credit <= 1'b0;
            error_length <= 1'b0;
            error_order <= 1'b0;
            error_format <= 1'b0;
            accepted <= 3'd0;
        end else begin
            beat_valid <= take && (stored != 3'd0 || read_last);
            error_credit <= credit_fail;
            error_length <= length_fail;
            error_order <= order_fail;
            error_format <= take && read_format_bad;
            accepted <= store ? accept_count : 3'd0;
        end
    end

    always_ff @(posedge clk) begin
        beat_peer <= read_peer;
        beat_count <= stored;
        beat_last <= read_last;
        beat_eol <= list_end;
        beat_data <= checked_data;
    end

    // Busy while a beat, a chunk, a list or a credit is in flight
    assign busy = pin_valid || read_valid || beat_valid || (|chunk_open) || (|in_list) || (|rx_credit)
                  || (|credit_granted) || (|credit_return);

endmodule
