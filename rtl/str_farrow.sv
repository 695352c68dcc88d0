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

        logic signed [10:0] enter_a3;
        logic signed [11:0] enter_a2;
        logic signed [8:0]  enter_a1;
        logic signed [8:0]  enter_a0;

        logic signed [26:0] horner2;
        logic signed [14:0] h2;
        logic signed [8:0]  stage1_a1;
        logic signed [8:0]  stage1_a0;

        logic signed [26:0] horner1;
        logic signed [14:0] h1;
        logic signed [8:0]  stage2_a0;

        logic signed [26:0] horner0;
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

        // Hold the sums that enter the Horner stages next
        // A queued interpolant enters one cycle after its window, so its sums are the
        // window register's. Choosing here keeps the multiplexer out of the first stage.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                enter_a3 <= '0;
                enter_a2 <= '0;
                enter_a1 <= '0;
                enter_a0 <= '0;
            end else if (queue_load) begin
                enter_a3 <= window_a3;
                enter_a2 <= window_a2;
                enter_a1 <= window_a1;
                enter_a0 <= window_a0;
            end else begin
                enter_a3 <= sum_a3;
                enter_a2 <= sum_a2;
                enter_a1 <= sum_a1;
                enter_a0 <= sum_a0;
            end
        end

        // Run the Horner stages
        // Each stage adds its coefficient ahead of the shift, as ((h mu + r) >> k) + 4a equals
        // (h mu + r + 4a 2^k) >> k, so a stage has a single carry-propagate adder.
        assign horner2 = multiply_add(15'(enter_a3), enter_mu, 27'sd128 + (27'(enter_a2) <<< 10));
        assign horner1 = multiply_add(h2, stage1_mu, 27'sd512 + (27'(stage1_a1) <<< 12));
        assign horner0 = multiply_add(h1, stage2_mu, 27'sd512 + (27'(stage2_a0) <<< 12));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                h2        <= '0;
                h1        <= '0;
                h0        <= '0;
                stage1_a1 <= '0;
                stage1_a0 <= '0;
                stage2_a0 <= '0;
            end else begin
                h2        <= 15'(horner2 >>> 8);
                h1        <= 15'(horner1 >>> 10);
                h0        <= 15'(horner0 >>> 10);
                stage1_a1 <= enter_a1;
                stage1_a0 <= enter_a0;
                stage2_a0 <= stage1_a0;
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

    // Take one row for each bit of the fraction, so that the addend joins the rows in one adder
    // tree. A Booth multiplier would bring its own carry-propagate adder.
    function automatic logic signed [26:0] multiply_add(
        input logic signed [14:0] value,
        input logic [9:0]         mu,
        input logic signed [26:0] addend
    );
        logic signed [26:0] total;
        total = addend;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            total = total + (mu[bit_index] ? 27'(value) <<< bit_index : 27'sd0);
        end
        return total;
    endfunction

endmodule
