// Tracking case player and symbol checker

`timescale 1ns/1ps

module str_tb_track (
    input  logic       clk,
    input  logic       sym_valid,
    input  logic       sym_strobe,
    input  logic       sym_lock,
    input  logic [9:0] sym_i,
    input  logic [9:0] sym_q,
    output logic       active,
    output logic       smp_valid,
    output logic [7:0] smp_i,
    output logic [7:0] smp_q
);

    localparam int HEADER_WORDS = 9;
    localparam int MAX_INPUTS = 40000;
    localparam int MAX_OUTPUTS = 40000;
    localparam int TAIL_CYCLES = 24;
    localparam logic [31:0] NO_LOCK = 32'hFFFFFFFF;

    logic [63:0] case_words [HEADER_WORDS + MAX_INPUTS + MAX_OUTPUTS];

    // Case header
    logic [23:0] track_step = '0;
    logic [11:0] lock_threshold = '0;
    logic [15:0] gain [4];
    int          input_count = 0;
    int          output_count = 0;
    logic [31:0] lock_index = NO_LOCK;

    // Results of the last play
    int latency_max = 0;
    int late_outputs = 0;
    int strobe_outputs = 0;
    int locked_outputs = 0;

    initial begin
        active = 1'b0;
        smp_valid = 1'b0;
        smp_i = '0;
        smp_q = '0;
    end

    task automatic fail(input string message);
        $display("BENCH FAIL: %s", message);
        $finish;
        forever @(negedge clk);
    endtask

    function automatic logic [63:0] output_line(input int index);
        return case_words[HEADER_WORDS + input_count + index];
    endfunction

    function automatic int in_cycle(input int index);
        logic [63:0] line = output_line(index);
        return int'(line[63:44]);
    endfunction

    function automatic int out_cycle(input int index);
        logic [63:0] line = output_line(index);
        return int'(line[43:24]);
    endfunction

    // Read a case and check its layout
    task automatic load(input string name);
        for (int index = 0; index < HEADER_WORDS; index++) case_words[index] = '0;
        $readmemh({"tests/cases/", name, ".trk"}, case_words);
        track_step = case_words[0][23:0];
        lock_threshold = case_words[1][11:0];
        for (int entry = 0; entry < 4; entry++) gain[entry] = case_words[2 + entry][15:0];
        input_count = int'(case_words[6][31:0]);
        output_count = int'(case_words[7][31:0]);
        lock_index = case_words[8][31:0];
        if (input_count < 1 || input_count > MAX_INPUTS) fail($sformatf("%s.trk gives %0d input cycles", name, input_count));
        if (output_count < 1 || output_count > MAX_OUTPUTS) fail($sformatf("%s.trk gives %0d outputs", name, output_count));
        if (lock_index != NO_LOCK && lock_index >= output_count) fail($sformatf("%s.trk lock index beyond its outputs", name));
        for (int index = 1; index < output_count; index++) begin
            if (out_cycle(index) <= out_cycle(index - 1)) fail($sformatf("%s.trk outputs not in cycle order at %0d", name, index));
        end
        $display("case %s: %0d input cycles, %0d outputs, step 0x%06h", name, input_count, output_count, track_step);
    endtask

    // Drive every input line and check every cycle of the outputs
    task automatic play();
        int         next;
        int         last_cycle;
        int         lock_cycle;
        int         latency;
        logic [9:0] held_i;
        logic [9:0] held_q;
        logic [63:0] line;
        logic [63:0] stimulus;

        next = 0;
        latency_max = 0;
        late_outputs = 0;
        strobe_outputs = 0;
        locked_outputs = 0;
        last_cycle = out_cycle(output_count - 1) + TAIL_CYCLES;
        if (last_cycle < input_count + TAIL_CYCLES) last_cycle = input_count + TAIL_CYCLES;
        lock_cycle = (lock_index == NO_LOCK) ? -1 : out_cycle(int'(lock_index));

        @(negedge clk);
        active = 1'b1;
        held_i = sym_i;
        held_q = sym_q;
        for (int c = 0; c < last_cycle; c++) begin
            if (c > 0) @(negedge clk);

            // Present input line c
            if (c < input_count) begin
                stimulus = case_words[HEADER_WORDS + c];
                smp_valid = stimulus[16];
                smp_i = stimulus[15:8];
                smp_q = stimulus[7:0];
            end else begin
                smp_valid = 1'b0;
                smp_i = '0;
                smp_q = '0;
            end

            // Check outputs of cycle c
            if (sym_valid) begin
                if (next >= output_count || out_cycle(next) != c) fail($sformatf("sym_valid at cycle %0d with no output due", c));
                line = output_line(next);
                if (sym_strobe != line[23] || sym_lock != line[22] || sym_i != line[21:12] || sym_q != line[11:2]) begin
                    fail($sformatf("output %0d at cycle %0d: strobe %0d lock %0d i %0d q %0d, expected strobe %0d lock %0d i %0d q %0d",
                                   next, c, sym_strobe, sym_lock, $signed(sym_i), $signed(sym_q),
                                   line[23], line[22], $signed(line[21:12]), $signed(line[11:2])));
                end
                latency = c - in_cycle(next);
                if (latency < 7 || latency > 8) fail($sformatf("output %0d has a latency of %0d cycles", next, latency));
                if (latency > latency_max) latency_max = latency;
                if (latency == 8) late_outputs++;
                if (sym_strobe) strobe_outputs++;
                if (sym_lock) locked_outputs++;
                held_i = sym_i;
                held_q = sym_q;
                next++;
            end else begin
                if (next < output_count && out_cycle(next) == c) fail($sformatf("output %0d missing at cycle %0d", next, c));
                if (sym_strobe) fail($sformatf("sym_strobe high without sym_valid at cycle %0d", c));
                if (sym_i != held_i || sym_q != held_q) fail($sformatf("sym_i or sym_q changed without sym_valid at cycle %0d", c));
            end
            if (lock_cycle >= 0 && c >= lock_cycle && !sym_lock) fail($sformatf("sym_lock low at cycle %0d after lock", c));
        end

        if (next != output_count) fail($sformatf("%0d of %0d outputs seen", next, output_count));
        active = 1'b0;
        smp_valid = 1'b0;
    endtask

endmodule
