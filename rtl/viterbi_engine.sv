// A Viterbi engine takes one trellis step at a time from the crossbar, runs the add-compare-select
// in one cycle, writes the four decision bits into its channel's survivor slot and hands the path
// metrics back for the STATE store. After a reply's last step it keeps the reply, reads the
// decisions back from the newest and writes each decoded data word and then the status word into
// the slot. The CRC is accumulated backwards during the traceback (see crc_power below), so no
// separate CRC pass is needed.

module viterbi_engine
    import edgerton_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // Grant
    input  logic        start,
    input  logic [3:0]  start_channel,
    input  logic        start_slot,
    input  logic [6:0]  start_step,
    input  logic        start_last,
    output logic        idle,
    output logic [3:0]  channel,

    // Path metrics in STATE
    output logic        read_request,
    input  logic        read_issued,
    output logic        store_request,
    output logic [63:0] store_data,
    input  logic        store_issued,

    // Crossbar
    input  logic        load,
    input  logic [57:0] load_metric,
    input  logic [63:0] load_path,

    // Survivor bank
    output logic        bank_request,
    output logic        bank_write,
    output logic        bank_decision,
    output logic        bank_last_step,
    output logic        bank_first_read,
    output logic [7:0]  bank_address,
    output logic [31:0] bank_data,
    output logic [31:0] bank_mask,
    input  logic        bank_accept,
    input  logic        read_valid,
    input  logic [31:0] read_data,

    // Finished record
    output logic        finish_request,
    output logic        finish_slot,
    output logic        finish_crc_error,
    output logic [15:0] finish_cycles,
    input  logic        finish_accept
);

    typedef enum logic [3:0] {
        IDLE,
        READ,
        WAIT,
        COMPARE,
        STEP_END,
        BEST,
        TRACE,
        STATUS,
        FINISH
    } phase_t;

    phase_t        phase;
    logic          slot;
    logic [6:0]    step;
    logic          last;
    logic [51:0]   metrics;
    logic          miller;
    logic          truncated;
    logic [3:0][15:0] path;
    logic [3:0][15:0] path_first;
    logic [3:0][15:0] path_second;
    logic [3:0]    decisions;
    logic          decision_pending;
    logic          store_pending;
    logic [15:0]   cycles;

    logic [1:0]    trace_state;
    logic [7:0]    remaining;
    logic [2:0]    position;
    logic [3:0]    read_word;
    logic [4:0]    read_left;
    logic          outstanding;
    logic          word_valid;
    logic [31:0]   word;
    logic          first_read;
    logic [31:0]   data;
    logic [15:0]   crc_sum;
    logic [15:0]   crc_power;
    logic [15:0]   crc_preset;
    logic [1:0]    data_index;

    logic [3:0][15:0] path_next;
    logic [3:0]    decisions_next;
    logic [1:0]    best;
    logic [3:0][15:0] path_start;
    logic [3:0][15:0] path_loaded;
    logic          trace_step;
    logic          data_write;
    logic          trace_read;
    logic          decision_bit;
    logic          decoded_bit;
    logic [7:0]    length;
    logic          crc_good;
    logic [31:0]   status;

    // Trellis tables
    function automatic logic [1:0] predecessor(input logic code, input logic [1:0] state, input logic choice);
        logic [1:0] result;
        if (!code) begin
            case ({state, choice})
                3'b00_0: result = 2'd1;
                3'b00_1: result = 2'd3;
                3'b01_0: result = 2'd1;
                3'b01_1: result = 2'd3;
                3'b10_0: result = 2'd0;
                3'b10_1: result = 2'd2;
                3'b11_0: result = 2'd0;
                default: result = 2'd2;
            endcase
        end else begin
            case ({state, choice})
                3'b00_0: result = 2'd2;
                3'b00_1: result = 2'd3;
                3'b01_0: result = 2'd0;
                3'b01_1: result = 2'd2;
                3'b10_0: result = 2'd1;
                3'b10_1: result = 2'd3;
                3'b11_0: result = 2'd0;
                default: result = 2'd1;
            endcase
        end
        return result;
    endfunction

    function automatic logic at_least(input logic [15:0] a, input logic [15:0] b);
        logic [15:0] difference;
        difference = a - b;
        return !difference[15];
    endfunction

    function automatic logic [15:0] crc_shift(input logic [15:0] value);
        return {value[14:0], 1'b0} ^ (value[15] ? CRC16_POLY : 16'h0000);
    endfunction

    // Add-compare-select
    // path_first[s] and path_second[s] hold the metrics of the two predecessors of state s, sorted
    // by trellis when the step is loaded, so the compare sees no trellis multiplexer. The new
    // metrics go to path in state order.
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            logic [15:0] branch;
            branch = {{3{metrics[13 * s + 12]}}, metrics[13 * s +: 13]};
            decisions_next[s] = !at_least(path_first[s], path_second[s]);
            path_next[s] = decisions_next[s] ? path_second[s] + branch : path_first[s] + branch;
        end
    end

    // Best end state, ties to the lower state, all six compares side by side
    always_comb begin
        logic zero_over_one;
        logic two_over_three;
        logic zero_over_two;
        logic zero_over_three;
        logic one_over_two;
        logic one_over_three;
        logic low_wins;
        zero_over_one = at_least(path[0], path[1]);
        two_over_three = at_least(path[2], path[3]);
        zero_over_two = at_least(path[0], path[2]);
        zero_over_three = at_least(path[0], path[3]);
        one_over_two = at_least(path[1], path[2]);
        one_over_three = at_least(path[1], path[3]);
        if (zero_over_one) begin
            low_wins = two_over_three ? zero_over_two : zero_over_three;
        end else begin
            low_wins = two_over_three ? one_over_two : one_over_three;
        end
        if (low_wins) begin
            best = zero_over_one ? 2'd0 : 2'd1;
        end else begin
            best = two_over_three ? 2'd2 : 2'd3;
        end
    end

    // Fixed start metrics of a first step
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            path_start[s] = (load_metric[METRIC_START_LSB +: 2] == 2'(s)) ? 16'h0000 : 16'hE000;
        end
        path_loaded = load_metric[METRIC_FIRST] ? path_start : load_path;
    end

    // Traceback step
    // Data word i is complete once the steps from 32i up are done. Words above the reply's
    // length are zero and go out first. The steps wait while a data word is written, which
    // happens right after a decision word is used up, so no read is overwritten.
    assign data_write = phase == TRACE && !decision_pending && remaining <= {1'b0, data_index, 5'd0};
    assign trace_step = phase == TRACE && word_valid && remaining != 8'd0 && !data_write;
    assign decision_bit = word[{position, trace_state}];
    assign decoded_bit = miller ^ (trace_state[1] ~^ trace_state[0]);
    // The next word is asked for when at most four steps of the current one are left. It
    // comes back three cycles after the accept, by which time those steps are done, so one
    // word register is enough.
    assign trace_read = phase == TRACE && !decision_pending && !data_write && read_left != 5'd0 && !outstanding
                        && (!word_valid || position <= 3'd3);

    // Status word
    assign length = {1'b0, step} + 8'd1;
    assign crc_good = length > 8'd16 && (crc_preset ^ crc_sum) == CRC16_RESIDUE;
    assign status = {18'd0, truncated, crc_good, channel, length};

    // Phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            decision_pending <= 1'b0;
            store_pending <= 1'b0;
            cycles <= '0;
        end else if (clear) begin
            phase <= IDLE;
            decision_pending <= 1'b0;
            store_pending <= 1'b0;
        end else begin
            if (phase == IDLE && start) begin
                cycles <= 16'd1;
            end else if (phase != IDLE && phase != FINISH && cycles != 16'hFFFF) begin
                cycles <= cycles + 16'd1;
            end

            if (phase == COMPARE) begin
                decision_pending <= 1'b1;
                store_pending <= !last;
            end else begin
                if (bank_accept && bank_decision) begin
                    decision_pending <= 1'b0;
                end
                if (store_issued) begin
                    store_pending <= 1'b0;
                end
            end

            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= read_issued ? WAIT : READ;
                    end
                end
                READ: begin
                    if (read_issued) begin
                        phase <= WAIT;
                    end
                end
                WAIT: begin
                    if (load) begin
                        phase <= COMPARE;
                    end
                end
                COMPARE: begin
                    phase <= last ? BEST : STEP_END;
                end
                STEP_END: begin
                    if ((!decision_pending || (bank_accept && bank_decision)) && (!store_pending || store_issued)) begin
                        phase <= IDLE;
                    end
                end
                BEST: begin
                    phase <= TRACE;
                end
                TRACE: begin
                    if (data_write && bank_accept && data_index == 2'd0) begin
                        phase <= STATUS;
                    end
                end
                STATUS: begin
                    if (bank_accept) begin
                        phase <= FINISH;
                    end
                end
                FINISH: begin
                    if (finish_accept) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // Step registers
    always_ff @(posedge clk) begin
        if (phase == IDLE && start) begin
            channel <= start_channel;
            slot <= start_slot;
            step <= start_step;
            last <= start_last;
        end

        if (phase == WAIT && load) begin
            metrics <= load_metric[51:0];
            miller <= load_metric[METRIC_MILLER];
            truncated <= load_metric[METRIC_TRUNCATED];
            for (int s = 0; s < 4; s++) begin
                path_first[s] <= path_loaded[predecessor(load_metric[METRIC_MILLER], 2'(s), 1'b0)];
                path_second[s] <= path_loaded[predecessor(load_metric[METRIC_MILLER], 2'(s), 1'b1)];
            end
        end

        if (phase == COMPARE) begin
            path <= path_next;
            decisions <= decisions_next;
        end
    end

    // Traceback registers
    // The CRC of the air interface is linear, so the residue over bits b[0..N-1] equals
    // A^N * preset + sum of A^(N-1-k) * POLY * b[k], where A is one shift with zero input.
    // Walking backwards we keep A^j * POLY in crc_power and A^j * preset in crc_preset.
    always_ff @(posedge clk) begin
        if (phase == BEST) begin
            trace_state <= best;
            remaining <= length;
            position <= step[2:0];
            read_word <= step[6:3];
            read_left <= {1'b0, step[6:3]} + 5'd1;
            outstanding <= 1'b0;
            word_valid <= 1'b0;
            first_read <= 1'b1;
            data <= '0;
            crc_sum <= 16'h0000;
            crc_power <= CRC16_POLY;
            crc_preset <= CRC16_PRESET;
            data_index <= 2'd3;
        end else begin
            if (trace_read && bank_accept) begin
                read_word <= read_word - 4'd1;
                read_left <= read_left - 5'd1;
                first_read <= 1'b0;
            end
            if (trace_read && bank_accept) begin
                outstanding <= 1'b1;
            end else if (read_valid) begin
                outstanding <= 1'b0;
            end

            if (trace_step) begin
                trace_state <= predecessor(miller, trace_state, decision_bit);
                remaining <= remaining - 8'd1;
                position <= position - 3'd1;
                data <= {decoded_bit, data[31:1]};
                crc_sum <= decoded_bit ? crc_sum ^ crc_power : crc_sum;
                crc_power <= crc_shift(crc_power);
                crc_preset <= crc_shift(crc_preset);
            end

            if (read_valid) begin
                word <= read_data;
                word_valid <= 1'b1;
            end else if (trace_step && position == 3'd0) begin
                word_valid <= 1'b0;
            end

            if (data_write && bank_accept) begin
                data <= '0;
                data_index <= data_index - 2'd1;
            end
        end
    end

    // Bank request, decision writes first
    always_comb begin
        bank_request = 1'b0;
        bank_write = 1'b0;
        bank_decision = 1'b0;
        bank_address = {channel[3:1], slot, 4'd0};
        bank_data = '0;
        bank_mask = '0;
        if (decision_pending) begin
            bank_request = 1'b1;
            bank_write = 1'b1;
            bank_decision = 1'b1;
            bank_address = {channel[3:1], slot, step[6:3]};
            bank_data = {28'd0, decisions} << {step[2:0], 2'b00};
            bank_mask = 32'hF << {step[2:0], 2'b00};
        end else if (data_write) begin
            bank_request = 1'b1;
            bank_write = 1'b1;
            bank_address = {channel[3:1], slot, 4'd11 + 4'(data_index)};
            bank_data = data;
            bank_mask = '1;
        end else if (trace_read) begin
            bank_request = 1'b1;
            bank_address = {channel[3:1], slot, read_word};
        end else if (phase == STATUS) begin
            bank_request = 1'b1;
            bank_write = 1'b1;
            bank_address = {channel[3:1], slot, 4'd15};
            bank_data = status;
            bank_mask = '1;
        end
    end

    assign bank_last_step = last;
    assign bank_first_read = first_read;
    assign idle = phase == IDLE;
    assign read_request = phase == READ;
    assign store_request = store_pending;
    assign store_data = path;
    assign finish_request = phase == FINISH;
    assign finish_slot = slot;
    assign finish_crc_error = length > 8'd16 && !crc_good;
    assign finish_cycles = cycles;

    // Path-metric spread below 2^15, on the metrics read and on the result, in full precision
    function automatic logic spread_fits(input logic [3:0][15:0] first, input logic [3:0][15:0] second,
                                         input logic [51:0] branch, input logic apply);
        int result [8];
        int high;
        int low;
        for (int s = 0; s < 4; s++) begin
            int first_offset;
            int second_offset;
            first_offset = int'($signed(first[s] - first[0]));
            second_offset = int'($signed(second[s] - first[0]));
            if (apply) begin
                result[s] = (first_offset >= second_offset ? first_offset : second_offset)
                            + int'($signed(branch[13 * s +: 13]));
                result[s + 4] = result[s];
            end else begin
                result[s] = first_offset;
                result[s + 4] = second_offset;
            end
        end
        high = result[0];
        low = result[0];
        for (int s = 1; s < 8; s++) begin
            high = result[s] > high ? result[s] : high;
            low = result[s] < low ? result[s] : low;
        end
        return (high - low) < 32768;
    endfunction

    // A data word never lands on a decision word that the traceback has still to read
    always_ff @(posedge clk) begin
        if (rst_n && !clear && data_write && bank_accept) begin
            assert (read_left == 5'd0 || 5'd11 + 5'(data_index) > {1'b0, read_word} || 4'd11 + 4'(data_index) > step[6:3])
            else $error("data word %0d written over an unread decision word on channel %0d", data_index, channel);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && !clear && phase == COMPARE) begin
            assert (spread_fits(path_first, path_second, metrics, 1'b0) && spread_fits(path_first, path_second, metrics, 1'b1))
            else $error("path-metric spread reached 2^15 on channel %0d step %0d", channel, step);
        end
    end

endmodule
