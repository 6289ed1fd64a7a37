// The decoder turns each channel's metric words into records. Every cycle one channel with a
// queued metric is given to the lowest free engine, which reads the channel's path metrics from
// STATE, runs one trellis step and stores them back, and the engine that runs a reply's last
// step traces the whole reply back and writes its record into the reply's survivor slot. Here
// we keep the per-channel reply state and the slot states, and count the statistics.

module decoder
    import edgerton_pkg::*;
#(
    parameter int NUM_ENGINES = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             scan_en,

    input  logic             metric_valid,
    input  logic [3:0]       metric_channel,
    input  logic [63:0]      metric_word,

    output logic             state_req,
    output logic             state_we,
    output logic [5:0]       state_addr,
    output logic [63:0]      state_wdata,
    output logic [63:0]      state_bm,
    input  logic             state_gnt,
    input  logic [63:0]      state_rdata,
    input  logic             state_rvalid,

    output logic [1:0]       surv_men,
    output logic [1:0]       surv_wen,
    output logic [1:0]       surv_ren,
    output logic [1:0][7:0]  surv_addr,
    output logic [1:0][31:0] surv_din,
    output logic [1:0][31:0] surv_bm,
    input  logic [1:0][31:0] surv_dout,

    output logic             rec_valid,
    output logic [31:0]      rec_data,
    output logic             rec_last,
    input  logic             rec_ready,

    output logic             stat_record,
    output logic             stat_drop,
    output logic             stat_crc_error,
    output logic             stat_discard,
    output logic             stat_queue_overflow,
    output logic             traceback_done,
    output logic [15:0]      traceback_cycles,
    output logic             clear_done,
    output logic [15:0]      clear_cycles
);

    localparam logic [1:0] SLOT_FREE = 2'd0;
    localparam logic [1:0] SLOT_BUSY = 2'd1;
    localparam logic [1:0] SLOT_READY = 2'd2;

    // Queues
    logic [15:0]       queue_filled;
    logic [3:0]        queue_select;
    logic [57:0]       queue_selected;
    logic [15:0]       queue_pop;
    logic [15:0]       entry_pop;
    logic [15:0]       skip_pop;
    logic [15:0]       head_first;
    logic [15:0]       head_last;
    logic              queue_accepted;

    metric_queues u_queues (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .scan_en        (scan_en),
        .metric_valid   (metric_valid),
        .metric_channel (metric_channel),
        .metric_word    (metric_word),
        .pop            (queue_pop),
        .select         (queue_select),
        .filled         (queue_filled),
        .head_first     (head_first),
        .head_last      (head_last),
        .selected       (queue_selected),
        .accepted       (queue_accepted),
        .overflow       (stat_queue_overflow)
    );

    assign queue_pop = entry_pop | skip_pop;

    // Reply state of each channel
    logic [15:0]           active;
    logic [15:0]           locked;
    logic [15:0]           reply_slot;
    logic [15:0][7:0]      steps;
    logic [15:0][1:0][1:0] slot_state;

    logic [15:0] want_step;
    logic [15:0] want_last;
    logic [15:0] want_skip;

    // Values a grant would take, worked out for every channel ahead of the pick
    logic [15:0]      channel_slot;
    logic [15:0][6:0] channel_step;
    logic [15:0][7:0] channel_next_step;

    always_comb begin
        for (int c = 0; c < 16; c++) begin
            logic eligible;
            logic slot_open;
            logic needs_engine;
            eligible = queue_filled[c] && !locked[c];
            slot_open = slot_state[c][0] == SLOT_FREE || slot_state[c][1] == SLOT_FREE;
            needs_engine = active[c] || (head_first[c] && slot_open);
            want_skip[c] = eligible && !needs_engine;
            want_step[c] = eligible && needs_engine && !head_last[c];
            want_last[c] = eligible && needs_engine && head_last[c];

            channel_slot[c] = reply_slot[c];
            if (head_first[c] && !active[c]) begin
                channel_slot[c] = slot_state[c][0] != SLOT_FREE;
            end
            channel_step[c] = head_first[c] ? 7'd0 : steps[c][6:0];
            channel_next_step[c] = {1'b0, channel_step[c]} + 8'd1;
        end
    end

    // Allocator
    logic                   grant_valid;
    logic                   grant_skip;
    logic [15:0]            grant_select;
    logic [3:0]             grant_channel;
    logic [NUM_ENGINES-1:0] grant_engine;
    logic [NUM_ENGINES-1:0] engine_idle;
    logic                   grant_first;
    logic                   grant_last;
    logic                   grant_slot;
    logic [6:0]             grant_step;
    logic                   engine_grant;

    decoder_alloc #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_alloc (
        .clk           (clk),
        .rst_n         (rst_n),
        .want_step     (want_step),
        .want_last     (want_last),
        .want_skip     (want_skip),
        .engine_free   (engine_idle),
        .grant_valid   (grant_valid),
        .grant_skip    (grant_skip),
        .grant_select  (grant_select),
        .grant_channel (grant_channel),
        .grant_engine  (grant_engine)
    );

    // One-hot lookups of the granted channel
    always_comb begin
        grant_first = (head_first & grant_select) != '0;
        grant_last = (head_last & grant_select) != '0;
        grant_slot = (channel_slot & grant_select) != '0;
        grant_step = '0;
        for (int c = 0; c < 16; c++) begin
            grant_step = grant_step | (channel_step[c] & {7{grant_select[c]}});
        end
    end

    assign engine_grant = grant_valid && !grant_skip;
    assign skip_pop = grant_valid && grant_skip ? grant_select : '0;

    // Engines
    logic [NUM_ENGINES-1:0]       engine_clk;
    logic [NUM_ENGINES-1:0]       engine_start;
    logic [NUM_ENGINES-1:0][3:0]  engine_channel;
    logic [NUM_ENGINES-1:0]       read_request;
    logic [NUM_ENGINES-1:0]       read_issued;
    logic [NUM_ENGINES-1:0]       store_request;
    logic [NUM_ENGINES-1:0][63:0] store_data;
    logic [NUM_ENGINES-1:0]       store_issued;
    logic [NUM_ENGINES-1:0]       engine_load;
    logic [57:0]                  engine_metric;
    logic [63:0]                  engine_path;
    logic [NUM_ENGINES-1:0]       bank_request;
    logic [NUM_ENGINES-1:0]       bank_write;
    logic [NUM_ENGINES-1:0]       bank_decision;
    logic [NUM_ENGINES-1:0]       bank_last_step;
    logic [NUM_ENGINES-1:0]       bank_first_read;
    logic [NUM_ENGINES-1:0][7:0]  bank_address;
    logic [NUM_ENGINES-1:0][31:0] bank_data;
    logic [NUM_ENGINES-1:0][31:0] bank_mask;
    logic [NUM_ENGINES-1:0]       bank_accept;
    logic [NUM_ENGINES-1:0]       engine_read_valid;
    logic [1:0][31:0]             read_data;
    logic [NUM_ENGINES-1:0]       finish_request;
    logic [NUM_ENGINES-1:0]       finish_slot;
    logic [NUM_ENGINES-1:0]       finish_crc_error;
    logic [NUM_ENGINES-1:0][15:0] finish_cycles;
    logic [NUM_ENGINES-1:0]       finish_accept;

    assign engine_start = engine_grant ? grant_engine : '0;

    // An idle engine's clock runs whenever a metric is queued, rather than on its own grant,
    // to keep the allocator's pick off the clock-gate enable.
    for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
        clock_gate u_gate (
            .clk         (clk),
            .enable      (!engine_idle[e] || queue_filled != '0 || clear),
            .test_enable (scan_en),
            .gated_clk   (engine_clk[e])
        );

        viterbi_engine u_engine (
            .clk              (engine_clk[e]),
            .rst_n            (rst_n),
            .clear            (clear),
            .start            (engine_start[e]),
            .start_channel    (grant_channel),
            .start_slot       (grant_slot),
            .start_step       (grant_step),
            .start_last       (grant_last),
            .idle             (engine_idle[e]),
            .channel          (engine_channel[e]),
            .read_request     (read_request[e]),
            .read_issued      (read_issued[e]),
            .store_request    (store_request[e]),
            .store_data       (store_data[e]),
            .store_issued     (store_issued[e]),
            .load             (engine_load[e]),
            .load_metric      (engine_metric),
            .load_path        (engine_path),
            .bank_request     (bank_request[e]),
            .bank_write       (bank_write[e]),
            .bank_decision    (bank_decision[e]),
            .bank_last_step   (bank_last_step[e]),
            .bank_first_read  (bank_first_read[e]),
            .bank_address     (bank_address[e]),
            .bank_data        (bank_data[e]),
            .bank_mask        (bank_mask[e]),
            .bank_accept      (bank_accept[e]),
            .read_valid       (engine_read_valid[e]),
            .read_data        (read_data[engine_channel[e][0]]),
            .finish_request   (finish_request[e]),
            .finish_slot      (finish_slot[e]),
            .finish_crc_error (finish_crc_error[e]),
            .finish_cycles    (finish_cycles[e]),
            .finish_accept    (finish_accept[e])
        );
    end

    // Crossbar
    logic       store_done;
    logic [3:0] store_channel;
    logic       reader_request;
    logic       reader_bank;
    logic [7:0] reader_address;
    logic       reader_accept;
    logic       reader_read_valid;

    decoder_xbar #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_xbar (
        .clk               (clk),
        .rst_n             (rst_n),
        .clear             (clear),
        .grant_valid       (engine_grant),
        .grant_engine      (grant_engine),
        .grant_channel     (grant_channel),
        .read_request      (read_request),
        .engine_channel    (engine_channel),
        .store_request     (store_request),
        .store_data        (store_data),
        .read_issued       (read_issued),
        .store_issued      (store_issued),
        .state_req         (state_req),
        .state_we          (state_we),
        .state_addr        (state_addr),
        .state_wdata       (state_wdata),
        .state_bm          (state_bm),
        .state_gnt         (state_gnt),
        .state_rdata       (state_rdata),
        .state_rvalid      (state_rvalid),
        .store_done        (store_done),
        .store_channel     (store_channel),
        .queue_select      (queue_select),
        .queue_selected    (queue_selected),
        .queue_pop         (entry_pop),
        .engine_load       (engine_load),
        .engine_metric     (engine_metric),
        .engine_path       (engine_path),
        .bank_request      (bank_request),
        .bank_write        (bank_write),
        .bank_decision     (bank_decision),
        .bank_last_step    (bank_last_step),
        .bank_first_read   (bank_first_read),
        .bank_address      (bank_address),
        .bank_data         (bank_data),
        .bank_mask         (bank_mask),
        .engine_idle       (engine_idle),
        .bank_accept       (bank_accept),
        .engine_read_valid (engine_read_valid),
        .reader_request    (reader_request),
        .reader_bank       (reader_bank),
        .reader_address    (reader_address),
        .reader_accept     (reader_accept),
        .reader_read_valid (reader_read_valid),
        .read_data         (read_data),
        .surv_men          (surv_men),
        .surv_wen          (surv_wen),
        .surv_ren          (surv_ren),
        .surv_addr         (surv_addr),
        .surv_din          (surv_din),
        .surv_bm           (surv_bm),
        .surv_dout         (surv_dout)
    );

    // Finished tracebacks, one a cycle, lower engine first
    logic       finish_any;
    logic [3:0] finish_channel;
    logic       finish_slot_taken;
    logic       finish_error;
    logic [15:0] finish_count;

    always_comb begin
        finish_accept = '0;
        finish_channel = '0;
        finish_slot_taken = 1'b0;
        finish_error = 1'b0;
        finish_count = '0;
        for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
            if (finish_request[e] && !clear) begin
                finish_accept = '0;
                finish_accept[e] = 1'b1;
                finish_channel = engine_channel[e];
                finish_slot_taken = finish_slot[e];
                finish_error = finish_crc_error[e];
                finish_count = finish_cycles[e];
            end
        end
    end

    assign finish_any = finish_accept != '0;

    // Record stream
    logic       free_valid;
    logic [3:0] free_channel;
    logic       free_slot;

    record_reader u_reader (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .push         (finish_any),
        .push_channel (finish_channel),
        .push_slot    (finish_slot_taken),
        .request      (reader_request),
        .bank         (reader_bank),
        .address      (reader_address),
        .accept       (reader_accept),
        .read_valid   (reader_read_valid),
        .read_data    (read_data[reader_bank]),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_last     (rec_last),
        .rec_ready    (rec_ready),
        .free_valid   (free_valid),
        .free_channel (free_channel),
        .free_slot    (free_slot),
        .stat_record  (stat_record),
        .stat_discard (stat_discard)
    );

    // Reply state updates
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= '0;
            locked <= '0;
            reply_slot <= '0;
            steps <= '0;
            slot_state <= '0;
        end else if (clear) begin
            active <= '0;
            locked <= '0;
            slot_state <= '0;
        end else begin
            for (int c = 0; c < 16; c++) begin
                if (engine_grant && grant_select[c]) begin
                    locked[c] <= 1'b1;
                    active[c] <= !head_last[c];
                    reply_slot[c] <= channel_slot[c];
                    steps[c] <= channel_next_step[c];
                    if (head_first[c]) begin
                        slot_state[c][channel_slot[c]] <= SLOT_BUSY;
                    end
                end
                if (entry_pop[c] && head_last[c]) begin
                    locked[c] <= 1'b0;
                end
            end
            if (store_done) begin
                locked[store_channel] <= 1'b0;
            end

            if (finish_any) begin
                slot_state[finish_channel][finish_slot_taken] <= SLOT_READY;
            end
            if (free_valid) begin
                slot_state[free_channel][free_slot] <= SLOT_FREE;
            end
        end
    end

    // Statistics
    logic [5:0]  pending;
    logic [5:0]  pending_next;
    logic        pending_add;
    logic [1:0]  pending_remove;
    logic        skipped_last;
    logic [15:0] clear_count;

    // A last step lost to a full queue never finishes, so it is not counted
    assign pending_add = queue_accepted && metric_word[METRIC_LAST];
    // The end of a dropped reply is counted a cycle late, to keep the allocator off this adder
    assign pending_remove = 2'(finish_any) + 2'(skipped_last);
    assign pending_next = pending + 6'(pending_add) - 6'(pending_remove);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_drop <= 1'b0;
            stat_crc_error <= 1'b0;
            traceback_done <= 1'b0;
            traceback_cycles <= '0;
            clear_done <= 1'b0;
            clear_cycles <= '0;
            pending <= '0;
            clear_count <= '0;
            skipped_last <= 1'b0;
        end else begin
            skipped_last <= grant_valid && grant_skip && grant_last && !clear;
            stat_drop <= grant_valid && grant_skip && grant_first && !clear;
            stat_crc_error <= finish_any && finish_error;
            traceback_done <= finish_any;
            if (finish_any) begin
                traceback_cycles <= finish_count;
            end

            clear_done <= 1'b0;
            if (clear) begin
                pending <= '0;
                clear_count <= '0;
            end else begin
                pending <= pending_next;
                if (pending == 6'd0) begin
                    clear_count <= 16'd1;
                end else if (clear_count != 16'hFFFF) begin
                    clear_count <= clear_count + 16'd1;
                end
                if (pending != 6'd0 && pending_next == 6'd0) begin
                    clear_done <= 1'b1;
                    clear_cycles <= clear_count;
                end
            end
        end
    end

    // A reply never runs past the survivor slot
    always_ff @(posedge clk) begin
        if (rst_n && !clear && engine_grant) begin
            for (int c = 0; c < 16; c++) begin
                if (grant_select[c]) begin
                    assert (head_first[c] || steps[c] < 8'd128)
                    else $error("channel %0d reply longer than %0d steps", c, MAX_REPLY_BITS);
                end
            end
        end
    end

endmodule
