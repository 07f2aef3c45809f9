// Core side of the register crossing, with the error bits, the counters and the core's copy of the threshold. A
// request is seen through a two-flop synchronizer, captured from the register side's held data, and performed in the
// next cycle. The answer is held while the acknowledge level is high, and the level falls once the request level has
// fallen. Error bits are sticky with a new error winning over a clear, and a counter clear wins over a count.
module core_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        request_level,
    input  logic        request_write,
    input  logic [3:0]  request_register,
    input  logic [8:0]  request_data,
    output logic        answer_level,
    output logic [31:0] answer_data,

    input  logic        error_credit,
    input  logic        error_length,
    input  logic        error_order,
    input  logic        error_format,
    input  logic [2:0]  accepted,
    input  logic        step_done,
    input  logic        dense_done,
    input  logic [2:0]  sparse_done,
    input  logic        idle,

    output logic [8:0]  threshold,
    output logic        start_credits
);

    localparam logic [3:0] REGISTER_CONTROL = 4'd1;
    localparam logic [3:0] REGISTER_THRESHOLD = 4'd2;
    localparam logic [3:0] REGISTER_STATUS = 4'd3;
    localparam logic [3:0] REGISTER_ERRORS = 4'd4;
    localparam logic [3:0] REGISTER_STEPS = 4'd5;
    localparam logic [3:0] REGISTER_DENSE = 4'd6;
    localparam logic [3:0] REGISTER_SPARSE = 4'd7;
    localparam logic [3:0] REGISTER_ENTRIES = 4'd8;

    // Request synchronizer
    logic request_seen;

    cdc_sync u_request_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .data_in (request_level),
        .data_out(request_seen)
    );

    // Handshake
    logic request_taken;
    logic capture;
    logic perform;

    assign capture = request_seen && !request_taken;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_taken <= 1'b0;
            perform <= 1'b0;
            answer_level <= 1'b0;
        end else begin
            perform <= capture;
            if (capture) begin
                request_taken <= 1'b1;
            end else if (answer_level && !request_seen) begin
                request_taken <= 1'b0;
            end
            if (perform) begin
                answer_level <= 1'b1;
            end else if (!request_seen) begin
                answer_level <= 1'b0;
            end
        end
    end

    // Request capture
    logic       captured_write;
    logic [3:0] captured_register;
    logic [8:0] captured_data;

    always_ff @(posedge clk) begin
        if (capture) begin
            captured_write <= request_write;
            captured_register <= request_register;
            captured_data <= request_data;
        end
    end

    // Access decode
    logic write_errors;
    logic clear_counters;
    logic write_threshold;
    logic read_answer;

    assign write_errors = perform && captured_write && captured_register == REGISTER_ERRORS;
    assign clear_counters = perform && captured_write && captured_register == REGISTER_CONTROL && captured_data[0];
    assign write_threshold = perform && captured_write && captured_register == REGISTER_THRESHOLD;
    assign read_answer = perform && !captured_write;

    // Event registers
    logic [3:0] error_event;
    logic [2:0] entries_event;
    logic       step_event;
    logic       dense_event;
    logic [2:0] sparse_event;
    logic       engine_idle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_event <= 4'd0;
            entries_event <= 3'd0;
            step_event <= 1'b0;
            dense_event <= 1'b0;
            sparse_event <= 3'd0;
            engine_idle <= 1'b1;
        end else begin
            error_event <= {error_format, error_order, error_length, error_credit};
            entries_event <= accepted;
            step_event <= step_done;
            dense_event <= dense_done;
            sparse_event <= sparse_done;
            engine_idle <= idle;
        end
    end

    // Errors, bit 3 of the register is reserved
    logic [3:0] errors;
    logic [3:0] error_clear;

    assign error_clear = write_errors ? {captured_data[4], captured_data[2:0]} : 4'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            errors <= 4'd0;
        end else begin
            errors <= (errors & ~error_clear) | error_event;
        end
    end

    // Counters
    logic [31:0] steps_count;
    logic [31:0] dense_count;
    logic [31:0] sparse_count;
    logic [31:0] entries_count;
    logic [15:0] status_steps;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            steps_count <= 32'd0;
            dense_count <= 32'd0;
            sparse_count <= 32'd0;
            entries_count <= 32'd0;
        end else if (clear_counters) begin
            steps_count <= 32'd0;
            dense_count <= 32'd0;
            sparse_count <= 32'd0;
            entries_count <= 32'd0;
        end else begin
            steps_count <= steps_count + 32'(step_event);
            dense_count <= dense_count + 32'(dense_event);
            sparse_count <= sparse_count + 32'(sparse_event);
            entries_count <= entries_count + 32'(entries_event);
        end
    end

    // STATUS keeps its own step count, which the counter clear leaves alone
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_steps <= 16'd0;
        end else begin
            status_steps <= status_steps + 16'(step_event);
        end
    end

    // Threshold copy
    logic configured;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            threshold <= 9'd128;
            configured <= 1'b0;
        end else if (write_threshold) begin
            threshold <= captured_data;
            configured <= 1'b1;
        end
    end

    assign start_credits = configured;

    // Read value
    logic [31:0] read_value;

    always_comb begin
        case (captured_register)
            REGISTER_STATUS: read_value = {status_steps, 14'd0, engine_idle, 1'b0};
            REGISTER_ERRORS: read_value = {27'd0, errors[3], 1'b0, errors[2:0]};
            REGISTER_STEPS: read_value = steps_count;
            REGISTER_DENSE: read_value = dense_count;
            REGISTER_SPARSE: read_value = sparse_count;
            REGISTER_ENTRIES: read_value = entries_count;
            default: read_value = 32'd0;
        endcase
    end

    // Answer held for the register side
    logic answer_clk;

    clock_gate u_answer_gate (
        .clk      (clk),
        .enable   (read_answer),
        .scan_en  (scan_en),
        .gated_clk(answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        answer_data <= read_value;
    end

endmodule
