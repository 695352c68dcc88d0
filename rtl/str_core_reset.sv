// Core reset sequence

module str_core_reset (
    input  logic clk,
    input  logic request_n,
    input  logic rst_n,
    input  logic test_mode,
    output logic core_rst_n,
    output logic notice
);

    logic request;
    logic delay1;
    logic delay2;
    logic delay3;
    logic delay4;
    logic core_q;
    logic notice_q;

    assign request = ~request_n;

    // Delay the request by up to four cycles
    always_ff @(posedge clk) begin
        delay1 <= request;
        delay2 <= delay1;
        delay3 <= delay2;
        delay4 <= delay3;
    end

    // Raise the notice two cycles ahead of the core reset and drop it one cycle after
    always_ff @(posedge clk) begin
        core_q   <= delay2 | delay3;
        notice_q <= request | delay1 | delay2 | delay3 | delay4;
    end

    // Pass the pin through for scan
    assign core_rst_n = test_mode ? rst_n : ~core_q;
    assign notice     = test_mode ? ~rst_n : notice_q;

endmodule
