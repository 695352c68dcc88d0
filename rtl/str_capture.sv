// Capture packer and bank states

module str_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,
    output logic        in_valid,
    output logic [7:0]  in_i,
    output logic [7:0]  in_q,
    input  logic        capture_en,
    input  logic        keep_block,
    input  logic [3:0]  capture_length,
    input  logic        clear_dropped,
    output logic        bank0_write,
    output logic        bank1_write,
    output logic [11:0] write_addr,
    output logic [63:0] write_data,
    input  logic        sweep_request,
    output logic        sweep_taken,
    output logic        sweep_bank,
    output logic [3:0]  sweep_bank_length,
    output logic [16:0] sweep_bank_dpower,
    input  logic        sweep_end,
    output logic [1:0]  bank0_state,
    output logic [1:0]  bank1_state,
    output logic        capture_bank,
    output logic [3:0]  bank0_length,
    output logic [3:0]  bank1_length,
    output logic [31:0] dropped
);

    localparam logic [1:0] EMPTY = 2'd0;
    localparam logic [1:0] FULL  = 2'd1;
    localparam logic [1:0] SWEEP = 2'd2;

    logic              in_block;
    logic              block_complete;
    logic [13:0]       position;
    logic [3:0]        block_length;
    logic [47:0]       word_low;
    logic              capture_empty;
    logic              accept;
    logic              first_sample;
    logic              last_sample;
    logic              last_write;
    logic              drop;

    logic [7:0]        previous_i;
    logic [7:0]        previous_q;
    logic signed [8:0] difference_i;
    logic signed [8:0] difference_q;
    logic              term_valid;
    logic              term_last;
    logic [15:0]       term_i;
    logic [15:0]       term_q;
    logic [26:0]       dpower_sum;
    logic              dpower_store;
    logic              dpower_bank;
    logic [16:0]       bank0_dpower;
    logic [16:0]       bank1_dpower;

    logic [1:0][1:0]   state;
    logic [1:0][1:0]   state_full;
    logic [1:0][1:0]   state_swap;
    logic [1:0][1:0]   state_next;
    logic              capture_next;
    logic              replay_next;
    logic              take;

    // Register the input samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_i     <= '0;
            in_q     <= '0;
        end else begin
            in_valid <= smp_valid;
            in_i     <= smp_i;
            in_q     <= smp_q;
        end
    end

    // Decide whether the sample is captured
    assign capture_empty = state[capture_bank] == EMPTY;
    assign accept        = in_valid && capture_en && capture_empty && !block_complete;
    assign first_sample  = accept && !in_block;
    assign last_sample   = accept && position[13:10] == block_length - 4'd1 && &position[9:0];
    assign drop          = in_valid && capture_en && !accept;

    // Count the block's samples
    // A block that ends waits here until its bank turns FULL, so a sample in that
    // cycle is dropped instead of starting a new block in the same bank.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_block       <= 1'b0;
            block_complete <= 1'b0;
            position       <= '0;
            block_length   <= '0;
        end else begin
            if (last_write) begin
                block_complete <= 1'b0;
            end else if (last_sample) begin
                block_complete <= 1'b1;
            end

            if (!capture_en || last_sample) begin
                in_block <= 1'b0;
            end else if (first_sample) begin
                in_block <= 1'b1;
            end

            if (first_sample) begin
                block_length <= capture_length;
            end

            if (!capture_en || last_sample) begin
                position <= '0;
            end else if (accept) begin
                position <= position + 14'd1;
            end
        end
    end

    // Pack four samples a word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_low    <= '0;
            bank0_write <= 1'b0;
            bank1_write <= 1'b0;
            last_write  <= 1'b0;
            write_addr  <= '0;
            write_data  <= '0;
        end else begin
            if (accept) begin
                word_low <= {in_i, in_q, word_low[47:16]};
            end
            bank0_write <= accept && &position[1:0] && !capture_bank;
            bank1_write <= accept && &position[1:0] && capture_bank;
            last_write  <= last_sample;
            if (accept && &position[1:0]) begin
                write_addr <= position[13:2];
                write_data <= {in_i, in_q, word_low};
            end
        end
    end

    // Form the difference terms
    assign difference_i = 9'($signed(in_i)) - 9'($signed(previous_i));
    assign difference_q = 9'($signed(in_q)) - 9'($signed(previous_q));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_i <= '0;
            previous_q <= '0;
            term_valid <= 1'b0;
            term_last  <= 1'b0;
            term_i     <= '0;
            term_q     <= '0;
        end else begin
            if (accept) begin
                previous_i <= in_i;
                previous_q <= in_q;
            end
            term_valid <= accept && in_block && position[13:10] == 4'd0;
            term_last  <= accept && position[13:10] == 4'd0 && &position[9:0];
            term_i     <= square(difference_i);
            term_q     <= square(difference_q);
        end
    end

    // Store D with the bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dpower_sum   <= '0;
            dpower_store <= 1'b0;
            dpower_bank  <= 1'b0;
            bank0_dpower <= '0;
            bank1_dpower <= '0;
        end else begin
            if (first_sample) begin
                dpower_sum <= '0;
            end else if (term_valid) begin
                dpower_sum <= dpower_sum + 27'(term_i) + 27'(term_q);
            end
            dpower_store <= term_last;
            dpower_bank  <= capture_bank;
            if (dpower_store && !dpower_bank) begin
                bank0_dpower <= dpower_sum[26:10];
            end
            if (dpower_store && dpower_bank) begin
                bank1_dpower <= dpower_sum[26:10];
            end
        end
    end

    // Count the samples not captured
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped <= '0;
        end else if (clear_dropped) begin
            dropped <= '0;
        end else if (drop && ~&dropped) begin
            dropped <= dropped + 32'd1;
        end
    end

    // Mark the bank FULL after its last word
    always_comb begin
        state_full = state;
        if (last_write) begin
            state_full[capture_bank] = FULL;
        end
    end

    // Swap a full capture bank with a free replay bank
    always_comb begin
        state_swap   = state_full;
        capture_next = capture_bank;
        if (state_full[capture_bank] == FULL && state_full[!capture_bank] != SWEEP
                && !(keep_block && state_full[!capture_bank] == FULL)) begin
            capture_next              = !capture_bank;
            state_swap[!capture_bank] = EMPTY;
        end
    end

    // Take a start, end a sweep
    always_comb begin
        state_next  = state_swap;
        replay_next = !capture_next;
        take        = sweep_request && state_swap[replay_next] == FULL;
        if (take) begin
            state_next[replay_next] = SWEEP;
        end else if (sweep_end && state_swap[replay_next] == SWEEP) begin
            state_next[replay_next] = FULL;
        end
    end

    // Hold the bank states
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= {EMPTY, EMPTY};
            capture_bank <= 1'b0;
            sweep_taken  <= 1'b0;
            bank0_length <= '0;
            bank1_length <= '0;
        end else begin
            state        <= state_next;
            capture_bank <= capture_next;
            sweep_taken  <= take;
            if (last_write && !capture_bank) begin
                bank0_length <= block_length;
            end
            if (last_write && capture_bank) begin
                bank1_length <= block_length;
            end
        end
    end

    assign bank0_state       = state[0];
    assign bank1_state       = state[1];
    assign sweep_bank        = !capture_bank;
    assign sweep_bank_length = capture_bank ? bank0_length : bank1_length;
    assign sweep_bank_dpower = capture_bank ? bank0_dpower : bank1_dpower;

    function automatic logic [15:0] square(input logic signed [8:0] value);
        return 16'(value) * 16'(value);
    endfunction

endmodule
