// Channel unit and STATE port against the reference model, with a decoder stand-in

`timescale 1ns / 1ps

module channel_unit_tb;

    localparam int FRAME_CYCLES = 136;
    localparam int CLEAR_AFTER_CYCLES = 20;
    localparam int STOP_LIMIT_CYCLES = 16 * FRAME_CYCLES;
    localparam int MAX_SAMPLES = 32768;
    localparam int SETTLE_SAMPLES = 48;
    localparam int BLOCK_SAMPLES = 16;
    localparam int DECODER_WAIT_LIMIT = 8;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic datapath_reset = 1'b0;
    logic receive_enable = 1'b1;
    logic clear;

    always #3.676 clk = ~clk;

    // Design
    logic        channel_valid = 1'b0;
    logic [3:0]  channel_index = '0;
    logic [15:0] channel_i = '0;
    logic [15:0] channel_q = '0;
    logic        state_req;
    logic        state_we;
    logic [5:0]  state_addr;
    logic [63:0] state_wdata;
    logic [63:0] state_bm;
    logic [63:0] state_rdata;
    logic        state_rvalid;
    logic        proj_valid;
    logic [3:0]  proj_channel;
    logic [15:0] proj_sample;

    logic        dec_req = 1'b0;
    logic        dec_we = 1'b0;
    logic [5:0]  dec_addr = '0;
    logic [63:0] dec_wdata = '0;
    logic [63:0] dec_bm = '0;
    logic        dec_gnt;
    logic [63:0] dec_rdata;
    logic        dec_rvalid;

    logic        men;
    logic        wen;
    logic        ren;
    logic [5:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
    logic [63:0] dout;
    logic        sweep_busy;

    assign clear = datapath_reset || sweep_busy;

    channel_unit dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .scan_en        (1'b0),
        .receive_enable (receive_enable),
        .channel_valid  (channel_valid),
        .channel_index  (channel_index),
        .channel_i      (channel_i),
        .channel_q      (channel_q),
        .state_req      (state_req),
        .state_we       (state_we),
        .state_addr     (state_addr),
        .state_wdata    (state_wdata),
        .state_bm       (state_bm),
        .state_rdata    (state_rdata),
        .state_rvalid   (state_rvalid),
        .proj_valid     (proj_valid),
        .proj_channel   (proj_channel),
        .proj_sample    (proj_sample)
    );

    state_port u_state_port (
        .clk            (clk),
        .rst_n          (rst_n),
        .datapath_reset (datapath_reset),
        .ch_req         (state_req),
        .ch_we          (state_we),
        .ch_addr        (state_addr),
        .ch_wdata       (state_wdata),
        .ch_bm          (state_bm),
        .ch_rdata       (state_rdata),
        .ch_rvalid      (state_rvalid),
        .dec_req        (dec_req),
        .dec_we         (dec_we),
        .dec_addr       (dec_addr),
        .dec_wdata      (dec_wdata),
        .dec_bm         (dec_bm),
        .dec_gnt        (dec_gnt),
        .dec_rdata      (dec_rdata),
        .dec_rvalid     (dec_rvalid),
        .men            (men),
        .wen            (wen),
        .ren            (ren),
        .addr           (addr),
        .din            (din),
        .bm             (bm),
        .dout           (dout),
        .sweep_busy     (sweep_busy)
    );

    sram_64x64 u_state (
        .clk       (clk),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr),
        .din       (din),
        .bm        (bm),
        .dout      (dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (6'd0),
        .bist_din  (64'd0),
        .bist_bm   (64'd0)
    );

    // Vectors
    logic [39:0] stimulus [MAX_SAMPLES];
    logic [27:0] expected [MAX_SAMPLES];
    logic [63:0] expected_state [64];
    int          sample_count;
    string       vectors;
    string       scenario;
    int          seed;
    int          max_gap;
    int          replies_expected;
    longint      limit_cycles;

    // Bookkeeping
    longint cycle = 0;
    int     errors = 0;
    int     pushed = 0;
    int     received = 0;
    int     dropped = 0;
    int     decoder_reads = 0;
    int     decoder_writes = 0;
    int     decoder_wait = 0;
    int     decoder_wait_max = 0;
    bit     decoder_traffic = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Output check against the model, bit for bit
    always @(posedge clk) begin
        if (rst_n && proj_valid) begin
            if (received >= sample_count) begin
                $display("ERROR: extra projection: channel %0d sample %0d", proj_channel, $signed(proj_sample));
                errors++;
            end else if (proj_channel != expected[received][19:16] || proj_sample != expected[received][15:0]) begin
                if (errors < 20) begin
                    $display("ERROR: projection %0d: channel %0d sample %0d, expected channel %0d sample %0d", received,
                           proj_channel, $signed(proj_sample), expected[received][19:16],
                           $signed(expected[received][15:0]));
                end
                errors++;
            end
            check_polarity(received);
            received++;
        end
        if (rst_n && clear && received < pushed) begin
            dropped += pushed - received;
            received = pushed;
        end
    end

    // Recovery of the two-level signal: after SETTLE_SAMPLES of a reply the sign of the
    // projection must follow the tag level, with one polarity for the whole reply
    int segment_reply [16];
    int segment_position [16];
    int segment_agree [16];
    int segment_disagree [16];
    int segment_polarity [16];
    int segment_flips [16];
    int block_agree [16];
    int block_disagree [16];
    int replies_checked = 0;
    int replies_failed = 0;

    function automatic void close_segment(input int channel);
        int total;
        total = segment_agree[channel] + segment_disagree[channel];
        if (segment_reply[channel] != 0 && total >= 2 * BLOCK_SAMPLES) begin
            int best;
            best = segment_agree[channel] > segment_disagree[channel] ? segment_agree[channel] : segment_disagree[channel];
            replies_checked++;
            $display("reply: channel %0d reply %0d samples %0d agree %0d/%0d polarity %0d flips %0d", channel,
                     segment_reply[channel], segment_position[channel], best, total, segment_polarity[channel],
                     segment_flips[channel]);
            if (best * 10 < total * 9 || segment_flips[channel] != 0) begin
                $display("ERROR: channel %0d reply %0d not recovered", channel, segment_reply[channel]);
                replies_failed++;
                errors++;
            end
        end
        segment_position[channel] = 0;
        segment_agree[channel] = 0;
        segment_disagree[channel] = 0;
        segment_polarity[channel] = 0;
        segment_flips[channel] = 0;
        block_agree[channel] = 0;
        block_disagree[channel] = 0;
    endfunction

    function automatic void check_polarity(input int index);
        int channel;
        int reply;
        int level;
        int sample;
        channel = int'(expected[index][19:16]);
        reply = int'(expected[index][27:24]);
        level = expected[index][21:20] == 2'd1 ? 1 : (expected[index][21:20] == 2'd2 ? -1 : 0);
        sample = int'($signed(proj_sample));
        if (reply != segment_reply[channel]) begin
            close_segment(channel);
            segment_reply[channel] = reply;
        end
        if (reply == 0) begin
            return;
        end
        segment_position[channel]++;
        if (segment_position[channel] <= SETTLE_SAMPLES || level == 0 || sample == 0) begin
            return;
        end
        if ((sample > 0) == (level > 0)) begin
            segment_agree[channel]++;
            block_agree[channel]++;
        end else begin
            segment_disagree[channel]++;
            block_disagree[channel]++;
        end
        if (block_agree[channel] + block_disagree[channel] == BLOCK_SAMPLES) begin
            int polarity;
            polarity = block_agree[channel] > block_disagree[channel] ? 1 : -1;
            if (segment_polarity[channel] == 0) begin
                segment_polarity[channel] = polarity;
            end else if (polarity != segment_polarity[channel]) begin
                segment_flips[channel]++;
            end
            block_agree[channel] = 0;
            block_disagree[channel] = 0;
        end
    endfunction

    // Decoder stand-in: random reads and writes of the path-metric words, then a read of
    // every word at the end of the run
    logic [63:0] metric_shadow [16];
    logic [64:0] read_queue [$];
    logic [63:0] readback [64];
    int          readback_count = 0;
    int          readback_issued = 0;
    bit          readback_active = 1'b0;

    always @(posedge clk) begin
        if (!rst_n || sweep_busy) begin
            for (int c = 0; c < 16; c++) begin
                metric_shadow[c] = '0;
            end
        end
        if (rst_n && dec_rvalid) begin
            if (read_queue.size() == 0) begin
                $display("ERROR: decoder read data without a read");
                errors++;
            end else begin
                logic [64:0] want;
                want = read_queue.pop_front();
                if (want[64]) begin
                    readback[readback_count] = dec_rdata;
                    readback_count++;
                end else if (dec_rdata != want[63:0]) begin
                    $display("ERROR: decoder read %h, expected %h", dec_rdata, want[63:0]);
                    errors++;
                end
            end
        end
        if (rst_n && dec_req && dec_gnt) begin
            if (dec_we) begin
                metric_shadow[dec_addr[5:2]] = (metric_shadow[dec_addr[5:2]] & ~dec_bm) | (dec_wdata & dec_bm);
                decoder_writes++;
            end else begin
                read_queue.push_back({readback_active, metric_shadow[dec_addr[5:2]]});
                decoder_reads++;
            end
            dec_req <= 1'b0;
        end
        if (rst_n && dec_req && !dec_gnt && !sweep_busy) begin
            decoder_wait++;
            if (decoder_wait > decoder_wait_max) begin
                decoder_wait_max = decoder_wait;
            end
        end else begin
            decoder_wait = 0;
        end
        if (rst_n && (!dec_req || dec_gnt)) begin
            if (decoder_traffic && $urandom_range(0, 3) == 0) begin
                dec_req <= 1'b1;
                dec_we <= 1'($urandom_range(0, 1));
                dec_addr <= {4'($urandom_range(0, 15)), 2'd3};
                dec_wdata <= {$urandom, $urandom};
                dec_bm <= $urandom_range(0, 1) ? '1 : {{48{1'b0}}, 16'hffff};
            end else if (readback_active && readback_issued < 64) begin
                dec_req <= 1'b1;
                dec_we <= 1'b0;
                dec_addr <= 6'(readback_issued);
                readback_issued++;
            end
        end
    end

    // The channel unit never touches a path-metric word
    always @(posedge clk) begin
        if (rst_n && state_req && state_addr[1:0] == 2'd3) begin
            $display("ERROR: channel unit accessed path-metric word %0d", state_addr);
            errors++;
        end
    end

    // Receive stop of a random length. It starts once every sample pushed has come out, so
    // each one was taken while the receive path ran, as in the model.
    task automatic stop_receive();
        int length;
        while (received < pushed) begin
            @(posedge clk);
        end
        length = $urandom_range(1, STOP_LIMIT_CYCLES);
        $display("receive stop of %0d cycles after %0d samples", length, pushed);
        @(negedge clk);
        receive_enable = 1'b0;
        repeat (length) @(negedge clk);
        receive_enable = 1'b1;
    endtask

    // Stimulus changes on the falling edge. Verilator runs a process that resumes on the
    // rising edge before the gated clock of the channel unit, which then sees the new value.
    task automatic push(input logic [39:0] entry);
        repeat ($urandom_range(0, max_gap)) @(negedge clk);
        @(negedge clk);
        channel_valid = 1'b1;
        channel_index = entry[35:32];
        channel_i = entry[31:16];
        channel_q = entry[15:0];
        @(negedge clk);
        channel_valid = 1'b0;
        pushed++;
    endtask

    task automatic pulse_datapath_reset();
        @(negedge clk);
        datapath_reset = 1'b1;
        repeat (4) @(negedge clk);
        datapath_reset = 1'b0;
        @(posedge clk);
        while (sweep_busy) begin
            @(posedge clk);
        end
        for (int c = 0; c < 16; c++) begin
            close_segment(c);
        end
    endtask

    task automatic read_state();
        decoder_traffic = 1'b0;
        repeat (4) @(posedge clk);
        readback_active = 1'b1;
        while (readback_count < 64 && cycle < limit_cycles) begin
            @(posedge clk);
        end
    endtask

    initial begin
        longint frame_start;
        int index;
        bit clear_next;

        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/channel/vectors";
        end
        if (!$value$plusargs("scenario=%s", scenario)) begin
            scenario = "mixed";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("max_gap=%d", max_gap)) begin
            max_gap = 2;
        end
        if (!$value$plusargs("replies=%d", replies_expected)) begin
            replies_expected = -1;
        end
        void'($urandom(seed));
        for (int i = 0; i < MAX_SAMPLES; i++) begin
            stimulus[i] = '1;
        end
        $readmemh({vectors, "/", scenario, "_in.hex"}, stimulus);
        $readmemh({vectors, "/", scenario, "_out.hex"}, expected);
        $readmemh({vectors, "/", scenario, "_state.hex"}, expected_state);
        sample_count = 0;
        while (sample_count < MAX_SAMPLES && stimulus[sample_count][39:36] != 4'hf) begin
            sample_count++;
        end
        if (sample_count == 0) begin
            $display("ERROR: no stimulus in %s", vectors);
            $display("BENCH FAIL");
            $finish;
        end
        limit_cycles = longint'(sample_count) * FRAME_CYCLES + 20000;
        for (int i = 0; i < sample_count; i++) begin
            if (stimulus[i][38]) begin
                limit_cycles += STOP_LIMIT_CYCLES + FRAME_CYCLES;
            end
        end
        for (int c = 0; c < 16; c++) begin
            segment_reply[c] = 0;
            close_segment(c);
        end
        $display("scenario %s: %0d samples, seed %0d", scenario, sample_count, seed);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        while (sweep_busy) begin
            @(posedge clk);
        end
        decoder_traffic = 1'b1;

        index = 0;
        while (index < sample_count) begin
            if (stimulus[index][38]) begin
                stop_receive();
            end
            frame_start = cycle;
            do begin
                push(stimulus[index]);
                index++;
            end while (index < sample_count && !stimulus[index][36]);
            clear_next = index < sample_count && stimulus[index][37];
            while (cycle < frame_start + (clear_next ? CLEAR_AFTER_CYCLES : FRAME_CYCLES)) begin
                @(posedge clk);
            end
            if (clear_next) begin
                pulse_datapath_reset();
            end
        end
        repeat (64) @(posedge clk);
        for (int c = 0; c < 16; c++) begin
            close_segment(c);
        end

        read_state();
        for (int word = 0; word < 64; word++) begin
            logic [63:0] want;
            want = word % 4 == 3 ? metric_shadow[word / 4] : expected_state[word];
            if (readback[word] != want) begin
                $display("ERROR: STATE word %0d is %h, expected %h", word, readback[word], want);
                errors++;
            end
        end

        $display("projections %0d of %0d pushed, %0d dropped by clear", received - dropped, pushed, dropped);
        $display("replies checked %0d, failed %0d", replies_checked, replies_failed);
        if (replies_expected >= 0 && replies_checked != replies_expected) begin
            $display("ERROR: %0d replies checked, %0d expected", replies_checked, replies_expected);
            errors++;
        end
        $display("decoder reads %0d writes %0d, longest wait %0d cycles", decoder_reads, decoder_writes, decoder_wait_max);
        if (decoder_wait_max > DECODER_WAIT_LIMIT) begin
            $display("ERROR: decoder waited %0d cycles", decoder_wait_max);
            errors++;
        end
        if (received - dropped == 0 || replies_checked == 0 || readback_count != 64) begin
            $display("ERROR: nothing checked");
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1;
        wait (limit_cycles > 0);
        while (cycle < limit_cycles) begin
            @(posedge clk);
        end
        $display("ERROR: watchdog: run did not finish in %0d cycles", limit_cycles);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
