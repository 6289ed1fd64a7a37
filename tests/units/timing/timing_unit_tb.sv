// Timing unit testbench: drives projected samples frame by frame and checks every metric word

`timescale 1ns/1ps

module timing_unit_tb;

    localparam int FRAME_CYCLES = 136;
    localparam int SAMPLE_CYCLES = 8;
    localparam int MAX_EVENTS = 1 << 21;
    localparam int MAX_METRICS = 1 << 14;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic clear = 1'b0;
    logic proj_valid = 1'b0;
    logic [3:0] proj_channel = '0;
    logic [15:0] proj_sample = '0;
    logic receive_enable = 1'b1;
    logic [15:0] channel_enable = '0;
    logic [15:0][1:0] channel_encoding = '0;
    logic [15:0][7:0] channel_blf = '0;
    logic [15:0][7:0] channel_length = '0;
    logic proj0_men, proj0_wen, proj0_ren, proj1_men, proj1_wen, proj1_ren;
    logic [7:0] proj0_addr, proj1_addr;
    logic [63:0] proj0_din, proj0_bm, proj1_din, proj1_bm;
    logic [63:0] proj0_dout, proj1_dout;
    logic metric_valid;
    logic [3:0] metric_channel;
    logic [63:0] metric_word;

    always #3.676 clk = !clk;

    timing_unit dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (clear),
        .scan_en          (1'b0),
        .proj_valid       (proj_valid),
        .proj_channel     (proj_channel),
        .proj_sample      (proj_sample),
        .receive_enable   (receive_enable),
        .channel_enable   (channel_enable),
        .channel_encoding (channel_encoding),
        .channel_blf      (channel_blf),
        .channel_length   (channel_length),
        .proj0_men        (proj0_men),
        .proj0_wen        (proj0_wen),
        .proj0_ren        (proj0_ren),
        .proj0_addr       (proj0_addr),
        .proj0_din        (proj0_din),
        .proj0_bm         (proj0_bm),
        .proj0_dout       (proj0_dout),
        .proj1_men        (proj1_men),
        .proj1_wen        (proj1_wen),
        .proj1_ren        (proj1_ren),
        .proj1_addr       (proj1_addr),
        .proj1_din        (proj1_din),
        .proj1_bm         (proj1_bm),
        .proj1_dout       (proj1_dout),
        .metric_valid     (metric_valid),
        .metric_channel   (metric_channel),
        .metric_word      (metric_word)
    );

    logic [31:0] events [MAX_EVENTS];
    logic [67:0] expected [MAX_METRICS];
    int errors = 0;
    int received = 0;
    int expected_count = 0;
    int state_writes = 0;
    string test;
    string vectors;
    bit jitter = 1'b0;
    logic [31:0] random_state = 32'd1;

    // Metric words in order
    always @(posedge clk) begin
        if (metric_valid) begin
            $display("METRIC %0d %016x %0.1f", metric_channel, metric_word, $realtime / 1000.0);
            if (received >= expected_count) begin
                $display("ERROR: metric %0d beyond the %0d expected", received, expected_count);
                errors++;
            end else if (expected[received] != {metric_channel, metric_word}) begin
                $display("ERROR: metric %0d is %0d %016x, model gives %0d %016x", received,
                         metric_channel, metric_word, expected[received][67:64], expected[received][63:0]);
                errors++;
            end
            received++;
        end
    end

    // PROJ macros, with the kit's model

    sram_256x64 u_proj0 (
        .clk       (clk),
        .men       (proj0_men),
        .wen       (proj0_wen),
        .ren       (proj0_ren),
        .addr      (proj0_addr),
        .din       (proj0_din),
        .bm        (proj0_bm),
        .dout      (proj0_dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (8'd0),
        .bist_din  (64'd0),
        .bist_bm   (64'd0)
    );

    sram_256x64 u_proj1 (
        .clk       (clk),
        .men       (proj1_men),
        .wen       (proj1_wen),
        .ren       (proj1_ren),
        .addr      (proj1_addr),
        .din       (proj1_din),
        .bm        (proj1_bm),
        .dout      (proj1_dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (8'd0),
        .bist_din  (64'd0),
        .bist_bm   (64'd0)
    );

    // State words 28 to 30 are whole-word reads and writes. History words 0 to 27 are written
    // one 16-bit lane at a time with only that lane in the mask, and read by the replay engine.
    // Nothing is read before it has been written since clear.
    logic [3:0]  written [2][256];
    int          reads_this_frame = 0;
    int          max_reads_per_frame = 0;
    int          history_writes = 0;
    int          history_reads = 0;

    task automatic check_access(input int macro, input logic [7:0] addr, input logic wen,
                                input logic ren, input logic [63:0] bm);
        logic history;
        logic state;
        history = (addr[4:0] < 5'd28);
        state = (addr[4:2] == 3'b111) && (addr[1:0] != 2'd3);
        if (ren) begin
            reads_this_frame++;
            if (history) begin
                history_reads++;
                if (written[macro][addr] == 4'd0) begin
                    $display("ERROR: PROJ%0d history read of word %02x with no lane written since clear", macro, addr);
                    errors++;
                end
                // The engine uses the lanes below request_lanes of the word it reads
                for (int lane = 0; lane < 4; lane++) begin
                    if (dut.port_engine && lane < int'(dut.u_replay.request_lanes) && !written[macro][addr][lane]) begin
                        $display("ERROR: PROJ%0d history read of word %02x lane %0d, not written since clear or enable",
                                 macro, addr, lane);
                        errors++;
                    end
                end
            end else if (state) begin
                if (written[macro][addr] != 4'hF) begin
                    $display("ERROR: PROJ%0d read of word %02x not written since clear", macro, addr);
                    errors++;
                end
            end else begin
                $display("ERROR: PROJ%0d read of word %02x outside the history and state words", macro, addr);
                errors++;
            end
        end else if (wen) begin
            if (history) begin
                int lane;
                lane = -1;
                for (int k = 0; k < 4; k++) begin
                    if (bm == (64'hFFFF << (16 * k))) begin
                        lane = k;
                    end
                end
                if (lane < 0) begin
                    $display("ERROR: PROJ%0d history write to word %02x, mask %016x", macro, addr, bm);
                    errors++;
                end else begin
                    written[macro][addr][lane] = 1'b1;
                end
                history_writes++;
            end else if (state && bm == '1) begin
                written[macro][addr] = 4'hF;
                state_writes++;
            end else begin
                $display("ERROR: PROJ%0d write to word %02x, mask %016x", macro, addr, bm);
                errors++;
            end
        end
    endtask

    always @(posedge clk) begin
        if (clear) begin
            if (proj0_men || proj1_men) begin
                $display("ERROR: PROJ access during clear");
                errors++;
            end
            for (int i = 0; i < 256; i++) begin
                written[0][i] = 4'd0;
                written[1][i] = 4'd0;
            end
        end else begin
            // A channel's history restarts when it is disabled
            for (int c = 0; c < 16; c++) begin
                if (!channel_enable[c]) begin
                    for (int w = 0; w < 28; w++) begin
                        written[c % 2][{3'(c / 2), 5'(w)}] = 4'd0;
                    end
                end
            end
            if (proj0_men && proj1_men) begin
                $display("ERROR: both PROJ macros accessed in one cycle");
                errors++;
            end
            if (proj0_men) begin
                check_access(0, proj0_addr, proj0_wen, proj0_ren, proj0_bm);
            end
            if (proj1_men) begin
                check_access(1, proj1_addr, proj1_wen, proj1_ren, proj1_bm);
            end
        end
    end

    // Replay engine events, for the comparison with the model's counts. The hand-back must
    // come at the 17th sample of the channel after the one in which the engine took it.
    int samples_seen [16];
    int served_written = 0;
    int replay_started = 0;
    int replay_taken = 0;
    int replay_handed = 0;
    int pending_cycles = 0;
    bit clear_seen = 1'b0;

    always @(posedge clk) begin
        if (proj_valid) begin
            samples_seen[proj_channel] <= samples_seen[proj_channel] + 1;
        end
        for (int c = 0; c < 16; c++) begin
            if (clear || !channel_enable[c]) begin
                samples_seen[c] <= 0;
            end
        end
        if (dut.u_replay.pending != '0) begin
            pending_cycles++;
        end
        if (dut.u_replay.take) begin
            replay_started++;
            served_written = samples_seen[dut.u_replay.chosen];
            $display("REPLAY take %0d at sample %0d, pending %04x, last served %0d, %0.1f", dut.u_replay.chosen,
                     served_written, dut.u_replay.pending, dut.u_replay.served_last, $realtime / 1000.0);
        end
        if (dut.release_engine) begin
            replay_handed++;
            if (dut.engine_take) begin
                replay_taken++;
            end
            $display("REPLAY handback %0d at sample %0d, state %s, %0.1f", dut.u_replay.channel,
                     samples_seen[dut.u_replay.channel], dut.engine_take ? "taken" : "kept", $realtime / 1000.0);
            if (samples_seen[dut.u_replay.channel] != served_written + 17) begin
                $display("ERROR: hand-back at sample %0d of channel %0d, 17 after %0d expected",
                         samples_seen[dut.u_replay.channel], dut.u_replay.channel, served_written);
                errors++;
            end
        end

        // After a clear the engine is free and no request is pending
        if (clear_seen && !clear) begin
            $display("REPLAY after clear: busy %0d, pending %04x, %0.1f", dut.u_replay.busy, dut.u_replay.pending,
                     $realtime / 1000.0);
            if (dut.u_replay.busy || dut.u_replay.pending != '0) begin
                $display("ERROR: replay engine busy or requests pending after clear");
                errors++;
            end
        end
        clear_seen <= clear;
    end

    // Request expiry: a channel stays pending only while its last write-back left it searching
    // with a pilot count of REPLAY_PILOT or more
    localparam int REPLAY_PILOT = 4;
    logic [4:0] pilot_count [16];
    bit         searching [16];
    int         expiry_errors = 0;

    always @(posedge clk) begin
        for (int c = 0; c < 16; c++) begin
            if (dut.u_replay.pending[c] && !(searching[c] && pilot_count[c] >= 5'(REPLAY_PILOT))) begin
                if (expiry_errors < 10 && searching[c]) begin
                    $display("ERROR: channel %0d pending with pilot count %0d, %0.1f", c, pilot_count[c],
                             $realtime / 1000.0);
                end else if (expiry_errors < 10) begin
                    $display("ERROR: channel %0d pending out of search, %0.1f", c, $realtime / 1000.0);
                end
                expiry_errors++;
            end
        end
        if (clear) begin
            for (int c = 0; c < 16; c++) begin
                searching[c] <= 1'b0;
            end
        end else if (dut.write_back) begin
            pilot_count[dut.row_channel] <= dut.final_state[23:19];
            searching[dut.row_channel] <= (dut.mode == 2'd1);
        end
    end

    // Busy share of the engine: samples after whose write-back a replay is still under way, out
    // of the samples driven, from one clear to the next as the model counts them. A sample still
    // in flight when clear rises is counted as driven, because the model steps it.
    int busy_samples = 0;
    int busy_total = 0;

    always @(posedge clk) begin
        if (clear && !clear_seen) begin
            $display("REPLAY busy in %0d of %0d samples, %0.1f", busy_samples, busy_total, $realtime / 1000.0);
            busy_samples = 0;
            busy_total = 0;
        end else if (!clear) begin
            if (proj_valid) begin
                busy_total++;
            end
            if (dut.write_back && dut.u_replay.busy && !dut.u_replay.dropped) begin
                busy_samples++;
            end
        end
    end

    // Stimulus
    task automatic run_events();
        int index = 0;
        int frame_start = 0;
        int cycle = 0;
        forever begin
            logic [31:0] event_word;
            event_word = events[index];
            index++;
            case (event_word[31:28])
                4'h0: begin
                    // With +jitter, spend the frame's spare cycles at random before samples
                    if (jitter) begin
                        int left = 0;
                        int slack;
                        int extra;
                        for (int k = index - 1; events[k][31:28] == 4'h0; k++) begin
                            left++;
                        end
                        slack = frame_start + FRAME_CYCLES - cycle - SAMPLE_CYCLES * left;
                        random_state = random_state * 1103515245 + 12345;
                        extra = (slack > 0) ? int'(random_state[23:16]) % (slack + 1) : 0;
                        repeat (extra) @(posedge clk);
                        cycle += extra;
                    end
                    proj_valid <= 1'b1;
                    proj_channel <= event_word[27:24];
                    proj_sample <= event_word[15:0];
                    @(posedge clk);
                    proj_valid <= 1'b0;
                    repeat (SAMPLE_CYCLES - 1) @(posedge clk);
                    cycle += SAMPLE_CYCLES;
                end
                4'h1: begin
                    while (cycle < frame_start + FRAME_CYCLES) begin
                        @(posedge clk);
                        cycle++;
                    end
                    frame_start = cycle;
                    if (reads_this_frame > max_reads_per_frame) begin
                        max_reads_per_frame = reads_this_frame;
                    end
                    reads_this_frame = 0;
                end
                4'h2: begin
                    channel_enable[event_word[27:24]] <= event_word[23];
                    channel_encoding[event_word[27:24]] <= event_word[17:16];
                    channel_blf[event_word[27:24]] <= event_word[15:8];
                    channel_length[event_word[27:24]] <= event_word[7:0];
                end
                4'h4: begin
                    receive_enable <= event_word[0];
                end
                4'h3: begin
                    clear <= 1'b1;
                    repeat (4) @(posedge clk);
                    clear <= 1'b0;
                    @(posedge clk);
                    cycle += 5;
                end
                default: return;
            endcase
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "clean";
        end
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/timing/unit/vectors";
        end
        jitter = $test$plusargs("jitter");
        for (int i = 0; i < MAX_EVENTS; i++) begin
            events[i] = 32'hF0000000;
        end
        for (int i = 0; i < MAX_METRICS; i++) begin
            expected[i] = '1;
        end
        $readmemh({vectors, "/", test, ".stim"}, events);
        $readmemh({vectors, "/", test, ".expect"}, expected);
        while (expected_count < MAX_METRICS && expected[expected_count] != '1) begin
            expected_count++;
        end
        $display("test %s: %0d metric words expected", test, expected_count);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);
        run_events();
        repeat (40) @(posedge clk);
        if (received != expected_count) begin
            $display("ERROR: %0d metric words, %0d expected", received, expected_count);
            errors++;
        end
        $display("state writes %0d, history writes %0d, history reads %0d, at most %0d PROJ reads in a frame",
                 state_writes, history_writes, history_reads, max_reads_per_frame);
        $display("REPLAYS started %0d, handed back %0d, taken %0d, pending in %0d cycles",
                 replay_started, replay_handed, replay_taken, pending_cycles);
        $display("REPLAY busy in %0d of %0d samples, %0.1f", busy_samples, busy_total, $realtime / 1000.0);
        if (expiry_errors > 0) begin
            $display("ERROR: a request pending below its pilot count in %0d channel cycles", expiry_errors);
            errors++;
        end
        if (max_reads_per_frame > 100) begin
            $display("ERROR: too many PROJ reads in a frame");
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog: the longest run is 60 ms of samples
    initial begin
        #70ms;
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
