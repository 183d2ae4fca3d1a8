// Four-entry clock-crossing FIFO with Gray pointers and a flush on each side.
module tae_async_fifo #(
    parameter WIDTH = 32
) (
    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             write_flush,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,
    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_flush,
    input  wire             read_enable,
    output wire [WIDTH-1:0] read_data,
    output wire             read_empty
);

    // WRITE SIDE
    reg [WIDTH-1:0] storage0;
    reg [WIDTH-1:0] storage1;
    reg [WIDTH-1:0] storage2;
    reg [WIDTH-1:0] storage3;
    reg [2:0]       write_binary;
    reg [2:0]       write_gray;

    wire [2:0] write_binary_next;
    wire [2:0] read_gray_synced;
    wire       write_accepted;

    assign write_binary_next = write_binary + 3'd1;
    assign write_accepted    = write_enable & ~write_full & ~write_flush;
    assign write_full        = (write_gray == {~read_gray_synced[2:1], read_gray_synced[0]});

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= 3'd0;
            write_gray   <= 3'd0;
        end else if (write_flush) begin
            write_binary <= 3'd0;
            write_gray   <= 3'd0;
        end else if (write_accepted) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ {1'b0, write_binary_next[2:1]};
        end
    end

    // The words have no reset: the reader takes one only below the write
    // pointer that it has synchronized, and a reset of the writer alone must
    // not change a word that the reader may still take.
    always @(posedge write_clk) begin
        if (write_accepted) begin
            case (write_binary[1:0])
                2'd0:    storage0 <= write_data;
                2'd1:    storage1 <= write_data;
                2'd2:    storage2 <= write_data;
                default: storage3 <= write_data;
            endcase
        end
    end

    // READ SIDE
    reg [2:0] read_binary;
    reg [2:0] read_gray;

    wire [2:0] read_binary_next;
    wire [2:0] write_gray_synced;

    assign read_binary_next = read_binary + 3'd1;
    assign read_empty       = (read_gray == write_gray_synced);
    assign read_data        = (read_binary[1:0] == 2'd0) ? storage0 :
                              (read_binary[1:0] == 2'd1) ? storage1 :
                              (read_binary[1:0] == 2'd2) ? storage2 :
                                                           storage3;

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 3'd0;
            read_gray   <= 3'd0;
        end else if (read_flush) begin
            read_binary <= 3'd0;
            read_gray   <= 3'd0;
        end else if (read_enable & ~read_empty) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ {1'b0, read_binary_next[2:1]};
        end
    end

    // POINTER SYNCHRONIZERS
    // A reset or flush of one side moves its pointer by more than one Gray
    // step. The pointers therefore take a third stage, so that the flush
    // handshake, which crosses in two stages, is always seen first.
    wire [2:0] write_gray_crossed;
    wire [2:0] read_gray_crossed;
    reg  [2:0] write_gray_retimed;
    reg  [2:0] read_gray_retimed;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_pointer_sync
            tae_sync u_write_to_read (
                .clk   (read_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_crossed[bit_index])
            );

            tae_sync u_read_to_write (
                .clk   (write_clk),
                .rst_n (write_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_crossed[bit_index])
            );
        end
    endgenerate

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_gray_retimed <= 3'd0;
        end else begin
            write_gray_retimed <= write_gray_crossed;
        end
    end

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            read_gray_retimed <= 3'd0;
        end else begin
            read_gray_retimed <= read_gray_crossed;
        end
    end

    assign write_gray_synced = write_gray_retimed;
    assign read_gray_synced  = read_gray_retimed;

endmodule
