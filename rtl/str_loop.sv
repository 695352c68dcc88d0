// Proportional-integral loop filter

module str_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic [23:0] track_step,
    input  logic        error_valid,
    input  logic [21:0] error,
    input  logic [3:0]  kp,
    input  logic [4:0]  ki,
    output logic [23:0] step
);

    localparam logic signed [26:0] STEP_LOW  = 27'sh0300000;
    localparam logic signed [26:0] STEP_HIGH = 27'sh0A00000;

    logic signed [22:0] doubled;
    logic signed [22:0] proportional_half;
    logic signed [22:0] integral_half;

    logic               term_valid;
    logic signed [22:0] proportional;
    logic signed [22:0] integral;

    logic signed [23:0] integrator;
    logic [23:0]        base;
    logic signed [26:0] base_signed;

    logic signed [24:0] integrator_sum;
    logic               integrator_high;
    logic               integrator_low;
    logic signed [23:0] integrator_next;
    logic signed [26:0] step_open;
    logic signed [26:0] step_high;
    logic signed [26:0] step_low;
    logic signed [26:0] step_sum;
    logic [23:0]        step_next;
    logic [23:0]        step_preset;

    // Shift twice the error by the gains in force
    // Halving such a term and adding its low bit gives (e + 2^(n-1)) >> n for n of 1 or more
    // and e for n of 0, so the next stage takes the low bit as a carry into its own adders.
    assign doubled           = {error, 1'b0};
    assign proportional_half = doubled >>> kp;
    assign integral_half     = doubled >>> ki;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid   <= 1'b0;
            proportional <= '0;
            integral     <= '0;
        end else begin
            term_valid   <= error_valid & ~restart;
            proportional <= proportional_half;
            integral     <= integral_half;
        end
    end

    // Integrate with saturation
    assign integrator_sum  = 25'(integrator) + 25'(integral >>> 1) + 25'(integral[0]);
    assign integrator_high = !integrator_sum[24] && integrator_sum[23];
    assign integrator_low  = integrator_sum[24] && !integrator_sum[23];

    always_comb begin
        if (integrator_high) begin
            integrator_next = 24'sh7FFFFF;
        end else if (integrator_low) begin
            integrator_next = -24'sh800000;
        end else begin
            integrator_next = integrator_sum[23:0];
        end
    end

    // Form the new step for each case of the integrator
    // The three sums run beside the integrator's own adder, so the saturation only selects one.
    assign base_signed = 27'(base);
    assign step_open   = base_signed + 27'(integrator) + 27'(integral >>> 1) + 27'(integral[0])
                       + 27'(proportional >>> 1) + 27'(proportional[0]);
    assign step_high   = base_signed + 27'sh07FFFFF + 27'(proportional >>> 1) + 27'(proportional[0]);
    assign step_low    = base_signed - 27'sh0800000 + 27'(proportional >>> 1) + 27'(proportional[0]);
    assign step_sum    = (step_high & {27{integrator_high}}) | (step_low & {27{integrator_low}})
                       | (step_open & {27{!integrator_high && !integrator_low}});

    // Limit the new step
    always_comb begin
        if (step_sum < STEP_LOW) begin
            step_next = STEP_LOW[23:0];
        end else if (step_sum > STEP_HIGH) begin
            step_next = STEP_HIGH[23:0];
        end else begin
            step_next = step_sum[23:0];
        end
    end

    // Limit the preset step
    always_comb begin
        if (track_step < STEP_LOW[23:0]) begin
            step_preset = STEP_LOW[23:0];
        end else if (track_step > STEP_HIGH[23:0]) begin
            step_preset = STEP_HIGH[23:0];
        end else begin
            step_preset = track_step;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator <= '0;
            base       <= 24'h400000;
            step       <= 24'h400000;
        end else if (restart) begin
            integrator <= '0;
            base       <= track_step;
            step       <= step_preset;
        end else if (term_valid) begin
            integrator <= integrator_next;
            step       <= step_next;
        end
    end

endmodule
