// Gardner timing error detector

module str_gardner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic        sym_valid,
    input  logic        sym_strobe,
    input  logic [9:0]  sym_i,
    input  logic [9:0]  sym_q,
    output logic        detect,
    output logic [9:0]  mid_i,
    output logic [9:0]  mid_q,
    output logic        error_valid,
    output logic [21:0] error
);

    logic               have_last;
    logic [9:0]         last_i;
    logic [9:0]         last_q;

    logic signed [10:0] difference_i;
    logic signed [10:0] difference_q;
    logic               product_valid;
    logic signed [20:0] product_i;
    logic signed [20:0] product_q;

    // Keep the last on-time and mid-symbol interpolants
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_last <= 1'b0;
            last_i    <= '0;
            last_q    <= '0;
            mid_i     <= '0;
            mid_q     <= '0;
        end else if (restart) begin
            have_last <= 1'b0;
        end else if (sym_valid & sym_strobe) begin
            have_last <= 1'b1;
            last_i    <= sym_i;
            last_q    <= sym_q;
        end else if (sym_valid) begin
            mid_i     <= sym_i;
            mid_q     <= sym_q;
        end
    end

    assign detect = sym_valid & sym_strobe & have_last;

    // Form the products
    assign difference_i = $signed(last_i) - $signed(sym_i);
    assign difference_q = $signed(last_q) - $signed(sym_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_i     <= '0;
            product_q     <= '0;
        end else begin
            product_valid <= detect & ~restart;
            product_i     <= difference_i * $signed(mid_i);
            product_q     <= difference_q * $signed(mid_q);
        end
    end

    // Sum the error
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            error       <= '0;
        end else begin
            error_valid <= product_valid & ~restart;
            error       <= product_i + product_q;
        end
    end

endmodule
