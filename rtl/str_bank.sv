// Capture bank

module str_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write,
    input  logic [11:0] write_addr,
    input  logic [63:0] write_data,
    input  logic        read,
    input  logic [11:0] read_addr,
    output logic [63:0] read_data,
    output logic        read_valid
);

    localparam int MACROS = 6;

    logic [MACROS-1:0] macro_enable;
    logic              request_write;
    logic [8:0]        request_row;
    logic [63:0]       request_data;
    logic              access;
    logic              read_stage1;
    logic              read_stage2;
    logic              read_stage3;
    logic [2:0]        select_stage1;
    logic [2:0]        select_stage2;
    logic [2:0]        select_stage3;
    logic              gated_clk;

    logic [MACROS-1:0][63:0] macro_rdata;

    // Register the request in the channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_enable  <= '0;
            request_write <= 1'b0;
            request_row   <= '0;
            request_data  <= '0;
            access        <= 1'b0;
        end else begin
            for (int m = 0; m < MACROS; m++) begin
                macro_enable[m] <= (write && write_addr[11:9] == 3'(m)) || (read && read_addr[11:9] == 3'(m));
            end
            request_write <= write;
            access        <= write || read;
            if (write) begin
                request_row  <= write_addr[8:0];
                request_data <= write_data;
            end else if (read) begin
                request_row <= read_addr[8:0];
            end
        end
    end

    // Track each read to the merge register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1   <= 1'b0;
            read_stage2   <= 1'b0;
            read_stage3   <= 1'b0;
            read_valid    <= 1'b0;
            select_stage1 <= '0;
            select_stage2 <= '0;
            select_stage3 <= '0;
        end else begin
            read_stage1   <= read;
            read_stage2   <= read_stage1;
            read_stage3   <= read_stage2;
            read_valid    <= read_stage3;
            select_stage1 <= read_addr[11:9];
            select_stage2 <= select_stage1;
            select_stage3 <= select_stage2;
        end
    end

    // Gate the macros and their read registers together
    // The gate opens for the edge that takes an access and for the edge after a read,
    // which loads the read registers, so each macro shares one clock branch with them.
    str_clock_gate u_gate (
        .clk         (clk),
        .enable      (access || read_stage2),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    for (genvar m = 0; m < MACROS; m++) begin : gen_sram
        str_sram_512x64 u_sram (
            .clk    (gated_clk),
            .enable (macro_enable[m]),
            .write  (request_write),
            .addr   (request_row),
            .wdata  (request_data),
            .rdata  (macro_rdata[m])
        );
    end

    // Merge the addressed macro's read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (read_stage3) begin
            read_data <= macro_rdata[select_stage3];
        end
    end

endmodule
