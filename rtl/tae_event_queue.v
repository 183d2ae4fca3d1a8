// Event FIFO in a single-port SRAM with an output register and a write buffer.
module tae_event_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        clear,
    input  wire        event_valid,
    input  wire [63:0] event_data,
    output reg         evt_valid,
    output reg  [63:0] evt_data,
    input  wire        evt_ready,
    output reg         dropped,
    output wire        empty,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    output wire [63:0] capture
);

    // STATE
    reg        second_valid;
    reg [63:0] second_data;
    reg        buffer_valid;
    reg [63:0] buffer_data;
    reg [7:0]  write_pointer;
    reg [7:0]  read_pointer;
    reg [8:0]  stored;
    reg [1:0]  in_flight;              // reads not yet in the output register
    reg        read_issued;
    reg        capture_valid;
    reg        last_was_read;
    reg [63:0] read_word;              // capture flops at the SRAM pins

    // PORT SCHEDULE
    // Reads reserve their output slot when issued, so the decision never
    // waits for evt_ready, which arrives late in the cycle.
    wire [1:0]  out_count;
    wire        incoming;
    wire        read_possible;
    wire        bypass;
    wire        to_sram;
    wire        sram_full;
    wire        have_write;
    wire        force_write;
    wire        do_write;
    wire        do_read;
    wire [63:0] write_data;
    wire [63:0] sram_dout;

    assign out_count     = {1'b0, evt_valid} + {1'b0, second_valid};
    assign incoming      = event_valid & ~clear;
    assign read_possible = (stored != 9'd0) & (({1'b0, out_count} + {1'b0, in_flight}) < 3'd2) & ~clear;
    assign bypass        = incoming & (stored == 9'd0) & (in_flight == 2'd0) & ~buffer_valid & ~second_valid;
    assign to_sram       = incoming & ~bypass;
    assign sram_full     = stored[8];
    assign have_write    = buffer_valid | to_sram;
    assign force_write   = buffer_valid & to_sram;
    assign do_write      = have_write & ~sram_full & ~clear & (force_write | ~read_possible | last_was_read);
    assign do_read       = read_possible & ~do_write;
    assign write_data    = buffer_valid ? buffer_data : event_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid  <= 1'b0;
            buffer_data   <= 64'd0;
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            stored        <= 9'd0;
            read_issued   <= 1'b0;
            capture_valid <= 1'b0;
            last_was_read <= 1'b0;
            dropped       <= 1'b0;
        end else if (clear) begin
            buffer_valid  <= 1'b0;
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            stored        <= 9'd0;
            read_issued   <= 1'b0;
            capture_valid <= 1'b0;
            last_was_read <= 1'b0;
            dropped       <= 1'b0;
        end else begin
            read_issued   <= do_read;
            capture_valid <= read_issued;
            last_was_read <= do_read;
            dropped       <= to_sram & buffer_valid & ~do_write;

            if (do_write) begin
                write_pointer <= write_pointer + 8'd1;
            end

            if (do_read) begin
                read_pointer <= read_pointer + 8'd1;
            end

            if (do_write & ~do_read) begin
                stored <= stored + 9'd1;
            end else if (do_read & ~do_write) begin
                stored <= stored - 9'd1;
            end

            if (to_sram & (do_write == buffer_valid)) begin
                buffer_data <= event_data;
            end

            if (to_sram & ~buffer_valid & ~do_write) begin
                buffer_valid <= 1'b1;
            end else if (~to_sram & buffer_valid & do_write) begin
                buffer_valid <= 1'b0;
            end
        end
    end

    // EVENT SRAM
    tae_sram_256x64 u_event_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (do_write | do_read),
        .wen       (do_write),
        .ren       (do_read),
        .addr      (do_write ? write_pointer : read_pointer),
        .din       (write_data),
        .bm        ({64{1'b1}}),
        .dout      (sram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 64'd0;
        end else begin
            read_word <= sram_dout;
        end
    end

    assign capture = read_word;

    // OUTPUT REGISTER
    wire        pop;
    wire        arrival;
    wire [63:0] arrival_data;
    wire        head_left;             // head still occupied after the pop

    assign pop          = evt_valid & evt_ready;
    assign arrival      = bypass | capture_valid;
    assign arrival_data = bypass ? event_data : read_word;
    assign head_left    = pop ? second_valid : evt_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_valid    <= 1'b0;
            evt_data     <= 64'd0;
            second_valid <= 1'b0;
            second_data  <= 64'd0;
            in_flight    <= 2'd0;
        end else if (clear) begin
            evt_valid    <= 1'b0;
            second_valid <= 1'b0;
            in_flight    <= 2'd0;
        end else begin
            evt_valid    <= head_left | arrival;
            second_valid <= (~pop & second_valid) | (arrival & head_left);

            if (pop & second_valid) begin
                evt_data <= second_data;
            end else if (arrival & ~head_left) begin
                evt_data <= arrival_data;
            end

            if (arrival & head_left) begin
                second_data <= arrival_data;
            end

            if (do_read & ~capture_valid) begin
                in_flight <= in_flight + 2'd1;
            end else if (capture_valid & ~do_read) begin
                in_flight <= in_flight - 2'd1;
            end
        end
    end

    assign empty = (stored == 9'd0) & (in_flight == 2'd0) & ~buffer_valid & ~evt_valid;

endmodule
