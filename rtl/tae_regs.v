// Core register block with the partition configuration bus and zone table access.
module tae_regs #(
    parameter COEF_COUNT = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        request_valid,
    input  wire [9:0]  request_address,     // word address
    input  wire        request_write,
    input  wire [31:0] request_wdata,
    output reg         response_valid,
    output reg  [31:0] response_rdata,
    output reg         response_error,
    output reg         idle,
    output reg  [23:0] spin_scale,
    output reg  [23:0] pitch,
    output reg  [3:0]  zone_shift,
    output wire [63:0] gain,
    input  wire        overspeed,
    input  wire [3:0]  sample_missed,
    input  wire        align_error,
    input  wire        bist_active,
    input  wire        bist_refused,
    input  wire [15:0] track,
    input  wire [19:0] step,
    input  wire        event_dropped,
    input  wire [3:0]  bin_valid,
    input  wire        tracker_quiet,
    input  wire        combiner_empty,
    input  wire        queue_empty,
    output reg         idle_ready,
    output reg  [3:0]  cfg_sel,
    output reg         cfg_write,
    output reg  [2:0]  cfg_addr,
    output reg  [15:0] cfg_wdata,
    input  wire [63:0] cfg_rdata,
    output reg         zone_request,
    output reg         zone_write,
    output reg  [7:0]  zone_address,
    output reg  [31:0] zone_wdata,
    input  wire        zone_grant,
    input  wire [31:0] zone_rdata
);

    localparam [9:0] ADDRESS_ID          = 10'd0;
    localparam [9:0] ADDRESS_CTRL        = 10'd1;
    localparam [9:0] ADDRESS_STATUS      = 10'd2;
    localparam [9:0] ADDRESS_SPIN_SCALE  = 10'd3;
    localparam [9:0] ADDRESS_PITCH       = 10'd4;
    localparam [9:0] ADDRESS_ZONE_SHIFT  = 10'd5;
    localparam [9:0] ADDRESS_TRACK       = 10'd6;
    localparam [9:0] ADDRESS_EVT_DROPS   = 10'd7;
    localparam [9:0] ADDRESS_GAIN0       = 10'd8;
    localparam [9:0] ADDRESS_GAIN1       = 10'd9;
    localparam [9:0] ADDRESS_GAIN2       = 10'd10;
    localparam [9:0] ADDRESS_GAIN3       = 10'd11;
    localparam [9:0] ADDRESS_SNAPSHOT    = 10'd12;
    localparam [9:0] ADDRESS_SNAP_CYCLES = 10'd13;
    localparam [9:0] ADDRESS_SNAP_BINS0  = 10'd14;
    localparam [9:0] ADDRESS_SNAP_BINS1  = 10'd15;
    localparam [9:0] ADDRESS_SNAP_BINS2  = 10'd16;
    localparam [9:0] ADDRESS_SNAP_BINS3  = 10'd17;
    localparam [9:0] ADDRESS_STEP        = 10'd18;

    localparam [31:0] DESIGN_ID = 32'h4D544145;

    localparam [2:0] STATE_IDLE       = 3'd0;
    localparam [2:0] STATE_COEF_READ  = 3'd1;
    localparam [2:0] STATE_ZONE_GRANT = 3'd2;
    localparam [2:0] STATE_ZONE_READ  = 3'd3;
    localparam [2:0] STATE_PLAIN_READ = 3'd4;

    // DECODE
    wire is_plain;
    wire is_coef;
    wire is_zone;
    wire write_plain;

    assign is_plain    = (request_address <= ADDRESS_STEP);
    assign is_coef     = (request_address[9:5] == 5'b00010) & (request_address[2:0] < COEF_COUNT);
    assign is_zone     = (request_address[9:8] == 2'b10);
    assign write_plain = request_valid & request_write & is_plain;

    // CONTROL REGISTERS
    reg [15:0] gain0;
    reg [15:0] gain1;
    reg [15:0] gain2;
    reg [15:0] gain3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle       <= 1'b1;
            spin_scale <= 24'h000100;
            pitch      <= 24'h001000;
            zone_shift <= 4'd0;
            gain0      <= 16'h0100;
            gain1      <= 16'h0100;
            gain2      <= 16'h0100;
            gain3      <= 16'h0100;
        end else if (write_plain) begin
            if (request_address == ADDRESS_CTRL) begin
                idle <= request_wdata[0];
            end

            if (request_address == ADDRESS_SPIN_SCALE) begin
                spin_scale <= request_wdata[23:0];
            end

            if (request_address == ADDRESS_PITCH) begin
                pitch <= request_wdata[23:0];
            end

            if (request_address == ADDRESS_ZONE_SHIFT) begin
                zone_shift <= request_wdata[3:0];
            end

            if (request_address == ADDRESS_GAIN0) begin
                gain0 <= request_wdata[15:0];
            end

            if (request_address == ADDRESS_GAIN1) begin
                gain1 <= request_wdata[15:0];
            end

            if (request_address == ADDRESS_GAIN2) begin
                gain2 <= request_wdata[15:0];
            end

            if (request_address == ADDRESS_GAIN3) begin
                gain3 <= request_wdata[15:0];
            end
        end
    end

    assign gain = {gain3, gain2, gain1, gain0};

    // STATUS
    // A flag raised in the cycle of its clearing write stays set.
    reg       lost_track;
    reg [3:0] sample_miss;
    reg       align_flag;
    reg       refused_flag;

    wire       status_write;
    wire       clear_lost_track;
    wire [3:0] clear_sample_miss;
    wire       clear_align;
    wire       clear_refused;

    assign status_write      = write_plain & (request_address == ADDRESS_STATUS);
    assign clear_lost_track  = status_write & request_wdata[1];
    assign clear_sample_miss = status_write ? request_wdata[5:2] : 4'd0;
    assign clear_align       = status_write & request_wdata[6];
    assign clear_refused     = status_write & request_wdata[9];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_track   <= 1'b0;
            sample_miss  <= 4'd0;
            align_flag   <= 1'b0;
            refused_flag <= 1'b0;
            idle_ready   <= 1'b0;
        end else begin
            lost_track   <= overspeed | (lost_track & ~clear_lost_track);
            sample_miss  <= sample_missed | (sample_miss & ~clear_sample_miss);
            align_flag   <= align_error | (align_flag & ~clear_align);
            refused_flag <= bist_refused | (refused_flag & ~clear_refused);
            idle_ready   <= idle & tracker_quiet & combiner_empty & queue_empty;
        end
    end

    // DROPPED EVENTS
    reg [31:0] drop_count;

    wire drop_clear;

    assign drop_clear = write_plain & (request_address == ADDRESS_EVT_DROPS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= 32'd0;
        end else if (drop_clear) begin
            drop_count <= {31'd0, event_dropped};
        end else if (event_dropped & (drop_count != 32'hFFFFFFFF)) begin
            drop_count <= drop_count + 32'd1;
        end
    end

    // COUNTERS AND SNAPSHOT
    // Each partition's bin_valid crosses up to 1.3 mm of the top to reach this
    // block, so it is registered before the 32-bit increment.
    reg [31:0] cycle_count;
    reg [31:0] bin_count0;
    reg [31:0] bin_count1;
    reg [31:0] bin_count2;
    reg [31:0] bin_count3;
    reg [31:0] snap_cycles;
    reg [31:0] snap_bins0;
    reg [31:0] snap_bins1;
    reg [31:0] snap_bins2;
    reg [31:0] snap_bins3;
    reg [3:0]  bin_arrived;  // bin_valid, registered beside the counters

    wire snapshot;

    assign snapshot = write_plain & (request_address == ADDRESS_SNAPSHOT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 32'd0;
            bin_arrived <= 4'd0;
            bin_count0  <= 32'd0;
            bin_count1  <= 32'd0;
            bin_count2  <= 32'd0;
            bin_count3  <= 32'd0;
            snap_cycles <= 32'd0;
            snap_bins0  <= 32'd0;
            snap_bins1  <= 32'd0;
            snap_bins2  <= 32'd0;
            snap_bins3  <= 32'd0;
        end else begin
            cycle_count <= cycle_count + 32'd1;
            bin_arrived <= bin_valid;
            bin_count0  <= bin_count0 + {31'd0, bin_arrived[0]};
            bin_count1  <= bin_count1 + {31'd0, bin_arrived[1]};
            bin_count2  <= bin_count2 + {31'd0, bin_arrived[2]};
            bin_count3  <= bin_count3 + {31'd0, bin_arrived[3]};

            if (snapshot) begin
                snap_cycles <= cycle_count;
                snap_bins0  <= bin_count0;
                snap_bins1  <= bin_count1;
                snap_bins2  <= bin_count2;
                snap_bins3  <= bin_count3;
            end
        end
    end

    // READ MULTIPLEXER
    // The bridge's request flops are placed far from this block, so the read
    // address is registered here and the multiplexer is read a cycle later.
    // The bridge holds the address until its next request.
    reg [9:0]  read_address;
    reg [31:0] plain_rdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 10'd0;
        end else begin
            read_address <= request_address;
        end
    end

    always @(*) begin
        case (read_address)
            ADDRESS_ID:          plain_rdata = DESIGN_ID;
            ADDRESS_CTRL:        plain_rdata = {31'd0, idle};
            ADDRESS_STATUS:      plain_rdata = {22'd0, refused_flag, bist_active, idle_ready, align_flag, sample_miss, lost_track, overspeed};
            ADDRESS_SPIN_SCALE:  plain_rdata = {8'd0, spin_scale};
            ADDRESS_PITCH:       plain_rdata = {8'd0, pitch};
            ADDRESS_ZONE_SHIFT:  plain_rdata = {28'd0, zone_shift};
            ADDRESS_TRACK:       plain_rdata = {16'd0, track};
            ADDRESS_EVT_DROPS:   plain_rdata = drop_count;
            ADDRESS_GAIN0:       plain_rdata = {16'd0, gain0};
            ADDRESS_GAIN1:       plain_rdata = {16'd0, gain1};
            ADDRESS_GAIN2:       plain_rdata = {16'd0, gain2};
            ADDRESS_GAIN3:       plain_rdata = {16'd0, gain3};
            ADDRESS_SNAP_CYCLES: plain_rdata = snap_cycles;
            ADDRESS_SNAP_BINS0:  plain_rdata = snap_bins0;
            ADDRESS_SNAP_BINS1:  plain_rdata = snap_bins1;
            ADDRESS_SNAP_BINS2:  plain_rdata = snap_bins2;
            ADDRESS_SNAP_BINS3:  plain_rdata = snap_bins3;
            ADDRESS_STEP:        plain_rdata = {12'd0, step};
            default:             plain_rdata = 32'd0;
        endcase
    end

    // ACCESS SEQUENCE
    reg [2:0] state;
    reg [1:0] wait_count;
    reg [1:0] coef_lane;
    reg       read_pending;

    wire [15:0] coef_rdata;

    assign coef_rdata = cfg_rdata[16*coef_lane +: 16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= STATE_IDLE;
            wait_count     <= 2'd0;
            coef_lane      <= 2'd0;
            read_pending   <= 1'b0;
            response_valid <= 1'b0;
            response_rdata <= 32'd0;
            response_error <= 1'b0;
            cfg_sel        <= 4'd0;
            cfg_write      <= 1'b0;
            cfg_addr       <= 3'd0;
            cfg_wdata      <= 16'd0;
            zone_request   <= 1'b0;
            zone_write     <= 1'b0;
            zone_address   <= 8'd0;
            zone_wdata     <= 32'd0;
        end else begin
            response_valid <= 1'b0;
            response_rdata <= 32'd0;
            response_error <= 1'b0;
            cfg_sel        <= 4'd0;
            wait_count     <= wait_count + 2'd1;

            case (state)
                STATE_IDLE: begin
                    if (request_valid & is_plain) begin
                        response_valid <= request_write;
                        state          <= request_write ? STATE_IDLE : STATE_PLAIN_READ;
                    end else if (request_valid & is_coef) begin
                        cfg_sel[request_address[4:3]] <= 1'b1;
                        cfg_write                     <= request_write;
                        cfg_addr                      <= request_address[2:0];
                        cfg_wdata                     <= request_wdata[15:0];
                        coef_lane                     <= request_address[4:3];
                        response_valid                <= request_write;
                        wait_count                    <= 2'd0;
                        state                         <= request_write ? STATE_IDLE : STATE_COEF_READ;
                    end else if (request_valid & is_zone) begin
                        zone_request <= 1'b1;
                        zone_write   <= request_write;
                        zone_address <= request_address[7:0];
                        zone_wdata   <= request_wdata;
                        read_pending <= ~request_write;
                        state        <= STATE_ZONE_GRANT;
                    end else if (request_valid) begin
                        response_valid <= 1'b1;
                        response_error <= 1'b1;
                    end
                end

                STATE_PLAIN_READ: begin
                    response_valid <= 1'b1;
                    response_rdata <= plain_rdata;
                    state          <= STATE_IDLE;
                end

                // Coefficient on cfg_rdata two cycles after cfg_sel
                STATE_COEF_READ: begin
                    if (wait_count == 2'd2) begin
                        response_valid <= 1'b1;
                        response_rdata <= {16'd0, coef_rdata};
                        state          <= STATE_IDLE;
                    end
                end

                STATE_ZONE_GRANT: begin
                    if (zone_grant) begin
                        zone_request   <= 1'b0;
                        response_valid <= ~read_pending;
                        wait_count     <= 2'd0;
                        state          <= read_pending ? STATE_ZONE_READ : STATE_IDLE;
                    end
                end

                // Zone word in the capture flops three cycles after the grant,
                // since the SRAM's inputs are registered beside it
                default: begin
                    if (wait_count == 2'd2) begin
                        response_valid <= 1'b1;
                        response_rdata <= zone_rdata;
                        state          <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
