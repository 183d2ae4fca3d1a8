// IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST data register.
module tae_jtag_tap (
    input  wire        tck,
    input  wire        rst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output reg         bist_start,
    output reg  [17:0] bist_select,
    input  wire [4:0]  bist_done,          // core clock domain, one per controller
    input  wire [17:0] bist_fail           // core clock domain, held while done is high
);

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0]  INSTRUCTION_IDCODE = 4'h1;
    localparam [3:0]  INSTRUCTION_MBIST  = 4'h8;
    localparam [31:0] IDCODE_VALUE       = 32'h10001A2B;

    // STATE MACHINE
    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // INSTRUCTION REGISTER
    reg [3:0] instruction;
    reg [3:0] instruction_shift;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            instruction       <= INSTRUCTION_IDCODE;
            instruction_shift <= 4'd0;
        end else begin
            if (state == TEST_LOGIC_RESET) begin
                instruction <= INSTRUCTION_IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= instruction_shift;
            end

            if (state == CAPTURE_IR) begin
                instruction_shift <= 4'b0001;
            end else if (state == SHIFT_IR) begin
                instruction_shift <= {tdi, instruction_shift[3:1]};
            end
        end
    end

    // BIST STATUS
    // Done crosses through synchronizers. A controller's fail bits are settled
    // before its done rises and are cleared with it, so they are taken into
    // fail_held at the tck edge at which the synchronized done rises, and held
    // while it stays high. A capture thus reads each SRAM's done together with
    // its fail, also in the two tck edges in which the synchronized done lags
    // a cleared one. Done is read under the selection of the run that the
    // controllers carry out, which the TAP keeps in bist_select.
    wire [4:0]  done_synced;
    wire [17:0] done_spread;
    wire [17:0] done_bits;
    wire [17:0] fail_bits;
    reg  [17:0] fail_held;

    genvar controller;
    generate
        for (controller = 0; controller < 5; controller = controller + 1) begin : g_done_sync
            tae_sync u_done_sync (
                .clk   (tck),
                .rst_n (rst_n),
                .d     (bist_done[controller]),
                .q     (done_synced[controller])
            );
        end
    endgenerate

    assign done_spread = {{2{done_synced[4]}}, {4{done_synced[3]}}, {4{done_synced[2]}}, {4{done_synced[1]}}, {4{done_synced[0]}}};
    assign done_bits   = bist_select & done_spread;
    assign fail_bits   = fail_held & done_bits;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            fail_held <= 18'd0;
        end else begin
            fail_held <= (fail_held & done_spread) | (bist_fail & ~done_spread);
        end
    end

    // DATA REGISTERS
    reg [36:0] data_shift;

    wire is_idcode;
    wire is_mbist;

    assign is_idcode = (instruction == INSTRUCTION_IDCODE);
    assign is_mbist  = (instruction == INSTRUCTION_MBIST);

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            data_shift  <= 37'd0;
            bist_start  <= 1'b0;
            bist_select <= 18'd0;
        end else begin
            if (state == CAPTURE_DR) begin
                if (is_idcode) begin
                    data_shift <= {5'd0, IDCODE_VALUE};
                end else if (is_mbist) begin
                    data_shift <= {fail_bits, done_bits, bist_start};
                end else begin
                    data_shift <= 37'd0;
                end
            end else if (state == SHIFT_DR) begin
                if (is_idcode) begin
                    data_shift <= {5'd0, tdi, data_shift[31:1]};
                end else if (is_mbist) begin
                    data_shift <= {tdi, data_shift[36:1]};
                end else begin
                    data_shift <= {36'd0, tdi};
                end
            end

            // Test-Logic-Reset, however entered, clears start and aborts a
            // run. The select is loaded only with a start that rises, so it
            // stays that of the run while start is held and after it clears.
            if (state == TEST_LOGIC_RESET) begin
                bist_start  <= 1'b0;
                bist_select <= 18'd0;
            end else if ((state == UPDATE_DR) & is_mbist) begin
                bist_start <= data_shift[0];
                if (data_shift[0] & ~bist_start) begin
                    bist_select <= data_shift[18:1];
                end
            end
        end
    end

    // TEST DATA OUT
    always @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
