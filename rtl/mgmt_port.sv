// Register port on mgmt_clk. It answers ID, DENSE_THRESHOLD and the unlisted addresses itself, and sends every
// access that needs the core across a four-phase crossing as held data qualified by a request level. After either
// reset ends it first sends the threshold across again. An access that finds the core in reset, or whose core side
// is reset before the answer arrives, completes without the core and sets NO_CORE. A STATUS read that reaches the
// core shows NO_CORE as the previous access left it, then clears it.
module mgmt_port (
    input  logic        mgmt_clk,
    input  logic        mgmt_rst_n,
    input  logic        scan_en,
    input  logic        core_reset_n,

    input  logic        mgmt_req,
    input  logic        mgmt_we,
    // Address bits 1 and 0 and write data above bit 8 select and hold nothing
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] mgmt_addr,
    input  logic [31:0] mgmt_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        mgmt_ack,
    output logic [31:0] mgmt_rdata,

    output logic        request_level,
    output logic        request_write,
    output logic [3:0]  request_register,
    output logic [8:0]  request_data,
    input  logic        answer_level,
    input  logic [31:0] answer_data
);

    localparam logic [31:0] BLOCK_ID = 32'h5341_5201;
    localparam logic [13:0] WORD_ID = 14'd0;
    localparam logic [13:0] WORD_CONTROL = 14'd1;
    localparam logic [13:0] WORD_THRESHOLD = 14'd2;
    localparam logic [13:0] WORD_STATUS = 14'd3;
    localparam logic [13:0] WORD_ERRORS = 14'd4;
    localparam logic [13:0] WORD_STEPS = 14'd5;
    localparam logic [13:0] WORD_ENTRIES = 14'd8;
    localparam logic [8:0]  THRESHOLD_RESET = 9'd128;

    // Pin registers
    logic        request_pin;
    logic        write_pin;
    logic [13:0] word_pin;
    logic [8:0]  data_pin;

    always_ff @(posedge mgmt_clk) begin
        if (!mgmt_rst_n) begin
            request_pin <= 1'b0;
        end else begin
            request_pin <= mgmt_req;
        end
    end

    always_ff @(posedge mgmt_clk) begin
        write_pin <= mgmt_we;
        word_pin <= mgmt_addr[15:2];
        data_pin <= mgmt_wdata[8:0];
    end

    // Core reset as the register side sees it
    // This synchronizer has no reset, so the first access after a register port reset already sees the core.
    logic core_running;

    cdc_sync u_core_running_sync (
        .clk     (mgmt_clk),
        .rst_n   (1'b1),
        .data_in (core_reset_n),
        .data_out(core_running)
    );

    // Answer synchronizer
    logic answer_seen;

    cdc_sync u_answer_sync (
        .clk     (mgmt_clk),
        .rst_n   (mgmt_rst_n),
        .data_in (answer_level),
        .data_out(answer_seen)
    );

    // Access decode
    logic select_id;
    logic select_control;
    logic select_threshold;
    logic select_status;
    logic select_errors;
    logic select_counter;
    logic needs_core;
    logic threshold_write;
    logic crosses;

    assign select_id = word_pin == WORD_ID;
    assign select_control = word_pin == WORD_CONTROL;
    assign select_threshold = word_pin == WORD_THRESHOLD;
    assign select_status = word_pin == WORD_STATUS;
    assign select_errors = word_pin == WORD_ERRORS;
    assign select_counter = word_pin >= WORD_STEPS && word_pin <= WORD_ENTRIES;
    assign needs_core = write_pin ? (select_control || select_errors)
                                  : (select_status || select_errors || select_counter);
    assign threshold_write = write_pin && select_threshold;
    assign crosses = needs_core || threshold_write;

    // Handshake state
    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_SEND,
        STATE_RESPOND,
        STATE_RELEASE
    } state_t;

    state_t     state;
    logic       refresh_active;
    logic       refresh_pending;
    logic       no_core;
    logic [8:0] threshold;

    logic new_request;
    logic crossing_free;
    logic start_refresh;
    logic start_access;
    logic answer_local;
    logic answer_without_core;
    logic abandon;
    logic answer_arrived;
    logic respond_core;
    logic respond;

    assign new_request = state == STATE_IDLE && request_pin && !mgmt_ack;
    assign crossing_free = state == STATE_IDLE && !answer_seen;
    assign start_refresh = crossing_free && refresh_pending && core_running;
    assign start_access = crossing_free && !refresh_pending && core_running && new_request && crosses;
    assign answer_local = new_request && !crosses;
    assign answer_without_core = new_request && crosses && !core_running;
    assign abandon = state == STATE_SEND && !core_running;
    assign answer_arrived = state == STATE_SEND && core_running && answer_seen;
    assign respond_core = state == STATE_RESPOND && !refresh_active;
    assign respond = answer_local || answer_without_core || (abandon && !refresh_active) || respond_core;

    always_ff @(posedge mgmt_clk) begin
        if (!mgmt_rst_n) begin
            state <= STATE_IDLE;
            request_level <= 1'b0;
            refresh_active <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start_refresh || start_access) begin
                        state <= STATE_SEND;
                        request_level <= 1'b1;
                        refresh_active <= start_refresh;
                    end
                end
                STATE_SEND: begin
                    if (abandon) begin
                        state <= STATE_RELEASE;
                        request_level <= 1'b0;
                    end else if (answer_arrived) begin
                        state <= STATE_RESPOND;
                        request_level <= 1'b0;
                    end
                end
                STATE_RESPOND: begin
                    state <= STATE_RELEASE;
                end
                default: begin
                    if (!answer_seen) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Held request
    always_ff @(posedge mgmt_clk) begin
        if (start_refresh) begin
            request_write <= 1'b1;
            request_register <= WORD_THRESHOLD[3:0];
            request_data <= threshold;
        end else if (start_access) begin
            request_write <= write_pin;
            request_register <= word_pin[3:0];
            request_data <= data_pin;
        end
    end

    // Configuration refresh after either reset
    always_ff @(posedge mgmt_clk) begin
        if (!mgmt_rst_n) begin
            refresh_pending <= 1'b1;
        end else if (!core_running) begin
            refresh_pending <= 1'b1;
        end else if (state == STATE_RESPOND && refresh_active) begin
            refresh_pending <= 1'b0;
        end
    end

    // Threshold copy
    always_ff @(posedge mgmt_clk) begin
        if (!mgmt_rst_n) begin
            threshold <= THRESHOLD_RESET;
        end else if (threshold_write && (start_access || answer_without_core)) begin
            threshold <= data_pin;
        end
    end

    // NO_CORE
    always_ff @(posedge mgmt_clk) begin
        if (!mgmt_rst_n) begin
            no_core <= 1'b0;
        end else if (needs_core && (answer_without_core || (abandon && !refresh_active))) begin
            no_core <= 1'b1;
        end else if (needs_core && respond_core) begin
            no_core <= 1'b0;
        end
    end

    // Answer taken from the core
    logic        answer_clk;
    logic [31:0] answer_captured;

    clock_gate u_answer_gate (
        .clk      (mgmt_clk),
        .enable   (answer_arrived && !request_write),
        .scan_en  (scan_en),
        .gated_clk(answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        answer_captured <= answer_data;
    end

    // Read data
    logic [31:0] response;

    always_comb begin
        response = 32'd0;
        if (write_pin) begin
            response = 32'd0;
        end else if (answer_local && select_id) begin
            response = BLOCK_ID;
        end else if (answer_local && select_threshold) begin
            response = {23'd0, threshold};
        end else if (respond_core) begin
            response = answer_captured | {29'd0, select_status && no_core, 1'b0, select_status && !core_running};
        end else if (select_status && !answer_local) begin
            response = {29'd0, 1'b1, 1'b0, !core_running};
        end
    end

    // Port handshake
    always_ff @(posedge mgmt_clk) begin
        if (!mgmt_rst_n) begin
            mgmt_ack <= 1'b0;
            mgmt_rdata <= 32'd0;
        end else if (respond) begin
            mgmt_ack <= 1'b1;
            mgmt_rdata <= response;
        end else if (!request_pin) begin
            mgmt_ack <= 1'b0;
            mgmt_rdata <= 32'd0;
        end
    end

endmodule
