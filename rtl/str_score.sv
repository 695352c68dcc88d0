// Score unit

module str_score #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   sweep_begin,
    input  logic                   unload_start,
    input  logic [8:0]             unload_base,
    input  logic [LANES-1:0]       lane_active,
    input  logic [LANES-1:0][31:0] lane_re,
    input  logic [LANES-1:0][31:0] lane_im,
    input  logic [LANES-1:0][31:0] lane_bre,
    input  logic [LANES-1:0][31:0] lane_bim,
    input  logic [16:0]            dpower,
    input  logic [3:0]             score_shift,
    output logic                   unload_done,
    input  logic                   scan_start,
    input  logic [9:0]             scan_count,
    output logic                   scan_done,
    output logic                   best_valid,
    output logic [8:0]             best_index,
    output logic [31:0]            best_score,
    output logic                   runner_valid,
    output logic [8:0]             runner_index,
    output logic [31:0]            runner_score,
    input  logic                   table_request,
    input  logic [8:0]             table_index,
    output logic                   table_ack,
    output logic [31:0]            table_data
);

    logic        gated_clk;
    logic        working;
    logic [16:0] dpower_held;
    logic [3:0]  shift_held;
    logic [14:0] rounding;

    // Unload sequence
    logic                 unloading;
    logic [LANES-1:0]     unload_select;
    logic [8:0]           unload_entry;
    logic signed [31:0]   selected_re;
    logic signed [31:0]   selected_im;
    logic signed [31:0]   selected_bre;
    logic signed [31:0]   selected_bim;

    // Correction pipeline
    logic               sums_valid;
    logic [8:0]         sums_entry;
    logic signed [29:0] sums_re;
    logic signed [29:0] sums_im;
    logic signed [15:0] bias_re;
    logic signed [15:0] bias_im;

    logic               loss_valid;
    logic [8:0]         loss_entry;
    logic signed [29:0] loss_sum_re;
    logic signed [29:0] loss_sum_im;
    logic signed [24:0] loss_low_re;
    logic signed [24:0] loss_low_im;
    logic signed [23:0] loss_high_re;
    logic signed [23:0] loss_high_im;

    logic               corrected_valid;
    logic [8:0]         corrected_entry;
    logic signed [31:0] corrected_re;
    logic signed [31:0] corrected_im;

    logic               rounded_valid;
    logic [8:0]         rounded_entry;
    logic signed [15:0] rounded_re;
    logic signed [15:0] rounded_im;

    logic               squared_valid;
    logic [8:0]         squared_entry;
    logic [31:0]        square_re;
    logic [31:0]        square_im;

    logic               last_select;
    logic [5:0]         last_stage;
    logic               write_valid;

    // Table port
    logic        sram_enable;
    logic        sram_write;
    logic [8:0]  sram_addr;
    logic [31:0] sram_wdata;
    logic [31:0] sram_rdata;

    logic        table_busy;
    logic        table_go;
    logic        scanning;
    logic [9:0]  scan_issue;
    logic [9:0]  scan_left;
    logic        scan_go;
    logic        scan_far;
    logic        read_table_stage1;
    logic        read_table_stage2;
    logic        read_scan_stage1;
    logic        read_scan_stage2;
    logic        read_scan_stage3;
    logic [8:0]  read_entry_stage1;
    logic [8:0]  read_entry_stage2;
    logic [8:0]  read_entry_stage3;
    logic        read_far_stage1;
    logic        read_far_stage2;
    logic        read_far_stage3;

    // Gate the idle unit off
    assign working = sweep_begin || unload_start || scan_start || table_request || table_busy
        || unloading || sums_valid || loss_valid || corrected_valid || rounded_valid || squared_valid
        || |last_stage || unload_done || scanning || scan_done || sram_enable || read_table_stage2
        || read_scan_stage2 || read_scan_stage3 || table_ack;

    str_clock_gate u_gate (
        .clk         (clk),
        .enable      (working),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Hold local copies of D and the shift
    // D and the shift come from across the block and stay still during a sweep,
    // so registers here keep those wires out of the arithmetic stages.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            dpower_held <= '0;
            shift_held  <= '0;
            rounding    <= '0;
        end else begin
            dpower_held <= dpower;
            shift_held  <= score_shift;
            rounding    <= score_shift == 4'd0 ? 15'd0 : 15'd1 << (score_shift - 4'd1);
        end
    end

    // Step through the lanes, one a cycle
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            unloading     <= 1'b0;
            unload_select <= '0;
            unload_entry  <= '0;
        end else if (unload_start) begin
            unloading     <= 1'b1;
            unload_select <= LANES'(1);
            unload_entry  <= unload_base;
        end else if (unloading) begin
            unload_select <= unload_select << 1;
            unload_entry  <= unload_entry + 9'd1;
            if (unload_select[LANES-1]) begin
                unloading <= 1'b0;
            end
        end
    end

    // Select with a one-hot AND-OR, which maps smaller than a decoded multiplexer.
    always_comb begin
        selected_re  = '0;
        selected_im  = '0;
        selected_bre = '0;
        selected_bim = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            selected_re  = selected_re | (lane_re[lane] & {32{unload_select[lane]}});
            selected_im  = selected_im | (lane_im[lane] & {32{unload_select[lane]}});
            selected_bre = selected_bre | (lane_bre[lane] & {32{unload_select[lane]}});
            selected_bim = selected_bim | (lane_bim[lane] & {32{unload_select[lane]}});
        end
    end

    // Select the sums and round B
    // A lane holds RE and IM to 29 bits and BRE and BIM to 28 bits, so B fits in
    // 16 bits and the corrected sums in 31 bits.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_valid <= 1'b0;
            sums_entry <= '0;
            sums_re    <= '0;
            sums_im    <= '0;
            bias_re    <= '0;
            bias_im    <= '0;
        end else begin
            sums_valid <= |(unload_select & lane_active);
            if (unloading) begin
                sums_entry <= unload_entry;
                sums_re    <= 30'(selected_re);
                sums_im    <= 30'(selected_im);
                bias_re    <= round_weight(selected_bre);
                bias_im    <= round_weight(selected_bim);
            end
        end
    end

    // Scale the loss by the two halves of D
    // Two short products fit the cycle where one long one does not, and the next stage adds
    // them in the same adder tree as the sum.
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            loss_valid   <= 1'b0;
            loss_entry   <= '0;
            loss_sum_re  <= '0;
            loss_sum_im  <= '0;
            loss_low_re  <= '0;
            loss_low_im  <= '0;
            loss_high_re <= '0;
            loss_high_im <= '0;
        end else begin
            loss_valid <= sums_valid;
            if (sums_valid) begin
                loss_entry   <= sums_entry;
                loss_sum_re  <= sums_re;
                loss_sum_im  <= sums_im;
                loss_low_re  <= scale_low(bias_re, dpower_held[8:0]);
                loss_low_im  <= scale_low(bias_im, dpower_held[8:0]);
                loss_high_re <= scale_high(bias_re, dpower_held[16:9]);
                loss_high_im <= scale_high(bias_im, dpower_held[16:9]);
            end
        end
    end

    // Add the loss and the rounding constant
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_valid <= 1'b0;
            corrected_entry <= '0;
            corrected_re    <= '0;
            corrected_im    <= '0;
        end else begin
            corrected_valid <= loss_valid;
            if (loss_valid) begin
                corrected_entry <= loss_entry;
                corrected_re    <= correct(loss_sum_re, loss_low_re, loss_high_re, rounding);
                corrected_im    <= correct(loss_sum_im, loss_low_im, loss_high_im, rounding);
            end
        end
    end

    // Shift and saturate to 16 bits
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_valid <= 1'b0;
            rounded_entry <= '0;
            rounded_re    <= '0;
            rounded_im    <= '0;
        end else begin
            rounded_valid <= corrected_valid;
            if (corrected_valid) begin
                rounded_entry <= corrected_entry;
                rounded_re    <= saturate(corrected_re, shift_held);
                rounded_im    <= saturate(corrected_im, shift_held);
            end
        end
    end

    // Square both parts
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            squared_valid <= 1'b0;
            squared_entry <= '0;
            square_re     <= '0;
            square_im     <= '0;
        end else begin
            squared_valid <= rounded_valid;
            if (rounded_valid) begin
                squared_entry <= rounded_entry;
                square_re     <= 32'(rounded_re * rounded_re);
                square_im     <= 32'(rounded_im * rounded_im);
            end
        end
    end

    // Mark the end of the unload
    // The mark runs down a register chain beside the pipeline, so it also ends an
    // unload whose last lanes are inactive.
    assign last_select = unload_select[LANES-1];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_stage  <= '0;
            unload_done <= 1'b0;
        end else begin
            last_stage  <= {last_stage[4:0], last_select};
            unload_done <= last_stage[5];
        end
    end

    // Rank each entry as it is written
    assign write_valid = sram_enable && sram_write;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            best_index <= '0;
            best_score <= '0;
        end else if (sweep_begin) begin
            best_valid <= 1'b0;
            best_index <= '0;
            best_score <= '0;
        end else if (write_valid && (!best_valid || sram_wdata > best_score)) begin
            best_valid <= 1'b1;
            best_index <= sram_addr;
            best_score <= sram_wdata;
        end
    end

    // Hold reads behind the unload
    assign table_go = table_request && !table_busy && !unload_start && !unloading && last_stage[4:0] == 5'd0
        && !squared_valid;
    assign scan_go  = scanning && scan_issue != scan_count && !table_go && !squared_valid;
    assign scan_far = 10'(scan_issue[8:0]) > 10'(best_index) + 10'd2 || 10'(scan_issue[8:0]) + 10'd2 < 10'(best_index);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_busy <= 1'b0;
        end else if (table_go) begin
            table_busy <= 1'b1;
        end else if (!table_request) begin
            table_busy <= 1'b0;
        end
    end

    // Drive the table port
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write  <= 1'b0;
            sram_addr   <= '0;
            sram_wdata  <= '0;
        end else begin
            sram_enable <= squared_valid || table_go || scan_go;
            sram_write  <= squared_valid;
            if (squared_valid) begin
                sram_addr  <= squared_entry;
                sram_wdata <= square_re + square_im;
            end else if (table_go) begin
                sram_addr <= table_index;
            end else if (scan_go) begin
                sram_addr <= scan_issue[8:0];
            end
        end
    end

    str_sram_512x32 u_sram (
        .clk    (gated_clk),
        .enable (sram_enable),
        .write  (sram_write),
        .addr   (sram_addr),
        .wdata  (sram_wdata),
        .rdata  (sram_rdata)
    );

    // Track each read to the table's read register
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_table_stage1 <= 1'b0;
            read_table_stage2 <= 1'b0;
            read_scan_stage1  <= 1'b0;
            read_scan_stage2  <= 1'b0;
            read_scan_stage3  <= 1'b0;
            read_entry_stage1 <= '0;
            read_entry_stage2 <= '0;
            read_entry_stage3 <= '0;
            read_far_stage1   <= 1'b0;
            read_far_stage2   <= 1'b0;
            read_far_stage3   <= 1'b0;
        end else begin
            read_table_stage1 <= table_go;
            read_table_stage2 <= read_table_stage1;
            read_scan_stage1  <= scan_go;
            read_scan_stage2  <= read_scan_stage1;
            read_scan_stage3  <= read_scan_stage2;
            read_entry_stage1 <= scan_issue[8:0];
            read_entry_stage2 <= read_entry_stage1;
            read_entry_stage3 <= read_entry_stage2;
            read_far_stage1   <= scan_far;
            read_far_stage2   <= read_far_stage1;
            read_far_stage3   <= read_far_stage2;
        end
    end

    // Answer table reads
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_ack <= 1'b0;
        end else begin
            table_ack <= read_table_stage2;
        end
    end

    assign table_data = sram_rdata;

    // Scan the table for the runner-up
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            scanning   <= 1'b0;
            scan_issue <= '0;
            scan_left  <= '0;
            scan_done  <= 1'b0;
        end else begin
            scan_done <= 1'b0;
            if (scan_start) begin
                scanning   <= 1'b1;
                scan_issue <= '0;
                scan_left  <= scan_count;
            end else if (scanning) begin
                if (scan_go) begin
                    scan_issue <= scan_issue + 10'd1;
                end
                if (read_scan_stage3) begin
                    scan_left <= scan_left - 10'd1;
                end
                if (scan_left == 10'd0 || (scan_left == 10'd1 && read_scan_stage3)) begin
                    scanning  <= 1'b0;
                    scan_done <= 1'b1;
                end
            end
        end
    end

    // Rank the runner-up
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            runner_valid <= 1'b0;
            runner_index <= '0;
            runner_score <= '0;
        end else if (sweep_begin) begin
            runner_valid <= 1'b0;
            runner_index <= '0;
            runner_score <= '0;
        end else if (read_scan_stage3 && read_far_stage3 && (!runner_valid || sram_rdata > runner_score)) begin
            runner_valid <= 1'b1;
            runner_index <= read_entry_stage3;
            runner_score <= sram_rdata;
        end
    end

    function automatic logic signed [15:0] round_weight(input logic signed [31:0] sum);
        return 16'((33'(sum) + 33'sd4096) >>> 13);
    endfunction

    function automatic logic signed [24:0] scale_low(
        input logic signed [15:0] bias,
        input logic [8:0]         part
    );
        logic signed [9:0] scale;
        scale = 10'(part);
        return 25'(bias) * 25'(scale);
    endfunction

    function automatic logic signed [23:0] scale_high(
        input logic signed [15:0] bias,
        input logic [7:0]         part
    );
        logic signed [8:0] scale;
        scale = 9'(part);
        return 24'(bias) * 24'(scale);
    endfunction

    // Add eight times the rounding constant ahead of the shift by three. This is exact,
    // because a multiple of eight leaves the dropped bits alone.
    function automatic logic signed [31:0] correct(
        input logic signed [29:0] sum,
        input logic signed [24:0] loss_low,
        input logic signed [23:0] loss_high,
        input logic [14:0]        constant
    );
        logic signed [34:0] total;
        total = (35'(sum) <<< 3) + 35'(loss_low) + (35'(loss_high) <<< 9) + 35'({constant, 3'd0});
        return 32'(total >>> 3);
    endfunction

    function automatic logic signed [15:0] saturate(
        input logic signed [31:0] sum,
        input logic [3:0]         amount
    );
        logic signed [31:0] shifted;
        shifted = sum >>> amount;
        if (shifted > 32'sd32767) begin
            return 16'sh7fff;
        end else if (shifted < -32'sd32768) begin
            return 16'sh8000;
        end
        return shifted[15:0];
    endfunction

endmodule
