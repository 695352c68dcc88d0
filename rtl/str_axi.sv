// AXI4-Lite slave

module str_axi (
    input  logic        axi_clk,
    input  logic        request_n,
    input  logic        core_notice,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic        irq_level,
    output logic        irq,

    output logic        bus_request,
    output logic        bus_write,
    output logic [11:0] bus_addr,
    output logic [31:0] bus_wdata,
    output logic [3:0]  bus_wstrb,
    input  logic        bus_ack,
    input  logic [31:0] bus_rdata,
    input  logic        bus_error
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        RESPOND
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        axi_reset_q;

    logic        aw_held;
    logic        w_held;
    logic        ar_held;
    logic [11:0] aw_addr;
    logic [11:0] ar_addr;
    logic        write_lost;

    logic        aw_take;
    logic        w_take;
    logic        ar_take;
    logic        write_ready;
    logic        issue_write;
    logic        issue_read;
    logic        refuse;
    logic        response_done;

    logic        aw_held_next;
    logic        w_held_next;
    logic        ar_held_next;
    logic        accept;

    // Reset the slave from its own register
    always_ff @(posedge axi_clk) begin
        axi_reset_q <= ~request_n;
    end

    // Take the handshakes
    assign aw_take = s_axi_awvalid & s_axi_awready;
    assign w_take  = s_axi_wvalid & s_axi_wready;
    assign ar_take = s_axi_arvalid & s_axi_arready;

    // Choose the next access, the write first
    assign write_ready   = aw_held & w_held;
    assign issue_write   = (state == IDLE) & write_ready;
    assign issue_read    = (state == IDLE) & ~write_ready & ar_held;
    assign refuse        = core_notice | (issue_write & write_lost);
    assign response_done = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if ((issue_write | issue_read) & refuse) begin
                    state_next = RESPOND;
                end else if ((issue_write | issue_read) & ~bus_ack) begin
                    state_next = REQUEST;
                end
            end
            REQUEST: begin
                if (bus_ack | core_notice) begin
                    state_next = RESPOND;
                end
            end
            RESPOND: begin
                if (response_done) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge axi_clk) begin
        if (axi_reset_q) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    // Hold the address and data of each channel
    assign aw_held_next = (aw_held | aw_take) & ~(issue_write & (state_next != IDLE));
    assign w_held_next  = (w_held | w_take) & ~(issue_write & (state_next != IDLE));
    assign ar_held_next = (ar_held | ar_take) & ~(issue_read & (state_next != IDLE));

    always_ff @(posedge axi_clk) begin
        if (axi_reset_q) begin
            aw_held   <= 1'b0;
            w_held    <= 1'b0;
            ar_held   <= 1'b0;
            aw_addr   <= '0;
            ar_addr   <= '0;
            bus_wdata <= '0;
            bus_wstrb <= '0;
        end else begin
            aw_held <= aw_held_next;
            w_held  <= w_held_next;
            ar_held <= ar_held_next;
            if (aw_take) begin
                aw_addr <= s_axi_awaddr;
            end
            if (ar_take) begin
                ar_addr <= s_axi_araddr;
            end
            if (w_take) begin
                bus_wdata <= s_axi_wdata;
                bus_wstrb <= s_axi_wstrb;
            end
        end
    end

    // Refuse the write of which one half arrived before the core reset
    always_ff @(posedge axi_clk) begin
        if (axi_reset_q) begin
            write_lost <= 1'b0;
        end else if (issue_write & (state_next != IDLE)) begin
            write_lost <= 1'b0;
        end else if (core_notice & (aw_held | w_held)) begin
            write_lost <= 1'b1;
        end
    end

    // Request the access from the core
    always_ff @(posedge axi_clk) begin
        if (axi_reset_q) begin
            bus_request <= 1'b0;
            bus_write   <= 1'b0;
            bus_addr    <= '0;
        end else if (state_next == REQUEST & state == IDLE) begin
            bus_request <= 1'b1;
            bus_write   <= issue_write;
            bus_addr    <= issue_write ? aw_addr : ar_addr;
        end else if (state_next != REQUEST) begin
            bus_request <= 1'b0;
        end
    end

    // Respond, with SLVERR for an access that the core reset cut off
    always_ff @(posedge axi_clk) begin
        if (axi_reset_q) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= OKAY;
            s_axi_rdata  <= '0;
        end else if (state == IDLE & state_next == RESPOND) begin
            s_axi_bvalid <= issue_write;
            s_axi_bresp  <= issue_write ? SLVERR : OKAY;
            s_axi_rvalid <= issue_read;
            s_axi_rresp  <= issue_read ? SLVERR : OKAY;
        end else if (state == REQUEST & state_next == RESPOND) begin
            s_axi_bvalid <= bus_write;
            s_axi_bresp  <= (bus_write & (bus_error | ~bus_ack)) ? SLVERR : OKAY;
            s_axi_rvalid <= ~bus_write;
            s_axi_rresp  <= (~bus_write & (bus_error | ~bus_ack)) ? SLVERR : OKAY;
            s_axi_rdata  <= (~bus_write & bus_ack) ? bus_rdata : 32'd0;
        end else if (response_done) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= OKAY;
            s_axi_rdata  <= '0;
        end
    end

    // Open the channels only while idle and nothing complete waits
    assign accept = ~axi_reset_q & ~core_notice & ~bus_ack & (state_next == IDLE)
                  & ~(aw_held_next & w_held_next) & ~ar_held_next;

    always_ff @(posedge axi_clk) begin
        if (axi_reset_q) begin
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            s_axi_awready <= accept & ~aw_held_next;
            s_axi_wready  <= accept & ~w_held_next;
            s_axi_arready <= accept;
        end
    end

    // Register the interrupt
    always_ff @(posedge axi_clk) begin
        if (axi_reset_q) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_level;
        end
    end

endmodule
