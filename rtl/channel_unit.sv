// Channel unit: removes the residual carrier from each channel sample, tracks the principal axis of
// the channel's I/Q scatter and projects the sample onto that axis, using the axis that the channel's
// previous sample left in STATE. Samples wait in a 16-entry buffer and start one per 8-cycle slot.
// A sample lives for three slots with every STATE access at a fixed phase, so three overlap without stalls.

module channel_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_en,
    input  logic        receive_enable,
    input  logic        channel_valid,
    input  logic [3:0]  channel_index,
    input  logic [15:0] channel_i,
    input  logic [15:0] channel_q,
    output logic        state_req,
    output logic        state_we,
    output logic [5:0]  state_addr,
    output logic [63:0] state_wdata,
    output logic [63:0] state_bm,
    input  logic [63:0] state_rdata,
    input  logic        state_rvalid,
    output logic        proj_valid,
    output logic [3:0]  proj_channel,
    output logic [15:0] proj_sample
);

    localparam int COVARIANCE_SHIFT = 5;
    localparam logic [8:0] COUNT_MAX = 9'd511;

    localparam logic [1:0] WORD_CARRIER = 2'd0;
    localparam logic [1:0] WORD_COVARIANCE = 2'd1;
    localparam logic [1:0] WORD_AXIS = 2'd2;

    // Clock gate
    // The enable is a flop, so it is decided from this cycle's state for the next. A sample can
    // start only once the buffer has held it for a cycle, and that cycle opens the gate. The flop
    // resets to open, so the gated flops also reset at a clock edge. A reset that is already low at
    // power-up makes no falling edge in simulation, and they would keep their start state until clear.
    logic gated_clk;
    logic gate_open;
    logic buffer_empty;
    logic buffer_full;
    logic buffer_occupied;
    logic [2:0] slot_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_open <= 1'b1;
        end else begin
            gate_open <= clear || buffer_occupied || (slot_valid != '0);
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_open),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Sample buffer
    logic        start;
    logic [35:0] head;
    logic [3:0]  head_channel;
    logic [15:0] head_i;
    logic [15:0] head_q;

    channel_buffer #(
        .WIDTH (36),
        .DEPTH (16)
    ) u_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (clear),
        .scan_en    (scan_en),
        .write      (channel_valid),
        .write_data ({channel_index, channel_i, channel_q}),
        .read       (start),
        .read_data  (head),
        .empty      (buffer_empty),
        .full       (buffer_full),
        .occupied   (buffer_occupied)
    );

    assign head_channel = head[35:32];
    assign head_i = head[31:16];
    assign head_q = head[15:0];

    // Slot phase and sample ages
    logic [2:0]  phase;
    logic [3:0]  slot_channel [3];
    logic [15:0] slot_axis [3];
    logic [2:0]  slot_shift [2];
    logic        slot_restart;
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [8:0]  count_effective;
    logic [3:0]  count_length;

    assign start = phase == 3'd7 && !buffer_empty && !clear;

    // Frame tracking
    logic [3:0]  last_channel;
    logic [15:0] seen_current;
    logic [15:0] seen_previous;
    logic        stopped;
    logic        new_frame;
    logic        restart;

    // A channel that had no sample in the previous frame was just enabled, so its STATE words
    // are stale and the sample starts the estimates afresh. The filter bank sends no frame while
    // the receive path is stopped and counts its samples from zero after it, which turns the
    // channel on bin b by a multiple of b/32 of a turn. So the first sample after a stop opens
    // a frame with no channel seen before it, as after a clear, and STATE is kept.
    assign new_frame = head_channel <= last_channel;
    assign restart = stopped || (new_frame ? !seen_current[head_channel] : !seen_previous[head_channel]);

    // On the free clock, since the gate is shut while the unit waits for the filter bank
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stopped <= 1'b0;
        end else if (!receive_enable) begin
            stopped <= 1'b1;
        end else if (start) begin
            stopped <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_channel <= 4'd15;
            seen_current <= '0;
            seen_previous <= '0;
        end else if (clear) begin
            last_channel <= 4'd15;
            seen_current <= '0;
            seen_previous <= '0;
        end else if (start) begin
            last_channel <= head_channel;
            if (new_frame || stopped) begin
                seen_previous <= stopped ? '0 : seen_current;
                seen_current <= 16'(1) << head_channel;
            end else begin
                seen_current <= seen_current | (16'(1) << head_channel);
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'd7;
            slot_valid <= '0;
        end else if (clear) begin
            phase <= 3'd7;
            slot_valid <= '0;
        end else begin
            if (phase != 3'd7) begin
                phase <= phase + 3'd1;
            end else if (start || slot_valid[0] || slot_valid[1]) begin
                phase <= 3'd0;
            end
            if (phase == 3'd7) begin
                slot_valid <= {slot_valid[1:0], start};
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int age = 0; age < 3; age++) begin
                slot_channel[age] <= '0;
                slot_axis[age] <= '0;
            end
            slot_shift[0] <= '0;
            slot_shift[1] <= '0;
            slot_restart <= 1'b0;
            sample_i <= '0;
            sample_q <= '0;
        end else if (phase == 3'd7) begin
            slot_channel[2] <= slot_channel[1];
            slot_channel[1] <= slot_channel[0];
            slot_axis[2] <= slot_axis[1];
            slot_axis[1] <= slot_axis[0];
            slot_shift[1] <= slot_shift[0];
            if (start) begin
                slot_channel[0] <= head_channel;
                slot_restart <= restart;
                sample_i <= head_i;
                sample_q <= head_q;
            end
        end else if (phase == 3'd3) begin
            slot_shift[0] <= count_length > 4'(COVARIANCE_SHIFT) ? 3'(COVARIANCE_SHIFT) : count_length[2:0];
            if (slot_valid[0]) begin
                slot_axis[0] <= state_rdata[15:0];
            end
        end
    end

    // Carrier word, phase 2
    logic signed [24:0] carrier_i;
    logic signed [24:0] carrier_q;
    logic [8:0]         count;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_i <= '0;
            carrier_q <= '0;
            count <= '0;
        end else if (phase == 3'd2 && slot_valid[0]) begin
            carrier_i <= state_rdata[24:0];
            carrier_q <= state_rdata[49:25];
            count <= state_rdata[58:50];
        end
    end

    // Carrier error, I at phase 3 and Q at phase 4. These registers and the covariance step
    // and CORDIC inputs below load every cycle, because each value is read only in the cycle
    // after it is formed.
    logic signed [15:0] error_sample;
    logic signed [24:0] error_carrier;
    logic signed [25:0] error;
    logic [3:0]         carrier_shift;
    logic [8:0]         count_next;
    logic               first_sample;

    assign error_sample = phase == 3'd3 ? sample_i : sample_q;
    assign error_carrier = phase == 3'd3 ? carrier_i : carrier_q;

    always_comb begin
        count_length = 4'd0;
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            if (count_effective[bit_index]) begin
                count_length = 4'(bit_index + 1);
            end
        end
    end

    assign count_effective = slot_restart ? 9'd0 : count;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= '0;
            carrier_shift <= '0;
            count_next <= '0;
            first_sample <= 1'b0;
        end else begin
            error <= {error_sample[15], error_sample, 9'd0} - 26'(error_carrier);
            carrier_shift <= count_length;
            count_next <= count_effective == COUNT_MAX ? COUNT_MAX : count_effective + 9'd1;
            first_sample <= count_effective == 9'd0;
        end
    end

    // Carrier-free sample and new carrier estimate, I at phase 4 and Q at phase 5
    logic signed [16:0] error_whole;
    logic signed [15:0] clean_next;
    logic signed [25:0] carrier_step;
    logic signed [24:0] carrier_base;
    logic signed [24:0] carrier_next;
    logic signed [15:0] clean_i;
    logic signed [15:0] clean_q;
    logic signed [16:0] clean_sum;
    logic signed [16:0] clean_difference;

    function automatic logic signed [15:0] saturate17(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'sh7fff;
        end else if (value < -17'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    assign error_whole = error[25:9];
    assign clean_next = first_sample ? 16'sd0 : saturate17(error_whole);
    assign carrier_step = error >>> carrier_shift;
    assign carrier_base = phase == 3'd4 ? carrier_i : carrier_q;
    assign carrier_next = carrier_base + carrier_step[24:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            clean_i <= '0;
            clean_q <= '0;
            clean_sum <= '0;
            clean_difference <= '0;
        end else if (phase == 3'd4) begin
            clean_i <= clean_next;
        end else if (phase == 3'd5) begin
            clean_q <= clean_next;
            clean_sum <= 17'(clean_i) + 17'(clean_next);
            clean_difference <= 17'(clean_i) - 17'(clean_next);
        end
    end

    // Covariance products: (I + Q)(I - Q) at phases 6 and 7, I Q at phases 0 and 1, each
    // ready in the product register two cycles after its second pass
    logic               product_pair;
    logic signed [16:0] multiplicand;
    logic signed [16:0] multiplier;
    logic signed [33:0] product;

    assign product_pair = phase == 3'd6 || phase == 3'd7;
    assign multiplicand = product_pair ? clean_sum : 17'(clean_i);
    assign multiplier = product_pair ? clean_difference : 17'(clean_q);

    channel_multiplier u_multiplier (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .high         (phase[0]),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .product      (product)
    );

    // Covariance update: II - QQ at phases 1 and 2, 2 IQ at phases 3 and 4
    logic signed [31:0] covariance_a_old;
    logic signed [31:0] covariance_b_old;
    logic signed [32:0] covariance_target;
    logic signed [31:0] covariance_old;
    logic signed [32:0] covariance_step;
    logic signed [32:0] covariance_scaled;
    logic signed [31:0] covariance_next;
    logic signed [31:0] covariance_a;
    logic signed [31:0] covariance_b;

    assign covariance_target = phase == 3'd1 ? product[33:1] : product[32:0];
    assign covariance_old = phase == 3'd1 || phase == 3'd2 ? covariance_a_old : covariance_b_old;
    assign covariance_scaled = covariance_step >>> slot_shift[1];
    assign covariance_next = covariance_old + covariance_scaled[31:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            covariance_a_old <= '0;
            covariance_b_old <= '0;
        end else if (phase == 3'd4 && slot_valid[0]) begin
            covariance_a_old <= state_rdata[31:0];
            covariance_b_old <= state_rdata[63:32];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            covariance_step <= '0;
            covariance_a <= '0;
            covariance_b <= '0;
        end else begin
            covariance_step <= covariance_target - 33'(covariance_old);
            if (phase == 3'd2) begin
                covariance_a <= covariance_next;
            end
            if (phase == 3'd4) begin
                covariance_b <= covariance_next;
            end
        end
    end

    // Block scaling and half-turn step for the vectoring CORDIC, phase 5
    logic [30:0]        magnitude;
    logic [4:0]         scale;
    logic signed [15:0] scaled_a;
    logic signed [15:0] scaled_b;
    // The folded x is never negative and y is a 16-bit value, so their upper bits are
    // not stored: the flops they took held constants and sign copies.
    logic [14:0]        vector_x_in;
    logic signed [15:0] vector_y_in;
    logic               vector_half_turn;
    logic [15:0]        vector_angle;

    assign magnitude = (covariance_a[30:0] ^ {31{covariance_a[31]}}) | (covariance_b[30:0] ^ {31{covariance_b[31]}});

    always_comb begin
        if (magnitude[30:15] == '0) begin
            scale = 5'd0;
        end else if (magnitude[30:19] == '0) begin
            scale = 5'd4;
        end else if (magnitude[30:23] == '0) begin
            scale = 5'd8;
        end else if (magnitude[30:27] == '0) begin
            scale = 5'd12;
        end else begin
            scale = 5'd16;
        end
    end

    assign scaled_a = 16'(covariance_a >>> scale);
    assign scaled_b = 16'(covariance_b >>> scale);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_x_in <= '0;
            vector_y_in <= '0;
            vector_half_turn <= 1'b0;
        end else begin
            vector_x_in <= scaled_a[15] ? ~scaled_a[14:0] : scaled_a[14:0];
            vector_y_in <= scaled_a[15] ? ~scaled_b : scaled_b;
            vector_half_turn <= scaled_a[15];
        end
    end

    // Both CORDICs take their inputs at phase 6 and step once a cycle for the next 8 cycles
    logic       cordic_load;
    logic [2:0] cordic_step;

    assign cordic_load = phase == 3'd6;
    assign cordic_step = phase - 3'd6;

    cordic_vector u_vector (
        .clk   (gated_clk),
        .rst_n (rst_n),
        .load  (cordic_load),
        .step  (cordic_step),
        .x_in  ({3'd0, vector_x_in}),
        .y_in  (18'(vector_y_in)),
        .z_in  ({vector_half_turn, 15'd0}),
        .z     (vector_angle)
    );

    // Axis choice, phase 6 of age 2: of the two half angles take the one within a quarter
    // turn of the previous axis, so the projected polarity holds through a reply.
    logic [15:0] axis_half;
    logic [15:0] axis_distance;
    logic [15:0] axis_next;

    assign axis_half = {1'b0, vector_angle[15:1]};
    assign axis_distance = axis_half - slot_axis[2];
    assign axis_next = {axis_distance[15] ^ axis_distance[14], vector_angle[15:1]};

    // Quarter-turn step in front of the rotation CORDIC
    logic [1:0]         quadrant;
    logic signed [15:0] quarter_x;
    logic signed [15:0] quarter_y;
    logic signed [18:0] rotate_x;

    assign quadrant = slot_axis[0][15:14] + {1'b0, slot_axis[0][13]};

    always_comb begin
        case (quadrant)
            2'd0: begin
                quarter_x = clean_i;
                quarter_y = clean_q;
            end
            2'd1: begin
                quarter_x = clean_q;
                quarter_y = ~clean_i;
            end
            2'd2: begin
                quarter_x = ~clean_i;
                quarter_y = ~clean_q;
            end
            default: begin
                quarter_x = ~clean_q;
                quarter_y = clean_i;
            end
        endcase
    end

    cordic_rotate u_rotate (
        .clk   (gated_clk),
        .rst_n (rst_n),
        .load  (cordic_load),
        .step  (cordic_step),
        .x_in  ({quarter_x[15], quarter_x, 2'd0}),
        .y_in  ({quarter_y[15], quarter_y, 2'd0}),
        .z_in  ({slot_axis[0][13], slot_axis[0][13:0]}),
        .x     (rotate_x)
    );

    // Projection out, phase 6 of age 1. The 8 steps have a gain of 1.1644, which is taken
    // out as 1 - 1/8 - 1/64 before the two guard bits are dropped.
    logic signed [18:0] rotate_scaled;
    logic signed [16:0] rotate_whole;

    assign rotate_scaled = rotate_x - (rotate_x >>> 3) - (rotate_x >>> 6);
    assign rotate_whole = rotate_scaled[18:2];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            proj_valid <= 1'b0;
            proj_channel <= '0;
            proj_sample <= '0;
        end else if (clear) begin
            proj_valid <= 1'b0;
        end else begin
            proj_valid <= phase == 3'd6 && slot_valid[1];
            if (phase == 3'd6 && slot_valid[1]) begin
                proj_channel <= slot_channel[1];
                proj_sample <= saturate17(rotate_whole);
            end
        end
    end

    // STATE schedule: reads at phases 0 to 2, writes at 3 (covariance), 6 (carrier) and
    // 7 (axis), phases 4 and 5 left to the decoder. The carrier word is loaded into the
    // write data in two halves, at phases 4 and 5.
    // The mask only ever covers the low 16 bits or the whole word, so it is kept as two bits
    logic state_bm_low;
    logic state_bm_high;

    assign state_bm = {{48{state_bm_high}}, {16{state_bm_low}}};

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_req <= 1'b0;
            state_we <= 1'b0;
            state_addr <= '0;
            state_wdata <= '0;
            state_bm_low <= 1'b0;
            state_bm_high <= 1'b0;
        end else if (clear) begin
            state_req <= 1'b0;
            state_we <= 1'b0;
        end else begin
            case (phase)
                3'd7: begin
                    state_req <= start;
                    state_we <= 1'b0;
                    state_addr <= {head_channel, WORD_CARRIER};
                end
                3'd0: begin
                    state_req <= slot_valid[0];
                    state_we <= 1'b0;
                    state_addr <= {slot_channel[0], WORD_AXIS};
                end
                3'd1: begin
                    state_req <= slot_valid[0];
                    state_we <= 1'b0;
                    state_addr <= {slot_channel[0], WORD_COVARIANCE};
                end
                3'd2: begin
                    state_req <= slot_valid[2];
                    state_we <= slot_valid[2];
                    state_addr <= {slot_channel[2], WORD_COVARIANCE};
                    state_wdata <= {covariance_b, covariance_a};
                    state_bm_low <= 1'b1;
                    state_bm_high <= 1'b1;
                end
                3'd4: begin
                    state_req <= 1'b0;
                    state_we <= 1'b0;
                    state_wdata[24:0] <= carrier_next;
                end
                3'd5: begin
                    state_req <= slot_valid[0];
                    state_we <= slot_valid[0];
                    state_addr <= {slot_channel[0], WORD_CARRIER};
                    state_wdata[63:25] <= {5'd0, count_next, carrier_next};
                    state_bm_low <= 1'b1;
                    state_bm_high <= 1'b1;
                end
                3'd6: begin
                    state_req <= slot_valid[2];
                    state_we <= slot_valid[2];
                    state_addr <= {slot_channel[2], WORD_AXIS};
                    state_wdata <= {48'd0, axis_next};
                    state_bm_low <= 1'b1;
                    state_bm_high <= 1'b0;
                end
                default: begin
                    state_req <= 1'b0;
                    state_we <= 1'b0;
                end
            endcase
        end
    end

    // Checks
    always_ff @(posedge clk) begin
        if (rst_n && !clear) begin
            assert (!(channel_valid && buffer_full))
                else $error("channel_unit: sample of channel %0d lost, buffer full", channel_index);
            assert (!(slot_valid[0] && phase >= 3'd2 && phase <= 3'd4) || state_rvalid)
                else $error("channel_unit: STATE read data missing at phase %0d", phase);
            assert (!(start && slot_valid[0] && slot_channel[0] == head_channel))
                else $error("channel_unit: channel %0d again one slot after itself", head_channel);
            assert (!(start && slot_valid[1] && slot_channel[1] == head_channel))
                else $error("channel_unit: channel %0d again two slots after itself", head_channel);
        end
        if (rst_n && !gate_open) begin
            assert (!state_req && !proj_valid && !start)
                else $error("channel_unit: clock stopped with an output active or a sample waiting");
        end
    end

endmodule
