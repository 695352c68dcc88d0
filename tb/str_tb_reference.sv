// Search reference for the testbench

`timescale 1ns/1ps

module str_tb_reference;

    localparam int MAX_SAMPLES = 12288;

    logic [15:0] image [MAX_SAMPLES];
    longint      difference_power = 0;

    task automatic set_sample(input int index, input logic [15:0] value);
        image[index] = value;
    endtask

    function automatic int sample_i(input int index);
        return int'($signed(image[index][15:8]));
    endfunction

    function automatic int sample_q(input int index);
        return int'($signed(image[index][7:0]));
    endfunction

    // Sum the difference power of the first 1,024 samples
    task automatic prepare();
        longint sum;
        int     step_i;
        int     step_q;
        sum = 0;
        for (int j = 1; j < 1024; j++) begin
            step_i = sample_i(j) - sample_i(j - 1);
            step_q = sample_q(j) - sample_q(j - 1);
            sum += longint'(step_i * step_i + step_q * step_q);
        end
        difference_power = sum >>> 10;
    endtask

    function automatic int interpolate(input int left, input int right, input int fraction);
        int difference;
        difference = right - left;
        return left + ((fraction * difference + 128) >>> 8);
    endfunction

    function automatic longint interpolant_count(input logic [23:0] step, input int length);
        longint span;
        span = longint'(length) - 1;
        span = span <<< 23;
        return (span + longint'(step) - 1) / longint'(step);
    endfunction

    function automatic longint round_sum(input longint value, input int shift);
        longint rounded;
        if (shift == 0) rounded = value;
        else rounded = (value + (longint'(1) <<< (shift - 1))) >>> shift;
        if (rounded > 32767) rounded = 32767;
        if (rounded < -32768) rounded = -32768;
        return rounded;
    endfunction

    // Score one hypothesis over the first length samples
    function automatic logic [31:0] entry(input logic [23:0] step, input int length, input int shift);
        longint real_sum;
        longint imaginary_sum;
        longint real_weight;
        longint imaginary_weight;
        longint count;
        longint position;
        longint index;
        longint real_rounded;
        longint imaginary_rounded;
        int     fraction;
        int     yi;
        int     yq;
        int     power;
        int     weight;

        real_sum = 0;
        imaginary_sum = 0;
        real_weight = 0;
        imaginary_weight = 0;
        count = interpolant_count(step, length);
        for (longint k = 0; k < count; k++) begin
            position = k * longint'(step);
            index = position >>> 23;
            fraction = int'((position >>> 15) & 255);
            yi = interpolate(sample_i(int'(index)), sample_i(int'(index) + 1), fraction);
            yq = interpolate(sample_q(int'(index)), sample_q(int'(index) + 1), fraction);
            power = yi * yi + yq * yq;
            weight = fraction * (256 - fraction);
            case (k & 3)
                0: begin
                    real_sum += longint'(power);
                    real_weight += longint'(weight);
                end
                1: begin
                    imaginary_sum -= longint'(power);
                    imaginary_weight -= longint'(weight);
                end
                2: begin
                    real_sum -= longint'(power);
                    real_weight -= longint'(weight);
                end
                default: begin
                    imaginary_sum += longint'(power);
                    imaginary_weight += longint'(weight);
                end
            endcase
        end

        // Add back the interpolation loss, then round
        real_sum += (((real_weight + 4096) >>> 13) * difference_power) >>> 3;
        imaginary_sum += (((imaginary_weight + 4096) >>> 13) * difference_power) >>> 3;
        real_rounded = round_sum(real_sum, shift);
        imaginary_rounded = round_sum(imaginary_sum, shift);
        return 32'(real_rounded * real_rounded + imaginary_rounded * imaginary_rounded);
    endfunction

endmodule
