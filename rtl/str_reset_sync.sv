// Reset synchronizer

module str_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic sync_n
);

    logic first;
    logic second;

    // Release on the second clock edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= 1'b1;
            second <= first;
        end
    end

    // Pass the pin through for scan
    assign sync_n = test_mode ? rst_n : second;

endmodule
