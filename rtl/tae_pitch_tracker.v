// Angle stamp and revolution decisions from the spindle and radial encoders.
module tae_pitch_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] enc_spin_count,
    input  wire        enc_spin_index,
    input  wire [23:0] enc_rad_count,
    input  wire [23:0] spin_scale,
    input  wire [23:0] pitch,
    input  wire        idle,
    input  wire        bist_active,
    output reg         ang_cross,
    output reg         ang_skip,
    output reg  [11:0] ang_bin,
    output reg  [11:0] ang_weight,
    output reg  [1:0]  trk_op,
    output reg  [15:0] trk_track,      // track that the revolution finishes
    output wire [15:0] track,
    output wire [19:0] step,
    output wire        overspeed,
    output wire        quiet
);

    localparam [1:0] OP_ADVANCE = 2'd0;
    localparam [1:0] OP_HOLD    = 2'd1;
    localparam [1:0] OP_FLUSH1  = 2'd2;
    localparam [1:0] OP_FLUSH2  = 2'd3;

    localparam [5:0] DIVISION_CYCLES = 6'd55;

    // INPUT REGISTERS
    // The encoder pins are on the west edge, about 2.2 mm from the tracker.
    // The encoder_pin_ registers are placed beside the pins, so the wire to
    // the tracker starts at a flop and no longer shares the port's budget.
    reg [15:0] encoder_pin_spin_count;
    reg        encoder_pin_spin_index;
    reg [23:0] encoder_pin_rad_count;
    reg [15:0] count_q;
    reg        index_q;
    reg [23:0] rad_q;
    reg [15:0] count_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            encoder_pin_spin_count <= 16'd0;
            encoder_pin_spin_index <= 1'b0;
            encoder_pin_rad_count  <= 24'd0;
            count_q                <= 16'd0;
            index_q                <= 1'b0;
            rad_q                  <= 24'd0;
            count_previous         <= 16'd0;
        end else begin
            encoder_pin_spin_count <= enc_spin_count;
            encoder_pin_spin_index <= enc_spin_index;
            encoder_pin_rad_count  <= enc_rad_count;
            count_q                <= encoder_pin_spin_count;
            index_q                <= encoder_pin_spin_index;
            rad_q                  <= encoder_pin_rad_count;
            count_previous         <= count_q;
        end
    end

    // UPDATE RECORD
    reg [15:0] base;
    reg [15:0] latest_count;           // count since the index at the latest update
    reg [23:0] latest_phi;
    reg [5:0]  latest_age;             // saturating
    reg [16:0] reference_age;          // saturating
    reg        pending;
    reg        have_reference;
    reg [5:0]  division_count;         // cycles since the start, 0 when free

    reg [23:0] phi;

    wire        update;
    wire [15:0] phase_count;
    wire [5:0]  latest_age_now;
    wire [16:0] interval;
    wire [15:0] interval_limited;
    wire        start;

    assign update           = (count_q != count_previous) | index_q;
    assign phase_count      = index_q ? 16'd0 : count_q - base;
    assign latest_age_now   = update ? 6'd0 : latest_age;
    assign interval         = reference_age - {11'd0, latest_age_now};
    assign interval_limited = interval[16] ? 16'hFFFF : interval[15:0];
    assign start            = (division_count == 6'd0) & (pending | update);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base           <= 16'd0;
            latest_count   <= 16'd0;
            latest_phi     <= 24'd0;
            latest_age     <= 6'd0;
            reference_age  <= 17'd0;
            pending        <= 1'b0;
            have_reference <= 1'b0;
        end else begin
            if (index_q) begin
                base <= count_q;
            end

            if (update) begin
                latest_count <= phase_count;
                latest_phi   <= phi;
                latest_age   <= 6'd1;
            end else if (latest_age != 6'h3F) begin
                latest_age <= latest_age + 6'd1;
            end

            if (start) begin
                reference_age <= {11'd0, latest_age_now} + 17'd1;
            end else if (reference_age != 17'h1FFFF) begin
                reference_age <= reference_age + 17'd1;
            end

            if (start) begin
                pending <= 1'b0;
            end else if (update) begin
                pending <= 1'b1;
            end

            if (start) begin
                have_reference <= 1'b1;
            end
        end
    end

    // DIVISION OPERANDS
    reg [15:0] operand_count;
    reg [23:0] operand_phi;
    reg [15:0] operand_interval;
    reg        reference_only;         // the first update only becomes the reference

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            division_count   <= 6'd0;
            operand_count    <= 16'd0;
            operand_phi      <= 24'd0;
            operand_interval <= 16'd0;
            reference_only   <= 1'b0;
        end else begin
            if (start) begin
                division_count <= 6'd1;
            end else if (division_count == DIVISION_CYCLES) begin
                division_count <= 6'd0;
            end else if (division_count != 6'd0) begin
                division_count <= division_count + 6'd1;
            end

            if (start) begin
                operand_count    <= update ? phase_count : latest_count;
                operand_phi      <= update ? phi : latest_phi;
                operand_interval <= interval_limited;
                reference_only   <= ~have_reference;
            end
        end
    end

    // ENCODER ANGLE
    // The count is split at bit 8 so that each product keeps only the bits
    // that reach the 24-bit angle.
    reg [23:0] scale_low_product;
    reg [15:0] scale_high_product;
    reg [23:0] encoder_phi;
    reg [23:0] reference_phi;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_low_product  <= 24'd0;
            scale_high_product <= 16'd0;
            encoder_phi        <= 24'd0;
            reference_phi      <= 24'd0;
        end else begin
            if (division_count == 6'd1) begin
                scale_low_product  <= {16'd0, operand_count[7:0]} * spin_scale;
                scale_high_product <= {8'd0, operand_count[15:8]} * spin_scale[15:0];
            end

            if (division_count == 6'd2) begin
                encoder_phi <= scale_low_product + {scale_high_product, 8'd0};
            end

            // Reference moves only after the difference below has used it
            if (division_count == 6'd3) begin
                reference_phi <= encoder_phi;
            end
        end
    end

    // STEP NUMERATOR
    reg [23:0] delta_phi;
    reg [23:0] phase_error;
    reg [25:0] numerator;              // signed
    reg        fast_found;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_phi   <= 24'd0;
            phase_error <= 24'd0;
            numerator   <= 26'd0;
            fast_found  <= 1'b0;
        end else begin
            if (division_count == 6'd3) begin
                delta_phi   <= encoder_phi - reference_phi;
                phase_error <= encoder_phi - operand_phi;
            end

            if (division_count == 6'd4) begin
                numerator  <= {2'b00, delta_phi} + {{2{phase_error[23]}}, phase_error};
                fast_found <= {4'd0, delta_phi} > {operand_interval, 12'd0};
            end
        end
    end

    // STEP AND RECIPROCAL
    reg  [19:0] step_result;
    reg  [24:0] reciprocal_result;
    reg         fast_result;

    wire        divider_start;
    wire [25:0] divider_dividend;
    wire [19:0] divider_divisor;
    wire [25:0] divider_quotient;
    wire        step_phase;
    wire [19:0] step_limited;

    assign step_phase       = (division_count == 6'd5);
    assign divider_start    = step_phase | (division_count == 6'd20);
    assign divider_dividend = step_phase ? (numerator[25] ? 26'd0 : numerator) : 26'h1000000;
    assign divider_divisor  = step_phase ? {4'd0, operand_interval} : step_result;

    tae_divider #(
        .DIVIDEND_WIDTH (26),
        .DIVISOR_WIDTH  (20)
    ) u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (divider_start),
        .dividend (divider_dividend),
        .divisor  (divider_divisor),
        .quotient (divider_quotient)
    );

    assign step_limited = fast_found ? ((divider_quotient > 26'hFFFFF) ? 20'hFFFFF : divider_quotient[19:0])
                                     : ((divider_quotient > 26'd4096) ? 20'd4096 : divider_quotient[19:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_result       <= 20'd0;
            reciprocal_result <= 25'h0FFFFFF;
            fast_result       <= 1'b0;
        end else begin
            if (division_count == 6'd19) begin
                step_result <= step_limited;
                fast_result <= fast_found;
            end

            if (division_count == 6'd34) begin
                reciprocal_result <= (step_result == 20'd0) ? 25'h0FFFFFF : divider_quotient[24:0];
            end
        end
    end

    // STEP IN USE
    // The step is known one cycle ahead so that the weight can be computed
    // two cycles before its crossing.
    reg [19:0] step_next;
    reg [19:0] step_now;
    reg [24:0] reciprocal;
    reg        fast;
    reg        fast_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_next     <= 20'd0;
            step_now      <= 20'd0;
            reciprocal    <= 25'h0FFFFFF;
            fast          <= 1'b0;
            fast_previous <= 1'b0;
        end else begin
            if ((division_count == 6'd54) & ~reference_only) begin
                step_next <= step_result;
            end

            step_now <= step_next;

            if ((division_count == 6'd55) & ~reference_only) begin
                reciprocal <= reciprocal_result;
                fast       <= fast_result;
            end

            fast_previous <= fast;
        end
    end

    // ANGLE
    reg [11:0] bin_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phi          <= 24'd0;
            bin_previous <= 12'd0;
        end else begin
            phi          <= phi + {4'd0, step_now};
            bin_previous <= phi[23:12];
        end
    end

    // WEIGHT
    reg  [12:0] distance;              // step minus the fraction, two cycles ahead
    reg  [24:0] weight_high_product;
    // verilator lint_off UNUSEDSIGNAL
    reg  [25:0] weight_low_product;    // bits 11:0 fall below the weight
    // verilator lint_on UNUSEDSIGNAL

    wire [11:0] fraction_ahead;
    wire [25:0] weight_sum;            // product bits 38:13
    wire [11:0] weight;

    assign fraction_ahead = phi[11:0] + step_now[11:0] + step_next[11:0];
    assign weight_sum     = {1'b0, weight_high_product} + {13'd0, weight_low_product[25:13]};
    assign weight         = (weight_sum[25:11] != 15'd0) ? 12'hFFF : {weight_sum[10:0], weight_low_product[12]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance            <= 13'd0;
            weight_low_product  <= 26'd0;
            weight_high_product <= 25'd0;
        end else begin
            distance            <= step_next[12:0] - {1'b0, fraction_ahead};
            weight_low_product  <= {13'd0, distance} * {13'd0, reciprocal[12:0]};
            weight_high_product <= {12'd0, distance} * {13'd0, reciprocal[24:13]};
        end
    end

    // REVOLUTION DECISION
    // The operation is formed every cycle and registered into the stamp, and
    // the reference and track number follow one cycle after a bin 0 crossing.
    // The travel is subtracted from the pin register, a cycle ahead of rad_q,
    // with the high half formed for either borrow of the low half. The
    // reference it uses can lag by a cycle, which is harmless because bin 0
    // crossings are at least 4,096 cycles apart. A negative travel is
    // compared in one's complement against limits less one, which keeps the
    // negation out of the path. PITCH is copied beside the decision and used
    // one cycle later, which a write through the clock crossing cannot
    // observe.
    reg [23:0] pitch_local;
    reg [11:0] travel_low;
    reg        travel_borrow;
    reg [11:0] travel_high_clear;      // without the low half's borrow
    reg [11:0] travel_high_less;       // with it
    reg [22:0] half_pitch;
    reg [24:0] three_half_pitch;
    reg [25:0] half_pitch_less;        // signed
    reg [25:0] three_half_pitch_less;  // signed
    reg [23:0] rad_reference;
    reg [23:0] rad_decided;
    reg        travel_positive;
    reg        flush_pending;
    reg [15:0] track_number;
    reg        decided;

    wire        crossed;
    wire        suppress;
    wire        emit;
    wire        decide;
    wire [12:0] travel_low_next;
    wire [11:0] travel_high;
    wire [23:0] travel;
    wire [23:0] travel_folded;
    wire        within_half;
    wire        within_three_half;
    wire [1:0]  operation;

    assign crossed           = (phi[23:12] != bin_previous);
    assign suppress          = fast_previous | idle | bist_active;
    assign emit              = crossed & ~suppress;
    assign decide            = emit & (phi[23:12] == 12'd0);
    assign travel_low_next   = {1'b0, encoder_pin_rad_count[11:0]} - {1'b0, rad_reference[11:0]};
    assign travel_high       = travel_borrow ? travel_high_less : travel_high_clear;
    assign travel            = {travel_high, travel_low};
    assign travel_folded     = travel[23] ? ~travel : travel;
    assign within_half       = travel[23] ? ($signed({2'b00, travel_folded}) < $signed(half_pitch_less))
                                          : ({1'b0, travel_folded} < {2'b00, half_pitch});
    assign within_three_half = travel[23] ? ($signed({2'b00, travel_folded}) < $signed(three_half_pitch_less))
                                          : ({1'b0, travel_folded} < three_half_pitch);
    assign operation         = flush_pending     ? OP_FLUSH2 :
                               within_half       ? OP_HOLD :
                               within_three_half ? OP_ADVANCE :
                                                   OP_FLUSH1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pitch_local           <= 24'd0;
            half_pitch            <= 23'd0;
            three_half_pitch      <= 25'd0;
            half_pitch_less       <= 26'h3FFFFFF;
            three_half_pitch_less <= 26'h3FFFFFF;
            travel_low            <= 12'd0;
            travel_borrow         <= 1'b0;
            travel_high_clear     <= 12'd0;
            travel_high_less      <= 12'd0;
            rad_reference         <= 24'd0;
            rad_decided           <= 24'd0;
            travel_positive       <= 1'b0;
            flush_pending         <= 1'b0;
            track_number          <= 16'd0;
            decided               <= 1'b0;
        end else begin
            pitch_local           <= pitch;
            half_pitch            <= pitch_local[23:1];
            three_half_pitch      <= {1'b0, pitch_local} + {2'b00, pitch_local[23:1]};
            half_pitch_less       <= {3'b000, half_pitch} - 26'd1;
            three_half_pitch_less <= {1'b0, three_half_pitch} - 26'd1;
            travel_low            <= travel_low_next[11:0];
            travel_borrow         <= travel_low_next[12];
            travel_high_clear     <= encoder_pin_rad_count[23:12] - rad_reference[23:12];
            travel_high_less      <= encoder_pin_rad_count[23:12] + ~rad_reference[23:12];
            rad_decided           <= rad_q;
            travel_positive       <= ~travel[23] & (travel != 24'd0);
            decided               <= decide;

            if (decided & (trk_op == OP_ADVANCE)) begin
                rad_reference <= travel_positive ? rad_reference + pitch_local : rad_reference - pitch_local;
            end

            if (decided & (trk_op == OP_FLUSH2)) begin
                rad_reference <= rad_decided;
            end

            if (decided & (trk_op == OP_FLUSH1)) begin
                flush_pending <= 1'b1;
            end

            if (decided & (trk_op == OP_FLUSH2)) begin
                flush_pending <= 1'b0;
            end

            if (decided & (trk_op != OP_HOLD)) begin
                track_number <= track_number + 16'd1;
            end
        end
    end

    // STAMP REGISTER
    reg       skip_pending;
    reg [5:0] quiet_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ang_cross    <= 1'b0;
            ang_skip     <= 1'b0;
            ang_bin      <= 12'd0;
            ang_weight   <= 12'd0;
            trk_op       <= OP_HOLD;
            trk_track    <= 16'd0;
            skip_pending <= 1'b1;
            quiet_count  <= 6'd0;
        end else begin
            ang_cross  <= emit;
            ang_skip   <= emit & skip_pending;
            ang_bin    <= phi[23:12];
            ang_weight <= weight;
            trk_op     <= operation;
            trk_track  <= track_number;

            if (suppress) begin
                skip_pending <= 1'b1;
            end else if (emit) begin
                skip_pending <= 1'b0;
            end

            if (emit) begin
                quiet_count <= 6'd0;
            end else if (quiet_count != 6'd32) begin
                quiet_count <= quiet_count + 6'd1;
            end
        end
    end

    assign track     = track_number;
    assign step      = step_now;
    assign overspeed = fast;
    assign quiet     = (quiet_count == 6'd32);

endmodule
