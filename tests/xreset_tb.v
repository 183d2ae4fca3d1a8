// Four-state check that no control output of mocoa_tae is unknown once its resets are asserted.
`timescale 1ns/100fs

module xreset_tb;

    localparam [11:0] ADDR_ID      = 12'h000;
    localparam [11:0] ADDR_CTRL    = 12'h004;
    localparam [11:0] ADDR_ZONE_SHIFT = 12'h014;
    localparam [11:0] ADDR_GAIN0   = 12'h020;
    localparam [11:0] ADDR_COEF    = 12'h100;
    localparam [11:0] ADDR_ZONE    = 12'h800;
    localparam [31:0] ID_VALUE     = 32'h4D544145;
    localparam [31:0] GAIN0_RESET  = 32'h00000100;
    localparam [31:0] GAIN0_VALUE  = 32'h00000180;
    localparam [31:0] IDCODE_VALUE = 32'h10001A2B;

    localparam integer FUNC_CYCLES    = 16000; // clk cycles checked in func mode
    localparam integer TEST_CYCLES    = 400;   // clk cycles checked after reset in test mode
    localparam integer APB_WAIT_LIMIT = 200;   // pclk cycles
    localparam integer PRINT_LIMIT    = 200;

    // CLOCKS
    reg clk  = 1'b0;
    reg pclk = 1'b0;
    reg tck  = 1'b0;

    always #4.2515 clk  = ~clk;
    always #10.0   pclk = ~pclk;
    always #50.0   tck  = ~tck;

    // INPUTS
    reg         rst_n          = 1'b1;
    reg         presetn        = 1'b1;
    reg         trst_n         = 1'b1;
    reg  [15:0] smp_data       = 16'h0400;
    reg         smp_valid      = 1'b1;
    reg  [15:0] enc_spin_count = 16'd0;
    reg         enc_spin_index = 1'b0;
    reg  [23:0] enc_rad_count  = 24'd0;
    reg         evt_ready      = 1'b1;
    reg  [11:0] paddr          = 12'd0;
    reg         psel           = 1'b0;
    reg         penable        = 1'b0;
    reg         pwrite         = 1'b0;
    reg  [31:0] pwdata         = 32'd0;
    reg         tms            = 1'b1;
    reg         tdi            = 1'b0;
    reg         test_mode      = 1'b0;
    reg         scan_en        = 1'b0;
    reg  [7:0]  scan_in        = 8'd0;

    // SPINDLE
    // 1,024 counts every 64 cycles at the reset SPIN_SCALE give a step of
    // one bin per cycle, so bin 0 comes round every 4,096 cycles. The radial
    // stage moves one reset PITCH a revolution, so every track finishes.
    reg     spinning = 1'b0;
    integer spin_cycle = 0;

    always @(negedge clk) begin
        if (spinning) begin
            spin_cycle = spin_cycle + 1;
            if (spin_cycle % 64 == 0) begin
                enc_spin_count = enc_spin_count + 16'd1024;
                enc_rad_count  = enc_rad_count + 24'd64;
            end
        end
    end

    // OUTPUTS
    wire [63:0] evt_data;
    wire        evt_valid;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        tdo;
    wire [7:0]  scan_out;

    mocoa_tae dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp0_data      (smp_data),
        .smp1_data      (smp_data),
        .smp2_data      (smp_data),
        .smp3_data      (smp_data),
        .smp0_valid     (smp_valid),
        .smp1_valid     (smp_valid),
        .smp2_valid     (smp_valid),
        .smp3_valid     (smp_valid),
        .enc_spin_count (enc_spin_count),
        .enc_spin_index (enc_spin_index),
        .enc_rad_count  (enc_rad_count),
        .evt_data       (evt_data),
        .evt_valid      (evt_valid),
        .evt_ready      (evt_ready),
        .pclk           (pclk),
        .presetn        (presetn),
        .paddr          (paddr),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .pwdata         (pwdata),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // FAILURE LOG
    reg     checking = 1'b0;
    integer cycle    = 0;
    integer failures = 0;
    integer events   = 0;

    task automatic fail(input string message);
        begin
            failures = failures + 1;
            if (failures <= PRINT_LIMIT) begin
                $display("FAIL %s at clk cycle %0d (%0.3f ns)", message, cycle, $realtime);
            end
        end
    endtask

    task automatic check_unknown(input string name, input [63:0] value, input unknown);
        begin
            if (unknown) begin
                fail($sformatf("%s = %0h", name, value));
            end
        end
    endtask

    // OUTPUT MONITOR
    // Outputs are sampled at the falling edge of clk, away from the rising
    // edges of clk and pclk, so every sample sees settled values.
    always @(negedge clk) begin
        if (checking) begin
            cycle = cycle + 1;
            check_unknown("evt_valid", evt_valid, $isunknown(evt_valid));
            check_unknown("pready", pready, $isunknown(pready));
            check_unknown("pslverr", pslverr, $isunknown(pslverr));
            check_unknown("tdo", tdo, $isunknown(tdo));
            check_unknown("scan_out", scan_out, $isunknown(scan_out));
            if (evt_valid === 1'b1) begin
                events = events + 1;
                check_unknown("evt_data", evt_data, $isunknown(evt_data));
            end
        end
    end

    // APB
    // Inputs change at the falling edge of pclk. The transfer ends at the
    // next rising edge after pready is seen high, and psel is dropped before
    // the following one, so the bridge never sees the transfer twice.
    task automatic apb_transfer(input write, input [11:0] address, input [31:0] wdata,
                                output [31:0] rdata);
        integer waited;
        begin
            @(negedge pclk);
            paddr   = address;
            pwrite  = write;
            pwdata  = wdata;
            psel    = 1'b1;
            penable = 1'b0;

            @(negedge pclk);
            penable = 1'b1;

            waited = 0;
            while (pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
                @(negedge pclk);
                waited = waited + 1;
            end

            rdata = prdata;
            if (pready !== 1'b1) begin
                fail($sformatf("APB transfer to 0x%03h without pready", address));
            end else begin
                if (!write) begin
                    check_unknown("prdata", prdata, $isunknown(prdata));
                end
                if (pslverr !== 1'b0) begin
                    fail($sformatf("APB transfer to 0x%03h ended with pslverr", address));
                end
            end

            @(negedge pclk);
            psel    = 1'b0;
            penable = 1'b0;
            pwrite  = 1'b0;
        end
    endtask

    task automatic apb_write(input [11:0] address, input [31:0] wdata);
        reg [31:0] ignored;
        begin
            apb_transfer(1'b1, address, wdata, ignored);
        end
    endtask

    task automatic apb_expect(input [11:0] address, input [31:0] expected);
        reg [31:0] rdata;
        begin
            apb_transfer(1'b0, address, 32'd0, rdata);
            if (rdata !== expected) begin
                fail($sformatf("APB read of 0x%03h gave %h, expected %h", address, rdata, expected));
            end
        end
    endtask

    // TAP
    // tms and tdi change at the falling edge of tck, which is also where
    // tdo changes, and tdo is read after the rising edge.
    task automatic tap_step(input tms_value, input tdi_value);
        begin
            @(negedge tck);
            tms = tms_value;
            tdi = tdi_value;
            @(posedge tck);
        end
    endtask

    task automatic tap_expect_idcode;
        reg [31:0] idcode;
        integer    bit_index;
        begin
            repeat (5) tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);

            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                tap_step(bit_index == 31, 1'b0);
                idcode[bit_index] = tdo;
            end

            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);

            if (idcode !== IDCODE_VALUE) begin
                fail($sformatf("IDCODE read gave %h, expected %h", idcode, IDCODE_VALUE));
            end
        end
    endtask

    // SEQUENCE
    integer limit;

    initial begin
        test_mode = $test$plusargs("test_mode");
        limit = test_mode ? TEST_CYCLES : FUNC_CYCLES;

        // Every register starts unknown, and the resets fall before the first clock edge
        #1.0;
        rst_n   = 1'b0;
        presetn = 1'b0;
        trst_n  = 1'b0;
        #1.0;
        checking = 1'b1;

        fork
            begin
                repeat (8) @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (8) @(negedge pclk);
                presetn = 1'b1;
            end
            begin
                repeat (4) @(negedge tck);
                trst_n = 1'b1;
            end
        join

        if (!test_mode) begin
            // Transfers
            repeat (100) @(negedge clk);
            apb_write(ADDR_GAIN0, GAIN0_VALUE);
            apb_expect(ADDR_GAIN0, GAIN0_VALUE);

            // Run the function with a zero threshold, so bins of collector 0 raise events.
            // Every track maps to zone 0, the one word of the threshold SRAM written.
            apb_write(ADDR_ZONE_SHIFT, 32'd15);
            apb_write(ADDR_ZONE, 32'd0);
            apb_write(ADDR_COEF, 32'h0000_0100);
            apb_write(ADDR_CTRL, 32'd0);
            spinning = 1'b1;
            tap_expect_idcode;
            repeat (10000) @(negedge clk);

            // Core reset alone
            @(negedge clk);
            rst_n = 1'b0;
            repeat (4) @(negedge clk);
            rst_n = 1'b1;
            repeat (300) @(negedge clk);
            apb_expect(ADDR_GAIN0, GAIN0_RESET);

            // APB reset alone
            @(negedge pclk);
            presetn = 1'b0;
            repeat (2) @(negedge pclk);
            presetn = 1'b1;
            repeat (300) @(negedge clk);
            apb_expect(ADDR_ID, ID_VALUE);

            // TAP reset alone
            @(negedge tck);
            trst_n = 1'b0;
            repeat (2) @(negedge tck);
            trst_n = 1'b1;
            repeat (4) @(negedge tck);
            tap_expect_idcode;
        end

        if (cycle > limit) begin
            fail($sformatf("sequence took %0d cycles, more than the %0d planned", cycle, limit));
        end
        while (cycle < limit) begin
            @(negedge clk);
        end
        #1.0;

        if (failures == 0) begin
            $display("XRESET PASS %s mode, %0d clk cycles checked, %0d events", test_mode ? "test" : "func",
                     cycle, events);
        end else begin
            $display("XRESET FAIL %s mode, %0d failures in %0d clk cycles", test_mode ? "test" : "func",
                     failures, cycle);
        end
        $finish;
    end

endmodule
