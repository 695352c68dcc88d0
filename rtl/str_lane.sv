// Search lane

module str_lane #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        active,
    input  logic        pass_start,
    input  logic [3:0]  pass_length,
    input  logic        step_load,
    input  logic [3:0]  step_lane,
    input  logic [23:0] step_value,
    input  logic        feed_valid,
    input  logic [15:0] feed_sample,
    output logic        credit,
    output logic        done,
    output logic [31:0] sum_re,
    output logic [31:0] sum_im,
    output logic [31:0] sum_bre,
    output logic [31:0] sum_bim
);

    localparam int DEPTH = 8;

    logic        gated_clk;
    logic        load_this;
    logic [23:0] step;

    logic [DEPTH-1:0][15:0] buffer;
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  buffer_count;
    logic        push;
    logic        pop;

    logic [13:0] remaining;
    logic [1:0]  deficit;
    logic [1:0]  need;
    logic        produce;
    logic [15:0] window_old;
    logic [15:0] window_new;
    logic [7:0]  fraction;
    logic [24:0] ahead;
    logic [1:0]  phase;

    logic signed [8:0] slope_i;
    logic signed [8:0] slope_q;

    logic              interpolant_valid;
    logic              interpolant_negate;
    logic [7:0]        interpolant_size_i;
    logic [7:0]        interpolant_size_q;
    logic [7:0]        interpolant_fraction;

    logic              term_valid;
    logic              term_negate;
    logic [15:0]       term_power;
    logic [14:0]       term_weight;

    logic               drained;
    logic               realign;
    logic signed [28:0] power_next;
    logic signed [28:0] power_other;
    logic signed [27:0] weight_next;
    logic signed [27:0] weight_other;

    // Gate the lane off while it is inactive
    assign load_this = step_load && step_lane == 4'(INDEX);

    str_clock_gate u_gate (
        .clk         (clk),
        .enable      (active || load_this),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Load the trial step
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (load_this) begin
            step <= step_value;
        end
    end

    // Interpolate when the window holds x(n) and x(n+1)
    // The deficit counts the samples still to pop before the window reaches the
    // current interpolant. This is the lane's only single-cycle loop, so the advance
    // comes straight from the register that holds the next position.
    assign produce = deficit == 2'd0;
    assign need    = produce ? ahead[24:23] : deficit;
    assign push    = feed_valid && active;
    assign pop     = buffer_count != 4'd0 && need != 2'd0;

    // Buffer the fed samples
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer        <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            buffer_count  <= '0;
            credit        <= 1'b0;
        end else if (pass_start) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            buffer_count  <= '0;
            credit        <= 1'b0;
        end else begin
            if (push) begin
                buffer[write_pointer] <= feed_sample;
                write_pointer         <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            buffer_count <= buffer_count + 4'(push) - 4'(pop);
            credit       <= pop;
        end
    end

    // Step the position and the window
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining  <= '0;
            deficit    <= 2'd2;
            window_old <= '0;
            window_new <= '0;
            slope_i    <= '0;
            slope_q    <= '0;
            fraction   <= '0;
            ahead      <= '0;
            phase      <= '0;
        end else if (pass_start) begin
            remaining <= {pass_length, 10'd0};
            deficit   <= 2'd2;
            fraction  <= '0;
            ahead     <= {1'b0, step};
            phase     <= '0;
        end else begin
            deficit <= need - 2'(pop);
            if (pop) begin
                remaining  <= remaining - 14'd1;
                window_old <= window_new;
                window_new <= buffer[read_pointer];
                slope_i    <= 9'($signed(buffer[read_pointer][15:8])) - 9'($signed(window_new[15:8]));
                slope_q    <= 9'($signed(buffer[read_pointer][7:0])) - 9'($signed(window_new[7:0]));
            end
            if (produce) begin
                fraction <= ahead[22:15];
                ahead    <= 25'(ahead[22:0]) + 25'(step);
            end
            if (produce || realign) begin
                phase <= phase + 2'd1;
            end
        end
    end

    // Interpolate linearly between x(n) and x(n+1)
    // Only the size of each part is kept, because the power is all that uses it.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            interpolant_valid    <= 1'b0;
            interpolant_negate   <= 1'b0;
            interpolant_size_i   <= '0;
            interpolant_size_q   <= '0;
            interpolant_fraction <= '0;
        end else begin
            interpolant_valid <= produce && !pass_start;
            if (produce) begin
                interpolant_negate   <= phase[0] ^ phase[1];
                interpolant_size_i   <= magnitude(interpolate(window_old[15:8], slope_i, fraction));
                interpolant_size_q   <= magnitude(interpolate(window_old[7:0], slope_q, fraction));
                interpolant_fraction <= fraction;
            end
        end
    end

    // Square the interpolant and form its weight
    // A lane that ends on an odd count sends one zero term after its last interpolant,
    // so that the rotating sums below come to rest with RE and BRE in front.
    assign drained = remaining == 14'd0 && deficit != 2'd0 && !interpolant_valid;
    assign realign = drained && phase[0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid  <= 1'b0;
            term_negate <= 1'b0;
            term_power  <= '0;
            term_weight <= '0;
        end else begin
            term_valid <= (interpolant_valid || realign) && !pass_start;
            if (interpolant_valid || realign) begin
                term_negate <= interpolant_negate;
                term_power  <= interpolant_valid ? power(interpolant_size_i, interpolant_size_q) : 16'd0;
                term_weight <= interpolant_valid ? weight(interpolant_fraction) : 15'd0;
            end
        end
    end

    // Correlate against the line
    // Each interpolant updates RE or IM in turn, so the two sums of each kind swap
    // places on every term and a single adder serves both. The sums are kept to the
    // widths that a full block at the slowest legal step can reach.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            power_next   <= '0;
            power_other  <= '0;
            weight_next  <= '0;
            weight_other <= '0;
        end else if (pass_start) begin
            power_next   <= '0;
            power_other  <= '0;
            weight_next  <= '0;
            weight_other <= '0;
        end else if (term_valid) begin
            power_next   <= power_other;
            weight_next  <= weight_other;
            if (term_negate) begin
                power_other  <= power_next - 29'(term_power);
                weight_other <= weight_next - 28'(term_weight);
            end else begin
                power_other  <= power_next + 29'(term_power);
                weight_other <= weight_next + 28'(term_weight);
            end
        end
    end

    assign sum_re  = 32'(power_next);
    assign sum_im  = 32'(power_other);
    assign sum_bre = 32'(weight_next);
    assign sum_bim = 32'(weight_other);

    // Report the end of the pass
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else if (pass_start) begin
            done <= 1'b0;
        end else begin
            done <= drained && !phase[0] && !term_valid;
        end
    end

    // Add the base ahead of the shift, as x + ((m d + 128) >> 8) equals (256 x + m d + 128) >> 8,
    // and take one row of the slope d for each bit of m, so that one carry-propagate adder remains.
    function automatic logic signed [7:0] interpolate(
        input logic signed [7:0] base,
        input logic signed [8:0] slope,
        input logic [7:0]        position
    );
        logic signed [18:0] total;
        total = (19'(base) <<< 8) + 19'sd128;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            total = total + (position[bit_index] ? 19'(slope) <<< bit_index : 19'sd0);
        end
        return 8'(total >>> 8);
    endfunction

    function automatic logic [7:0] magnitude(input logic signed [7:0] value);
        return value[7] ? 8'(-value) : 8'(value);
    endfunction

    // Square each part with one row for every set bit, which halves the partial products.
    function automatic logic [15:0] power(
        input logic [7:0] size_i,
        input logic [7:0] size_q
    );
        logic [15:0] row_i;
        logic [15:0] row_q;
        logic [15:0] total;
        total = '0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            row_i = (16'(size_i >> (bit_index + 1)) << (2 * bit_index + 2)) | (16'd1 << (2 * bit_index));
            row_q = (16'(size_q >> (bit_index + 1)) << (2 * bit_index + 2)) | (16'd1 << (2 * bit_index));
            total = total + (size_i[bit_index] ? row_i : 16'd0) + (size_q[bit_index] ? row_q : 16'd0);
        end
        return total;
    endfunction

    // Form m(256 - m) as 16384 - (m - 128)^2, which maps smaller than the product.
    function automatic logic [14:0] weight(input logic [7:0] position);
        logic [7:0]  size;
        logic [14:0] row;
        logic [14:0] total;
        size  = position[7] ? position - 8'd128 : 8'd128 - position;
        total = '0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            row   = (15'(size >> (bit_index + 1)) << (2 * bit_index + 2)) | (15'd1 << (2 * bit_index));
            total = total + (size[bit_index] ? row : 15'd0);
        end
        return 15'd16384 - total;
    endfunction

endmodule
