// Replay engine of the timing unit. Channels whose pilot has begun wait in a pending mask, as long
// as their pilot count stands, and are taken round robin. For the channel taken, its own chip loop
// runs twice over the stored samples from 96 before the write pointer: once to estimate the link
// frequency and once to search again with that estimate, following the new samples as they are
// written. The 17th sample of the channel after the start is the hand-back sample, which may take
// the engine's state in place of its own. History words are read in PROJ cycles that the live
// path leaves free.

module timing_replay (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             scan_en,
    input  logic [15:0]      channel_enable,
    input  logic [17:0]      engine_config,
    input  logic             start_slot,
    input  logic             capture,
    input  logic [3:0]       capture_channel,
    input  logic             request,
    input  logic             expire,
    input  logic             live_drop,
    input  logic [3:0]       live_channel,
    input  logic             release_engine,
    input  logic [6:0]       pointer,
    output logic [3:0]       channel,
    output logic             busy,
    output logic             handback,
    output logic             level,
    output logic             late,
    output logic [191:0]     engine_state,
    output logic [6:0]       position,
    output logic             read_request,
    output logic [4:0]       read_word,
    input  logic             read_grant,
    input  logic [63:0]      read_data0,
    input  logic [63:0]      read_data1
);

    localparam logic [1:0] MODE_SEARCH = 2'd1;
    localparam logic [6:0] HISTORY = 7'd112;
    localparam logic [6:0] REPLAY_DEPTH = 7'd96;
    localparam logic [4:0] REPLAY_LAG = 5'd17;
    localparam logic [7:0] PASS_TWO_SAMPLES = 8'(REPLAY_DEPTH) + 8'(REPLAY_LAG) - 8'd1;

    // Pending mask and the round-robin pick
    logic [15:0] pending;
    logic [3:0]  served_last;
    logic [3:0]  chosen;
    logic        take;

    always_comb begin
        chosen = served_last;
        for (int turn = 16; turn >= 1; turn--) begin
            if (pending[4'(served_last + 4'(turn))]) begin
                chosen = 4'(served_last + 4'(turn));
            end
        end
    end

    assign take = start_slot && !busy && (pending != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            served_last <= 4'd15;
        end else if (clear) begin
            pending <= '0;
        end else begin
            for (int c = 0; c < 16; c++) begin
                if (!channel_enable[c] || ((live_drop || expire) && live_channel == 4'(c))) begin
                    pending[c] <= 1'b0;
                end else if (request && live_channel == 4'(c) && !(busy && channel == 4'(c))) begin
                    pending[c] <= 1'b1;
                end else if (take && chosen == 4'(c)) begin
                    pending[c] <= 1'b0;
                end
            end
            if (take) begin
                served_last <= chosen;
            end
        end
    end

    // Service of one channel
    logic        starting;
    logic        second_pass;
    logic        pass_start;
    logic        done;
    logic        found;
    logic [7:0]  issued;
    logic [4:0]  arrivals;
    logic [17:0] loop_config;
    logic        issue;
    logic        dropped;
    logic [6:0]  first_position;

    // Word buffer: the lanes that were written when the word was read
    logic [63:0] buffer;
    logic        buffer_valid;
    logic [4:0]  buffer_word;
    logic [2:0]  buffer_lanes;
    logic [4:0]  request_word;
    logic [2:0]  request_lanes;
    logic [1:0]  in_flight;
    logic        buffer_hit;
    logic        written;
    logic [15:0] buffer_sample;

    assign buffer_hit = buffer_valid && (buffer_word == position[6:2]) && ({1'b0, position[1:0]} < buffer_lanes);
    assign written = (position != pointer);
    assign dropped = clear || !channel_enable[channel] || (live_drop && live_channel == channel);

    always_comb begin
        case (position[1:0])
            2'd0: buffer_sample = buffer[15:0];
            2'd1: buffer_sample = buffer[31:16];
            2'd2: buffer_sample = buffer[47:32];
            default: buffer_sample = buffer[63:48];
        endcase
    end

    logic       loop_ready;
    logic [1:0] loop_mode;

    assign issue = busy && !starting && !done && !found && loop_ready && written && buffer_hit
                   && in_flight == 2'd0;
    assign read_request = busy && !starting && !done && !found && written && !buffer_hit
                          && in_flight == 2'd0;
    assign read_word = position[6:2];
    assign level = busy && done && !found && loop_ready;
    assign late = busy && !found && !(done && loop_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            handback <= 1'b0;
            in_flight <= '0;
        end else if (take && !clear) begin
            busy <= 1'b1;
            handback <= 1'b0;
            in_flight <= '0;
        end else if (dropped || release_engine) begin
            busy <= 1'b0;
            handback <= 1'b0;
            in_flight <= '0;
        end else begin
            in_flight <= {in_flight[0], read_grant};
            if (busy && capture && capture_channel == channel && arrivals == REPLAY_LAG - 5'd1) begin
                handback <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            channel <= chosen;
            starting <= 1'b1;
            second_pass <= 1'b0;
            pass_start <= 1'b1;
            done <= 1'b0;
            found <= 1'b0;
            issued <= '0;
            arrivals <= '0;
            buffer_valid <= 1'b0;
        end else begin
            if (in_flight[1]) begin
                buffer_valid <= 1'b1;
            end
            if (starting) begin
                starting <= 1'b0;
                // The configuration that the live loop holds, so that a hand-back never mixes two
                loop_config <= engine_config;
                first_position <= (pointer >= HISTORY - (HISTORY - REPLAY_DEPTH))
                                  ? pointer - REPLAY_DEPTH : pointer + (HISTORY - REPLAY_DEPTH);
                position <= (pointer >= HISTORY - (HISTORY - REPLAY_DEPTH))
                            ? pointer - REPLAY_DEPTH : pointer + (HISTORY - REPLAY_DEPTH);
            end
            if (busy && capture && capture_channel == channel && arrivals != REPLAY_LAG) begin
                arrivals <= arrivals + 5'd1;
            end
            if (busy && second_pass && loop_mode != MODE_SEARCH) begin
                found <= 1'b1;
            end
            if (read_grant) begin
                request_word <= position[6:2];
                request_lanes <= (position[6:2] == pointer[6:2]) ? {1'b0, pointer[1:0]} : 3'd4;
            end
            if (issue) begin
                pass_start <= 1'b0;
                position <= (position == HISTORY - 7'd1) ? 7'd0 : position + 7'd1;
                issued <= issued + 8'd1;
                if (!second_pass && issued == 8'(REPLAY_DEPTH) - 8'd1) begin
                    second_pass <= 1'b1;
                    pass_start <= 1'b1;
                    issued <= '0;
                    position <= first_position;
                end
                if (second_pass && issued == PASS_TWO_SAMPLES - 8'd1) begin
                    done <= 1'b1;
                end
            end
        end
    end

    // Read data lands straight from the macro on a clock gated by the read one cycle earlier
    logic buffer_clk;

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (in_flight[1]),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        buffer <= channel[0] ? read_data1 : read_data0;
        buffer_word <= request_word;
        buffer_lanes <= request_lanes;
    end

    // The engine's own chip loop. A pass starts from zero state, the second one with the offset
    // the first ended on, and the state stays on final_state until the next load.
    logic [191:0] loop_state;
    logic [191:0] start_state;
    logic [1:0]   start_mode;

    always_comb begin
        start_state = loop_state;
        start_mode = loop_mode;
        if (pass_start) begin
            start_state = '0;
            start_mode = MODE_SEARCH;
            if (second_pass) begin
                start_state[157 +: 15] = loop_state[157 +: 15];
            end
        end
    end

    timing_loop u_loop (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .scan_en      (scan_en),
        .load         (issue),
        .start_row    (start_state),
        .start_mode   (start_mode),
        .start_config (loop_config),
        .sample       (buffer_sample),
        .estimate     (!second_pass),
        .hold_offset  (1'b1),
        .final_state  (loop_state),
        .mode         (loop_mode),
        .config_held  (),
        .write_back   (),
        .ready        (loop_ready),
        .metric_emit  (),
        .metric_word  ()
    );

    assign engine_state = loop_state;

endmodule
