// Admits a memory BIST start from the TAP only while the function is idle and drained.
module tae_bist_gate (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start_request,      // TAP clock domain
    input  wire [17:0] select_request,     // TAP clock domain, static while start is high
    input  wire        idle_ready,
    output reg         run,
    output reg  [17:0] select,
    output reg         refused
);

    wire start_synced;

    tae_sync u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_request),
        .q     (start_synced)
    );

    reg start_seen;

    wire start_rise;

    assign start_rise = start_synced & ~start_seen;

    // The select bits were loaded with start and are stable by the time the
    // synchronized start rises, so they are captured without synchronizers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_seen <= 1'b0;
            run        <= 1'b0;
            select     <= 18'd0;
            refused    <= 1'b0;
        end else begin
            start_seen <= start_synced;
            refused    <= start_rise & ~idle_ready;

            if (start_rise) begin
                select <= select_request;
            end

            if (~start_synced) begin
                run <= 1'b0;
            end else if (start_rise & idle_ready) begin
                run <= 1'b1;
            end
        end
    end

endmodule
