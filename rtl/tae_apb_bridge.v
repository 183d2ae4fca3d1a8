// APB3 slave that carries each transfer to the core clock and back through two FIFOs.
module tae_apb_bridge (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    input  wire        clk,
    input  wire        rst_n,              // core reset port
    input  wire        core_rst_n,
    output reg         request_valid,
    output reg  [9:0]  request_address,
    output reg         request_write,
    output reg  [31:0] request_wdata,
    input  wire        response_valid,
    input  wire [31:0] response_rdata,
    input  wire        response_error
);

    // Byte address bits are ignored
    wire unused_byte_address = |paddr[1:0];

    // HANDSHAKE CROSSINGS
    // The core reset port is watched directly, so that a transfer begun
    // just after its release waits for the flush instead of failing.
    // core_down stays set until the flush.
    reg  flush_request;                // pclk domain
    reg  flush_acknowledge;            // clk domain
    reg  core_down;                    // clk domain

    wire core_reset_seen;
    wire core_down_seen;
    wire acknowledge_seen;
    wire request_seen;

    tae_sync u_core_reset_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (~rst_n),
        .q     (core_reset_seen)
    );

    tae_sync u_core_down_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (core_down),
        .q     (core_down_seen)
    );

    tae_sync u_acknowledge_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     (flush_acknowledge),
        .q     (acknowledge_seen)
    );

    tae_sync u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (flush_request),
        .q     (request_seen)
    );

    // FIFOS
    wire        apb_flush;
    wire        core_flush;
    wire        push_request;
    wire        request_full;
    wire        pop_response;
    wire [32:0] response_head;
    wire        response_empty;
    wire        pop_request;
    wire [42:0] request_head;
    wire        request_empty;
    wire        push_response;
    wire        response_full;

    tae_async_fifo #(
        .WIDTH (43)
    ) u_request_fifo (
        .write_clk    (pclk),
        .write_rst_n  (apb_rst_n),
        .write_flush  (apb_flush),
        .write_enable (push_request),
        .write_data   ({paddr[11:2], pwrite, pwdata}),
        .write_full   (request_full),
        .read_clk     (clk),
        .read_rst_n   (core_rst_n),
        .read_flush   (core_flush),
        .read_enable  (pop_request),
        .read_data    (request_head),
        .read_empty   (request_empty)
    );

    tae_async_fifo #(
        .WIDTH (33)
    ) u_response_fifo (
        .write_clk    (clk),
        .write_rst_n  (core_rst_n),
        .write_flush  (core_flush),
        .write_enable (push_response),
        .write_data   ({response_error, response_rdata}),
        .write_full   (response_full),
        .read_clk     (pclk),
        .read_rst_n   (apb_rst_n),
        .read_flush   (apb_flush),
        .read_enable  (pop_response),
        .read_data    (response_head),
        .read_empty   (response_empty)
    );

    // APB SIDE
    // flush_request resets high, so a presetn pulse of any length runs the
    // whole flush before the next transfer is carried. A transfer already
    // carried when the core goes down has lost its response and fails.
    reg pending;

    wire access;
    wire link_ready;

    assign access       = psel & penable & ~pready;
    assign link_ready   = ~flush_request & ~acknowledge_seen & ~core_down_seen;
    assign apb_flush    = flush_request & acknowledge_seen & ~core_down_seen;
    assign push_request = access & ~pending & link_ready & ~request_full;
    assign pop_response = access & pending & link_ready & ~response_empty;

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            flush_request <= 1'b1;
            pending       <= 1'b0;
            pready        <= 1'b0;
            pslverr       <= 1'b0;
            prdata        <= 32'd0;
        end else begin
            if (core_down_seen) begin
                flush_request <= 1'b1;
            end else if (apb_flush) begin
                flush_request <= 1'b0;
            end

            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;

            if (access & (core_reset_seen | (pending & core_down_seen))) begin
                pready  <= 1'b1;
                pslverr <= 1'b1;
                pending <= 1'b0;
            end else if (pop_response) begin
                pready  <= 1'b1;
                pslverr <= response_head[32];
                prdata  <= response_head[31:0];
                pending <= 1'b0;
            end else if (push_request) begin
                pending <= 1'b1;
            end
        end
    end

    // CORE SIDE
    // A response still owed when a flush starts is discarded on arrival.
    reg busy;
    reg discard;

    wire core_enabled;

    assign core_flush    = request_seen & ~flush_acknowledge;
    assign core_enabled  = ~core_down & ~flush_acknowledge & ~request_seen;
    assign pop_request   = core_enabled & ~busy & ~request_empty;
    assign push_response = response_valid & ~discard & core_enabled & ~response_full;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_down         <= 1'b1;
            flush_acknowledge <= 1'b0;
            busy              <= 1'b0;
            discard           <= 1'b0;
            request_valid     <= 1'b0;
            request_address   <= 10'd0;
            request_write     <= 1'b0;
            request_wdata     <= 32'd0;
        end else begin
            if (core_flush) begin
                flush_acknowledge <= 1'b1;
                core_down         <= 1'b0;
            end else if (flush_acknowledge & ~request_seen) begin
                flush_acknowledge <= 1'b0;
            end

            request_valid <= pop_request;

            if (pop_request) begin
                request_address <= request_head[42:33];
                request_write   <= request_head[32];
                request_wdata   <= request_head[31:0];
                busy            <= 1'b1;
            end else if (response_valid) begin
                busy <= 1'b0;
            end

            if (response_valid) begin
                discard <= 1'b0;
            end else if (core_flush & busy) begin
                discard <= 1'b1;
            end
        end
    end

endmodule
