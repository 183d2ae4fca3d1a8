// Self-checking testbench of the Mocoa-TAE top level.
`timescale 1ns/1ps

module tae_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_SPIN_SCALE  = 12'h00C;
  localparam logic [11:0] ADDR_PITCH       = 12'h010;
  localparam logic [11:0] ADDR_ZONE_SHIFT  = 12'h014;
  localparam logic [11:0] ADDR_TRACK       = 12'h018;
  localparam logic [11:0] ADDR_EVT_DROPS   = 12'h01C;
  localparam logic [11:0] ADDR_GAIN0       = 12'h020;
  localparam logic [11:0] ADDR_SNAPSHOT    = 12'h030;
  localparam logic [11:0] ADDR_SNAP_CYCLES = 12'h034;
  localparam logic [11:0] ADDR_SNAP_BINS0  = 12'h038;
  localparam logic [11:0] ADDR_STEP        = 12'h048;
  localparam logic [11:0] ADDR_COEF        = 12'h100;
  localparam logic [11:0] ADDR_ZONE        = 12'h800;

  localparam logic [31:0] ID_VALUE     = 32'h4D544145;
  localparam logic [31:0] IDCODE_VALUE = 32'h10001A2B;

  // STATUS fields
  localparam logic [31:0] BIT_OVERSPEED    = 32'h001;
  localparam logic [31:0] BIT_LOST_TRACK   = 32'h002;
  localparam logic [31:0] MASK_SMP_MISS    = 32'h03C;
  localparam logic [31:0] BIT_ALIGN_ERR    = 32'h040;
  localparam logic [31:0] BIT_IDLE_READY   = 32'h080;
  localparam logic [31:0] BIT_BIST_ACTIVE  = 32'h100;
  localparam logic [31:0] BIT_BIST_REFUSED = 32'h200;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST  = 4'h8;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam int MBIST_LENGTH = 37;
  localparam logic [17:0] ALL_SRAMS = 18'h3FFFF;

  // BENCH LIMITS
  localparam int LATENCY_CYCLES = 13;   // shortest sample-to-row latency
  localparam int QUEUE_WORDS = 259;     // SRAM, output register and write buffer
  localparam int DRAIN_CYCLES = 2500;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int MAX_FAILURES = 12;

  // Score modes
  localparam int SCORE_OFF = 0;
  localparam int SCORE_EXACT = 1;
  localparam int SCORE_SUBSEQUENCE = 2;
  localparam int SCORE_PREFIX = 3;

  // CLOCKS
  real clk_period_ns = 8.503;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.503;
    #3.1;
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin
    #7.3;
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #10.0;
    end
  end

  initial begin
    #23.9;
    forever begin
      tck = 1'b1;
      #50.0;
      tck = 1'b0;
      #50.0;
    end
  end

  // DESIGN
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  logic [127:0] port_word = '0;   // stimulus line as seen on the ports
  logic evt_ready = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  wire [63:0] evt_data;
  wire evt_valid;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire tdo;
  wire [7:0] scan_out;

  mocoa_tae dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp0_data      (port_word[79:64]),
    .smp1_data      (port_word[95:80]),
    .smp2_data      (port_word[111:96]),
    .smp3_data      (port_word[127:112]),
    .smp0_valid     (port_word[60]),
    .smp1_valid     (port_word[61]),
    .smp2_valid     (port_word[62]),
    .smp3_valid     (port_word[63]),
    .enc_spin_count (port_word[55:40]),
    .enc_spin_index (port_word[56]),
    .enc_rad_count  (port_word[39:16]),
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
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // RESULTS
  int failures = 0;
  longint cycle = 0;
  real deadline_ns = 2.0e6;

  bit finished = 1'b0;

  function automatic void fail(input string what);
    if (finished) return;
    failures++;
    $display("FAIL %s (cycle %0d, %0.1f ns)", what, cycle, $realtime);
    if (failures >= MAX_FAILURES) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Ends the run at once, for checks after which nothing can follow
  task automatic stop(input string what);
    if (!finished) begin
      finished = 1'b1;
      $display("FAIL %s (cycle %0d, %0.1f ns)", what, cycle, $realtime);
      $display("BENCH FAIL");
      $finish;
    end
    forever #1000.0;
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void extend_deadline(input real nanoseconds);
    deadline_ns = $realtime + nanoseconds;
  endfunction

  // Watchdog
  initial begin
    forever begin
      #10000.0;
      if ($realtime > deadline_ns) stop("watchdog: the run made no progress in time");
    end
  end

  // RESET MONITORS
  int core_reset_edges = 0;       // clk edges with rst_n low, in the current reset
  int core_run_cycles = 0;        // clk edges since rst_n rose
  bit events_armed = 1'b0;
  bit apb_armed = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_reset_edges++;
      core_run_cycles = 0;
    end else begin
      core_reset_edges = 0;
      core_run_cycles++;
    end
  end

  // APB bus rules
  always @(negedge pclk) begin
    if (apb_armed) begin
      if (!presetn && (pready || pslverr)) fail("pready and pslverr low while presetn is low");
      if (!(presetn && psel && penable && pready && !pwrite) && prdata != 32'd0)
        fail($sformatf("prdata zero outside a read's last cycle: 0x%08h", prdata));
    end
  end

  // CASE DATA
  string case_name = "";
  logic [127:0] stim_lines [$];
  logic [63:0] expected_events [$];
  logic [43:0] config_writes [$];     // address, data
  logic [75:0] expected_reads [$];    // address, value, mask
  int meta_cycles = -1;
  int meta_events = -1;
  int meta_taps = -1;
  real meta_rate = 0.0;
  int idle_on [$];
  int idle_off [$];

  function automatic bit is_blank(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_meta(input string name);
    int fd;
    string line;
    int first;
    int second;
    real value;
    meta_cycles = -1;
    meta_events = -1;
    meta_taps = -1;
    meta_rate = 0.0;
    idle_on.delete();
    idle_off.delete();
    fd = $fopen({"tests/cases/", name, "/meta.txt"}, "r");
    if (fd == 0) stop($sformatf("case files present: tests/cases/%s/meta.txt missing", name));
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "cycles %d", first) == 1) meta_cycles = first;
      else if ($sscanf(line, "events %d", first) == 1) meta_events = first;
      else if ($sscanf(line, "taps %d", first) == 1) meta_taps = first;
      else if ($sscanf(line, "rate %f", value) == 1) meta_rate = value;
      else if ($sscanf(line, "idle %d %d", first, second) == 2) begin
        idle_on.push_back(first);
        idle_off.push_back(second);
      end
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    int fd;
    string line;
    logic [127:0] word;
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
    case_name = name;
    load_meta(name);

    // Stimulus
    stim_lines.delete();
    fd = $fopen({"tests/cases/", name, "/stim.hex"}, "r");
    if (fd == 0) stop($sformatf("case files present: tests/cases/%s/stim.hex missing", name));
    while ($fscanf(fd, "%h", word) == 1) stim_lines.push_back(word);
    $fclose(fd);
    if (stim_lines.size() == 0) stop($sformatf("case %s: stim.hex is empty", name));
    if (meta_cycles >= 0 && meta_cycles != stim_lines.size())
      fail($sformatf("case %s: stim.hex has %0d lines, meta.txt says %0d", name, stim_lines.size(), meta_cycles));
    if (stim_lines[0][63:16] != 48'd0)
      fail($sformatf("case %s: line 0 of stim.hex is not idle", name));

    // Expected events
    expected_events.delete();
    fd = $fopen({"tests/cases/", name, "/events.hex"}, "r");
    if (fd == 0) stop($sformatf("case files present: tests/cases/%s/events.hex missing", name));
    while ($fscanf(fd, "%h", word) == 1) expected_events.push_back(word[63:0]);
    $fclose(fd);
    if (meta_events >= 0 && meta_events != expected_events.size())
      fail($sformatf("case %s: events.hex has %0d events, meta.txt says %0d", name, expected_events.size(), meta_events));

    // Register writes
    config_writes.delete();
    fd = $fopen({"tests/cases/", name, "/config.txt"}, "r");
    if (fd == 0) stop($sformatf("case files present: tests/cases/%s/config.txt missing", name));
    while ($fgets(line, fd) > 0) begin
      if (is_blank(line)) continue;
      if ($sscanf(line, "W 0x%h 0x%h", addr, value) == 2 || $sscanf(line, "W %h %h", addr, value) == 2)
        config_writes.push_back({addr, value});
      else stop($sformatf("case %s: config.txt line not understood: %s", name, line));
    end
    $fclose(fd);
    if (config_writes.size() == 0 || config_writes[$] != {ADDR_CTRL, 32'd0})
      fail($sformatf("case %s: config.txt does not end by clearing CTRL.IDLE", name));

    // Register reads
    expected_reads.delete();
    fd = $fopen({"tests/cases/", name, "/expect.txt"}, "r");
    if (fd == 0) stop($sformatf("case files present: tests/cases/%s/expect.txt missing", name));
    while ($fgets(line, fd) > 0) begin
      if (is_blank(line)) continue;
      if ($sscanf(line, "R 0x%h 0x%h 0x%h", addr, value, mask) == 3 || $sscanf(line, "R %h %h %h", addr, value, mask) == 3)
        expected_reads.push_back({addr, value, mask});
      else stop($sformatf("case %s: expect.txt line not understood: %s", name, line));
    end
    $fclose(fd);

    $display("case %s: %0d lines, %0d events, %0d writes, %0d reads, rate %0.4f, taps %0d, %0d idle windows",
             name, stim_lines.size(), expected_events.size(), config_writes.size(), expected_reads.size(),
             meta_rate, meta_taps, idle_on.size());
  endtask

  // APB MASTER
  bit apb_busy = 1'b0;

  task automatic apb_claim();
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_release();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    apb_busy = 1'b0;
  endtask

  // Setup phase is driven by the caller, this finishes the transfer
  task automatic apb_complete(output logic [31:0] rdata, output bit error, output int waits);
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (!pready) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) stop($sformatf("APB transfer to 0x%03h ends", paddr));
      @(negedge pclk);
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
  endtask

  task automatic apb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    apb_claim();
    @(posedge pclk);
    #1;
    paddr = addr;
    pwrite = write;
    pwdata = write ? wdata : 32'd0;
    psel = 1'b1;
    penable = 1'b0;
    apb_complete(rdata, error, waits);
    apb_release();
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(addr, 1'b1, data, rdata, error, waits);
    if (error) fail($sformatf("APB write to 0x%03h ends without pslverr", addr));
    if (waits == 0) fail($sformatf("APB write to 0x%03h has a wait state", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(addr, 1'b0, 32'd0, data, error, waits);
    if (error) fail($sformatf("APB read of 0x%03h ends without pslverr", addr));
    if (waits == 0) fail($sformatf("APB read of 0x%03h has a wait state", addr));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                           input string name);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", name, addr, data, value, mask));
  endtask

  task automatic apb_check_unmapped(input logic [11:0] addr, input bit write);
    logic [31:0] data;
    bit error;
    int waits;
    apb_access(addr, write, 32'd0, data, error, waits);
    if (!error) fail($sformatf("unmapped address 0x%03h gives pslverr on %s", addr, write ? "write" : "read"));
    if (data != 32'd0) fail($sformatf("unmapped address 0x%03h reads 0, got 0x%08h", addr, data));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit_us,
                             input string name);
    logic [31:0] data;
    real limit_ns;
    limit_ns = $realtime + limit_us * 1000.0;
    apb_read(ADDR_STATUS, data);
    while ((data & mask) != value) begin
      if ($realtime > limit_ns) begin
        fail($sformatf("%s: STATUS 0x%08h after %0d us", name, data, limit_us));
        return;
      end
      #500.0;
      apb_read(ADDR_STATUS, data);
    end
  endtask

  // TAP MASTER
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Both scans start and end in Run-Test/Idle
  task automatic tap_ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured[1:0] != 2'b01) fail($sformatf("IR capture ends in 01, got %04b", captured));
  endtask

  task automatic tap_dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_dr_shift(length, data_in, 1'b0, data_out);
  endtask

  // Starts in Capture-DR. With chain set it leaves Update-DR through
  // Select-DR-Scan straight into the next Capture-DR.
  task automatic tap_dr_shift(input int length, input logic [63:0] data_in, input bit chain,
                              output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    if (chain) begin
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    end else begin
      tap_step(1'b0, 1'b0, out);
    end
  endtask

  // Scans that stop in Pause after split bits, then resume through Exit2
  task automatic tap_ir_scan_paused(input logic [3:0] instruction, input int split, output logic [3:0] captured);
    bit out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == split - 1 || i == 3, instruction[i], out);
      captured[i] = out;
      if (i == split - 1) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured[1:0] != 2'b01) fail($sformatf("IR capture through Pause-IR ends in 01, got %04b", captured));
  endtask

  task automatic tap_dr_scan_paused(input int length, input int split, input logic [63:0] data_in,
                                    output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], out);
      data_out[i] = out;
      if (i == split - 1) begin
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // TMS stays high while the TAP reset synchronizer releases, two tck edges
  task automatic tap_leave_reset();
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode(input string name);
    logic [63:0] captured;
    tap_dr_scan(32, 64'd0, captured);
    if (captured[31:0] != IDCODE_VALUE) fail($sformatf("%s: IDCODE reads 0x%08h", name, captured[31:0]));
  endtask

  task automatic mbist_scan(input bit start, input logic [17:0] select, output bit start_held,
                            output logic [17:0] done, output logic [17:0] failed);
    logic [63:0] captured;
    tap_dr_scan(MBIST_LENGTH, {45'd0, select, start}, captured);
    start_held = captured[0];
    done = captured[18:1];
    failed = captured[36:19];
  endtask

  // EVENT SCOREBOARD
  int score_mode = SCORE_OFF;
  bit judging = 1'b0;
  int events_received = 0;
  int events_judged = 0;
  int next_expected = 0;
  int events_missing = 0;
  int events_extra = 0;
  int stalled_cycles = 0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  bit logging = 1'b0;
  logic [63:0] event_log [$];

  function automatic void score_reset(input int mode);
    score_mode = mode;
    judging = (mode != SCORE_OFF);
    events_received = 0;
    events_judged = 0;
    next_expected = 0;
    events_missing = 0;
    events_extra = 0;
  endfunction

  function automatic void take_event(input logic [63:0] data);
    int found;
    events_received++;
    if (logging) event_log.push_back(data);
    if (!judging) return;
    events_judged++;
    case (score_mode)
      SCORE_EXACT, SCORE_PREFIX: begin
        if (next_expected < expected_events.size()) begin
          if (data != expected_events[next_expected])
            fail($sformatf("event %0d matches events.hex: got %016h, expected %016h",
                           next_expected, data, expected_events[next_expected]));
          next_expected++;
        end else begin
          if (score_mode == SCORE_PREFIX) fail($sformatf("prefix event %0d lies within events.hex", events_judged));
          events_extra++;
        end
      end
      SCORE_SUBSEQUENCE: begin
        found = -1;
        for (int i = next_expected; i < expected_events.size(); i++) begin
          if (expected_events[i] == data) begin
            found = i;
            break;
          end
        end
        if (found >= 0) begin
          if (events_extra > 0)
            fail($sformatf("event %016h comes in order, after an event outside events.hex", data));
          events_missing += found - next_expected;
          next_expected = found + 1;
        end else begin
          events_extra++;
        end
      end
      default: ;
    endcase
  endfunction

  // Event port rules and transfers
  always @(negedge clk) begin
    if (events_armed) begin
      if (!rst_n || core_run_cycles == 0) begin
        if (!rst_n && core_reset_edges >= 1 && evt_valid) fail("evt_valid low while rst_n is low");
        hold_pending = 1'b0;
      end else begin
        if (core_run_cycles <= LATENCY_CYCLES && evt_valid)
          fail("evt_valid low for the pipeline latency after rst_n rises");
        if (hold_pending) begin
          if (!evt_valid) fail("evt_valid stays high until the transfer");
          else if (evt_data != hold_data) fail($sformatf("evt_data stable while stalled: %016h became %016h", hold_data, evt_data));
        end
        if (evt_valid && evt_ready) take_event(evt_data);
        if (evt_valid && !evt_ready) stalled_cycles++;
        hold_pending = evt_valid && !evt_ready;
        hold_data = evt_data;
      end
    end
  end

  // STIMULUS REPLAY
  int replay_line = -1;
  bit replay_done = 1'b0;
  bit silent_collector = 1'b0;

  task automatic replay(input int line_count, input int stop_after_events);
    replay_done = 1'b0;
    replay_line = -1;
    extend_deadline((line_count + 40000) * clk_period_ns + 2.0e5);
    for (int line = 0; line < line_count; line++) begin
      @(posedge clk);
      #1;
      port_word = stim_lines[line];
      if (silent_collector) port_word[60] = 1'b0;
      replay_line = line;
      foreach (idle_on[i]) begin
        if (idle_on[i] == line) fork apb_write(ADDR_CTRL, 32'd1); join_none
        if (idle_off[i] == line) fork apb_write(ADDR_CTRL, 32'd0); join_none
      end
      if (stop_after_events > 0 && events_judged >= stop_after_events) break;
    end

    // Events seen one cycle after the last line still come from the replayed lines
    @(posedge clk);
    @(posedge clk);
    if (score_mode == SCORE_PREFIX) judging = 1'b0;
    replay_done = 1'b1;
  endtask

  // BRING-UP
  task automatic power_on_reset();
    port_word = '0;
    evt_ready = 1'b1;

    // The clocks run with the resets high first, so that every reset
    // synchronizer holds 1 and its output falls with the reset. In a two-state
    // gate-level run, a register whose reset net starts low sees no falling
    // edge, and one behind a clock gate keeps its random start value.
    repeat (4) @(posedge pclk);
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    apb_armed = 1'b1;
    events_armed = 1'b1;
    #13.0;
    trst_n = 1'b1;
    @(posedge pclk);
    #4.0;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic apply_config();
    extend_deadline(config_writes.size() * 1000.0 + 1.0e5);
    foreach (config_writes[i]) apb_write(config_writes[i][43:32], config_writes[i][31:0]);
    repeat (16) @(posedge clk);
  endtask

  task automatic check_expected_reads();
    foreach (expected_reads[i])
      apb_check(expected_reads[i][75:64], expected_reads[i][63:32], expected_reads[i][31:0],
                $sformatf("expect.txt line %0d", i + 1));
  endtask

  function automatic logic [31:0] field_mask(input logic [11:0] addr, input int taps);
    if (addr == ADDR_CTRL) return 32'h1;
    if (addr == ADDR_SPIN_SCALE || addr == ADDR_PITCH) return 32'hFF_FFFF;
    if (addr == ADDR_ZONE_SHIFT) return 32'hF;
    if (addr >= ADDR_GAIN0 && addr <= ADDR_GAIN0 + 12'hC) return 32'hFFFF;
    if (addr >= ADDR_COEF && addr < ADDR_COEF + 12'h80 && int'(addr[4:2]) < (taps + 1) / 2) return 32'hFFFF;
    if (addr >= ADDR_ZONE && addr < ADDR_ZONE + 12'h400) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  // Every RW register that the case wrote still holds its last value
  task automatic check_config_readback();
    logic [31:0] last_value [logic [11:0]];
    logic [11:0] addr;
    foreach (config_writes[i]) begin
      addr = {config_writes[i][43:34], 2'b00};
      if (field_mask(addr, meta_taps) != 32'h0) last_value[addr] = config_writes[i][31:0];
    end
    foreach (last_value[a]) apb_check(a, last_value[a], field_mask(a, meta_taps), "configuration kept");
  endtask

  task automatic drain_and_judge();
    extend_deadline(DRAIN_CYCLES * clk_period_ns + expected_reads.size() * 1000.0 + 1.0e5);
    repeat (DRAIN_CYCLES) @(posedge clk);
    check_expected_reads();
    if (score_mode == SCORE_EXACT && next_expected != expected_events.size())
      fail($sformatf("all events of events.hex arrive: %0d of %0d", next_expected, expected_events.size()));
    $display("case %s: %0d events received, %0d from events.hex, %0d after them", case_name,
             events_received, next_expected, events_extra);
  endtask

  // SNAPSHOT
  task automatic take_snapshot(output logic [31:0] cycles, output logic [3:0][31:0] bin_counts,
                               output longint first_cycle, output longint last_cycle);
    logic [31:0] data;
    first_cycle = cycle;
    apb_write(ADDR_SNAPSHOT, 32'd0);
    last_cycle = cycle;
    apb_read(ADDR_SNAP_CYCLES, cycles);
    for (int c = 0; c < 4; c++) apb_read(ADDR_SNAP_BINS0 + 12'(4 * c), bin_counts[c]);
    for (int c = 1; c < 4; c++)
      if (bin_counts[c] != bin_counts[0]) fail($sformatf("snapshot bin counters agree: %0d against %0d", bin_counts[c], bin_counts[0]));
    apb_read(ADDR_SNAPSHOT, data);
    if (data != 32'd0) fail($sformatf("SNAPSHOT reads as 0, got 0x%08h", data));
  endtask

  bit measure_done = 1'b0;

  task automatic measure_rate();
    logic [31:0] cycles_first;
    logic [31:0] cycles_second;
    logic [3:0][31:0] bin_counts_first;
    logic [3:0][31:0] bin_counts_second;
    longint unused_first;
    longint unused_last;
    int unsigned window;
    real rate;
    real lowest;
    measure_done = 1'b0;
    wait (events_received >= 1 || replay_done);
    if (events_received == 0) begin
      fail("snapshot window opens with the first event");
      measure_done = 1'b1;
      return;
    end
    repeat (64) @(posedge clk);
    take_snapshot(cycles_first, bin_counts_first, unused_first, unused_last);
    wait (next_expected >= expected_events.size() || replay_done);
    take_snapshot(cycles_second, bin_counts_second, unused_first, unused_last);
    window = cycles_second - cycles_first;
    lowest = 1.0e9;
    for (int c = 0; c < 4; c++) begin
      rate = real'(bin_counts_second[c] - bin_counts_first[c]) / real'(window);
      if (rate < lowest) lowest = rate;
    end
    if (window < 1000) fail($sformatf("snapshot window spans at least 1000 cycles, got %0d", window));
    if (case_name == "workload") $display("FIGURE bins_per_cycle %0.4f", lowest);
    $display("case %s: %0.4f bins per cycle over %0d cycles", case_name, lowest, window);
    if (meta_rate > 0.0 && (lowest < meta_rate * 0.98 || lowest > meta_rate * 1.02))
      fail($sformatf("bins per cycle %0.4f match the case rate %0.4f", lowest, meta_rate));
    measure_done = 1'b1;
  endtask

  // TEST: REPLAY OF ONE CASE
  task automatic test_replay(input string name, input bit measure);
    load_case(name);
    port_word = stim_lines[0];
    apply_config();
    score_reset(SCORE_EXACT);
    replay_done = 1'b0;
    measure_done = 1'b1;
    if (measure && idle_on.size() == 0) begin
      fork measure_rate(); join_none
    end
    if (idle_on.size() == 0) begin
      fork zone_reader(); join_none
    end
    replay(stim_lines.size(), 0);
    drain_and_judge();
    wait (measure_done);
  endtask

  // ZONE reads meet the combiner's own zone reads now and then
  task automatic zone_reader();
    int writes [$];
    int reads;
    foreach (config_writes[i]) if (config_writes[i][43:32] >= ADDR_ZONE) writes.push_back(i);
    if (writes.size() == 0) return;
    reads = 0;
    while (!replay_done) begin
      apb_check(config_writes[writes[reads % writes.size()]][43:32], config_writes[writes[reads % writes.size()]][31:0],
                32'hFFFF_FFFF, "ZONE read while the function runs");
      reads++;

      // Other transfers claim the bus first
      @(posedge pclk);
      #2;
    end
  endtask

  // TEST: DECISION AND THRESHOLD EDGES
  task automatic test_edges();
    test_replay("radial", 1'b0);
    load_case("levels");
    @(posedge clk);
    #1;
    port_word = stim_lines[0];
    core_reset();
    test_replay("levels", 1'b1);
    zone_priority_check();
  endtask

  // ZONE ACCESSES AGAINST THE PREFETCH
  // At one bin per cycle and with an ADVANCE at every bin 0, the combiner
  // reads zone 0 once per revolution. A write of zone 1 is launched a cycle
  // later in each revolution, so that one of them meets that read and must
  // wait. Zone 0 holds thresholds that no bin passes and zone 1 small ones,
  // so a write or prefetch that takes the wrong address shows as events.
  localparam int REVOLUTION_CYCLES = 4096;
  localparam int PRIORITY_REVOLUTIONS = 12;
  localparam int PRIORITY_LAUNCH = 170;

  int encoder_phase = 0;
  bit encoder_on = 1'b0;

  task automatic encoder_driver();
    forever begin
      @(posedge clk);
      #1;
      if (encoder_on) begin
        encoder_phase++;
        if (encoder_phase % 64 == 0) port_word[55:40] = port_word[55:40] + 16'd1;
        if (encoder_phase % REVOLUTION_CYCLES == REVOLUTION_CYCLES / 2) port_word[39:16] = port_word[39:16] + 24'h1000;
      end
    end
  endtask

  bit encoder_forked = 1'b0;

  task automatic start_encoder();
    encoder_phase = 0;
    encoder_on = 1'b1;
    if (!encoder_forked) begin
      encoder_forked = 1'b1;
      fork encoder_driver(); join_none
    end
  endtask

  // Flat samples on every collector at one bin a cycle, events logged
  task automatic bins_every_cycle();
    for (int c = 0; c < 4; c++) apb_write(ADDR_COEF + 12'(32 * c), 32'h4000);
    apb_write(ADDR_CTRL, 32'd0);
    score_reset(SCORE_OFF);
    event_log.delete();
    logging = 1'b1;
    @(posedge clk);
    #1;
    port_word[127:64] = {4{16'd1000}};
    port_word[63:60] = 4'hF;
    start_encoder();
  endtask

  task automatic zone_priority_check();
    logic [31:0] track;
    int launch;
    extend_deadline((PRIORITY_REVOLUTIONS + 4) * REVOLUTION_CYCLES * clk_period_ns + 2.0e5);
    @(posedge clk);
    #1;
    port_word = '0;
    core_reset();
    apb_write(ADDR_SPIN_SCALE, 32'h4_0000);
    apb_write(ADDR_ZONE_SHIFT, 32'd4);
    apb_write(ADDR_ZONE, 32'hFFFF_FFFF);
    apb_write(ADDR_ZONE + 12'h4, 32'h0000_0000);
    bins_every_cycle();

    // Lock, then one write a revolution
    repeat (2 * REVOLUTION_CYCLES) @(posedge clk);
    for (int revolution = 0; revolution < PRIORITY_REVOLUTIONS; revolution++) begin
      launch = PRIORITY_LAUNCH + revolution;
      while (encoder_phase % REVOLUTION_CYCLES != launch) @(posedge clk);
      apb_write(ADDR_ZONE + 12'h4, 32'(revolution));
      apb_check(ADDR_ZONE + 12'h4, 32'(revolution), 32'hFFFF_FFFF, "ZONE write against the prefetch");
    end

    apb_write(ADDR_CTRL, 32'd1);
    encoder_on = 1'b0;
    repeat (200) @(posedge clk);
    logging = 1'b0;
    apb_read(ADDR_TRACK, track);
    $display("zone priority: %0d events, track %0d", event_log.size(), track);
    if (event_log.size() != 0) fail($sformatf("no bin passes the zone 0 threshold, got event %016h", event_log[0]));
    if (track < PRIORITY_REVOLUTIONS) fail($sformatf("an ADVANCE at every bin 0, TRACK %0d", track));
    apb_check(ADDR_ZONE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "zone 0 kept through the prefetches");
  endtask

  // TEST: EVENT STALLS
  bit long_stall_over = 1'b0;

  task automatic stall_driver();
    int stall_left;
    int long_start;
    logic [31:0] drops;
    longint give_up;
    stall_left = 0;
    long_start = expected_events.size() - 2 * QUEUE_WORDS;
    if (long_start > expected_events.size() / 4) long_start = expected_events.size() / 4;
    if (long_start < 1) long_start = 1;

    // Short random stalls
    while (events_received < long_start && !replay_done) begin
      @(posedge clk);
      #1;
      if (stall_left > 0) begin
        evt_ready = 1'b0;
        stall_left--;
      end else if ($urandom_range(15) == 0) begin
        evt_ready = 1'b0;
        stall_left = $urandom_range(3);
      end else begin
        evt_ready = 1'b1;
      end
    end
    evt_ready = 1'b1;
    if (stalled_cycles == 0) fail("short stalls hold back an offered event");
    apb_read(ADDR_EVT_DROPS, drops);
    if (drops != 0) fail($sformatf("short stalls drop no event, EVT_DROPS %0d", drops));

    // One long stall until the queue overflows
    @(posedge clk);
    #1;
    evt_ready = 1'b0;
    $display("long stall from cycle %0d after %0d events", cycle, events_received);
    give_up = -1;
    drops = 0;
    while (drops < 4) begin
      repeat (64) @(posedge clk);
      apb_read(ADDR_EVT_DROPS, drops);
      if (replay_done && give_up < 0) give_up = cycle + 2000;
      if (give_up >= 0 && cycle > give_up) break;
    end
    @(posedge clk);
    #1;
    evt_ready = 1'b1;
    $display("long stall ends at cycle %0d with EVT_DROPS %0d", cycle, drops);
    if (drops == 0) fail("long stall overflows the event queue");
    long_stall_over = 1'b1;
  endtask

  task automatic test_stalls();
    logic [31:0] drops;
    logic [31:0] again;
    int missing;
    load_case("stalls");
    port_word = stim_lines[0];
    apply_config();
    score_reset(SCORE_SUBSEQUENCE);
    replay_done = 1'b0;
    long_stall_over = 1'b0;
    fork stall_driver(); join_none
    replay(stim_lines.size(), 0);
    wait (long_stall_over);
    drain_and_judge();

    // Missing events are exactly the dropped ones
    missing = events_missing + (expected_events.size() - next_expected);
    apb_read(ADDR_EVT_DROPS, drops);
    $display("case stalls: %0d events missing, EVT_DROPS %0d", missing, drops);
    if (drops != missing) fail($sformatf("EVT_DROPS %0d equals the %0d missing events", drops, missing));
    if (missing == 0) fail("long stall loses events");

    // EVT_DROPS keeps its count on read and clears on any write
    apb_read(ADDR_EVT_DROPS, again);
    if (again != drops) fail($sformatf("EVT_DROPS keeps its count on read: %0d then %0d", drops, again));
    apb_write(ADDR_EVT_DROPS, 32'h0000_5A5A);
    apb_check(ADDR_EVT_DROPS, 32'd0, 32'hFFFF_FFFF, "EVT_DROPS cleared by a write");
  endtask

  // TEST: RESETS OF ONE DOMAIN
  bit noise_on = 1'b0;

  task automatic sample_noise();
    forever begin
      @(posedge clk);
      #1;
      if (noise_on) begin
        port_word[127:64] = {$urandom, $urandom};
        port_word[63:60] = 4'hF;
      end
    end
  endtask

  // One-cycle presetn pulse while a read waits, then a read in the first cycle after it
  task automatic presetn_pulse_check(input int waits_before, input logic [11:0] addr = ADDR_ZONE_SHIFT,
                                     input real lead_ns = 1.0);
    logic [31:0] data;
    bit error;
    int waits;
    apb_claim();
    @(posedge pclk);
    #1;
    paddr = addr;
    pwrite = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    repeat (waits_before) begin
      @(negedge pclk);
      if (pready) fail("read before the presetn pulse still waits");
      @(posedge pclk);
    end
    #(lead_ns);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    paddr = ADDR_ID;
    psel = 1'b1;
    apb_complete(data, error, waits);
    apb_release();
    if (error || data != ID_VALUE)
      fail($sformatf("read in the first cycle after presetn gets ID: 0x%08h, pslverr %0d", data, error));
    if (waits == 0) fail("read in the first cycle after presetn waits for the link flush");
    apb_check(ADDR_SPIN_SCALE, expected_config(ADDR_SPIN_SCALE, 32'h100), 32'hFF_FFFF, "no stale response after presetn");
  endtask

  function automatic logic [31:0] expected_config(input logic [11:0] addr, input logic [31:0] reset_value);
    logic [31:0] value = reset_value;
    foreach (config_writes[i]) if (config_writes[i][43:32] == addr) value = config_writes[i][31:0];
    return value;
  endfunction

  // trst_n in the middle of a BYPASS scan, then a scan from the first cycle after it
  task automatic trst_pulse_check();
    logic [3:0] captured_ir;
    bit out;
    tap_ir_scan(IR_BYPASS, captured_ir);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    repeat (12) tap_step(1'b0, 1'b1, out);
    #20.0;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #30.0;
    trst_n = 1'b1;
    tap_leave_reset();
    check_idcode("IDCODE selected after trst_n");
  endtask

  task automatic core_reset_check();
    logic [31:0] data;
    bit error;
    int waits;
    int events_at_release;

    // Write waiting for its response when rst_n falls
    noise_on = 1'b1;
    repeat (64) @(posedge clk);
    apb_claim();
    @(posedge pclk);
    #1;
    paddr = ADDR_GAIN0 + 12'h8;
    pwrite = 1'b1;
    pwdata = 32'h0000_BEEF;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    #2;
    rst_n = 1'b0;
    waits = 0;
    @(negedge pclk);
    while (!pready && waits <= APB_WAIT_LIMIT) begin
      waits++;
      @(negedge pclk);
    end
    error = pslverr;
    @(posedge pclk);
    #1;
    apb_release();
    if (!error) fail("write waiting when rst_n falls ends with pslverr");
    if (waits > 8) fail($sformatf("write waiting when rst_n falls ends soon after, took %0d waits", waits));

    // Transfers while the core is in reset end at once with an error
    apb_access(ADDR_ID, 1'b0, 32'd0, data, error, waits);
    if (!error || waits > 1) fail($sformatf("read in core reset ends at once with pslverr: %0d waits, pslverr %0d", waits, error));
    apb_access(ADDR_GAIN0 + 12'hC, 1'b1, 32'h0000_1111, data, error, waits);
    if (!error || waits > 1) fail($sformatf("write in core reset ends at once with pslverr: %0d waits, pslverr %0d", waits, error));
    noise_on = 1'b0;
    @(posedge clk);
    #1;
    port_word = stim_lines[0];
    repeat (16) @(posedge clk);

    // Read in the first cycle after rst_n rises
    apb_claim();
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    events_at_release = events_received;
    paddr = ADDR_GAIN0 + 12'h8;
    pwrite = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    apb_complete(data, error, waits);
    apb_release();
    $display("read in the first cycle after rst_n: pslverr %0d, data 0x%08h, %0d waits", error, data, waits);
    if (!error && data != 32'h100) fail($sformatf("read after rst_n gets the reset GAIN2, got 0x%08h", data));

    // No stale transfer and every register back at its reset value
    apb_check(ADDR_GAIN0 + 12'h8, 32'h100, 32'hFFFF_FFFF, "GAIN2 after rst_n, the cut write dropped");
    apb_check(ADDR_GAIN0 + 12'hC, 32'h100, 32'hFFFF_FFFF, "GAIN3 after rst_n, the refused write dropped");
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after rst_n");
    apb_check(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after rst_n");
    apb_check(ADDR_SPIN_SCALE, 32'h100, 32'hFFFF_FFFF, "SPIN_SCALE after rst_n");
    apb_check(ADDR_TRACK, 32'h0, 32'hFFFF_FFFF, "TRACK after rst_n");
    apb_check(ADDR_STEP, 32'h0, 32'hFFFF_FFFF, "STEP after rst_n");
    apb_check(ADDR_EVT_DROPS, 32'h0, 32'hFFFF_FFFF, "EVT_DROPS after rst_n");
    apb_check(ADDR_STATUS, 32'h0, ~BIT_IDLE_READY, "STATUS after rst_n");
    if (events_received != events_at_release) fail("no event transfer after rst_n before the function restarts");
  endtask

  // READS CUT BY RST_N
  // rst_n alone falls at a swept time after the setup edge of a read. The
  // steps are 2 ns from 100 ns on, across the last pclk cycles of the 180 ns
  // that the read takes.
  localparam real CUT_COARSE_NS = 8.0;
  localparam real CUT_FINE_NS = 2.0;
  localparam real CUT_FINE_FROM_NS = 100.0;
  localparam real CUT_LAST_NS = 200.0;

  task automatic cut_read_sweep(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    bit error;
    int waits;
    int points;
    int wrong;
    int cut;
    real offset;
    string first_wrong;
    points = 0;
    wrong = 0;
    cut = 0;
    offset = 2.0;
    while (offset <= CUT_LAST_NS) begin
      if (addr != ADDR_ID) apb_write(addr, value);
      apb_claim();
      @(posedge pclk);
      fork
        begin
          #(offset);
          rst_n = 1'b0;
        end
      join_none
      #1;
      paddr = addr;
      pwrite = 1'b0;
      psel = 1'b1;
      penable = 1'b0;
      apb_complete(data, error, waits);
      apb_release();
      points++;
      if (error) cut++;
      else if (data != value) begin
        if (wrong == 0) first_wrong = $sformatf("0x%08h with pslverr 0, rst_n falling %0.1f ns after the setup edge",
                                                data, offset);
        wrong++;
      end

      // Core out of reset, link flushed
      wait (!rst_n);
      repeat (4) @(posedge clk);
      #1;
      rst_n = 1'b1;
      repeat (64) @(posedge pclk);
      offset += (offset < CUT_FINE_FROM_NS) ? CUT_COARSE_NS : CUT_FINE_NS;
    end
    $display("%s reads cut by rst_n: %0d points, %0d with pslverr, %0d with wrong data", name, points, cut, wrong);
    if (wrong != 0)
      fail($sformatf("read of %s cut by rst_n alone ends with pslverr or its value 0x%08h: %s (%0d of %0d points)",
                     name, value, first_wrong, wrong, points));
    if (cut == 0) fail($sformatf("rst_n during a read of %s ends some of them with pslverr", name));
  endtask

  task automatic cut_read_check();
    extend_deadline(2.0e6);
    cut_read_sweep(ADDR_ID, ID_VALUE, "ID");
    cut_read_sweep(ADDR_GAIN0 + 12'h4, 32'h0000_5A3C, "GAIN1");
    cut_read_sweep(ADDR_PITCH, 32'h0012_3456, "PITCH");
  endtask

  bit resets_mid_done = 1'b0;
  int resets_lines = 0;

  task automatic test_resets(input string name);
    load_case(name);
    port_word = stim_lines[0];
    apply_config();
    check_config_readback();
    fork sample_noise(); join_none

    // presetn and trst_n alone while the function runs
    score_reset(SCORE_EXACT);
    resets_lines = stim_lines.size();
    resets_mid_done = 1'b0;
    fork
      begin
        wait (replay_line >= resets_lines / 4);
        presetn_pulse_check(1);
        wait (replay_line >= resets_lines / 2);
        presetn_pulse_check(3);

        // The core is still carrying out a zone read when the flush reaches it
        wait (replay_line >= 5 * resets_lines / 8);
        for (int lead = 5; lead < 20; lead += 6) presetn_pulse_check(2, ADDR_ZONE + 12'h4, real'(lead));

        wait (replay_line >= 3 * resets_lines / 4);
        trst_pulse_check();
        resets_mid_done = 1'b1;
      end
    join_none
    replay(resets_lines, 0);
    wait (resets_mid_done);
    drain_and_judge();
    check_config_readback();
    apb_check(ADDR_EVT_DROPS, 32'd0, 32'hFFFF_FFFF, "no event dropped through presetn and trst_n");

    // rst_n alone while samples flow
    score_reset(SCORE_OFF);
    core_reset_check();
    cut_read_check();

    // Function restarts from a clean state
    apply_config();
    score_reset(SCORE_PREFIX);
    replay(resets_lines, 24);
    repeat (200) @(posedge clk);
    $display("case %s after rst_n: %0d events judged", name, events_judged);
    if (events_judged == 0) fail("events flow again after rst_n");

    test_mode_resets();
    test_mode_reads();
    test_mode_queue();
    release_check();
  endtask

  // A partition leaves reset at the second clk edge after rst_n rises, so a
  // sample presented just before that edge is not taken. Collector 0 then
  // never gets a sample, and its bins stay 0.
  task automatic release_check();
    int collector0;
    load_case("workload");
    @(posedge clk);
    #1;
    port_word = stim_lines[0];
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    port_word[79:64] = 16'd60000;
    port_word[60] = 1'b1;
    @(posedge clk);
    #1;
    port_word[79:64] = 16'd0;
    port_word[60] = 1'b0;
    repeat (64) @(posedge pclk);
    apply_config();
    score_reset(SCORE_OFF);
    event_log.delete();
    logging = 1'b1;
    silent_collector = 1'b1;
    replay(stim_lines.size(), 0);
    silent_collector = 1'b0;
    logging = 1'b0;
    collector0 = 0;
    foreach (event_log[i]) if (event_log[i][3]) collector0++;
    $display("release check: %0d events, %0d with collector 0", event_log.size(), collector0);
    if (event_log.size() < 100) fail("release check: events of collectors 1 to 3 flow");
    if (collector0 != 0) fail("sample before the second edge after rst_n rises is not taken");
  endtask

  // TEST MODE
  // test_mode is raised with the clocks running and scan_en low, so every
  // register keeps its function and only the reset synchronizers and the
  // SRAM read data change.
  task automatic test_mode_resets();
    int coef_count;
    coef_count = (meta_taps + 1) / 2;
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < coef_count; k++) apb_write(ADDR_COEF + 12'(32 * c + 4 * k), 32'(16'h4100 + 16 * c + k));
    apb_write(ADDR_GAIN0 + 12'h4, 32'h0000_0ABC);
    apb_check(ADDR_COEF + 12'h60, 32'h4130, 32'hFFFF_FFFF, "COEF written in test mode");

    // Raw rst_n resets every domain at once
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    repeat (64) @(posedge pclk);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < coef_count; k++)
        apb_check(ADDR_COEF + 12'(32 * c + 4 * k), 32'd0, 32'hFFFF_FFFF, "COEF cleared by rst_n in test mode");
    apb_check(ADDR_GAIN0 + 12'h4, 32'h100, 32'hFFFF_FFFF, "GAIN1 cleared by rst_n in test mode");
    apb_check(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL cleared by rst_n in test mode");
    apb_check(ADDR_STATUS, BIT_IDLE_READY, 32'hFFFF_FFFF, "STATUS after rst_n in test mode");

    // Reads of the threshold SRAM return ones
    apb_write(ADDR_ZONE + 12'h24, 32'h1357_9BDF);
    apb_check(ADDR_ZONE + 12'h24, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "ZONE reads all ones in test mode");
    test_mode = 1'b0;
    apb_check(ADDR_ZONE + 12'h24, 32'h1357_9BDF, 32'hFFFF_FFFF, "ZONE written in test mode");
  endtask

  // Track rows read as ones in a window of test mode. Only collector 1 can
  // pass its threshold, and with zero coefficients only through the rows.
  task automatic test_mode_reads();
    logic [31:0] track;
    int long_runs;
    load_case("workload");
    @(posedge clk);
    #1;
    port_word = stim_lines[0];
    core_reset();
    apb_write(ADDR_SPIN_SCALE, expected_config(ADDR_SPIN_SCALE, 32'h100));
    apb_write(ADDR_GAIN0, 32'd0);
    apb_write(ADDR_GAIN0 + 12'h8, 32'd0);
    apb_write(ADDR_GAIN0 + 12'hC, 32'd0);
    for (int z = 0; z < 16; z++) apb_write(ADDR_ZONE + 12'(4 * z), 32'hFFFF_8000);
    apb_write(ADDR_CTRL, 32'd0);
    score_reset(SCORE_OFF);
    event_log.delete();
    logging = 1'b1;
    fork
      begin
        track = 0;
        while (track < 3 && !replay_done) apb_read(ADDR_TRACK, track);
        repeat (600) @(posedge clk);
        test_mode = 1'b1;
        repeat (1500) @(posedge clk);
        test_mode = 1'b0;
      end
    join_none
    replay(stim_lines.size(), 0);
    repeat (200) @(posedge clk);
    logging = 1'b0;

    // One run in the window and one a revolution later, from the middle row
    long_runs = 0;
    foreach (event_log[i]) begin
      if (event_log[i][6:3] != 4'b0010 || event_log[i][22:7] != 16'hFFFF || event_log[i][35:23] < 13'd1000)
        fail($sformatf("rows read as ones in test mode give long runs of collector 1 at full scale: %016h", event_log[i]));
      else long_runs++;
    end
    $display("test mode window: %0d events, %0d long runs", event_log.size(), long_runs);
    if (long_runs != 2) fail($sformatf("test mode window gives two runs, got %0d", long_runs));
  endtask

  // Events that wait in the queue SRAM come out as ones in test mode
  task automatic test_mode_queue();
    int ones;
    int first_ones;
    load_case("workload");
    @(posedge clk);
    #1;
    port_word = stim_lines[0];
    core_reset();
    apply_config();
    score_reset(SCORE_OFF);
    event_log.delete();
    fork
      begin
        wait (events_received >= 100);
        @(posedge clk);
        #1;
        evt_ready = 1'b0;
        repeat (400) @(posedge clk);
        test_mode = 1'b1;
        logging = 1'b1;
        @(posedge clk);
        #1;
        evt_ready = 1'b1;
        repeat (200) @(posedge clk);
        test_mode = 1'b0;
        logging = 1'b0;
      end
    join_none
    replay(stim_lines.size(), 0);

    first_ones = -1;
    ones = 0;
    foreach (event_log[i]) begin
      if (event_log[i] == '1) begin
        ones++;
        if (first_ones < 0) first_ones = i;
      end
    end
    $display("test mode queue: %0d events after the stall, %0d all ones from event %0d", event_log.size(), ones, first_ones);
    if (ones < 20) fail($sformatf("events read from the queue SRAM in test mode are all ones: %0d", ones));
    if (first_ones < 0 || first_ones > 3) fail("events held in the output register come out first, then the SRAM's");
  endtask

  // TEST: MEMORY BIST
  // Fail bits are checked against the SRAMs that the run's faults name
  task automatic bist_run(input logic [17:0] select, input string name, input logic [17:0] faulty = 18'd0);
    bit start_held;
    logic [17:0] done;
    logic [17:0] failed;
    logic [17:0] expected;
    logic [31:0] status;
    real limit_ns;
    expected = select & faulty;
    mbist_scan(1'b1, select, start_held, done, failed);
    #1000.0;
    apb_read(ADDR_STATUS, status);
    if ((status & BIT_BIST_ACTIVE) == 0) fail($sformatf("%s: STATUS.BIST_ACTIVE during the run", name));
    limit_ns = $realtime + 300000.0;
    do begin
      if (faulty == 18'd0) #5000.0;
      mbist_scan(1'b1, select, start_held, done, failed);
      if ((failed & ~done) != 18'd0 || (failed & done) != (expected & done))
        fail($sformatf("%s: fail bits 0x%05h read with done 0x%05h, faulty 0x%05h", name, failed, done, expected));
    end while ((done & select) != select && $realtime < limit_ns);
    if (!start_held) fail($sformatf("%s: MBIST start reads back as held", name));
    if (done != select) fail($sformatf("%s: done bits 0x%05h, selected 0x%05h", name, done, select));
    if (failed != expected) fail($sformatf("%s: fail bits 0x%05h, faulty SRAMs 0x%05h", name, failed, expected));

    // Clearing start clears done and fail
    mbist_scan(1'b0, select, start_held, done, failed);
    wait_status(BIT_BIST_ACTIVE, 32'd0, 5, {name, ": BIST_ACTIVE low once start is cleared"});
    mbist_scan(1'b0, select, start_held, done, failed);
    if (start_held || done != 18'd0 || failed != 18'd0)
      fail($sformatf("%s: clearing start clears done and fail: start %0d done 0x%05h fail 0x%05h", name, start_held, done, failed));
  endtask

  bit refusal_done = 1'b0;

  task automatic refused_start_check();
    bit start_held;
    logic [17:0] done;
    logic [17:0] failed;
    logic [31:0] status;
    wait (events_received >= 2 || replay_done);
    mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
    #3000.0;
    apb_read(ADDR_STATUS, status);
    if ((status & BIT_BIST_REFUSED) == 0) fail("start while the function runs sets BIST_REFUSED");
    if ((status & BIT_BIST_ACTIVE) != 0) fail("start while the function runs starts no BIST run");
    mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
    if (done != 18'd0) fail($sformatf("refused start gives no done, got 0x%05h", done));
    refusal_done = 1'b1;
  endtask

  task automatic test_bist();
    logic [3:0] captured_ir;
    logic [63:0] captured;
    bit start_held;
    logic [17:0] done;
    logic [17:0] failed;
    logic [31:0] status;
    extend_deadline(3.0e6);

    // IDCODE, BYPASS
    tap_reset();
    check_idcode("IDCODE after a TAP reset");
    tap_ir_scan(IR_BYPASS, captured_ir);
    tap_dr_scan(9, 64'h16D, captured);
    if (captured[8:0] != {8'h6D, 1'b0}) fail($sformatf("BYPASS delays tdi by one bit: 0x%03h", captured[8:0]));
    tap_ir_scan(4'h5, captured_ir);
    tap_dr_scan(9, 64'h0B2, captured);
    if (captured[8:0] != {8'hB2, 1'b0}) fail($sformatf("unused code 0x5 selects BYPASS: 0x%03h", captured[8:0]));
    tap_ir_scan_paused(IR_BYPASS, 2, captured_ir);
    tap_dr_scan(9, 64'h0C5, captured);
    if (captured[8:0] != {8'hC5, 1'b0}) fail($sformatf("BYPASS loaded through Pause-IR: 0x%03h", captured[8:0]));
    tap_ir_scan(IR_IDCODE, captured_ir);
    check_idcode("IDCODE instruction");
    tap_dr_scan_paused(32, 13, 64'd0, captured);
    if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR reads 0x%08h", captured[31:0]));

    // Capture-DR straight to Exit1-DR and Update-DR
    tap_step(1'b1, 1'b0, start_held);
    tap_step(1'b0, 1'b0, start_held);
    tap_step(1'b1, 1'b0, start_held);
    tap_step(1'b1, 1'b0, start_held);
    tap_step(1'b0, 1'b0, start_held);
    check_idcode("IDCODE after an empty DR scan");

    // Capture-IR straight to Exit1-IR loads the captured pattern
    tap_ir_scan(IR_BYPASS, captured_ir);
    tap_step(1'b1, 1'b0, start_held);
    tap_step(1'b1, 1'b0, start_held);
    tap_step(1'b0, 1'b0, start_held);
    tap_step(1'b1, 1'b0, start_held);
    tap_step(1'b1, 1'b0, start_held);
    tap_step(1'b0, 1'b0, start_held);
    tap_dr_scan(32, 64'h0_0000_01A5, captured);
    if (captured_ir == IR_IDCODE && captured[31:0] != IDCODE_VALUE)
      fail($sformatf("empty IR scan loads IDCODE, the captured pattern: 0x%08h", captured[31:0]));
    if (captured_ir != IR_IDCODE && captured[9:0] != {9'h1A5, 1'b0})
      fail($sformatf("empty IR scan loads BYPASS, the captured pattern 0x%0h: 0x%03h", captured_ir, captured[9:0]));

    // Runs on every SRAM and on a few
    wait_status(BIT_IDLE_READY, BIT_IDLE_READY, 20, "IDLE_READY after reset");
    tap_ir_scan(IR_MBIST, captured_ir);
    mbist_scan(1'b0, 18'd0, start_held, done, failed);
    if (start_held || done != 18'd0 || failed != 18'd0)
      fail($sformatf("MBIST register clear after reset: start %0d done 0x%05h fail 0x%05h", start_held, done, failed));
    bist_run(ALL_SRAMS, "BIST on all SRAMs");
    bist_run(18'h3_0881, "BIST on SRAMs 0, 7, 11, 16, 17");
    test_mode_march();

    // Abort by clearing start
    mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
    #3000.0;
    wait_status(BIT_BIST_ACTIVE, BIT_BIST_ACTIVE, 5, "BIST_ACTIVE before the abort by start");
    mbist_scan(1'b0, ALL_SRAMS, start_held, done, failed);
    wait_status(BIT_BIST_ACTIVE, 32'd0, 10, "abort by clearing start ends the run");
    mbist_scan(1'b0, ALL_SRAMS, start_held, done, failed);
    if (done != 18'd0 || failed != 18'd0) fail("aborted run by start leaves no done or fail");

    // Abort by trst_n while the arrays hold ones
    mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
    #6000.0;
    wait_status(BIT_BIST_ACTIVE, BIT_BIST_ACTIVE, 5, "BIST_ACTIVE before the abort by trst_n");
    @(negedge tck);
    #20.0;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #30.0;
    trst_n = 1'b1;
    tap_leave_reset();
    wait_status(BIT_BIST_ACTIVE, 32'd0, 5, "trst_n aborts the run");
    check_idcode("IDCODE selected after the abort");
    tap_ir_scan(IR_MBIST, captured_ir);
    mbist_scan(1'b0, 18'd0, start_held, done, failed);
    if (start_held || done != 18'd0 || failed != 18'd0)
      fail($sformatf("trst_n clears the MBIST register: start %0d done 0x%05h fail 0x%05h", start_held, done, failed));

    // No stale events after the aborted run, and a start refused while the function runs
    load_case("workload");
    port_word = stim_lines[0];
    apply_config();
    score_reset(SCORE_PREFIX);
    replay_done = 1'b0;
    refusal_done = 1'b0;
    fork refused_start_check(); join_none
    replay(stim_lines.size(), 24);
    wait (refusal_done);
    $display("case %s after BIST: %0d events judged", case_name, events_judged);
    if (events_judged == 0) fail("events flow after an aborted BIST run");

    // A held start does not run once idle, a new rising start does
    apb_write(ADDR_CTRL, 32'd1);
    wait_status(BIT_IDLE_READY, BIT_IDLE_READY, 200, "IDLE_READY once idle and drained");
    #20000.0;
    mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
    apb_read(ADDR_STATUS, status);
    if (done != 18'd0 || (status & BIT_BIST_ACTIVE) != 0) fail("refused start needs a new rising start");
    apb_write(ADDR_STATUS, BIT_BIST_REFUSED);
    apb_check(ADDR_STATUS, 32'd0, BIT_BIST_REFUSED, "BIST_REFUSED cleared by writing 1");
    mbist_scan(1'b0, ALL_SRAMS, start_held, done, failed);
    #3000.0;
    bist_run(ALL_SRAMS, "BIST after a refused start");

    // A run inside the idle window of a case, with every event judged
    load_case("bist");
    if (idle_on.size() != 1) stop("case bist has one idle window");
    @(posedge clk);
    #1;
    port_word = stim_lines[0];
    core_reset();
    apply_config();
    score_reset(SCORE_EXACT);
    window_bist_done = 1'b0;
    fork window_bist(); join_none
    replay(stim_lines.size(), 0);
    wait (window_bist_done);
    drain_and_judge();

    bist_results_check();
    open_run_check();
    tms_reset_check();
  endtask

  bit window_bist_done = 1'b0;

  task automatic window_bist();
    logic [3:0] captured_ir;
    wait (replay_line >= idle_on[0]);
    wait_status(BIT_IDLE_READY, BIT_IDLE_READY, 60, "IDLE_READY in the idle window");
    tap_ir_scan(IR_MBIST, captured_ir);
    bist_run(ALL_SRAMS, "BIST in the idle window");

    // March C- ends on zeros, then the thresholds go back
    foreach (config_writes[i])
      if (config_writes[i][43:32] >= ADDR_ZONE)
        apb_check(config_writes[i][43:32], 32'd0, 32'hFFFF_FFFF, "ZONE word cleared by the march");
    foreach (config_writes[i])
      if (config_writes[i][43:32] != ADDR_CTRL) apb_write(config_writes[i][43:32], config_writes[i][31:0]);
    $display("BIST and configuration done at line %0d of the idle window %0d to %0d", replay_line, idle_on[0], idle_off[0]);
    if (replay_line + 100 > idle_off[0]) fail("BIST and configuration end inside the idle window");
    window_bist_done = 1'b1;
  endtask

  // TEST MODE IN A MARCH
  // The functional ports of the top SRAMs are idle during a run, so their scan
  // flops hold 0 and reads in test mode return zeros. Test mode is raised only
  // inside down(r0,w1), which on 256 words runs from about cycle 1280 to 1792
  // after the start, so the run must still pass.
  localparam logic [17:0] TOP_SRAMS = 18'h3_0000;
  localparam int R0_WINDOW_START = 1440;
  localparam int R0_WINDOW_CYCLES = 200;

  task automatic test_mode_march();
    bit start_held;
    logic [17:0] done;
    logic [17:0] failed;
    real limit_ns;
    mbist_scan(1'b1, TOP_SRAMS, start_held, done, failed);
    repeat (R0_WINDOW_START) @(posedge clk);
    #1;
    test_mode = 1'b1;
    repeat (R0_WINDOW_CYCLES) @(posedge clk);
    #1;
    test_mode = 1'b0;

    limit_ns = $realtime + 100000.0;
    do mbist_scan(1'b1, TOP_SRAMS, start_held, done, failed);
    while (done != TOP_SRAMS && $realtime < limit_ns);
    if (done != TOP_SRAMS || failed != 18'd0)
      fail($sformatf("test mode inside an r0 element leaves the march clean: done 0x%05h, fail 0x%05h", done, failed));
    mbist_scan(1'b0, TOP_SRAMS, start_held, done, failed);
    wait_status(BIT_BIST_ACTIVE, 32'd0, 5, "BIST_ACTIVE low after the march in test mode");
  endtask

  // Core reset alone, then time for the link flush
  task automatic core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (64) @(posedge pclk);
  endtask

  // RUN HELD OPEN THROUGH A BIST RUN
  // Every bin passes a zero threshold, so each track is one run of 4,096
  // bins. IDLE cuts a track near bin 797, and a BIST run or an aborted one
  // fills the gap. The gaps follow each other in one stream.
  localparam int GAP_ZONES = 41;
  localparam int GAP_IDLE_CYCLE = 768;   // after the event of the whole track before
  localparam int GAP_LENGTH_SLACK = 60;  // crossing to event port, with margin
  localparam logic [17:0] PARTITION_SRAMS = 18'h0_FFFF;

  // Gap kinds
  localparam int GAP_RUN = 0;
  localparam int GAP_PARTITION_RUN = 1;
  localparam int GAP_START_ABORT = 2;
  localparam int GAP_TMS_ABORT = 3;

  task automatic gap_zones();
    for (int z = 0; z < GAP_ZONES; z++) apb_write(ADDR_ZONE + 12'(4 * z), 32'd0);
  endtask

  // Waits for an event of a whole track, from index first of the log on
  task automatic wait_whole_track(input int first, input int revolutions, output int found);
    longint limit;
    limit = cycle + longint'(revolutions) * REVOLUTION_CYCLES;
    found = -1;
    while (found < 0 && cycle < limit) begin
      @(posedge clk);
      for (int i = first; i < event_log.size(); i++)
        if (event_log[i][35:23] == 13'd4096 && found < 0) found = i;
    end
  endtask

  task automatic gap_bist(input int kind, input string name);
    logic [3:0] captured_ir;
    bit start_held;
    logic [17:0] done;
    logic [17:0] failed;
    real limit_ns;
    tap_ir_scan(IR_MBIST, captured_ir);
    case (kind)
      GAP_RUN: begin
        bist_run(ALL_SRAMS, name);
        gap_zones();
      end

      // The threshold SRAM is not selected, so the zone words stay
      GAP_PARTITION_RUN: bist_run(PARTITION_SRAMS, name);

      // The top march on 256 words ends near cycle 2,560 and the partitions'
      // on 512 words near 5,120, so start is cleared once the top SRAMs
      // read done and the partitions' arrays are half marched.
      GAP_START_ABORT: begin
        mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
        limit_ns = $realtime + 100000.0;
        do mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
        while ((done & TOP_SRAMS) != TOP_SRAMS && $realtime < limit_ns);
        $display("%s: start cleared at done 0x%05h", name, done);
        if (done != TOP_SRAMS)
          fail($sformatf("%s: start is cleared with only the top SRAMs done: done 0x%05h", name, done));
        mbist_scan(1'b0, ALL_SRAMS, start_held, done, failed);
        wait_status(BIT_BIST_ACTIVE, 32'd0, 10, {name, ": clearing start ends the run"});
        mbist_scan(1'b0, ALL_SRAMS, start_held, done, failed);
        if (done != 18'd0 || failed != 18'd0)
          fail($sformatf("%s: aborted run leaves no done or fail: done 0x%05h fail 0x%05h", name, done, failed));
        gap_zones();
      end

      GAP_TMS_ABORT: begin
        mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
        repeat (2000) @(posedge clk);
        wait_status(BIT_BIST_ACTIVE, BIT_BIST_ACTIVE, 5, {name, ": BIST_ACTIVE before Test-Logic-Reset"});
        tap_reset();
        wait_status(BIT_BIST_ACTIVE, 32'd0, 5, {name, ": Test-Logic-Reset through TMS ends the run"});
        gap_zones();
      end

      default: stop($sformatf("gap kind %0d exists", kind));
    endcase
  endtask

  // Cuts the track after the whole one at index whole, fills the gap and
  // leaves whole at the next whole track
  task automatic open_run_gap(input int kind, input string name, inout int whole);
    logic [31:0] drops;
    logic [63:0] cut_event;
    logic [15:0] flat_peak;
    longint track_end;
    longint idle_first;
    longint idle_last;
    int previous;
    int at_idle;
    int after_gap;
    int cut_index;
    int interrupted;
    int shortest;
    int longest;
    int odd_peak;
    extend_deadline(3.0e6);
    if (whole < 0) stop($sformatf("%s: a whole track comes out before the gap", name));

    // IDLE near bin 797 of the next track
    track_end = cycle;
    previous = whole;
    flat_peak = event_log[whole][22:7];
    interrupted = event_log[whole][63:48] + 1;
    while (cycle < track_end + GAP_IDLE_CYCLE) @(posedge clk);
    idle_first = cycle;
    apb_write(ADDR_CTRL, 32'd1);
    idle_last = cycle;
    wait_status(BIT_IDLE_READY, BIT_IDLE_READY, 60, {name, ": IDLE_READY rises while a cut track holds its run open"});
    at_idle = event_log.size();

    gap_bist(kind, name);
    apb_write(ADDR_CTRL, 32'd0);
    after_gap = event_log.size();
    wait_whole_track(after_gap, 4, whole);

    // The cut run comes first after the gap
    cut_index = -1;
    for (int i = (whole < 0 ? event_log.size() : whole) - 1; i > previous; i--)
      if (event_log[i][63:48] == 16'(interrupted)) cut_index = i;
    shortest = int'(idle_first - track_end);
    longest = int'(idle_last - track_end) + GAP_LENGTH_SLACK;
    $display("%s: track %0d cut, %0d events before IDLE, %0d at the gap, whole track at %0d, cut event at %0d",
             name, interrupted, at_idle, after_gap, whole, cut_index);
    if (whole < 0) fail($sformatf("%s: tracks come out again after the gap", name));
    if (cut_index < 0) begin
      fail($sformatf("%s: run held open by cut track %0d comes out after the gap: no event of it", name, interrupted));
    end else begin
      cut_event = event_log[cut_index];
      $display("%s: cut event %016h, length %0d, expected %0d to %0d",
               name, cut_event, cut_event[35:23], shortest, longest);
      if (cut_index != after_gap)
        fail($sformatf("%s: run of cut track %0d is the first event after the gap: event %0d of %0d, gap at %0d",
                       name, interrupted, cut_index, event_log.size(), after_gap));
      if (cut_event[47:36] != 12'd0 || cut_event[0] != 1'b1 || int'(cut_event[35:23]) < shortest ||
          int'(cut_event[35:23]) > longest)
        fail($sformatf("%s: run of cut track %0d comes out with start 0, length %0d to %0d and cut 1: %016h",
                       name, interrupted, shortest, longest, cut_event));
    end

    // Rows that still held march data would raise the peak
    odd_peak = -1;
    for (int i = after_gap; i < event_log.size() && (whole < 0 || i <= whole); i++)
      if (event_log[i][22:7] != flat_peak && odd_peak < 0) odd_peak = i;
    if (odd_peak >= 0)
      fail($sformatf("%s: events after the gap carry the flat peak %0d: event %0d is %016h",
                     name, flat_peak, odd_peak, event_log[odd_peak]));

    apb_read(ADDR_EVT_DROPS, drops);
    if (drops != 0) begin
      fail($sformatf("%s: no event dropped across the gap, EVT_DROPS %0d", name, drops));
      apb_write(ADDR_EVT_DROPS, 32'd0);
    end
  endtask

  task automatic open_run_check();
    int whole;
    extend_deadline(3.0e6);

    // One bin a cycle, ADVANCE at every bin 0
    @(posedge clk);
    #1;
    port_word = '0;
    core_reset();
    apb_write(ADDR_SPIN_SCALE, 32'h4_0000);
    apb_write(ADDR_PITCH, 32'h1000);
    gap_zones();
    bins_every_cycle();
    wait_whole_track(0, 6, whole);
    if (whole < 0) stop("tracks of one run each come out at one bin per cycle");

    open_run_gap(GAP_RUN, "BIST while a cut track holds its run open", whole);
    open_run_gap(GAP_PARTITION_RUN, "partition BIST while a cut track holds its run open", whole);
    open_run_gap(GAP_START_ABORT, "BIST aborted by start while a cut track holds its run open", whole);
    open_run_gap(GAP_TMS_ABORT, "BIST aborted through TMS while a cut track holds its run open", whole);

    apb_write(ADDR_CTRL, 32'd1);
    encoder_on = 1'b0;
    repeat (200) @(posedge clk);
    logging = 1'b0;
  endtask

  // MBIST RESULTS
  // test_mode held high through a march makes every selected SRAM fail,
  // because the read data then come from scan flops that hold 0.
  localparam logic [17:0] RUN_SELECT = 18'h1_F0FF;
  localparam logic [17:0] LATER_SELECT = 18'h3_F00F;
  localparam real MARCH_LIMIT_NS = 100000.0;

  task automatic select_change_run(input bit failing);
    bit start_held;
    logic [17:0] done;
    logic [17:0] failed;
    logic [17:0] expected;
    logic [17:0] first_done;
    logic [17:0] first_failed;
    int stray;
    real limit_ns;
    string name;
    name = failing ? "run with failing SRAMs" : "clean run";
    expected = failing ? RUN_SELECT : 18'd0;
    wait_status(BIT_IDLE_READY, BIT_IDLE_READY, 20, {name, ": IDLE_READY before the start"});
    test_mode = failing;
    mbist_scan(1'b1, RUN_SELECT, start_held, done, failed);
    repeat (1000) @(posedge clk);

    // Polls load another select with start held
    stray = 0;
    limit_ns = $realtime + MARCH_LIMIT_NS;
    do begin
      mbist_scan(1'b1, LATER_SELECT, start_held, done, failed);
      if ((done & ~RUN_SELECT) != 18'd0 || (failed & ~done) != 18'd0 || (failed & done) != (expected & done)) begin
        if (stray == 0) begin
          first_done = done;
          first_failed = failed;
        end
        stray++;
      end
    end while (done != RUN_SELECT && $realtime < limit_ns);
    test_mode = 1'b0;
    if (stray != 0)
      fail($sformatf("%s: done only for SRAMs of the run's selection 0x%05h, fail only with done: done 0x%05h, fail 0x%05h",
                     name, RUN_SELECT, first_done, first_failed));
    if (done != RUN_SELECT || failed != expected)
      fail($sformatf("%s: done for the run's selection 0x%05h with fail 0x%05h after select 0x%05h is loaded: done 0x%05h, fail 0x%05h",
                     name, RUN_SELECT, expected, LATER_SELECT, done, failed));

    mbist_scan(1'b0, LATER_SELECT, start_held, done, failed);
    wait_status(BIT_BIST_ACTIVE, 32'd0, 5, {name, ": BIST_ACTIVE low once start is cleared"});
    mbist_scan(1'b0, 18'd0, start_held, done, failed);
    if (start_held || done != 18'd0 || failed != 18'd0)
      fail($sformatf("%s: clearing start clears done and fail: start %0d done 0x%05h fail 0x%05h", name, start_held, done, failed));
  endtask

  // Run on every SRAM with test_mode high through the march
  task automatic failing_run(input string name);
    bit start_held;
    logic [17:0] done;
    logic [17:0] failed;
    real limit_ns;
    wait_status(BIT_IDLE_READY, BIT_IDLE_READY, 20, {name, ": IDLE_READY before the start"});
    test_mode = 1'b1;
    mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
    limit_ns = $realtime + MARCH_LIMIT_NS;
    do mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
    while (done != ALL_SRAMS && $realtime < limit_ns);
    test_mode = 1'b0;
    if (done != ALL_SRAMS || failed != ALL_SRAMS)
      fail($sformatf("%s: every SRAM fails with test_mode high through the march: done 0x%05h, fail 0x%05h",
                     name, done, failed));
  endtask

  // Each SRAM failed, so a capture gives done and fail together or neither
  function automatic void check_together(input logic [63:0] captured, input string name);
    logic [17:0] done;
    logic [17:0] failed;
    done = captured[18:1];
    failed = captured[36:19];
    $display("%s: start %0d done 0x%05h fail 0x%05h", name, captured[0], done, failed);
    if (done != failed)
      fail($sformatf("%s: fail and done never read apart: done 0x%05h, fail 0x%05h", name, done, failed));
  endfunction

  task automatic bist_results_check();
    logic [3:0] captured_ir;
    logic [63:0] captured;
    bit start_held;
    logic [17:0] done;
    logic [17:0] failed;
    extend_deadline(3.0e6);
    @(posedge clk);
    #1;
    port_word = '0;
    core_reset();
    tap_ir_scan(IR_MBIST, captured_ir);

    // Done under the run's own selection
    select_change_run(1'b0);
    select_change_run(1'b1);

    // Capture straight after the scan that clears start
    failing_run("run before start is cleared");
    tap_step(1'b1, 1'b0, start_held);
    tap_step(1'b0, 1'b0, start_held);
    tap_dr_shift(MBIST_LENGTH, {45'd0, ALL_SRAMS, 1'b0}, 1'b1, captured);
    tap_dr_shift(MBIST_LENGTH, {45'd0, ALL_SRAMS, 1'b0}, 1'b0, captured);
    check_together(captured, "capture right after start is cleared");
    if (captured[0]) fail("capture right after start is cleared reads start 0");
    wait_status(BIT_BIST_ACTIVE, 32'd0, 5, "BIST_ACTIVE low once start is cleared");
    mbist_scan(1'b0, ALL_SRAMS, start_held, done, failed);
    if (start_held || done != 18'd0 || failed != 18'd0)
      fail($sformatf("clearing start clears done and fail: start %0d done 0x%05h fail 0x%05h", start_held, done, failed));

    // Capture in the tck period in which rst_n alone falls
    failing_run("run before rst_n");
    tap_step(1'b1, 1'b0, start_held);
    tap_step(1'b0, 1'b0, start_held);
    #30.0;
    rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join_none
    tap_dr_shift(MBIST_LENGTH, {45'd0, ALL_SRAMS, 1'b0}, 1'b0, captured);
    check_together(captured, "capture right after rst_n alone");
    repeat (64) @(posedge pclk);
    apb_write(ADDR_STATUS, BIT_BIST_REFUSED);
    wait_status(BIT_BIST_ACTIVE | BIT_IDLE_READY, BIT_IDLE_READY, 5, "idle-ready and no BIST run after rst_n");
    mbist_scan(1'b0, ALL_SRAMS, start_held, done, failed);
    if (start_held || done != 18'd0 || failed != 18'd0)
      fail($sformatf("rst_n and a cleared start leave no done or fail: start %0d done 0x%05h fail 0x%05h",
                     start_held, done, failed));
  endtask

  // TEST-LOGIC-RESET THROUGH TMS
  task automatic tms_reset_check();
    logic [3:0] captured_ir;
    bit start_held;
    logic [17:0] done;
    logic [17:0] failed;
    logic [31:0] status;
    extend_deadline(3.0e6);
    @(posedge clk);
    #1;
    port_word = '0;
    core_reset();
    wait_status(BIT_IDLE_READY, BIT_IDLE_READY, 20, "IDLE_READY after reset");
    tap_ir_scan(IR_MBIST, captured_ir);
    mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
    repeat (1000) @(posedge clk);
    apb_read(ADDR_STATUS, status);
    if ((status & BIT_BIST_ACTIVE) == 0) fail("STATUS.BIST_ACTIVE before Test-Logic-Reset");

    // Five tck edges with TMS high, then Run-Test/Idle
    tap_reset();
    wait_status(BIT_BIST_ACTIVE, 32'd0, 5, "Test-Logic-Reset entered through TMS aborts the run");

    // Function runs again from empty rows
    load_case("workload");
    port_word = stim_lines[0];
    apply_config();
    score_reset(SCORE_PREFIX);
    replay(stim_lines.size(), 24);
    $display("case %s after Test-Logic-Reset: %0d events judged", case_name, events_judged);
    if (events_judged == 0) fail("events flow after a run aborted by Test-Logic-Reset through TMS");
    apb_write(ADDR_CTRL, 32'd1);

    tap_ir_scan(IR_MBIST, captured_ir);
    mbist_scan(1'b0, 18'd0, start_held, done, failed);
    if (start_held || done != 18'd0 || failed != 18'd0)
      fail($sformatf("Test-Logic-Reset through TMS clears the MBIST register: start %0d done 0x%05h fail 0x%05h",
                     start_held, done, failed));
  endtask

  // TEST: MEMORY BIST ON FAULTY SRAMS
  // The SRAM models take their faults from +sram_fault, and the bench reads
  // the same list to know which fail bits must rise. A transition fault on a
  // bit of word 0, undone and redone by coupling faults from two higher words,
  // shows only in the final up(r0) when the run starts from a clean array.
  function automatic int sram_index(input string path);
    int collector = -1;
    int bank = -1;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == "u_col" && i + 5 < path.len()) collector = path[i + 5] - "0";
      if (path.substr(i, i + 6) == "g_sram[" && i + 7 < path.len()) bank = path[i + 7] - "0";
    end
    for (int i = 0; i + 15 < path.len(); i++)
      if (path.substr(i, i + 15) == "u_threshold_sram") return 16;
    for (int i = 0; i + 11 < path.len(); i++)
      if (path.substr(i, i + 11) == "u_event_sram") return 17;
    if (collector >= 0 && collector < 4 && bank >= 0 && bank < 4) return 4 * collector + bank;
    return -1;
  endfunction

  function automatic logic [17:0] faulty_srams(input string faults);
    logic [17:0] mask = '0;
    int first = 0;
    int index;
    for (int i = 0; i <= faults.len(); i++) begin
      if (i == faults.len() || faults[i] == ",") begin
        index = -1;
        for (int j = first; j < i; j++)
          if (faults[j] == ":") begin
            index = sram_index(faults.substr(first, j - 1));
            break;
          end
        if (index < 0) return '0;
        mask[index] = 1'b1;
        first = i + 1;
      end
    end
    return mask;
  endfunction

  task automatic test_faults();
    string faults;
    logic [17:0] faulty;
    logic [3:0] captured_ir;
    extend_deadline(2.0e6);
    if (!$value$plusargs("sram_fault=%s", faults)) stop("test faults has its SRAM faults in +sram_fault");
    faulty = faulty_srams(faults);
    if (faulty == 18'd0) stop($sformatf("sram_fault names SRAMs of the design: %s", faults));
    $display("faulty SRAMs 0x%05h", faulty);

    wait_status(BIT_IDLE_READY, BIT_IDLE_READY, 20, "IDLE_READY after reset");
    tap_ir_scan(IR_MBIST, captured_ir);
    bist_run(ALL_SRAMS, "BIST with faults on all SRAMs", faulty);
    bist_run(~faulty, "BIST on the good SRAMs", faulty);
    bist_run(faulty, "BIST on the faulty SRAMs", faulty);
    bist_run(faulty ^ (faulty & (faulty - 18'd1)) | 18'h0_5555, "BIST on one faulty SRAM and a few good ones", faulty);
  endtask

  // TEST: REGISTERS
  bit spin_on = 1'b0;
  int spin_step = 1;

  // Spindle count moves every 256 cycles
  task automatic spin_driver();
    forever begin
      repeat (256) @(posedge clk);
      #1;
      if (spin_on) port_word[55:40] = port_word[55:40] + 16'(spin_step);
    end
  endtask

  task automatic check_rw(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] reset_value,
                          input string name);
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C, 32'h5A3C_A5C3};
    foreach (patterns[i]) begin
      apb_write(addr, patterns[i]);
      apb_check(addr, patterns[i] & mask, 32'hFFFF_FFFF, {name, " reads back"});
    end
    apb_write(addr, reset_value);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] step;
    logic [31:0] cycles_first;
    logic [31:0] cycles_second;
    logic [3:0][31:0] bin_counts;
    longint first_start;
    longint first_end;
    longint second_start;
    longint second_end;
    int coef_count;
    int zones [8] = '{0, 1, 2, 77, 127, 128, 254, 255};
    bit start_held;
    logic [17:0] done;
    logic [17:0] failed;
    logic [3:0] captured_ir;
    extend_deadline(3.0e6);
    load_meta("workload");
    if (meta_taps < 6 || meta_taps > 12) stop($sformatf("workload meta.txt gives taps from 6 to 12, got %0d", meta_taps));
    coef_count = (meta_taps + 1) / 2;
    fork spin_driver(); join_none

    // Reset values
    repeat (64) @(posedge clk);
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID reset value");
    apb_check(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL reset value");
    apb_check(ADDR_STATUS, BIT_IDLE_READY, 32'hFFFF_FFFF, "STATUS reset value, idle-ready");
    apb_check(ADDR_SPIN_SCALE, 32'h100, 32'hFFFF_FFFF, "SPIN_SCALE reset value");
    apb_check(ADDR_PITCH, 32'h1000, 32'hFFFF_FFFF, "PITCH reset value");
    apb_check(ADDR_ZONE_SHIFT, 32'h0, 32'hFFFF_FFFF, "ZONE_SHIFT reset value");
    apb_check(ADDR_TRACK, 32'h0, 32'hFFFF_FFFF, "TRACK reset value");
    apb_check(ADDR_EVT_DROPS, 32'h0, 32'hFFFF_FFFF, "EVT_DROPS reset value");
    for (int c = 0; c < 4; c++) apb_check(ADDR_GAIN0 + 12'(4 * c), 32'h100, 32'hFFFF_FFFF, "GAIN reset value");
    apb_check(ADDR_SNAPSHOT, 32'h0, 32'hFFFF_FFFF, "SNAPSHOT reads as 0");
    for (int i = 0; i < 5; i++) apb_check(ADDR_SNAP_CYCLES + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "SNAP reset value");
    apb_check(ADDR_STEP, 32'h0, 32'hFFFF_FFFF, "STEP reset value");
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < coef_count; k++)
        apb_check(ADDR_COEF + 12'(32 * c + 4 * k), 32'h0, 32'hFFFF_FFFF, "COEF reset value");
    apb_check(ADDR_ID | 12'h3, ID_VALUE, 32'hFFFF_FFFF, "paddr[1:0] ignored");

    // RW registers
    check_rw(ADDR_CTRL, 32'h1, 32'h1, "CTRL");
    check_rw(ADDR_SPIN_SCALE, 32'hFF_FFFF, 32'h100, "SPIN_SCALE");
    check_rw(ADDR_PITCH, 32'hFF_FFFF, 32'h1000, "PITCH");
    check_rw(ADDR_ZONE_SHIFT, 32'hF, 32'h0, "ZONE_SHIFT");
    for (int c = 0; c < 4; c++) check_rw(ADDR_GAIN0 + 12'(4 * c), 32'hFFFF, 32'h100, "GAIN");

    // RO registers and the write-only SNAPSHOT
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_TRACK, 32'hFFFF_FFFF);
    apb_write(ADDR_STEP, 32'hFFFF_FFFF);
    for (int i = 0; i < 5; i++) apb_write(ADDR_SNAP_CYCLES + 12'(4 * i), 32'hFFFF_FFFF);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID ignores writes");
    apb_check(ADDR_TRACK, 32'h0, 32'hFFFF_FFFF, "TRACK ignores writes");
    apb_check(ADDR_STEP, 32'h0, 32'hFFFF_FFFF, "STEP ignores writes");
    for (int i = 0; i < 5; i++) apb_check(ADDR_SNAP_CYCLES + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "SNAP ignores writes");
    apb_check(ADDR_STATUS, BIT_IDLE_READY, 32'hFFFF_FFFF, "STATUS RO bits ignore writes");
    apb_write(ADDR_EVT_DROPS, 32'hFFFF_FFFF);
    apb_check(ADDR_EVT_DROPS, 32'h0, 32'hFFFF_FFFF, "EVT_DROPS write clears");

    // COEF of all four collectors, indices from ceil(TAPS/2) not decoded
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < coef_count; k++)
        apb_write(ADDR_COEF + 12'(32 * c + 4 * k), {16'hDEAD, 4'(c), 4'(k), 8'(129 + 17 * k + 5 * c)});
    for (int c = 0; c < 4; c++)
      for (int k = coef_count; k < 8; k++) begin
        apb_check_unmapped(ADDR_COEF + 12'(32 * c + 4 * k), 1'b1);
        apb_check_unmapped(ADDR_COEF + 12'(32 * c + 4 * k), 1'b0);
      end
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < coef_count; k++)
        apb_check(ADDR_COEF + 12'(32 * c + 4 * k), {16'h0, 4'(c), 4'(k), 8'(129 + 17 * k + 5 * c)},
                  32'hFFFF_FFFF, "COEF reads back");

    // ZONE words
    foreach (zones[i]) apb_write(ADDR_ZONE + 12'(4 * zones[i]), {8'(zones[i]), 8'h5A ^ 8'(i), 16'(16'hC3A5 + 257 * i)});
    foreach (zones[i])
      apb_check(ADDR_ZONE + 12'(4 * zones[i]), {8'(zones[i]), 8'h5A ^ 8'(i), 16'(16'hC3A5 + 257 * i)},
                32'hFFFF_FFFF, "ZONE reads back");

    // Unmapped addresses
    apb_check_unmapped(12'h04C, 1'b0);
    apb_check_unmapped(12'h0FC, 1'b0);
    apb_check_unmapped(12'h180, 1'b0);
    apb_check_unmapped(12'h7FC, 1'b0);
    apb_check_unmapped(12'hFFC, 1'b0);
    apb_check_unmapped(12'h424, 1'b1);
    apb_check_unmapped(12'hC04, 1'b1);
    apb_check_unmapped(12'h1A0, 1'b1);
    apb_check_unmapped(12'hC00, 1'b1);
    apb_check_unmapped(12'h04C, 1'b1);
    apb_check(ADDR_GAIN0 + 12'h4, 32'h100, 32'hFFFF_FFFF, "GAIN1 untouched by unmapped writes");
    apb_check(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL untouched by unmapped writes");
    apb_check(ADDR_COEF + 12'h20, {16'h0, 4'd1, 4'd0, 8'(129 + 5)}, 32'hFFFF_FFFF, "COEF untouched by unmapped writes");
    apb_check(ADDR_ZONE, {8'd0, 8'h5A, 16'hC3A5}, 32'hFFFF_FFFF, "ZONE 0 untouched by unmapped writes");

    // Sample misses of collectors 0 and 2 at half a bin per cycle
    apb_write(ADDR_SPIN_SCALE, 32'h2_0000);
    port_word[127:64] = {16'd900, 16'd700, 16'd500, 16'd300};
    port_word[63:60] = 4'b1010;
    apb_write(ADDR_CTRL, 32'd0);
    spin_on = 1'b1;
    spin_step = 4;
    repeat (256 * 20) @(posedge clk);
    apb_read(ADDR_STEP, step);
    if (step < 32'd2000 || step > 32'd2100) fail($sformatf("STEP near 2048 at half a bin per cycle, got %0d", step));
    apb_check(ADDR_STATUS, 32'h14, MASK_SMP_MISS | BIT_OVERSPEED | BIT_LOST_TRACK | BIT_ALIGN_ERR | BIT_IDLE_READY,
              "SMP_MISS of the collectors without samples");
    port_word[63:60] = 4'b1111;
    repeat (32) @(posedge clk);
    apb_write(ADDR_STATUS, 32'h0);
    apb_check(ADDR_STATUS, 32'h14, MASK_SMP_MISS, "W1C bits kept when writing 0");
    apb_write(ADDR_STATUS, 32'h04);
    apb_check(ADDR_STATUS, 32'h10, MASK_SMP_MISS, "W1C clears only the bit written 1");
    apb_write(ADDR_STATUS, 32'h10);
    apb_check(ADDR_STATUS, 32'h00, MASK_SMP_MISS, "W1C clears SMP_MISS");

    // Snapshot against the bench's own cycle count
    take_snapshot(cycles_first, bin_counts, first_start, first_end);
    repeat (500) @(posedge clk);
    take_snapshot(cycles_second, bin_counts, second_start, second_end);
    if (cycles_second - cycles_first < 32'(second_start - first_end) ||
        cycles_second - cycles_first > 32'(second_end - first_start))
      fail($sformatf("SNAP_CYCLES advance with the clock: %0d cycles, bench saw %0d to %0d",
                     cycles_second - cycles_first, second_start - first_end, second_end - first_start));

    // Overspeed, LOST_TRACK held while it lasts
    spin_step = 12;
    repeat (256 * 4) @(posedge clk);
    apb_check(ADDR_STATUS, BIT_OVERSPEED | BIT_LOST_TRACK, BIT_OVERSPEED | BIT_LOST_TRACK, "OVERSPEED and LOST_TRACK");
    apb_read(ADDR_STEP, step);
    if (step <= 32'd4096) fail($sformatf("STEP above 4096 in overspeed, got %0d", step));
    apb_write(ADDR_STATUS, BIT_LOST_TRACK);
    apb_check(ADDR_STATUS, BIT_LOST_TRACK, BIT_LOST_TRACK, "W1C bit set again in the clearing cycle stays set");
    spin_step = 4;
    repeat (256 * 4) @(posedge clk);
    apb_check(ADDR_STATUS, BIT_LOST_TRACK, BIT_OVERSPEED | BIT_LOST_TRACK, "LOST_TRACK held after overspeed");
    apb_write(ADDR_STATUS, BIT_LOST_TRACK | BIT_OVERSPEED);
    apb_check(ADDR_STATUS, 32'h0, BIT_OVERSPEED | BIT_LOST_TRACK, "W1C clears LOST_TRACK");

    // BIST start refused while the function runs
    tap_reset();
    tap_ir_scan(IR_MBIST, captured_ir);
    mbist_scan(1'b1, ALL_SRAMS, start_held, done, failed);
    #3000.0;
    apb_check(ADDR_STATUS, BIT_BIST_REFUSED, BIT_BIST_REFUSED | BIT_BIST_ACTIVE, "BIST_REFUSED set");
    apb_write(ADDR_STATUS, BIT_BIST_REFUSED);
    apb_check(ADDR_STATUS, 32'h0, BIT_BIST_REFUSED, "W1C clears BIST_REFUSED");
    mbist_scan(1'b0, ALL_SRAMS, start_held, done, failed);

    // Back to idle
    spin_on = 1'b0;
    apb_write(ADDR_CTRL, 32'd1);
    wait_status(BIT_IDLE_READY, BIT_IDLE_READY, 100, "IDLE_READY once idle");
    apb_check(ADDR_STATUS, BIT_IDLE_READY, 32'hFFFF_FFFF, "STATUS at the end");
    apb_check(ADDR_TRACK, 32'h0, 32'hFFFF_FFFF, "TRACK without radial travel");
    apb_check(ADDR_EVT_DROPS, 32'h0, 32'hFFFF_FFFF, "EVT_DROPS at the end");
    tracker_update_check();
  endtask

  // STEP FROM ENCODER UPDATES
  // From reset phi stays 0 until the second update's division ends, so the
  // error term equals the encoder angle and the step is known exactly.
  localparam int LONG_INTERVALS [2] = '{70000, 131100};

  task automatic set_spin_count(input logic [15:0] count, input int cycles_after);
    @(posedge clk);
    #1;
    port_word[55:40] = count;
    repeat (cycles_after - 1) @(posedge clk);
  endtask

  task automatic tracker_update_check();
    logic [31:0] step;
    int scale;

    // An update during a division is taken at the next start
    scale = 10000;
    port_word = '0;
    core_reset();
    apb_write(ADDR_SPIN_SCALE, 32'(scale));
    set_spin_count(16'd1, 200);
    set_spin_count(16'd2, 20);
    set_spin_count(16'd3, 300);
    apb_read(ADDR_STEP, step);
    if (step != 32'((scale + 3 * scale) / 20))
      fail($sformatf("STEP from an update merged into the next division: %0d, expected %0d", step, (scale + 3 * scale) / 20));

    // Updates further apart than d_t can hold, and than the interval counter
    scale = 32'h10_0000;
    foreach (LONG_INTERVALS[i]) begin
      port_word = '0;
      core_reset();
      apb_write(ADDR_SPIN_SCALE, 32'(scale));
      extend_deadline(LONG_INTERVALS[i] * clk_period_ns + 1.0e5);
      set_spin_count(16'd1, LONG_INTERVALS[i]);
      set_spin_count(16'd2, 300);
      apb_read(ADDR_STEP, step);
      if (step != 32'((scale + 2 * scale) / 65535))
        fail($sformatf("STEP with d_t held at 65,535 after %0d cycles: %0d, expected %0d",
                       LONG_INTERVALS[i], step, (scale + 2 * scale) / 65535));
    end
  endtask

  // MAIN
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);
    power_on_reset();
    tap_reset();
    case (test_name)
      "workload": test_replay("workload", 1'b1);
      "rate2": test_replay("rate2", 1'b1);
      "rate3": test_replay("rate3", 1'b1);
      "rate4": test_replay("rate4", 1'b1);
      "flush": test_replay("flush", 1'b0);
      "overspeed": test_replay("overspeed", 1'b0);
      "edges": test_edges();
      "stalls": test_stalls();
      "resets": test_resets("workload");
      "bist": test_bist();
      "regs": test_regs();
      "faults": test_faults();
      default: stop($sformatf("test %s exists", test_name));
    endcase
    finish_run();
  end

endmodule
