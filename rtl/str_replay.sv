// Replay and lane feed

module str_replay #(
    parameter int LANES = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             pass_start,
    input  logic [LANES-1:0] lane_active,
    input  logic             replay_bank,
    input  logic [3:0]       pass_length,
    output logic             bank0_read,
    output logic             bank1_read,
    output logic [11:0]      read_addr,
    input  logic [63:0]      bank0_rdata,
    input  logic [63:0]      bank1_rdata,
    input  logic             bank0_rvalid,
    input  logic             bank1_rvalid,
    output logic             feed_valid,
    output logic [15:0]      feed_sample,
    input  logic [LANES-1:0] lane_credit
);

    localparam int WORDS = 4;
    localparam int CREDITS = 8;

    logic [12:0]      words_left;
    logic [2:0]       free_slots;
    logic             read_go;

    logic [WORDS-1:0][63:0] word_buffer;
    logic [1:0]       write_slot;
    logic [1:0]       read_slot;
    logic [2:0]       word_count;
    logic [1:0]       sample_index;
    logic             word_arrive;
    logic [63:0]      word_data;
    logic             word_done;
    logic [63:0]      head_word;

    logic [LANES-1:0]      active;
    logic [LANES-1:0][3:0] credit_count;
    logic [LANES-1:0]      credit_ready;
    logic [LANES-1:0]      return_stage1;
    logic [LANES-1:0]      return_stage2;
    logic                  issue;

    logic             feed_stage1_valid;
    logic [15:0]      feed_stage1_sample;

    // Read the bank ahead of the issue point
    // A word slot is reserved when its read is sent, so the buffer cannot overflow
    // whatever the bank latency.
    assign read_go = words_left != 13'd0 && free_slots != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_left <= '0;
            free_slots <= 3'(WORDS);
            bank0_read <= 1'b0;
            bank1_read <= 1'b0;
            read_addr  <= '0;
        end else if (pass_start) begin
            words_left <= {1'b0, pass_length, 8'd0};
            free_slots <= 3'(WORDS);
            bank0_read <= 1'b0;
            bank1_read <= 1'b0;
            read_addr  <= '0;
        end else begin
            if (read_go) begin
                words_left <= words_left - 13'd1;
            end
            free_slots <= free_slots - 3'(read_go) + 3'(word_done);
            bank0_read <= read_go && !replay_bank;
            bank1_read <= read_go && replay_bank;
            if (bank0_read || bank1_read) begin
                read_addr <= read_addr + 12'd1;
            end
        end
    end

    // Buffer the returned words
    assign word_arrive = replay_bank ? bank1_rvalid : bank0_rvalid;
    assign word_data   = replay_bank ? bank1_rdata : bank0_rdata;
    assign word_done   = issue && &sample_index;
    assign head_word   = word_buffer[read_slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_buffer  <= '0;
            write_slot   <= '0;
            read_slot    <= '0;
            word_count   <= '0;
            sample_index <= '0;
        end else if (pass_start) begin
            write_slot   <= '0;
            read_slot    <= '0;
            word_count   <= '0;
            sample_index <= '0;
        end else begin
            if (word_arrive) begin
                word_buffer[write_slot] <= word_data;
                write_slot              <= write_slot + 2'd1;
            end
            if (issue) begin
                sample_index <= sample_index + 2'd1;
            end
            if (word_done) begin
                read_slot <= read_slot + 2'd1;
            end
            word_count <= word_count + 3'(word_arrive) - 3'(word_done);
        end
    end

    // Issue on credit from every active lane
    // Inactive lanes are left out, so a short last pass cannot stall on a lane
    // whose clock is off.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            credit_ready[lane] = !active[lane] || credit_count[lane] != 4'd0;
        end
    end

    assign issue = word_count != 3'd0 && &credit_ready;

    // Count the credits of each lane
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active        <= '0;
            credit_count  <= '0;
            return_stage1 <= '0;
            return_stage2 <= '0;
        end else begin
            active        <= lane_active;
            return_stage1 <= lane_credit;
            return_stage2 <= return_stage1;
            for (int lane = 0; lane < LANES; lane++) begin
                if (pass_start) begin
                    credit_count[lane] <= 4'(CREDITS);
                end else begin
                    credit_count[lane] <= credit_count[lane] - 4'(issue && active[lane]) + 4'(return_stage2[lane]);
                end
            end
        end
    end

    // Send samples down the corridor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_stage1_valid  <= 1'b0;
            feed_stage1_sample <= '0;
            feed_valid         <= 1'b0;
            feed_sample        <= '0;
        end else begin
            feed_stage1_valid <= issue;
            if (issue) begin
                feed_stage1_sample <= head_word[16*sample_index +: 16];
            end
            feed_valid <= feed_stage1_valid;
            if (feed_stage1_valid) begin
                feed_sample <= feed_stage1_sample;
            end
        end
    end

endmodule
