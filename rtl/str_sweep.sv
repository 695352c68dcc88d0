// Sweep sequencer

module str_sweep #(
    parameter int LANES = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             start_cmd,
    input  logic             stop_cmd,
    input  logic [9:0]       count,
    input  logic [23:0]      first_step,
    input  logic [23:0]      step_increment,
    input  logic [3:0]       replay_length,
    input  logic [3:0]       score_shift,
    output logic             sweep_request,
    input  logic             sweep_taken,
    input  logic             sweep_bank,
    input  logic [3:0]       sweep_bank_length,
    output logic             sweep_end,
    output logic             pass_start,
    output logic [LANES-1:0] lane_active,
    output logic             replay_bank,
    output logic [3:0]       pass_length,
    output logic             step_load,
    output logic [3:0]       step_lane,
    output logic [23:0]      step_value,
    input  logic [LANES-1:0] lane_done,
    output logic             unload_start,
    output logic [8:0]       unload_base,
    input  logic             unload_done,
    output logic             sweep_begin,
    output logic             scan_start,
    output logic [9:0]       scan_count,
    input  logic             scan_done,
    input  logic [8:0]       best_index,
    output logic             busy,
    output logic             start_pending,
    output logic             done_set,
    output logic             stopped_set,
    output logic             param_error_set,
    output logic             busy_error_set,
    output logic [15:0]      pass_cycles,
    output logic [23:0]      best_step,
    output logic [3:0]       sweep_shift
);

    localparam logic signed [34:0] STEP_MIN = 35'sh39999A;
    localparam logic signed [34:0] STEP_MAX = 35'sh900000;
    localparam int SETTLE = 4;

    typedef enum logic [3:0] {
        IDLE,
        CHECK_PRODUCT,
        CHECK_SUM,
        CHECK_RANGE,
        PENDING,
        LOAD,
        START,
        RUN,
        UNLOAD,
        SCAN,
        BEST_PRODUCT,
        BEST_SUM,
        FINISH
    } state_t;

    state_t      state;
    logic        waiting;
    logic        running;
    logic        cancel;
    logic        stop_seen;
    logic        accept;

    logic [9:0]  count_held;
    logic [23:0] first_held;
    logic [23:0] increment_held;
    logic [3:0]  length_held;

    logic [8:0]         multiplier;
    logic signed [9:0]  multiplier_signed;
    logic signed [23:0] increment_signed;
    logic signed [34:0] first_wide;
    logic signed [33:0] product;
    logic signed [34:0] step_sum;
    logic               count_error;
    logic               first_error;

    logic [9:0]       pass_base;
    logic [9:0]       lanes_left;
    logic [3:0]       load_lane;
    logic [23:0]      running_step;
    logic [2:0]       settle;
    logic             lanes_finished;
    logic [LANES-1:0] done_held;
    logic [15:0]      pass_counter;

    // Order stop before start
    assign waiting = state == CHECK_PRODUCT || state == CHECK_SUM || state == CHECK_RANGE || state == PENDING;
    assign running = state == LOAD || state == START || state == RUN || state == UNLOAD;
    assign cancel  = stop_cmd && waiting;
    assign accept  = start_cmd && (state == IDLE || cancel);

    // Share one multiplier
    // A count outside 1 to 512 is refused on its own, so nine bits of the last
    // index are enough to form the last step exactly. The operand is loaded in the
    // cycle before its product, which keeps the decrement and the selection out of it.
    assign multiplier_signed = 10'(multiplier);
    assign increment_signed  = increment_held;
    assign first_wide        = 35'(first_held);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product  <= '0;
            step_sum <= '0;
        end else begin
            product  <= 34'(multiplier_signed) * 34'(increment_signed);
            step_sum <= first_wide + 35'(product);
        end
    end

    // Check the held parameters
    assign count_error = count_held == 10'd0 || count_held > 10'd512;
    assign first_error = first_wide < STEP_MIN || first_wide > STEP_MAX;

    // Run the sweep
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            stop_seen       <= 1'b0;
            count_held      <= '0;
            multiplier      <= '0;
            first_held      <= '0;
            increment_held  <= '0;
            length_held     <= '0;
            sweep_shift     <= '0;
            sweep_request   <= 1'b0;
            sweep_end       <= 1'b0;
            sweep_begin     <= 1'b0;
            replay_bank     <= 1'b0;
            pass_length     <= '0;
            pass_start      <= 1'b0;
            lane_active     <= '0;
            step_load       <= 1'b0;
            step_lane       <= '0;
            step_value      <= '0;
            pass_base       <= '0;
            lanes_left      <= '0;
            load_lane       <= '0;
            running_step    <= '0;
            settle          <= '0;
            unload_start    <= 1'b0;
            unload_base     <= '0;
            scan_start      <= 1'b0;
            scan_count      <= '0;
            best_step       <= '0;
            done_set        <= 1'b0;
            stopped_set     <= 1'b0;
            param_error_set <= 1'b0;
            busy_error_set  <= 1'b0;
        end else begin
            sweep_end       <= 1'b0;
            sweep_begin     <= 1'b0;
            pass_start      <= 1'b0;
            step_load       <= 1'b0;
            unload_start    <= 1'b0;
            scan_start      <= 1'b0;
            done_set        <= 1'b0;
            stopped_set     <= 1'b0;
            param_error_set <= 1'b0;
            busy_error_set  <= start_cmd && !accept;

            // Latch the parameters at an accepted start
            if (accept) begin
                count_held     <= count;
                multiplier     <= 9'(count - 10'd1);
                first_held     <= first_step;
                increment_held <= step_increment;
                length_held    <= replay_length;
                sweep_shift    <= score_shift;
            end

            // Return a bank taken for a cancelled start
            if (sweep_taken && (state != PENDING || cancel)) begin
                sweep_end <= 1'b1;
            end

            // Note a stop
            if (stop_cmd && running) begin
                stop_seen <= 1'b1;
            end

            // Cancel or restart a waiting start
            if (cancel) begin
                sweep_request <= 1'b0;
                if (accept) begin
                    state <= CHECK_PRODUCT;
                end else begin
                    state <= IDLE;
                end
            end else begin
                case (state)
                    IDLE: begin
                        stop_seen <= 1'b0;
                        if (accept) begin
                            state <= CHECK_PRODUCT;
                        end
                    end

                    // Form the last step of the sweep exactly
                    CHECK_PRODUCT: begin
                        state <= CHECK_SUM;
                    end

                    CHECK_SUM: begin
                        state <= CHECK_RANGE;
                    end

                    CHECK_RANGE: begin
                        if (count_error || first_error || step_sum < STEP_MIN || step_sum > STEP_MAX) begin
                            param_error_set <= 1'b1;
                            state           <= IDLE;
                        end else begin
                            sweep_request <= 1'b1;
                            state         <= PENDING;
                        end
                    end

                    // Wait for a full replay bank
                    PENDING: begin
                        if (sweep_taken) begin
                            sweep_request <= 1'b0;
                            if (length_held > sweep_bank_length) begin
                                param_error_set <= 1'b1;
                                sweep_end       <= 1'b1;
                                state           <= IDLE;
                            end else begin
                                sweep_begin  <= 1'b1;
                                replay_bank  <= sweep_bank;
                                pass_length  <= length_held;
                                pass_base    <= '0;
                                lanes_left   <= count_held;
                                running_step <= first_held;
                                state        <= LOAD;
                                load_lane    <= '0;
                            end
                        end
                    end

                    // Load the lane steps
                    LOAD: begin
                        for (int lane = 0; lane < LANES; lane++) begin
                            lane_active[lane] <= lanes_left > 10'(lane);
                        end
                        step_load    <= lanes_left > 10'(load_lane);
                        step_lane    <= load_lane;
                        step_value   <= running_step;
                        running_step <= running_step + increment_held;
                        load_lane    <= load_lane + 4'd1;
                        if (32'(load_lane) == LANES - 1) begin
                            state <= START;
                        end
                    end

                    START: begin
                        pass_start <= 1'b1;
                        settle     <= 3'(SETTLE);
                        state      <= RUN;
                    end

                    // Wait for the active lanes
                    // The lanes' done of the last pass reaches here two registers late, so it is
                    // ignored for the first few cycles of the pass.
                    RUN: begin
                        if (settle != 3'd0) begin
                            settle <= settle - 3'd1;
                        end else if (lanes_finished) begin
                            unload_start <= 1'b1;
                            unload_base  <= pass_base[8:0];
                            state        <= UNLOAD;
                        end
                    end

                    UNLOAD: begin
                        if (unload_done) begin
                            if (stop_seen || lanes_left <= 10'(LANES)) begin
                                scan_start <= 1'b1;
                                scan_count <= lanes_left <= 10'(LANES) ? count_held : pass_base + 10'(LANES);
                                state      <= SCAN;
                            end else begin
                                pass_base  <= pass_base + 10'(LANES);
                                lanes_left <= lanes_left - 10'(LANES);
                                load_lane  <= '0;
                                state      <= LOAD;
                            end
                        end
                    end

                    SCAN: begin
                        if (scan_done) begin
                            multiplier <= best_index;
                            state      <= BEST_PRODUCT;
                        end
                    end

                    BEST_PRODUCT: begin
                        state <= BEST_SUM;
                    end

                    BEST_SUM: begin
                        state <= FINISH;
                    end

                    // Give the best step, then end the sweep
                    FINISH: begin
                        best_step   <= step_sum[23:0];
                        sweep_end   <= 1'b1;
                        done_set    <= 1'b1;
                        stopped_set <= stop_seen;
                        lane_active <= '0;
                        state       <= IDLE;
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // Register the lanes' done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_held      <= '0;
            lanes_finished <= 1'b0;
        end else begin
            done_held      <= lane_done;
            lanes_finished <= (done_held & lane_active) == lane_active;
        end
    end

    // Measure the longest pass of the sweep
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_counter <= '0;
            pass_cycles  <= '0;
        end else begin
            if (sweep_begin) begin
                pass_cycles <= '0;
            end else if (state == UNLOAD && unload_done && pass_counter > pass_cycles) begin
                pass_cycles <= pass_counter;
            end

            if (state == LOAD && load_lane == 4'd0) begin
                pass_counter <= 16'd1;
            end else if (~&pass_counter) begin
                pass_counter <= pass_counter + 16'd1;
            end
        end
    end

    assign busy          = running || state == SCAN || state == BEST_PRODUCT || state == BEST_SUM || state == FINISH;
    assign start_pending = state == PENDING;

endmodule
