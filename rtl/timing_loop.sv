// Chip loop of the timing unit for one sample at a time, placed once for the live samples and
// once in the replay engine. A load starts a fixed sequence of 9 steps: the sample is added to a
// chip half, the phase advances, and at a chip end the transition error corrects phase and
// frequency, chips are summed into half-bits, and a half-bit feeds the preamble search or a
// metric. The state after the sample is on final_row from step 9 until the next load.

module timing_loop (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,
    input  logic         scan_en,
    input  logic         load,
    input  logic [191:0] start_row,
    input  logic [1:0]   start_mode,
    input  logic [17:0]  start_config,
    input  logic [15:0]  sample,
    input  logic         estimate,
    input  logic         hold_offset,
    output logic [191:0] final_state,
    output logic [1:0]   mode,
    output logic [17:0]  config_held,
    output logic         write_back,
    output logic         ready,
    output logic         metric_emit,
    output logic [63:0]  metric_word
);

    localparam logic [1:0] MODE_SEARCH = 2'd1;
    localparam logic [1:0] MODE_DATA = 2'd2;
    localparam logic [1:0] MODE_TAIL = 2'd3;

    // Chip phase in units of 1/256000 chip, so that the nominal step is blf << 10
    localparam int PHASE_PERIOD = 256000;
    localparam int PHASE_HALF = 128000;

    // Pilot tail and preamble as half-bit signs, newest in bit 0
    localparam logic [15:0] FM0_PATTERN = 16'hAD23;
    localparam logic [15:0] MILLER_PATTERN = 16'h31E6;
    localparam logic [4:0] PILOT_NEEDED_FM0 = 5'd6;
    localparam logic [4:0] PILOT_NEEDED_MILLER = 5'd14;

    // FM0 pattern score, 0 to 3 for each of 16 half-bits. The inverse scores 48 minus that.
    localparam logic [5:0] SCORE_NEEDED = 6'd43;

    // Loop gains as right shifts
    localparam int PHASE_SHIFT_SEARCH = 2;
    localparam int PHASE_SHIFT_LOCKED = 3;
    localparam int PHASE_SHIFT_DATA = 3;
    localparam int FREQUENCY_SHIFT_SEARCH = 5;
    localparam int FREQUENCY_SHIFT_DATA = 6;
    localparam int FREQUENCY_SHIFT_ESTIMATE = 6;

    // Amplitude average: quick to rise, so that the first chips of a pilot are not overscaled
    localparam int AMPLITUDE_ATTACK = 2;
    localparam int AMPLITUDE_DECAY = 3;

    typedef struct packed {
        logic [19:0] phase;
        logic [14:0] offset;
        logic [19:0] first_half;
        logic [19:0] second_half;
        logic [19:0] last_half;
        logic [3:0]  first_count;
        logic [3:0]  second_count;
        logic [3:0]  last_count;
        logic        decision;
        logic        parity;
        logic        subcarrier_sign;
        logic [19:0] amplitude;
        // Half-bit sum in Miller, weak flags of the last 18 half-bits in FM0
        logic [23:0] half_sum;
        logic [2:0]  chip_count;
        logic [1:0]  confidence;
        // Search: pilot count in 23:19, half-bit signs in 18:0.
        // Data: polarity in 32, second half in 31, bit count in 30:24, first half-bit in 23:0.
        logic [32:0] shared;
    } channel_row_t;

    // Steps: load is step 1, the rest follow on a shift register
    logic [9:1] step;
    logic [9:2] step_later;

    assign step = {step_later, load};
    assign write_back = step[9];
    assign ready = !(|step_later[8:2]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_later <= '0;
        end else if (clear) begin
            step_later <= '0;
        end else begin
            step_later <= step[8:1];
        end
    end

    channel_row_t row;
    channel_row_t final_row;
    logic [1:0]   encoding;
    logic [7:0]   blf;
    logic [7:0]   length;
    logic [15:0]  sample_held;
    logic         estimate_held;
    logic         hold_offset_held;

    assign final_state = final_row;
    assign config_held = {encoding, blf, length};

    logic work_clk;

    clock_gate u_work_gate (
        .clk         (clk),
        .enable      (|step),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    // Step 2: chip halves, loop frequency and amplitude scale
    logic               in_first_half;
    logic signed [19:0] half_accumulated;
    logic signed [19:0] frequency;
    logic signed [20:0] frequency_less;
    logic [4:0]         scale;
    logic [1:0]         mantissa;
    logic [2:0]         blf_log;
    logic               searching;
    logic               miller;

    assign in_first_half = $signed(row.phase) < 20'(PHASE_HALF);
    assign half_accumulated = (in_first_half ? $signed(row.first_half) : $signed(row.second_half))
                              + 20'($signed(sample_held));
    assign miller = (encoding != 2'd0);

    function automatic logic [4:0] leading_one(input logic [19:0] value);
        leading_one = 5'd0;
        for (int i = 0; i < 20; i++) begin
            if (value[i]) begin
                leading_one = 5'(i);
            end
        end
    endfunction

    function automatic logic [1:0] below_leading(input logic [19:0] value, input logic [4:0] top);
        below_leading = 2'd0;
        for (int i = 2; i < 20; i++) begin
            if (top == 5'(i)) begin
                below_leading = value[i-1 -: 2];
            end
        end
    endfunction

    // Step 3: phase advance and chip sums
    logic signed [20:0] phase_sum;
    logic signed [20:0] phase_wrapped;
    logic               chip_end;
    logic signed [20:0] chip;
    logic signed [20:0] across;
    logic [3:0]         metric_shift;
    logic signed [5:0]  metric_scale;

    assign phase_sum = 21'($signed(row.phase)) + 21'(frequency);
    assign phase_wrapped = 21'($signed(row.phase)) + frequency_less;
    assign metric_scale = $signed({1'b0, scale}) + $signed({4'd0, encoding}) - 6'sd8;

    // Step 4: decision and error at the chip end. Negation is the ones' complement here, in
    // the subcarrier removal and in the weak flag, which shifts the value by one least
    // significant bit.
    logic               decision;
    logic signed [21:0] error;
    logic               transition;
    logic [19:0]        magnitude;
    logic signed [19:0] skewed;
    logic signed [21:0] subcarrier_chip;
    logic               pilot_like_now;
    logic               pilot_like;
    logic               pilot_zero;
    logic signed [4:0]  count_difference;
    logic [20:0]        chip_absolute;

    assign decision = !chip[20];
    assign count_difference = $signed({1'b0, row.last_count}) - $signed({1'b0, row.first_count});
    assign chip_absolute = chip[20] ? 21'(-chip) : 21'(chip);

    always_comb begin
        if (encoding == 2'd0) begin
            pilot_like_now = (row.shared[3:0] == 4'h5) || (row.shared[3:0] == 4'hA);
        end else begin
            pilot_like_now = (row.shared[1:0] ^ row.shared[3:2]) == 2'b11;
        end
    end

    // Step 5: error over amplitude, subcarrier and half-bit alignment
    logic signed [11:0] coarse;
    logic signed [29:0] error_scaled;
    logic               sign;
    logic               flip;
    logic [2:0]         last_chip;
    logic signed [23:0] half_sum_next;
    logic               half_end;
    logic signed [23:0] half_value;

    assign error_scaled = $signed({error, 8'd0}) >>> scale;
    assign sign = !subcarrier_chip[21];
    assign flip = (sign != row.subcarrier_sign);
    assign last_chip = 3'((4'd1 << encoding) - 4'd1);
    assign half_sum_next = $signed(row.half_sum) + 24'(subcarrier_chip);

    function automatic logic signed [11:0] saturate_12(input logic signed [29:0] value);
        if (value > 30'sd2047) begin
            saturate_12 = 12'sd2047;
        end else if (value < -30'sd2048) begin
            saturate_12 = -12'sd2048;
        end else begin
            saturate_12 = 12'(value);
        end
    endfunction

    // Step 6: ratio, amplitude average and the half-bit in the search
    logic signed [9:0]  ratio;
    logic signed [16:0] weighted;
    logic signed [16:0] weight_term;
    logic signed [16:0] unit_term;
    logic               half_sign;
    logic [23:0]        half_magnitude;
    logic               half_weak;
    logic [18:0]        window_next;
    logic [17:0]        weak_next;
    logic               pilot_consistent;
    logic               pilot_counted;
    logic [4:0]         pilot_next;
    logic signed [23:0] half_shifted;

    always_comb begin
        case (mantissa)
            2'd0: weight_term = 17'(coarse) <<< 3;
            2'd1: weight_term = 17'(coarse) <<< 2;
            2'd2: weight_term = 17'(coarse) <<< 1;
            default: weight_term = 17'sd0;
        endcase
        unit_term = (mantissa == 2'd0) ? 17'sd0 : 17'(coarse);
        weighted = (17'(coarse) <<< 3) + weight_term + unit_term;
    end

    always_comb begin
        if ((weighted >>> 4) > 17'sd511) begin
            ratio = 10'sd511;
        end else if ((weighted >>> 4) < -17'sd512) begin
            ratio = -10'sd512;
        end else begin
            ratio = 10'(weighted >>> 4);
        end
    end

    assign half_sign = !half_value[23];
    assign half_magnitude = half_value[23] ? ~half_value : half_value;
    assign half_weak = (half_magnitude < {5'd0, row.amplitude[19:1]});
    assign window_next = {row.shared[17:0], half_sign};
    assign weak_next = {row.half_sum[16:0], half_weak};
    assign pilot_consistent = miller ? (window_next[16] != window_next[18]) : (window_next[16] != window_next[17]);

    // An FM0 pair counts only when both half-bits are strong
    assign pilot_counted = miller || !(weak_next[16] || weak_next[17]);

    always_comb begin
        if (pilot_consistent) begin
            pilot_next = row.shared[23:19];
            if (pilot_counted && row.shared[23:19] != 5'd31) begin
                pilot_next = row.shared[23:19] + 5'd1;
            end
        end else begin
            pilot_next = (row.shared[23:19] < 5'd2) ? 5'd0 : row.shared[23:19] - 5'd2;
        end
    end

    // Step 7: FM0 pattern score. A half-bit scores 3 for a strong match, 2 for a weak match,
    // 1 for a weak mismatch and 0 for a strong one.
    logic [15:0] agree;
    logic [5:0]  score;
    logic        score_match;
    logic        score_inverted;

    assign agree = ~(row.shared[15:0] ^ FM0_PATTERN);

    always_comb begin
        score = '0;
        for (int k = 0; k < 16; k++) begin
            score = score + {4'd0, agree[k], agree[k] ^ row.half_sum[k]};
        end
    end

    // Step 8: preamble detection
    logic miller_match;
    logic miller_inverted;
    logic detect;
    logic detect_inverted;

    assign miller_match = (row.shared[15:0] == MILLER_PATTERN);
    assign miller_inverted = (row.shared[15:0] == ~MILLER_PATTERN);
    assign detect_inverted = miller ? miller_inverted : score_inverted;
    assign detect = (row.shared[23:19] >= (miller ? PILOT_NEEDED_MILLER : PILOT_NEEDED_FM0))
                    && (miller ? (miller_match || miller_inverted) : (score_match || score_inverted));

    // Step 7: loop correction and the half-bit of a data bit
    logic signed [9:0]  ratio_held;
    logic signed [20:0] delta;
    logic [6:0]         bit_count;
    logic               last_step;
    logic               truncated;
    logic               in_tail;
    logic [7:0]         bit_target;
    logic [1:0]         start_state;
    logic signed [24:0] metric_sum;
    logic signed [24:0] metric_difference;
    logic               emit;
    logic [5:0]         flags;

    assign bit_count = row.shared[30:24];
    // The bit count wraps to 0 at the cut, so the tail ends on the dummy 1 at count length - 128
    assign in_tail = (mode == MODE_TAIL);
    assign bit_target = in_tail ? {1'b1, bit_count} : 8'(bit_count) + 8'd1;
    assign last_step = (bit_target == length) || (bit_count == 7'd127);
    assign truncated = (bit_count == 7'd127) && (length > 8'd128);

    always_comb begin
        if (miller) begin
            start_state = row.shared[32] ? 2'd2 : 2'd1;
        end else begin
            start_state = row.shared[32] ? 2'd3 : 2'd0;
        end
    end

    // Step 8: loop steps and the metric word
    logic signed [20:0] phase_step;
    logic signed [20:0] frequency_step;
    logic [4:0]         frequency_shift;

    always_comb begin
        if (estimate_held) begin
            frequency_shift = 5'(FREQUENCY_SHIFT_ESTIMATE + 8) - 5'(blf_log);
        end else if (searching) begin
            frequency_shift = 5'(FREQUENCY_SHIFT_SEARCH + 8) - 5'(blf_log);
        end else begin
            frequency_shift = 5'(FREQUENCY_SHIFT_DATA + 8) - 5'(blf_log);
        end
    end

    function automatic logic [12:0] saturate_13(input logic signed [25:0] value);
        if (value > 26'sd4095) begin
            saturate_13 = 13'd4095;
        end else if (value < -26'sd4096) begin
            saturate_13 = 13'h1000;
        end else begin
            saturate_13 = 13'(value);
        end
    endfunction

    // Step 9: loop update and write-back
    logic signed [19:0] phase_final;
    logic signed [14:0] offset_final;
    logic signed [15:0] offset_moved;
    logic signed [14:0] limit;
    logic               integrate;
    logic               leak;

    assign integrate = chip_end && transition && (pilot_like || !searching || estimate_held);
    assign leak = chip_end && searching && pilot_zero && !hold_offset_held;
    assign offset_moved = 16'($signed(row.offset)) - 16'(frequency_step);
    assign limit = $signed({blf, 7'd0});

    always_comb begin
        phase_final = $signed(row.phase);
        if (chip_end && transition) begin
            phase_final = 20'($signed(row.phase) - phase_step);
        end
        offset_final = $signed(row.offset);
        if (integrate) begin
            if (offset_moved > 16'(limit)) begin
                offset_final = limit;
            end else if (offset_moved < -16'(limit)) begin
                offset_final = -limit;
            end else begin
                offset_final = 15'(offset_moved);
            end
        end else if (leak) begin
            offset_final = $signed(row.offset) - ($signed(row.offset) >>> 3);
        end
    end

    always_comb begin
        final_row = row;
        final_row.phase = phase_final;
        final_row.offset = offset_final;
    end

    // Working register updates, step by step
    always_ff @(posedge work_clk) begin
        if (step[1]) begin
            row <= channel_row_t'(start_row);
            mode <= start_mode;
            encoding <= start_config[17:16];
            blf <= start_config[15:8];
            length <= start_config[7:0];
            sample_held <= sample;
            estimate_held <= estimate;
            hold_offset_held <= hold_offset;
        end

        if (step[2]) begin
            if (in_first_half) begin
                row.first_half <= half_accumulated;
                row.first_count <= (row.first_count == 4'd15) ? 4'd15 : row.first_count + 4'd1;
            end else begin
                row.second_half <= half_accumulated;
                row.second_count <= (row.second_count == 4'd15) ? 4'd15 : row.second_count + 4'd1;
            end
            frequency <= $signed({2'b0, blf, 10'd0}) + 20'($signed(row.offset));
            frequency_less <= $signed({3'b0, blf, 10'd0}) + 21'($signed(row.offset)) - 21'(PHASE_PERIOD);
            scale <= leading_one(row.amplitude);
            mantissa <= below_leading(row.amplitude, leading_one(row.amplitude));
            blf_log <= 3'(leading_one({12'd0, blf}));
            searching <= (mode == MODE_SEARCH);
        end

        if (step[3]) begin
            chip_end <= !phase_wrapped[20];
            row.phase <= phase_wrapped[20] ? phase_sum[19:0] : phase_wrapped[19:0];
            chip <= 21'($signed(row.first_half)) + 21'($signed(row.second_half));
            across <= 21'($signed(row.last_half)) + 21'($signed(row.first_half));
            metric_shift <= metric_scale[5] ? 4'd0 : metric_scale[3:0];
            emit <= 1'b0;
        end

        if (step[4] && chip_end) begin
            error <= row.decision ? 22'(across) : ~22'(across);
            transition <= (decision != row.decision);
            magnitude <= chip_absolute[20] ? 20'hFFFFF : chip_absolute[19:0];
            // Distance from the window centre to the loop's own boundary
            if (count_difference < 0) begin
                skewed <= 20'sd0;
            end else if (count_difference == 0) begin
                skewed <= frequency >>> 1;
            end else begin
                skewed <= frequency;
            end
            subcarrier_chip <= (miller && row.parity) ? ~22'(chip) : 22'(chip);
            pilot_like <= pilot_like_now;
            pilot_zero <= (row.shared[23:19] == 5'd0);
            row.last_half <= row.second_half;
            row.last_count <= row.second_count;
            row.first_half <= '0;
            row.second_half <= '0;
            row.first_count <= '0;
            row.second_count <= '0;
            row.decision <= decision;
            row.parity <= !row.parity;
        end

        if (step[5] && chip_end) begin
            coarse <= saturate_12(error_scaled);
            row.subcarrier_sign <= sign;
            half_end <= 1'b0;
            if (!miller) begin
                half_end <= 1'b1;
                half_value <= 24'(subcarrier_chip);
            end else if (searching && flip && row.chip_count != 3'd0 && row.confidence == 2'd0) begin
                row.half_sum <= 24'(subcarrier_chip);
                row.chip_count <= 3'd1;
            end else begin
                if (searching && flip) begin
                    if (row.chip_count == 3'd0) begin
                        row.confidence <= (row.confidence == 2'd3) ? 2'd3 : row.confidence + 2'd1;
                    end else begin
                        row.confidence <= row.confidence - 2'd1;
                    end
                end
                if (row.chip_count != last_chip) begin
                    row.half_sum <= half_sum_next;
                    row.chip_count <= row.chip_count + 3'd1;
                end else begin
                    row.half_sum <= '0;
                    row.chip_count <= 3'd0;
                    half_end <= 1'b1;
                    half_value <= half_sum_next;
                end
            end
        end

        if (step[6] && chip_end) begin
            ratio_held <= ratio;
            if (searching) begin
                if (magnitude > row.amplitude) begin
                    row.amplitude <= row.amplitude - (row.amplitude >> AMPLITUDE_ATTACK) + (magnitude >> AMPLITUDE_ATTACK);
                end else begin
                    row.amplitude <= row.amplitude - (row.amplitude >> AMPLITUDE_DECAY) + (magnitude >> AMPLITUDE_DECAY);
                end
            end
            half_shifted <= half_value >>> metric_shift;
            if (half_end && searching) begin
                row.shared <= {9'd0, pilot_next, window_next};
                if (!miller) begin
                    row.half_sum <= {6'd0, weak_next};
                end
            end
        end

        if (step[7] && chip_end) begin
            score_match <= (score >= SCORE_NEEDED);
            score_inverted <= (score <= 6'd48 - SCORE_NEEDED);
            delta <= 21'(21'(ratio_held) <<< 9) + 21'($signed(row.phase)) - 21'(skewed);
            if (half_end && !searching) begin
                if (!row.shared[31]) begin
                    row.shared[23:0] <= half_shifted;
                    row.shared[31] <= 1'b1;
                end else begin
                    emit <= !in_tail;
                    metric_sum <= 25'($signed(row.shared[23:0])) + 25'(half_shifted);
                    metric_difference <= 25'($signed(row.shared[23:0])) - 25'(half_shifted);
                    flags <= {truncated && last_step, (bit_count == 7'd0) ? start_state : 2'd0, miller, last_step,
                              bit_count == 7'd0};
                    row.shared[31] <= 1'b0;
                    row.shared[30:24] <= bit_count + 7'd1;
                    if (truncated && !in_tail) begin
                        mode <= MODE_TAIL;
                    end else if (last_step) begin
                        mode <= MODE_SEARCH;
                        row.shared <= '0;
                        row.half_sum <= '0;
                        row.confidence <= 2'd0;
                    end
                end
            end
        end

        if (step[8] && chip_end) begin
            if (half_end && searching && detect && !estimate_held) begin
                mode <= MODE_DATA;
                row.shared <= {detect_inverted, 32'd0};
            end
            if (estimate_held || (searching && !pilot_like)) begin
                phase_step <= delta >>> PHASE_SHIFT_SEARCH;
            end else if (searching) begin
                phase_step <= delta >>> PHASE_SHIFT_LOCKED;
            end else begin
                phase_step <= delta >>> PHASE_SHIFT_DATA;
            end
            frequency_step <= delta >>> frequency_shift;
        end
    end


    assign metric_emit = step[8] && chip_end && emit;

    always_ff @(posedge clk) begin
        if (metric_emit) begin
            metric_word <= {6'd0, flags,
                            saturate_13(-26'(metric_sum)),
                            saturate_13(-26'(metric_difference)),
                            saturate_13(26'(metric_difference)),
                            saturate_13(26'(metric_sum))};
        end
    end

endmodule
