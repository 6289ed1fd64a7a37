// Timing unit: symbol timing, preamble search and branch metrics for 16 channels.
// Each projected sample is registered on arrival, written into its channel's history in PROJ
// and run through the chip loop, whose state (three words in PROJ) is read first and written
// back in free cycles. A replay engine with its own chip loop searches a channel's stored pilot
// again with a better frequency estimate, and a later sample of the channel may take its state.

module timing_unit (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             scan_en,
    input  logic             proj_valid,
    input  logic [3:0]       proj_channel,
    input  logic [15:0]      proj_sample,
    input  logic             receive_enable,
    input  logic [15:0]      channel_enable,
    input  logic [15:0][1:0] channel_encoding,
    input  logic [15:0][7:0] channel_blf,
    input  logic [15:0][7:0] channel_length,
    output logic             proj0_men,
    output logic             proj0_wen,
    output logic             proj0_ren,
    output logic [7:0]       proj0_addr,
    output logic [63:0]      proj0_din,
    output logic [63:0]      proj0_bm,
    input  logic [63:0]      proj0_dout,
    output logic             proj1_men,
    output logic             proj1_wen,
    output logic             proj1_ren,
    output logic [7:0]       proj1_addr,
    output logic [63:0]      proj1_din,
    output logic [63:0]      proj1_bm,
    input  logic [63:0]      proj1_dout,
    output logic             metric_valid,
    output logic [3:0]       metric_channel,
    output logic [63:0]      metric_word
);

    localparam logic [1:0] MODE_IDLE = 2'd0;
    localparam logic [1:0] MODE_SEARCH = 2'd1;

    // Loop state in words 28 to 30 of the channel's 32 in PROJ
    localparam logic [2:0] STATE_WORDS = 3'b111;

    // Replay requests: the pilot count to ask at and the stored samples a replay needs
    localparam logic [4:0] REPLAY_PILOT = 5'd4;
    localparam logic [6:0] REPLAY_DEPTH = 7'd96;

    // The hand-back sample takes the engine's state only when its pilot count is this much higher
    localparam int REPLAY_MARGIN = 2;

    // A searching channel takes the registers' configuration below the pilot count that its
    // preamble needs, and holds it from there on
    localparam logic [4:0] PILOT_NEEDED_FM0 = 5'd6;
    localparam logic [4:0] PILOT_NEEDED_MILLER = 5'd14;

    // A write that the pilot count holds off is taken anyway once its channel has waited through
    // five ticks of a shared epoch of 2^16 cycles, 1.93 to 2.41 ms. That is longer than the
    // slowest preamble after the count (Miller-8 at 40 kHz), so a reply under way keeps its
    // settings. The age is 0 while the channel does not wait, else 1 plus the ticks seen.
    localparam logic [2:0] AGE_OVERDUE = 3'd6;

    // Input stage. The channel unit is placed far from here, so its sample goes into flops
    // before anything decodes the channel number.
    logic        input_valid;
    logic [3:0]  input_channel;
    logic [15:0] input_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= proj_valid && !clear;
        end
    end

    always_ff @(posedge clk) begin
        if (proj_valid) begin
            input_channel <= proj_channel;
            input_sample <= proj_sample;
        end
    end

    // Sample capture and the 13-cycle sequence
    logic        capture;
    logic [3:0]  channel;
    logic [15:0] sample;
    logic [13:1] cycle;

    assign capture = input_valid && !clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= '0;
        end else if (clear) begin
            cycle <= '0;
        end else begin
            cycle <= {cycle[12:1], capture};
        end
    end

    // The host registers are placed far away as well. The channel's configuration is taken
    // from them at capture, so that step 1 only chooses among local flops.
    logic [17:0] host_config;

    always_ff @(posedge clk) begin
        if (capture) begin
            channel <= input_channel;
            sample <= input_sample;
            host_config <= {channel_encoding[input_channel], channel_blf[input_channel], channel_length[input_channel]};
        end
    end

    // Channel modes, configuration and history pointers
    logic [191:0] final_state;
    logic [1:0]   mode;
    logic [17:0]  loop_config;
    logic         write_back;
    logic [3:0]   row_channel;
    logic [1:0]   read_mode;
    logic [17:0]  read_config;
    logic [1:0]   capture_mode;
    logic         history_write;
    logic [6:0]   history_pointer;
    logic [6:0]   history_fill;
    logic [3:0]   engine_channel;
    logic [6:0]   engine_pointer;
    logic [17:0]  engine_config;

    // A stop of the receive path acts as a disable of every channel, so that a reply cut by it
    // does not hold its channel in data mode after the restart, and no replay reads samples from
    // before the stop
    logic [15:0]  enabled;

    assign enabled = channel_enable & {16{receive_enable}};

    timing_state u_state (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (clear),
        .scan_en         (scan_en),
        .channel_enable  (enabled),
        .read_channel    (channel),
        .read_mode       (read_mode),
        .read_config     (read_config),
        .mode_channel    (input_channel),
        .mode_at_channel (capture_mode),
        .write_enable    (write_back),
        .write_channel   (row_channel),
        .write_mode      (mode),
        .write_config    (loop_config),
        .history_write   (history_write),
        .history_pointer (history_pointer),
        .history_fill    (history_fill),
        .engine_channel  (engine_channel),
        .engine_pointer  (engine_pointer),
        .engine_config   (engine_config)
    );

    // PROJ access port, shared by both macros: one access a cycle. State reads come first,
    // then the sample's history write, then the state writes, and the replay engine's reads
    // take whatever cycles are left.
    logic        port_men0;
    logic        port_men1;
    logic        port_wen;
    logic        port_ren;
    logic        port_engine;
    logic [7:0]  port_addr;
    logic [63:0] port_din;
    logic [63:0] port_bm;

    // State reads of the captured channel, skipped for a channel in MODE_IDLE
    logic [1:0] read_remaining;
    logic [1:0] read_index;
    logic [3:0] read_channel;
    logic       start_reads;
    logic       history_pending;
    logic [6:0] live_position;

    assign start_reads = capture && (capture_mode != MODE_IDLE);
    assign history_write = history_pending && !start_reads && read_remaining == 2'd0 && !clear;

    // State writes from the write buffer
    logic [2:0][63:0] write_buffer;
    logic [1:0]       write_remaining;
    logic [1:0]       write_index;
    logic [3:0]       write_channel;
    logic             state_write;

    assign state_write = !start_reads && read_remaining == 2'd0 && !history_pending
                         && write_remaining != 2'd0;

    // Replay engine reads
    logic       engine_request;
    logic [4:0] engine_word;
    logic       engine_grant;

    assign engine_grant = engine_request && !start_reads && read_remaining == 2'd0 && !history_pending
                          && write_remaining == 2'd0 && !clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_men0 <= 1'b0;
            port_men1 <= 1'b0;
            port_wen <= 1'b0;
            port_ren <= 1'b0;
            port_engine <= 1'b0;
            read_remaining <= '0;
            write_remaining <= '0;
            history_pending <= 1'b0;
        end else if (clear) begin
            port_men0 <= 1'b0;
            port_men1 <= 1'b0;
            port_wen <= 1'b0;
            port_ren <= 1'b0;
            port_engine <= 1'b0;
            read_remaining <= '0;
            write_remaining <= '0;
            history_pending <= 1'b0;
        end else begin
            port_men0 <= 1'b0;
            port_men1 <= 1'b0;
            port_wen <= 1'b0;
            port_ren <= 1'b0;
            port_engine <= 1'b0;
            if (write_back) begin
                write_remaining <= 2'd3;
            end
            if (capture) begin
                history_pending <= 1'b1;
            end
            if (start_reads) begin
                port_men0 <= !input_channel[0];
                port_men1 <= input_channel[0];
                port_ren <= 1'b1;
                read_remaining <= 2'd2;
            end else if (read_remaining != 2'd0) begin
                port_men0 <= !read_channel[0];
                port_men1 <= read_channel[0];
                port_ren <= 1'b1;
                read_remaining <= read_remaining - 2'd1;
            end else if (history_pending) begin
                port_men0 <= !channel[0];
                port_men1 <= channel[0];
                port_wen <= 1'b1;
                history_pending <= capture;
            end else if (write_remaining != 2'd0) begin
                port_men0 <= !write_channel[0];
                port_men1 <= write_channel[0];
                port_wen <= 1'b1;
                write_remaining <= write_remaining - 2'd1;
            end else if (engine_grant) begin
                port_men0 <= !engine_channel[0];
                port_men1 <= engine_channel[0];
                port_ren <= 1'b1;
                port_engine <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_reads) begin
            read_channel <= input_channel;
            read_index <= 2'd1;
            port_addr <= {input_channel[3:1], STATE_WORDS, 2'd0};
        end else if (read_remaining != 2'd0) begin
            read_index <= read_index + 2'd1;
            port_addr <= {read_channel[3:1], STATE_WORDS, read_index};
        end else if (history_pending) begin
            // One 16-bit lane of the history word, the other three kept by the bit mask
            port_addr <= {channel[3:1], history_pointer[6:2]};
            port_din <= {4{sample}};
            port_bm <= 64'hFFFF << {history_pointer[1:0], 4'd0};
            live_position <= history_pointer;
        end else if (write_remaining != 2'd0) begin
            port_addr <= {write_channel[3:1], STATE_WORDS, write_index};
            port_bm <= '1;
            case (write_index)
                2'd0: port_din <= write_buffer[0];
                2'd1: port_din <= write_buffer[1];
                default: port_din <= write_buffer[2];
            endcase
        end else if (engine_grant) begin
            port_addr <= {engine_channel[3:1], engine_word};
        end
        if (write_back) begin
            write_channel <= row_channel;
            write_index <= 2'd0;
        end else if (state_write) begin
            write_index <= write_index + 2'd1;
        end
    end

    logic write_buffer_clk;

    clock_gate u_write_buffer_gate (
        .clk         (clk),
        .enable      (write_back),
        .test_enable (scan_en),
        .gated_clk   (write_buffer_clk)
    );

    always_ff @(posedge write_buffer_clk) begin
        write_buffer <= final_state;
    end

    // A write issued in the cycle before clear rises is dropped, so no access meets clear
    assign proj0_men = port_men0 && !clear;
    assign proj0_wen = port_wen && !clear;
    assign proj0_ren = port_ren && !clear;
    assign proj1_men = port_men1 && !clear;
    assign proj1_wen = port_wen && !clear;
    assign proj1_ren = port_ren && !clear;
    assign proj0_addr = port_addr;
    assign proj1_addr = port_addr;
    assign proj0_din = port_din;
    assign proj1_din = port_din;
    assign proj0_bm = port_bm;
    assign proj1_bm = port_bm;

    // State read data goes straight into a flop on a clock gated by the read one cycle earlier
    logic        return0;
    logic        return1;
    logic        return0_clk;
    logic        return1_clk;
    logic [63:0] dout0;
    logic [63:0] dout1;
    logic [63:0] read_word;
    logic [1:0][63:0] read_buffer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return0 <= 1'b0;
            return1 <= 1'b0;
        end else begin
            return0 <= port_men0 && port_ren && !port_engine && !clear;
            return1 <= port_men1 && port_ren && !port_engine && !clear;
        end
    end

    clock_gate u_return0_gate (
        .clk         (clk),
        .enable      (return0),
        .test_enable (scan_en),
        .gated_clk   (return0_clk)
    );

    clock_gate u_return1_gate (
        .clk         (clk),
        .enable      (return1),
        .test_enable (scan_en),
        .gated_clk   (return1_clk)
    );

    always_ff @(posedge return0_clk) begin
        dout0 <= proj0_dout;
    end

    always_ff @(posedge return1_clk) begin
        dout1 <= proj1_dout;
    end

    assign read_word = channel[0] ? dout1 : dout0;

    // The buffers load once a sample, so each sits on its own gated clock
    logic [1:0] read_buffer_clk;

    for (genvar k = 0; k < 2; k++) begin : g_read_buffer
        clock_gate u_gate (
            .clk         (clk),
            .enable      (cycle[3 + k]),
            .test_enable (scan_en),
            .gated_clk   (read_buffer_clk[k])
        );

        always_ff @(posedge read_buffer_clk[k]) begin
            read_buffer[k] <= read_word;
        end
    end

    // Step 1 in cycle 5: the state words, the engine's state at a hand-back, or a fresh start
    logic         step_one;
    logic [191:0] read_state;
    logic [191:0] start_state;
    logic [17:0]  start_config;
    logic [1:0]   start_mode;
    logic         idle;
    logic         handback;
    logic         engine_level;
    logic         engine_late;
    logic [191:0] engine_state;
    logic [6:0]   engine_position;
    logic         engine_busy;
    logic         engine_take;
    logic         release_engine;
    logic         open_config;
    logic         restart;
    logic         open_now;
    logic         take_now;
    logic         waiting;
    logic [4:0]   pilot_needed;
    logic [15:0][2:0] ages;
    logic [15:0][2:0] aged;

    assign step_one = cycle[5];
    assign idle = (read_mode == MODE_IDLE);
    assign read_state = {read_word, read_buffer[1], read_buffer[0]};
    assign release_engine = step_one && handback;
    assign engine_take = release_engine && engine_level && (read_mode == MODE_SEARCH) && !restart
                         && ({1'b0, engine_state[23:19]} >= {1'b0, read_state[23:19]} + 6'(REPLAY_MARGIN));

    // Configuration choice, made in cycle 4 from the first state word and the channel's age so
    // that step 1 sees flops. A new encoding or link frequency restarts the search from zero
    // state, because the stored loop state belongs to the old bit rate. A new length alone is
    // taken as it is.
    assign pilot_needed = (read_config[17:16] != 2'd0) ? PILOT_NEEDED_MILLER : PILOT_NEEDED_FM0;
    assign open_now = (read_buffer[0][23:19] < pilot_needed);
    assign take_now = (read_mode == MODE_SEARCH) && (open_now || aged[channel] == AGE_OVERDUE);
    assign waiting = (read_mode == MODE_SEARCH) && !take_now && (host_config != read_config);

    always_ff @(posedge clk) begin
        if (cycle[4]) begin
            open_config <= take_now;
            restart <= take_now && (host_config[17:8] != read_config[17:8]);
        end
    end

    // Wait bound: the epoch tick is registered to keep the counter's carry off the choice
    logic [15:0] epoch;
    logic        epoch_tick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch <= '0;
            epoch_tick <= 1'b0;
        end else begin
            epoch <= epoch + 16'd1;
            epoch_tick <= &epoch;
        end
    end

    // A tick in the cycle of a channel's choice counts before the choice
    for (genvar c = 0; c < 16; c++) begin : g_age
        assign aged[c] = ages[c] + 3'(epoch_tick && ages[c] != 3'd0 && ages[c] != AGE_OVERDUE);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ages[c] <= '0;
            end else if (cycle[4] && channel == 4'(c)) begin
                ages[c] <= !waiting ? 3'd0 : (aged[c] == 3'd0) ? 3'd1 : aged[c];
            end else begin
                ages[c] <= aged[c];
            end
        end
    end

    always_comb begin
        if (idle || restart) begin
            start_state = '0;
        end else if (engine_take) begin
            start_state = engine_state;
        end else begin
            start_state = read_state;
        end
        start_mode = idle ? MODE_SEARCH : read_mode;
        start_config = (idle || open_config) ? host_config : read_config;
    end

    // Live chip loop, and what the write-back needs of this sample
    logic        metric_emit;
    logic [63:0] loop_metric;
    logic [4:0]  pilot_before;
    logic        deep_enough;
    logic        request;
    logic        expire;
    logic        allowed;
    logic        live_drop;
    logic        restarted;

    timing_loop u_loop (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .scan_en      (scan_en),
        .load         (step_one),
        .start_row    (start_state),
        .start_mode   (start_mode),
        .start_config (start_config),
        .sample       (sample),
        .estimate     (1'b0),
        .hold_offset  (1'b0),
        .final_state  (final_state),
        .mode         (mode),
        .config_held  (loop_config),
        .write_back   (write_back),
        .ready        (),
        .metric_emit  (metric_emit),
        .metric_word  (loop_metric)
    );

    always_ff @(posedge clk) begin
        if (step_one) begin
            row_channel <= channel;
            pilot_before <= (start_mode == MODE_SEARCH) ? start_state[23:19] : 5'd0;
            deep_enough <= (history_fill >= REPLAY_DEPTH);
            restarted <= restart;
        end
    end

    // A replay is asked for when the pilot count rises to REPLAY_PILOT, on a history deep
    // enough and with half-bits of at most 4 samples
    assign allowed = ({2'd0, loop_config[15:8], 2'd0} >= (12'd250 << loop_config[17:16]));
    assign request = write_back && (mode == MODE_SEARCH) && (pilot_before < REPLAY_PILOT)
                     && (final_state[23:19] >= REPLAY_PILOT) && deep_enough && allowed;

    // A restarted search drops its channel's replay and request as a reply does
    assign live_drop = write_back && (mode != MODE_SEARCH || restarted);

    // A request lasts only while the pilot count that raised it stands, so that requests raised
    // in noise do not wait in the mask and take the engine long after their count has fallen
    assign expire = write_back && (mode == MODE_SEARCH) && (final_state[23:19] < REPLAY_PILOT);

    timing_replay u_replay (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (clear),
        .scan_en          (scan_en),
        .channel_enable   (enabled),
        .engine_config    (engine_config),
        .start_slot       (cycle[7]),
        .capture          (capture),
        .capture_channel  (input_channel),
        .request          (request),
        .expire           (expire),
        .live_drop        (live_drop),
        .live_channel     (row_channel),
        .release_engine   (release_engine),
        .pointer          (engine_pointer),
        .channel          (engine_channel),
        .busy             (engine_busy),
        .handback         (handback),
        .level            (engine_level),
        .late             (engine_late),
        .engine_state     (engine_state),
        .position         (engine_position),
        .read_request     (engine_request),
        .read_word        (engine_word),
        .read_grant       (engine_grant),
        .read_data0       (proj0_dout),
        .read_data1       (proj1_dout)
    );

    // Metric word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
        end else begin
            metric_valid <= metric_emit && !clear;
        end
    end

    always_ff @(posedge clk) begin
        if (metric_emit) begin
            metric_channel <= row_channel;
        end
    end

    assign metric_word = loop_metric;

    // Samples must come at least eight cycles apart, as the channel unit delivers them
    always @(posedge clk) begin
        if (rst_n && !clear && capture) begin
            assert (!(|cycle[7:1])) else $error("timing_unit: samples closer than eight cycles");
        end
    end

    // The three state writes of a sample must be out before the next sample needs the buffer
    always @(posedge clk) begin
        if (rst_n && !clear && write_back) begin
            assert (write_remaining == 2'd0) else $error("timing_unit: state writes still pending");
        end
    end

    // Every sample enters the live loop exactly once: a hand-back sample that takes the
    // engine's state must be the one right after the last sample the engine took
    always @(posedge clk) begin
        if (rst_n && !clear && engine_take) begin
            assert (engine_position == live_position)
            else $error("timing_unit: hand-back sample is not the next after the engine's last");
        end
    end

    // The replay lag covers the engine's worst case, so a time-out means a broken budget
    always @(posedge clk) begin
        if (rst_n && !clear && release_engine) begin
            assert (!engine_late)
            else $error("timing_unit: replay engine not level at its hand-back sample");
        end
    end

endmodule
