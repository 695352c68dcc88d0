// Cubic Farrow interpolator

module str_farrow (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       restart,
    input  logic       sample_valid,
    input  logic [7:0] sample_i,
    input  logic [7:0] sample_q,
    input  logic       queue_load,
    input  logic       enter_valid,
    input  logic       enter_from_queue,
    input  logic [9:0] enter_mu,
    input  logic       enter_strobe,
    output logic       out_valid,
    output logic       out_strobe,
    output logic [9:0] out_i,
    output logic [9:0] out_q
);

    logic       stage1_valid;
    logic       stage2_valid;
    logic       stage3_valid;
    logic       stage1_strobe;
    logic       stage2_strobe;
    logic       stage3_strobe;
    logic [9:0] stage1_mu;
    logic [9:0] stage2_mu;

    logic [1:0][7:0] sample;
    logic [1:0][9:0] result;

    assign sample[0] = sample_i;
    assign sample[1] = sample_q;
    assign out_i     = result[0];
    assign out_q     = result[1];

    // Advance the stage valids and fractions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid  <= 1'b0;
            stage2_valid  <= 1'b0;
            stage3_valid  <= 1'b0;
            out_valid     <= 1'b0;
            stage1_strobe <= 1'b0;
            stage2_strobe <= 1'b0;
            stage3_strobe <= 1'b0;
            out_strobe    <= 1'b0;
            stage1_mu     <= '0;
            stage2_mu     <= '0;
        end else begin
            stage1_valid  <= enter_valid & ~restart;
            stage2_valid  <= stage1_valid & ~restart;
            stage3_valid  <= stage2_valid & ~restart;
            out_valid     <= stage3_valid & ~restart;
            stage1_strobe <= enter_strobe & enter_valid & ~restart;
            stage2_strobe <= stage1_strobe & ~restart;
            stage3_strobe <= stage2_strobe & ~restart;
            out_strobe    <= stage3_strobe & ~restart;
            stage1_mu     <= enter_mu;
            stage2_mu     <= stage1_mu;
        end
    end

    for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
        logic signed [7:0]  x0;
        logic signed [7:0]  x1;
        logic signed [7:0]  x2;
        logic signed [7:0]  x3;

        logic signed [10:0] sum_a3;
        logic signed [11:0] sum_a2;
        logic signed [8:0]  sum_a1;
        logic signed [8:0]  sum_a0;

        logic signed [10:0] window_a3;
        logic signed [11:0] window_a2;
        logic signed [8:0]  window_a1;
        logic signed [8:0]  window_a0;

        logic signed [10:0] queue_a3;
        logic signed [11:0] queue_a2;
        logic signed [8:0]  queue_a1;
        logic signed [8:0]  queue_a0;

        logic signed [10:0] enter_a3;
        logic signed [11:0] enter_a2;
        logic signed [8:0]  enter_a1;
        logic signed [8:0]  enter_a0;

        logic signed [21:0] product2;
        logic signed [14:0] scaled2;
        logic signed [14:0] horner2;
        logic signed [14:0] h2;
        logic signed [8:0]  stage1_a1;
        logic signed [8:0]  stage1_a0;

        logic signed [25:0] product1;
        logic signed [14:0] scaled1;
        logic signed [14:0] horner1;
        logic signed [14:0] h1;
        logic signed [8:0]  stage2_a0;

        logic signed [25:0] product0;
        logic signed [14:0] scaled0;
        logic signed [14:0] horner0;
        logic signed [14:0] h0;

        logic signed [14:0] rounded;
        logic signed [9:0]  saturated;

        assign x3 = sample[channel];

        // Shift the window
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                x0 <= '0;
                x1 <= '0;
                x2 <= '0;
            end else if (sample_valid) begin
                x0 <= x1;
                x1 <= x2;
                x2 <= x3;
            end
        end

        // Form the coefficient sums
        assign sum_a3 = (11'(x1) - 11'(x2)) * 11'sd3 + 11'(x3) - 11'(x0);
        assign sum_a2 = (12'(x0) <<< 1) - 12'(x1) * 12'sd5 + (12'(x2) <<< 2) - 12'(x3);
        assign sum_a1 = 9'(x2) - 9'(x0);
        assign sum_a0 = 9'(x1) <<< 1;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                window_a3 <= '0;
                window_a2 <= '0;
                window_a1 <= '0;
                window_a0 <= '0;
            end else begin
                window_a3 <= sum_a3;
                window_a2 <= sum_a2;
                window_a1 <= sum_a1;
                window_a0 <= sum_a0;
            end
        end

        // Hold a waiting interpolant
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_a3 <= '0;
                queue_a2 <= '0;
                queue_a1 <= '0;
                queue_a0 <= '0;
            end else if (queue_load) begin
                queue_a3 <= window_a3;
                queue_a2 <= window_a2;
                queue_a1 <= window_a1;
                queue_a0 <= window_a0;
            end
        end

        assign enter_a3 = enter_from_queue ? queue_a3 : window_a3;
        assign enter_a2 = enter_from_queue ? queue_a2 : window_a2;
        assign enter_a1 = enter_from_queue ? queue_a1 : window_a1;
        assign enter_a0 = enter_from_queue ? queue_a0 : window_a0;

        // Run the first Horner stage
        assign product2 = enter_a3 * $signed({1'b0, enter_mu});
        assign scaled2  = 15'((product2 + 22'sd128) >>> 8);
        assign horner2  = scaled2 + (15'(enter_a2) <<< 2);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                h2        <= '0;
                stage1_a1 <= '0;
                stage1_a0 <= '0;
            end else begin
                h2        <= horner2;
                stage1_a1 <= enter_a1;
                stage1_a0 <= enter_a0;
            end
        end

        // Run the second Horner stage
        assign product1 = h2 * $signed({1'b0, stage1_mu});
        assign scaled1  = 15'((product1 + 26'sd512) >>> 10);
        assign horner1  = scaled1 + (15'(stage1_a1) <<< 2);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                h1        <= '0;
                stage2_a0 <= '0;
            end else begin
                h1        <= horner1;
                stage2_a0 <= stage1_a0;
            end
        end

        // Run the third Horner stage
        assign product0 = h1 * $signed({1'b0, stage2_mu});
        assign scaled0  = 15'((product0 + 26'sd512) >>> 10);
        assign horner0  = scaled0 + (15'(stage2_a0) <<< 2);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                h0 <= '0;
            end else begin
                h0 <= horner0;
            end
        end

        // Round and saturate to ten bits
        assign rounded = (h0 + 15'sd1) >>> 1;

        always_comb begin
            if (rounded > 15'sd511) begin
                saturated = 10'sd511;
            end else if (rounded < -15'sd512) begin
                saturated = -10'sd512;
            end else begin
                saturated = rounded[9:0];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                result[channel] <= '0;
            end else if (stage3_valid & ~restart) begin
                result[channel] <= saturated;
            end
        end
    end

endmodule
