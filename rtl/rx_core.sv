// Edgerton-RX digital core.
// Holds the reset synchronizers of the three clock domains, the eight SRAM wrappers and every unit of
// the receive path, the host link and the memory BIST. The datapath reset comes from the core reset,
// a CONTROL[1] write or BIST, and every unit's clear stays high through the STATE sweep that follows it.
// Each unit gets its own clear flop, decided a cycle ahead, so that the unit's enables start at a flop.

module rx_core #(
    parameter int NUM_ENGINES = 3
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        adc_clk,
    input  logic [11:0] adc_data,
    input  logic        host_clk,
    input  logic        host_rx_valid,
    input  logic [3:0]  host_rx_data,
    output logic        host_rx_ready,
    output logic        host_tx_valid,
    output logic [3:0]  host_tx_data,
    input  logic        host_tx_ready,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [2:0]  scan_in,
    output logic [2:0]  scan_out,
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail
);

    import edgerton_pkg::*;

    localparam logic [3:0] DATAPATH_RESET_CYCLES = 4'd8;

    // Resets and modes
    logic core_rst_n;
    logic host_rst_n;
    logic adc_rst_n;
    logic gate_test_enable;

    logic [3:0] datapath_reset_hold;
    logic       datapath_reset_next;
    logic       datapath_reset;
    logic [6:0] sweep_remaining;
    logic       clear_next;
    logic       sweep_busy;
    logic       core_ready;
    logic       datapath_reset_request;

    logic clear_capture;
    logic clear_filter;
    logic clear_fft;
    logic clear_channel;
    logic clear_timing;
    logic clear_decoder;
    logic clear_host;

    // Configuration
    logic              receive_enable;
    logic [15:0]       channel_enable;
    logic [15:0][4:0]  channel_bin;
    logic [15:0][1:0]  channel_encoding;
    logic [15:0][7:0]  channel_blf;
    logic [15:0][7:0]  channel_length;
    logic              coef_write;
    logic [7:0]        coef_index;
    logic [15:0]       coef_value;
    logic              coef_ack;

    // Data path
    logic        sample_valid;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic        branch_valid;
    logic [4:0]  branch_index;
    logic [17:0] branch_i;
    logic [17:0] branch_q;
    logic        frame_odd;
    logic        channel_valid;
    logic [3:0]  channel_index;
    logic [15:0] channel_i;
    logic [15:0] channel_q;
    logic        proj_valid;
    logic [3:0]  proj_channel;
    logic [15:0] proj_sample;
    logic        metric_valid;
    logic [3:0]  metric_channel;
    logic [63:0] metric_word;

    // STATE clients
    logic        ch_req;
    logic        ch_we;
    logic [5:0]  ch_addr;
    logic [63:0] ch_wdata;
    logic [63:0] ch_bm;
    logic [63:0] ch_rdata;
    logic        ch_rvalid;
    logic        dec_req;
    logic        dec_we;
    logic [5:0]  dec_addr;
    logic [63:0] dec_wdata;
    logic [63:0] dec_bm;
    logic        dec_gnt;
    logic [63:0] dec_rdata;
    logic        dec_rvalid;

    // Records and statistics
    logic        rec_valid;
    logic [31:0] rec_data;
    logic        rec_last;
    logic        rec_ready;
    logic        stat_record;
    logic        stat_drop;
    logic        stat_crc_error;
    logic        stat_discard;
    logic        stat_queue_overflow;
    logic        traceback_done;
    logic [15:0] traceback_cycles;
    logic        clear_done;
    logic [15:0] clear_cycles;

    // Macro ports
    logic        hist0_men, hist0_wen, hist0_ren;
    logic [5:0]  hist0_addr;
    logic [63:0] hist0_din, hist0_bm, hist0_dout;
    logic        hist1_men, hist1_wen, hist1_ren;
    logic [5:0]  hist1_addr;
    logic [63:0] hist1_din, hist1_bm, hist1_dout;
    logic        coef_men, coef_wen, coef_ren;
    logic [5:0]  coef_addr;
    logic [63:0] coef_din, coef_bm, coef_dout;
    logic        state_men, state_wen, state_ren;
    logic [5:0]  state_addr;
    logic [63:0] state_din, state_bm, state_dout;
    logic        proj0_men, proj0_wen, proj0_ren;
    logic [7:0]  proj0_addr;
    logic [63:0] proj0_din, proj0_bm, proj0_dout;
    logic        proj1_men, proj1_wen, proj1_ren;
    logic [7:0]  proj1_addr;
    logic [63:0] proj1_din, proj1_bm, proj1_dout;
    logic [1:0]       surv_men;
    logic [1:0]       surv_wen;
    logic [1:0]       surv_ren;
    logic [1:0][7:0]  surv_addr;
    logic [1:0][31:0] surv_din;
    logic [1:0][31:0] surv_bm;
    logic [1:0][31:0] surv_dout;

    // BIST side
    logic        bist_active;
    logic        bist_en;
    logic [7:0]  bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic        bist_data;
    logic [7:0]  functional_men;

    // Reset synchronizers
    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_host_reset_sync (
        .clk       (host_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (host_rst_n)
    );

    reset_sync u_adc_reset_sync (
        .clk       (adc_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (adc_rst_n)
    );

    // test_mode holds every clock gate open
    assign gate_test_enable = scan_en || test_mode;

    // Datapath reset
    assign datapath_reset_next = datapath_reset_request || bist_active || (datapath_reset_hold != '0);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            datapath_reset_hold <= DATAPATH_RESET_CYCLES;
            datapath_reset <= 1'b1;
            sweep_remaining <= 7'(STATE_SWEEP_CYCLES);
        end else begin
            if (datapath_reset_request || bist_active) begin
                datapath_reset_hold <= DATAPATH_RESET_CYCLES;
            end else if (datapath_reset_hold != '0) begin
                datapath_reset_hold <= datapath_reset_hold - 4'd1;
            end
            datapath_reset <= datapath_reset_next;
            if (datapath_reset) begin
                sweep_remaining <= 7'(STATE_SWEEP_CYCLES);
            end else if (sweep_remaining != '0) begin
                sweep_remaining <= sweep_remaining - 7'd1;
            end
        end
    end

    // Unit clears
    // state_port starts its sweep in the first cycle without datapath_reset and runs it for
    // STATE_SWEEP_CYCLES cycles. sweep_remaining counts the same cycles here, so clear_next is
    // what sweep_busy will be in the next cycle, and every copy below equals sweep_busy.
    assign clear_next = datapath_reset_next || datapath_reset || (sweep_remaining > 7'd1);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clear_capture <= 1'b1;
            clear_filter <= 1'b1;
            clear_fft <= 1'b1;
            clear_channel <= 1'b1;
            clear_timing <= 1'b1;
            clear_decoder <= 1'b1;
            clear_host <= 1'b1;
            core_ready <= 1'b0;
        end else begin
            clear_capture <= clear_next;
            clear_filter <= clear_next;
            clear_fft <= clear_next;
            clear_channel <= clear_next;
            clear_timing <= clear_next;
            clear_decoder <= clear_next;
            clear_host <= clear_next;
            core_ready <= !clear_host;
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_rst_n) begin
            assert (clear_channel == sweep_busy)
                else $error("rx_core: unit clear and STATE sweep out of step");
        end
    end

    // SRAM wrappers
    sram_64x64 u_hist0 (
        .clk       (clk_core),
        .men       (hist0_men),
        .wen       (hist0_wen),
        .ren       (hist0_ren),
        .addr      (hist0_addr),
        .din       (hist0_din),
        .bm        (hist0_bm),
        .dout      (hist0_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[5:0]),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ({64{1'b1}})
    );

    sram_64x64 u_hist1 (
        .clk       (clk_core),
        .men       (hist1_men),
        .wen       (hist1_wen),
        .ren       (hist1_ren),
        .addr      (hist1_addr),
        .din       (hist1_din),
        .bm        (hist1_bm),
        .dout      (hist1_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[5:0]),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ({64{1'b1}})
    );

    sram_64x64 u_coef (
        .clk       (clk_core),
        .men       (coef_men),
        .wen       (coef_wen),
        .ren       (coef_ren),
        .addr      (coef_addr),
        .din       (coef_din),
        .bm        (coef_bm),
        .dout      (coef_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[5:0]),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ({64{1'b1}})
    );

    sram_64x64 u_state (
        .clk       (clk_core),
        .men       (state_men),
        .wen       (state_wen),
        .ren       (state_ren),
        .addr      (state_addr),
        .din       (state_din),
        .bm        (state_bm),
        .dout      (state_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men[3]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[5:0]),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ({64{1'b1}})
    );

    sram_256x64 u_proj0 (
        .clk       (clk_core),
        .men       (proj0_men),
        .wen       (proj0_wen),
        .ren       (proj0_ren),
        .addr      (proj0_addr),
        .din       (proj0_din),
        .bm        (proj0_bm),
        .dout      (proj0_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men[4]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ({64{1'b1}})
    );

    sram_256x64 u_proj1 (
        .clk       (clk_core),
        .men       (proj1_men),
        .wen       (proj1_wen),
        .ren       (proj1_ren),
        .addr      (proj1_addr),
        .din       (proj1_din),
        .bm        (proj1_bm),
        .dout      (proj1_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men[5]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ({64{1'b1}})
    );

    sram_256x32 u_surv0 (
        .clk       (clk_core),
        .men       (surv_men[0]),
        .wen       (surv_wen[0]),
        .ren       (surv_ren[0]),
        .addr      (surv_addr[0]),
        .din       (surv_din[0]),
        .bm        (surv_bm[0]),
        .dout      (surv_dout[0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[6]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_data}}),
        .bist_bm   ({32{1'b1}})
    );

    sram_256x32 u_surv1 (
        .clk       (clk_core),
        .men       (surv_men[1]),
        .wen       (surv_wen[1]),
        .ren       (surv_ren[1]),
        .addr      (surv_addr[1]),
        .din       (surv_din[1]),
        .bm        (surv_bm[1]),
        .dout      (surv_dout[1]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[7]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({32{bist_data}}),
        .bist_bm   ({32{1'b1}})
    );

    // ADC capture
    adc_capture u_capture (
        .adc_clk      (adc_clk),
        .adc_rst_n    (adc_rst_n),
        .adc_data     (adc_data),
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .core_ready   (core_ready),
        .clear        (clear_capture),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q)
    );

    // Polyphase filter and DFT
    pfb_filter u_filter (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .clear        (clear_filter),
        .enable       (receive_enable),
        .scan_en      (gate_test_enable),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .coef_write   (coef_write),
        .coef_index   (coef_index),
        .coef_value   (coef_value),
        .coef_ack     (coef_ack),
        .hist0_men    (hist0_men),
        .hist0_wen    (hist0_wen),
        .hist0_ren    (hist0_ren),
        .hist0_addr   (hist0_addr),
        .hist0_din    (hist0_din),
        .hist0_bm     (hist0_bm),
        .hist0_dout   (hist0_dout),
        .hist1_men    (hist1_men),
        .hist1_wen    (hist1_wen),
        .hist1_ren    (hist1_ren),
        .hist1_addr   (hist1_addr),
        .hist1_din    (hist1_din),
        .hist1_bm     (hist1_bm),
        .hist1_dout   (hist1_dout),
        .coefmem_men  (coef_men),
        .coefmem_wen  (coef_wen),
        .coefmem_ren  (coef_ren),
        .coefmem_addr (coef_addr),
        .coefmem_din  (coef_din),
        .coefmem_bm   (coef_bm),
        .coefmem_dout (coef_dout),
        .branch_valid (branch_valid),
        .branch_index (branch_index),
        .branch_i     (branch_i),
        .branch_q     (branch_q),
        .frame_odd    (frame_odd)
    );

    pfb_fft u_fft (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .clear          (clear_fft),
        .scan_en        (gate_test_enable),
        .branch_valid   (branch_valid),
        .branch_index   (branch_index),
        .branch_i       (branch_i),
        .branch_q       (branch_q),
        .frame_odd      (frame_odd),
        .channel_enable (channel_enable),
        .channel_bin    (channel_bin),
        .channel_valid  (channel_valid),
        .channel_index  (channel_index),
        .channel_i      (channel_i),
        .channel_q      (channel_q)
    );

    // Channel unit and its STATE port
    channel_unit u_channel (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .clear          (clear_channel),
        .scan_en        (gate_test_enable),
        .receive_enable (receive_enable),
        .channel_valid  (channel_valid),
        .channel_index  (channel_index),
        .channel_i      (channel_i),
        .channel_q      (channel_q),
        .state_req      (ch_req),
        .state_we       (ch_we),
        .state_addr     (ch_addr),
        .state_wdata    (ch_wdata),
        .state_bm       (ch_bm),
        .state_rdata    (ch_rdata),
        .state_rvalid   (ch_rvalid),
        .proj_valid     (proj_valid),
        .proj_channel   (proj_channel),
        .proj_sample    (proj_sample)
    );

    state_port u_state_port (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .datapath_reset (datapath_reset),
        .ch_req         (ch_req),
        .ch_we          (ch_we),
        .ch_addr        (ch_addr),
        .ch_wdata       (ch_wdata),
        .ch_bm          (ch_bm),
        .ch_rdata       (ch_rdata),
        .ch_rvalid      (ch_rvalid),
        .dec_req        (dec_req),
        .dec_we         (dec_we),
        .dec_addr       (dec_addr),
        .dec_wdata      (dec_wdata),
        .dec_bm         (dec_bm),
        .dec_gnt        (dec_gnt),
        .dec_rdata      (dec_rdata),
        .dec_rvalid     (dec_rvalid),
        .men            (state_men),
        .wen            (state_wen),
        .ren            (state_ren),
        .addr           (state_addr),
        .din            (state_din),
        .bm             (state_bm),
        .dout           (state_dout),
        .sweep_busy     (sweep_busy)
    );

    // Timing unit
    timing_unit u_timing (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .clear            (clear_timing),
        .scan_en          (gate_test_enable),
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

    // Decoder
    decoder #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_decoder (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .clear               (clear_decoder),
        .scan_en             (gate_test_enable),
        .metric_valid        (metric_valid),
        .metric_channel      (metric_channel),
        .metric_word         (metric_word),
        .state_req           (dec_req),
        .state_we            (dec_we),
        .state_addr          (dec_addr),
        .state_wdata         (dec_wdata),
        .state_bm            (dec_bm),
        .state_gnt           (dec_gnt),
        .state_rdata         (dec_rdata),
        .state_rvalid        (dec_rvalid),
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

    // Host link
    host_link u_host (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .host_clk               (host_clk),
        .host_rst_n             (host_rst_n),
        .host_rx_valid          (host_rx_valid),
        .host_rx_data           (host_rx_data),
        .host_rx_ready          (host_rx_ready),
        .host_tx_valid          (host_tx_valid),
        .host_tx_data           (host_tx_data),
        .host_tx_ready          (host_tx_ready),
        .core_ready             (core_ready),
        .clear                  (clear_host),
        .bist_active            (bist_active),
        .bist_done              (bist_done),
        .bist_fail              (bist_fail),
        .datapath_reset_request (datapath_reset_request),
        .receive_enable         (receive_enable),
        .channel_enable         (channel_enable),
        .channel_bin            (channel_bin),
        .channel_encoding       (channel_encoding),
        .channel_blf            (channel_blf),
        .channel_length         (channel_length),
        .coef_write             (coef_write),
        .coef_index             (coef_index),
        .coef_value             (coef_value),
        .coef_ack               (coef_ack),
        .sample_valid           (sample_valid),
        .sample_i               (sample_i),
        .rec_valid              (rec_valid),
        .rec_data               (rec_data),
        .rec_last               (rec_last),
        .rec_ready              (rec_ready),
        .stat_record            (stat_record),
        .stat_drop              (stat_drop),
        .stat_crc_error         (stat_crc_error),
        .stat_discard           (stat_discard),
        .stat_queue_overflow    (stat_queue_overflow),
        .traceback_done         (traceback_done),
        .traceback_cycles       (traceback_cycles),
        .clear_done             (clear_done),
        .clear_cycles           (clear_cycles)
    );

    // Memory BIST
    assign functional_men = {surv_men[1], surv_men[0], proj1_men, proj0_men, state_men, coef_men, hist1_men, hist0_men};

    mbist u_mbist (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (gate_test_enable),
        .bist_start     (bist_start),
        .functional_men (functional_men),
        .bist_active    (bist_active),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .hist0_dout     (hist0_dout),
        .hist1_dout     (hist1_dout),
        .coef_dout      (coef_dout),
        .state_dout     (state_dout),
        .proj0_dout     (proj0_dout),
        .proj1_dout     (proj1_dout),
        .surv0_dout     (surv_dout[0]),
        .surv1_dout     (surv_dout[1])
    );

    // Scan chain tails are tied low here and reconnected when the chains are stitched
    logic [2:0] scan_tail;

    assign scan_tail = '0;

    for (genvar i = 0; i < 3; i++) begin : g_scan_out
        sg13g2_and2_1 u_gate (
            .A (test_mode),
            .B (scan_tail[i]),
            .X (scan_out[i])
        );
    end

endmodule
