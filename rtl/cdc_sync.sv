// Two-flop synchronizer for one level signal
module cdc_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic data_in,
    output logic data_out
);

    logic sync_first;
    logic sync_second;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sync_first <= 1'b0;
            sync_second <= 1'b0;
        end else begin
            sync_first <= data_in;
            sync_second <= sync_first;
        end
    end

    assign data_out = sync_second;

endmodule
