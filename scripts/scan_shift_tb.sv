// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 8192;
    localparam real HALF_PERIOD = 20.0;

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    // Hold the design in shift with the resets released
    str_top dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (1'b1),
        .axi_rst_n     (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .smp_valid     (1'b0),
        .smp_i         (8'd0),
        .smp_q         (8'd0),
        .sym_valid     (),
        .sym_strobe    (),
        .sym_lock      (),
        .sym_i         (),
        .sym_q         (),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .irq           ()
    );

    string sdf_file;
    int    cycles;
    int    flops;
    int    errors = 0;
    int    total = 0;

    // Annotate the clock-to-output delay of the scan flops
    initial begin
        if (!$value$plusargs("sdf=%s", sdf_file) || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("flops=%d", flops)) begin
            $display("scan_shift: FAIL missing +sdf, +cycles or +flops");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("scan_shift: FAIL %0d cycles is over %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $sdf_annotate(sdf_file, dut);
    end

    // Give one shift clock pulse to the core or the register interface chains
    task automatic pulse(input bit core);
        #(HALF_PERIOD);
        if (core) clk = 1'b1; else axi_clk = 1'b1;
        #(HALF_PERIOD);
        if (core) clk = 1'b0; else axi_clk = 1'b0;
    endtask

    // Step a chain's pattern generator, a 16-bit LFSR
    function automatic logic [15:0] step(input logic [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    // Shift zeros, then a pattern starting with a one, through the chains of one clock
    // Only that clock runs, so a chain that holds a flop of the other clock breaks its pattern.
    logic [15:0] state [CHAINS];
    logic        sent [CHAINS][MAX_CYCLES];
    int          length [CHAINS];
    logic [7:0]  out;

    task automatic flush(input bit core, input int first, input int last);
        int index;
        for (int chain = first; chain <= last; chain++) begin
            state[chain] = 16'hACE1 + 16'(chain * 977);
            length[chain] = -1;
        end

        // Fill with zeros and check that zeros leave
        scan_in = '0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            pulse(core);
        end
        out = scan_out;
        for (int chain = first; chain <= last; chain++) begin
            if (out[chain] !== 1'b0) begin
                $display("scan_shift: FAIL chain %0d gives %b after %0d zeros", chain, out[chain], cycles);
                errors++;
            end
        end

        // Send the pattern and compare what leaves with what was sent
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = first; chain <= last; chain++) begin
                sent[chain][cycle] = (cycle == 0) ? 1'b1 : state[chain][0];
                state[chain] = step(state[chain]);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = (chain >= first && chain <= last) ? sent[chain][cycle] : 1'b0;
            end
            pulse(core);
            out = scan_out;
            for (int chain = first; chain <= last; chain++) begin
                if (length[chain] < 0 && out[chain] === 1'b1) begin
                    length[chain] = cycle + 1;
                end
                if (length[chain] > 0) begin
                    index = cycle + 1 - length[chain];
                    if (out[chain] !== sent[chain][index]) begin
                        if (errors < 20) begin
                            $display("scan_shift: FAIL chain %0d bit %0d left as %b, sent %b", chain, index, out[chain], sent[chain][index]);
                        end
                        errors++;
                    end
                end
            end
        end
        for (int chain = first; chain <= last; chain++) begin
            if (length[chain] < 0) begin
                $display("scan_shift: FAIL chain %0d passes nothing in %0d cycles", chain, cycles);
                errors++;
            end else begin
                $display("scan_shift: chain %0d on %s, %0d flops, %0d bits compared", chain, core ? "clk" : "axi_clk",
                         length[chain], cycles - length[chain]);
                total += length[chain];
            end
        end
    endtask

    initial begin
        #1;
        $display("scan_shift: flushing chain 0 with axi_clk");
        flush(1'b0, 0, 0);
        $display("scan_shift: flushing chains 1 to 7 with clk");
        flush(1'b1, 1, 7);
        if (total != flops) begin
            $display("scan_shift: FAIL the chains hold %0d flops of %0d", total, flops);
            errors++;
        end
        if (errors == 0) begin
            $display("scan_shift: PASS, %0d flops in %0d chains", total, CHAINS);
        end else begin
            $display("scan_shift: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
