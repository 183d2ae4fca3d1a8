// Sequential radix-4 divider that retires two quotient bits a cycle.
module tae_divider #(
    parameter DIVIDEND_WIDTH = 26,
    parameter DIVISOR_WIDTH  = 20
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      start,
    input  wire [DIVIDEND_WIDTH-1:0] dividend,
    input  wire [DIVISOR_WIDTH-1:0]  divisor,
    output wire [DIVIDEND_WIDTH-1:0] quotient
);

    localparam STEPS = DIVIDEND_WIDTH / 2;
    localparam WIDE  = DIVISOR_WIDTH + 3;

    reg [DIVIDEND_WIDTH-1:0] shifter;   // dividend bits out, quotient bits in
    reg [DIVISOR_WIDTH-1:0]  remainder;
    reg [WIDE-1:0]           single;
    reg [WIDE-1:0]           double;
    reg [WIDE-1:0]           triple;    // three times the divisor, formed at the start
    reg [4:0]                steps_left;

    // DIGIT SELECTION
    // The three trial differences run in parallel, so a cycle holds one
    // subtraction instead of two in series.
    wire [WIDE-1:0] partial;
    wire [WIDE-1:0] minus_single;
    wire [WIDE-1:0] minus_double;
    wire [WIDE-1:0] minus_triple;
    wire [1:0]      digit;
    // verilator lint_off UNUSEDSIGNAL
    wire [WIDE-1:0] next_remainder;    // below the divisor, so the top bits are zero
    // verilator lint_on UNUSEDSIGNAL

    assign partial        = {1'b0, remainder, shifter[DIVIDEND_WIDTH-1 -: 2]};
    assign minus_single   = partial - single;
    assign minus_double   = partial - double;
    assign minus_triple   = partial - triple;
    assign digit          = ~minus_triple[WIDE-1] ? 2'd3 :
                            ~minus_double[WIDE-1] ? 2'd2 :
                            ~minus_single[WIDE-1] ? 2'd1 :
                                                    2'd0;
    assign next_remainder = ~minus_triple[WIDE-1] ? minus_triple :
                            ~minus_double[WIDE-1] ? minus_double :
                            ~minus_single[WIDE-1] ? minus_single :
                                                    partial;

    // ITERATION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifter    <= {DIVIDEND_WIDTH{1'b0}};
            remainder  <= {DIVISOR_WIDTH{1'b0}};
            single     <= {WIDE{1'b0}};
            double     <= {WIDE{1'b0}};
            triple     <= {WIDE{1'b0}};
            steps_left <= 5'd0;
        end else if (start) begin
            shifter    <= dividend;
            remainder  <= {DIVISOR_WIDTH{1'b0}};
            single     <= {3'b000, divisor};
            double     <= {2'b00, divisor, 1'b0};
            triple     <= {3'b000, divisor} + {2'b00, divisor, 1'b0};
            steps_left <= STEPS[4:0];
        end else if (steps_left != 5'd0) begin
            shifter    <= {shifter[DIVIDEND_WIDTH-3:0], digit};
            remainder  <= next_remainder[DIVISOR_WIDTH-1:0];
            steps_left <= steps_left - 5'd1;
        end
    end

    assign quotient = shifter;

endmodule
