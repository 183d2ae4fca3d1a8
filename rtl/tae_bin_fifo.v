// Four-entry FIFO for one collector's finished bins.
module tae_bin_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        push,
    input  wire [11:0] push_index,
    input  wire [15:0] push_value,
    input  wire        pop,
    output wire        head_valid,
    output wire [11:0] head_index,
    output wire [15:0] head_value,
    output wire        full
);

    reg [27:0] entry0;
    reg [27:0] entry1;
    reg [27:0] entry2;
    reg [27:0] entry3;
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  count;

    wire        popped;
    wire        pushed;
    wire [27:0] head;

    assign popped = pop & (count != 3'd0);
    assign pushed = push & ((count != 3'd4) | popped);
    assign head   = (read_pointer == 2'd0) ? entry0 :
                    (read_pointer == 2'd1) ? entry1 :
                    (read_pointer == 2'd2) ? entry2 :
                                             entry3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else if (clear) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (pushed) begin
                write_pointer <= write_pointer + 2'd1;
            end

            if (popped) begin
                read_pointer <= read_pointer + 2'd1;
            end

            if (pushed & ~popped) begin
                count <= count + 3'd1;
            end else if (popped & ~pushed) begin
                count <= count - 3'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0 <= 28'd0;
            entry1 <= 28'd0;
            entry2 <= 28'd0;
            entry3 <= 28'd0;
        end else if (pushed) begin
            case (write_pointer)
                2'd0:    entry0 <= {push_index, push_value};
                2'd1:    entry1 <= {push_index, push_value};
                2'd2:    entry2 <= {push_index, push_value};
                default: entry3 <= {push_index, push_value};
            endcase
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_index = head[27:16];
    assign head_value = head[15:0];
    assign full       = (count == 3'd4);

endmodule
