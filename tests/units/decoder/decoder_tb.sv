// Decoder unit testbench: metric vectors in, records checked against the model

`timescale 1ns / 1ps

module decoder_tb #(
    parameter int NUM_ENGINES = 4
);

    localparam int MAX_EVENTS = 8192;
    localparam int MAX_RECORDS = 256;
    localparam int TRACEBACK_LIMIT = 280;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic clear = 1'b0;
    logic decoder_clear;
    logic sweep_busy;

    always #3.676 clk = ~clk;

    // Design under test
    logic             metric_valid;
    logic [3:0]       metric_channel;
    logic [63:0]      metric_word;
    logic             state_req;
    logic             state_we;
    logic [5:0]       state_addr;
    logic [63:0]      state_wdata;
    logic [63:0]      state_bm;
    logic             state_gnt;
    logic [63:0]      state_rdata;
    logic             state_rvalid;
    logic [1:0]       surv_men;
    logic [1:0]       surv_wen;
    logic [1:0]       surv_ren;
    logic [1:0][7:0]  surv_addr;
    logic [1:0][31:0] surv_din;
    logic [1:0][31:0] surv_bm;
    logic [1:0][31:0] surv_dout;
    logic             rec_valid;
    logic [31:0]      rec_data;
    logic             rec_last;
    logic             rec_ready;
    logic             stat_record;
    logic             stat_drop;
    logic             stat_crc_error;
    logic             stat_discard;
    logic             stat_queue_overflow;
    logic             traceback_done;
    logic [15:0]      traceback_cycles;
    logic             clear_done;
    logic [15:0]      clear_cycles;

    decoder #(
        .NUM_ENGINES (NUM_ENGINES)
    ) dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .clear               (decoder_clear),
        .scan_en             (1'b0),
        .metric_valid        (metric_valid),
        .metric_channel      (metric_channel),
        .metric_word         (metric_word),
        .state_req           (state_req),
        .state_we            (state_we),
        .state_addr          (state_addr),
        .state_wdata         (state_wdata),
        .state_bm            (state_bm),
        .state_gnt           (state_gnt),
        .state_rdata         (bad_state ? 64'h0000_C000_4000_0000 : state_rdata),
        .state_rvalid        (state_rvalid),
        .surv_men            (surv_men),
        .surv_wen            (surv_wen),
        .surv_ren            (surv_ren),
        .surv_addr           (surv_addr),
        .surv_din            (surv_din),
        .surv_bm             (surv_bm),
        .surv_dout           (surv_dout),
        .rec_valid           (rec_valid),
        .rec_data            (rec_data),
        .rec_last            (rec_last),
        .rec_ready           (rec_ready),
        .stat_record         (stat_record),
        .stat_drop           (stat_drop),
        .stat_crc_error      (stat_crc_error),
        .stat_discard        (stat_discard),
        .stat_queue_overflow (stat_queue_overflow),
        .traceback_done      (traceback_done),
        .traceback_cycles    (traceback_cycles),
        .clear_done          (clear_done),
        .clear_cycles        (clear_cycles)
    );

    // Survivor banks
    for (genvar b = 0; b < 2; b++) begin : g_bank
        sram_256x32 u_bank (
            .clk       (clk),
            .men       (surv_men[b]),
            .wen       (surv_wen[b]),
            .ren       (surv_ren[b]),
            .addr      (surv_addr[b]),
            .din       (surv_din[b]),
            .bm        (surv_bm[b]),
            .dout      (surv_dout[b]),
            .bist_en   (1'b0),
            .bist_men  (1'b0),
            .bist_wen  (1'b0),
            .bist_ren  (1'b0),
            .bist_addr (8'd0),
            .bist_din  (32'd0),
            .bist_bm   (32'd0)
        );
    end

    // STATE port with a channel stand-in that takes six cycles of every eight. As in the core,
    // the tb's clear is the datapath reset and the decoder stays in clear through the sweep.
    logic        channel_req;
    logic        channel_we;
    logic [5:0]  channel_addr;
    logic [2:0]  slot_phase;
    logic [3:0]  channel_turn;
    logic        state_men;
    logic        state_wen;
    logic        state_ren;
    logic [5:0]  state_macro_addr;
    logic [63:0] state_din;
    logic [63:0] state_macro_bm;
    logic [63:0] state_dout;
    logic [63:0] channel_rdata;
    logic        channel_rvalid;
    logic        bad_state;
    int          cycle;

    assign decoder_clear = clear || sweep_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_phase <= '0;
            channel_turn <= '0;
            channel_req <= 1'b0;
            channel_we <= 1'b0;
            channel_addr <= '0;
        end else begin
            slot_phase <= slot_phase + 3'd1;
            if (slot_phase == 3'd7) begin
                channel_turn <= channel_turn + 4'd1;
            end
            channel_req <= !sweep_busy && slot_phase != 3'd3 && slot_phase != 3'd4;
            channel_we <= slot_phase == 3'd2 || slot_phase >= 3'd5;
            channel_addr <= {channel_turn, 2'(slot_phase % 3)};
        end
    end

    state_port u_state_port (
        .clk            (clk),
        .rst_n          (rst_n),
        .datapath_reset (clear),
        .ch_req         (channel_req),
        .ch_we          (channel_we),
        .ch_addr        (channel_addr),
        .ch_wdata       ({2{cycle}}),
        .ch_bm          ('1),
        .ch_rdata       (channel_rdata),
        .ch_rvalid      (channel_rvalid),
        .dec_req        (state_req),
        .dec_we         (state_we),
        .dec_addr       (state_addr),
        .dec_wdata      (state_wdata),
        .dec_bm         (state_bm),
        .dec_gnt        (state_gnt),
        .dec_rdata      (state_rdata),
        .dec_rvalid     (state_rvalid),
        .men            (state_men),
        .wen            (state_wen),
        .ren            (state_ren),
        .addr           (state_macro_addr),
        .din            (state_din),
        .bm             (state_macro_bm),
        .dout           (state_dout),
        .sweep_busy     (sweep_busy)
    );

    sram_64x64 u_state (
        .clk       (clk),
        .men       (state_men),
        .wen       (state_wen),
        .ren       (state_ren),
        .addr      (state_macro_addr),
        .din       (state_din),
        .bm        (state_macro_bm),
        .dout      (state_dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (6'd0),
        .bist_din  (64'd0),
        .bist_bm   (64'd0)
    );

    // Vectors
    logic [127:0] stimulus [MAX_EVENTS];
    logic [191:0] expected [MAX_RECORDS];
    bit           matched [MAX_RECORDS];
    int           expected_count;
    int           next_event;
    string        stim_file;
    string        expect_file;
    string        ready_mode;
    int           end_cycle;
    int           release_at;
    int           clear_after_words;
    int           clear_length;
    int           expect_drop;
    int           expect_aborted;
    int           max_clear;
    int           clear_on_write;
    int           pulse_at;
    int           reopen_at;
    int           expect_overflow;
    int           max_wait;
    bit           clear_mode;
    int           errors;

    initial begin
        if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)) begin
            $display("BENCH FAIL: +stim and +expect are needed");
            $finish;
        end
        if (!$value$plusargs("ready=%s", ready_mode)) ready_mode = "random";
        if (!$value$plusargs("end_cycle=%d", end_cycle)) end_cycle = 100000;
        if (!$value$plusargs("release_at=%d", release_at)) release_at = 0;
        if (!$value$plusargs("clear_after_words=%d", clear_after_words)) clear_after_words = 0;
        if (!$value$plusargs("clear_length=%d", clear_length)) clear_length = 80;
        if (!$value$plusargs("expect_drop=%d", expect_drop)) expect_drop = 0;
        if (!$value$plusargs("expect_aborted=%d", expect_aborted)) expect_aborted = 0;
        if (!$value$plusargs("max_clear=%d", max_clear)) max_clear = 0;
        if (!$value$plusargs("clear_on_write=%d", clear_on_write)) clear_on_write = 0;
        if (!$value$plusargs("pulse_at=%d", pulse_at)) pulse_at = 0;
        if (!$value$plusargs("reopen_at=%d", reopen_at)) reopen_at = 0;
        if (!$value$plusargs("expect_overflow=%d", expect_overflow)) expect_overflow = 0;
        if (!$value$plusargs("max_wait=%d", max_wait)) max_wait = 0;
        clear_mode = clear_after_words != 0 || clear_on_write != 0;
        bad_state = $test$plusargs("bad_state");
        $readmemh(stim_file, stimulus);
        $readmemh(expect_file, expected);
        expected_count = 0;
        while (expected[expected_count][191] !== 1'b1) begin
            matched[expected_count] = 1'b0;
            expected_count++;
        end
    end

    // Reset, then metrics at their cycles
    initial begin
        metric_valid = 1'b0;
        metric_channel = '0;
        metric_word = '0;
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle <= 0;
            next_event <= 0;
            metric_valid <= 1'b0;
        end else begin
            cycle <= cycle + 1;
            metric_valid <= 1'b0;
            if (stimulus[next_event][127:96] != 32'hFFFF_FFFF && stimulus[next_event][127:96] == 32'(cycle + 1)) begin
                metric_valid <= 1'b1;
                metric_channel <= stimulus[next_event][67:64];
                metric_word <= stimulus[next_event][63:0];
                next_event <= next_event + 1;
            end
        end
    end

    // Record sink
    logic [31:0] words [5];
    int          word_count;
    int          words_taken;
    int          records;
    int          aborted;
    int          drops;
    int          crc_errors;
    int          discards;
    int          overflows;
    int          longest_traceback;
    int          longest_clear;
    int          clear_started;
    int          finished_before_clear;
    int          sent_before_clear;
    int          clear_age;
    int          decision_writes;

    // After clear, pulse_at lets exactly one word move, then the host stalls until reopen_at
    bit pulse_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            rec_ready <= 1'b0;
            pulse_done <= 1'b0;
        end else if (pulse_at != 0 && clear_started != 0 && cycle < reopen_at) begin
            if (rec_valid && rec_ready) begin
                pulse_done <= 1'b1;
            end
            rec_ready <= cycle + 1 >= pulse_at && !pulse_done && !(rec_valid && rec_ready);
        end else if (ready_mode == "hold" && cycle < release_at) begin
            rec_ready <= 1'b0;
        end else if (clear_after_words != 0 && clear_started == 0) begin
            rec_ready <= words_taken + 1 < clear_after_words || (words_taken + 1 == clear_after_words && !(rec_valid && rec_ready));
        end else begin
            rec_ready <= 1'($urandom_range(1, 0));
        end
    end

    // Queue waits of steps other than flagged last steps, which may wait for a free engine
    int arrival [16][2];
    int longest_wait;
    int long_waits;

    always @(posedge clk) begin
        if (!rst_n) begin
            longest_wait <= 0;
            long_waits <= 0;
        end else begin
            for (int c = 0; c < 16; c++) begin
                if (dut.u_queues.load0[c]) arrival[c][0] <= cycle;
                if (dut.u_queues.load1[c]) arrival[c][1] <= cycle;
                if (dut.queue_pop[c] && !dut.head_last[c]) begin
                    int waited;
                    waited = cycle - arrival[c][dut.u_queues.read_pointer[c]];
                    if (waited > longest_wait) longest_wait <= waited;
                    if (max_wait != 0 && waited > max_wait) begin
                        $display("ERROR: channel %0d metric waited %0d cycles in its queue", c, waited);
                        long_waits <= long_waits + 1;
                    end
                end
            end
        end
    end

    function automatic int find_record(input logic [31:0] got [5], input bit abort_case, input int delivered);
        for (int r = 0; r < expected_count; r++) begin
            logic [31:0] want [5];
            bit same;
            for (int w = 0; w < 5; w++) begin
                want[w] = expected[r][159 - 32 * w -: 32];
            end
            same = !matched[r] && got[4][13:0] == want[4][13:0];
            for (int w = 0; w < 4; w++) begin
                if (abort_case && w >= delivered) begin
                    same = same && got[w] == 32'd0;
                end else begin
                    same = same && got[w] == want[w];
                end
            end
            if (abort_case) begin
                same = same && expected[r][160];
            end
            if (same) begin
                return r;
            end
        end
        return -1;
    endfunction

    int delivered_before_clear;

    always @(posedge clk) begin
        if (!rst_n) begin
            word_count <= 0;
            words_taken <= 0;
            records <= 0;
            aborted <= 0;
            drops <= 0;
            crc_errors <= 0;
            discards <= 0;
            overflows <= 0;
            longest_traceback <= 0;
            longest_clear <= 0;
            errors <= 0;
            clear_started <= 0;
            clear_age <= 0;
            decision_writes <= 0;
            finished_before_clear <= 0;
            sent_before_clear <= 0;
            delivered_before_clear <= -1;
        end else begin
            drops <= drops + int'(stat_drop);
            crc_errors <= crc_errors + int'(stat_crc_error);
            discards <= discards + int'(stat_discard);
            overflows <= overflows + int'(stat_queue_overflow);

            // traceback_done is a registered pulse, so one seen in the first clear cycle
            // belongs to a record written before clear
            if (traceback_done && (clear_started == 0 || (clear && clear_age == 0))) begin
                finished_before_clear <= finished_before_clear + 1;
            end
            if (traceback_done) begin
                if (int'(traceback_cycles) > longest_traceback) longest_traceback <= int'(traceback_cycles);
                if (traceback_cycles > 16'(TRACEBACK_LIMIT)) begin
                    $display("ERROR: traceback took %0d cycles", traceback_cycles);
                    errors <= errors + 1;
                end
            end
            if (clear_done && int'(clear_cycles) > longest_clear) begin
                longest_clear <= int'(clear_cycles);
            end

            // Clear once enough words have left, or right after a chosen decision write, for
            // clear_length cycles
            if ((dut.u_xbar.bank_accept & dut.u_xbar.bank_decision) != '0) begin
                decision_writes <= decision_writes + 1;
            end
            if (clear_started == 0
                && ((clear_after_words != 0 && words_taken == clear_after_words)
                    || (clear_on_write != 0 && decision_writes + 1 == clear_on_write
                        && (dut.u_xbar.bank_accept & dut.u_xbar.bank_decision) != '0))) begin
                clear <= 1'b1;
                clear_started <= cycle;
                clear_age <= 0;
                delivered_before_clear <= word_count;
                sent_before_clear <= records;
            end else if (clear) begin
                clear_age <= clear_age + 1;
                if (clear_age + 1 >= clear_length) begin
                    clear <= 1'b0;
                end
            end

            // No STATE request and no survivor access in any cycle of clear
            if (decoder_clear && (surv_men != 2'b00 || surv_wen != 2'b00 || surv_ren != 2'b00 || state_req)) begin
                $display("ERROR: memory access in clear at cycle %0d", cycle);
                errors <= errors + 1;
            end

            if (rec_valid && rec_ready) begin
                logic [31:0] got [5];
                words_taken <= words_taken + 1;
                for (int w = 0; w < 5; w++) begin
                    got[w] = words[w];
                end
                got[word_count] = rec_data;
                words[word_count] <= rec_data;
                if (rec_last != (word_count == 4)) begin
                    $display("ERROR: rec_last on word %0d", word_count);
                    errors <= errors + 1;
                end
                if (word_count == 4) begin
                    int index;
                    bit abort_case;
                    abort_case = rec_data[14];
                    index = find_record(got, abort_case, delivered_before_clear);
                    if (rec_data[23:16] != 8'(records) || rec_data[31:24] != 8'd0 || rec_data[15] != 1'b0) begin
                        $display("ERROR: status word %h, sequence %0d expected", rec_data, records & 255);
                        errors <= errors + 1;
                    end
                    if (index < 0) begin
                        $display("ERROR: record %h %h %h %h %h matches nothing expected",
                                 got[0], got[1], got[2], got[3], got[4]);
                        errors <= errors + 1;
                    end else begin
                        matched[index] <= 1'b1;
                    end
                    records <= records + 1;
                    aborted <= aborted + int'(abort_case);
                    word_count <= 0;
                end else begin
                    word_count <= word_count + 1;
                end
            end
        end
    end

    // End of run
    initial begin
        int unmatched_discardable;
        int unmatched_required;
        wait (rst_n);
        while (cycle < end_cycle) begin
            @(posedge clk);
        end
        unmatched_discardable = 0;
        unmatched_required = 0;
        if (clear_mode && discards != finished_before_clear - sent_before_clear - aborted) begin
            $display("ERROR: %0d records discarded, %0d finished, %0d sent and %0d aborted before clear",
                     discards, finished_before_clear, sent_before_clear, aborted);
            errors++;
        end
        for (int r = 0; r < expected_count; r++) begin
            if (!matched[r]) begin
                if (expected[r][160]) begin
                    unmatched_discardable++;
                end else begin
                    unmatched_required++;
                    $display("ERROR: expected record %0d (channel %0d) never came", r, expected[r][11:8]);
                end
            end
        end
        if (!clear_mode && unmatched_discardable != discards) begin
            $display("ERROR: %0d records discarded, %0d counted", unmatched_discardable, discards);
            errors++;
        end
        if (drops != expect_drop) begin
            $display("ERROR: %0d drops counted, %0d expected", drops, expect_drop);
            errors++;
        end
        if (aborted != expect_aborted) begin
            $display("ERROR: %0d aborted records, %0d expected", aborted, expect_aborted);
            errors++;
        end
        if (overflows != expect_overflow) begin
            $display("ERROR: %0d queue overflows, %0d expected", overflows, expect_overflow);
            errors++;
        end
        if (max_clear != 0 && (longest_clear == 0 || longest_clear > max_clear)) begin
            $display("ERROR: clear_cycles %0d against %0d", longest_clear, max_clear);
            errors++;
        end
        if (next_event == 0 || records == 0) begin
            $display("ERROR: nothing ran");
            errors++;
        end
        $display("engines %0d records %0d crc_errors %0d drops %0d discards %0d aborted %0d",
                 NUM_ENGINES, records, crc_errors, drops, discards, aborted);
        $display("FIGURE traceback_cycles %0d", longest_traceback);
        $display("FIGURE clear_cycles %0d", longest_clear);
        $display("FIGURE queue_wait %0d", longest_wait);
        if (errors + long_waits + unmatched_required == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd7352 * 64'd400000);
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
