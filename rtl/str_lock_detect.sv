// Lock detector

module str_lock_detect (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        detect,
    input  logic [9:0]  sym_i,
    input  logic [9:0]  sym_q,
    input  logic [9:0]  mid_i,
    input  logic [9:0]  mid_q,
    input  logic [3:0]  dwell,
    input  logic [11:0] lock_threshold,
    output logic [1:0]  entry,
    output logic        lock
);

    logic [9:0]         magnitude_i;
    logic [9:0]         magnitude_q;
    logic [9:0]         magnitude_mid_i;
    logic [9:0]         magnitude_mid_q;
    logic signed [11:0] metric_next;

    logic               metric_valid;
    logic signed [11:0] metric;

    logic signed [26:0] sum;
    logic [14:0]        count;
    logic signed [26:0] sum_next;
    logic [14:0]        dwell_last;
    logic               dwell_end;
    logic signed [26:0] threshold_scaled;
    logic               above;

    // Form the lock metric
    assign magnitude_i     = sym_i[9] ? 10'd0 - sym_i : sym_i;
    assign magnitude_q     = sym_q[9] ? 10'd0 - sym_q : sym_q;
    assign magnitude_mid_i = mid_i[9] ? 10'd0 - mid_i : mid_i;
    assign magnitude_mid_q = mid_q[9] ? 10'd0 - mid_q : mid_q;
    assign metric_next     = $signed({2'b00, magnitude_i} + {2'b00, magnitude_q})
                           - $signed({2'b00, magnitude_mid_i} + {2'b00, magnitude_mid_q});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            metric       <= '0;
        end else begin
            metric_valid <= detect & ~restart;
            metric       <= metric_next;
        end
    end

    // Compare the dwell sum with the scaled threshold
    assign sum_next         = sum + 27'(metric);
    assign dwell_last       = ~(15'h7FFF << dwell);
    assign dwell_end        = count >= dwell_last;
    assign threshold_scaled = 27'($signed(lock_threshold)) <<< dwell;
    assign above            = sum_next >= threshold_scaled;

    // Step through the gain entries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum   <= '0;
            count <= '0;
            entry <= '0;
            lock  <= 1'b0;
        end else if (restart) begin
            sum   <= '0;
            count <= '0;
            entry <= '0;
            lock  <= 1'b0;
        end else if (metric_valid & dwell_end) begin
            sum   <= '0;
            count <= '0;
            if (!above) begin
                entry <= '0;
                lock  <= 1'b0;
            end else if (entry == 2'd3) begin
                lock  <= 1'b1;
            end else begin
                entry <= entry + 2'd1;
            end
        end else if (metric_valid) begin
            sum   <= sum_next;
            count <= count + 15'd1;
        end
    end

endmodule
