// Filter bank unit testbench: pfb_filter and pfb_fft on the kit's SRAM model, checked against model/pfb.py

`timescale 1ns/1ps

module pfb_tb;

    localparam int MAX_SAMPLES = 8192;
    localparam int MAX_OUTPUTS = 8192;
    localparam int MAX_BRANCHES = 16384;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic clear = 1'b0;
    logic enable = 1'b0;

    always #3.676 clk = ~clk;

    // Watchdog
    initial begin
        #2ms;
        $fatal(1, "pfb_tb: watchdog expired");
    end

    // Device, driven on the falling edge
    logic             sample_valid = 1'b0;
    logic [11:0]      sample_i = '0;
    logic [11:0]      sample_q = '0;
    logic             coef_write = 1'b0;
    logic [7:0]       coef_index = '0;
    logic [15:0]      coef_value = '0;
    logic             coef_ack;
    logic [15:0]      channel_enable = '0;
    logic [15:0][4:0] channel_bin = '0;
    logic             branch_valid;
    logic [4:0]       branch_index;
    logic [17:0]      branch_i;
    logic [17:0]      branch_q;
    logic             frame_odd;
    logic             channel_valid;
    logic [3:0]       channel_index;
    logic [15:0]      channel_i;
    logic [15:0]      channel_q;

    logic        hist0_men, hist0_wen, hist0_ren, hist1_men, hist1_wen, hist1_ren;
    logic        coef_men, coef_wen, coef_ren;
    logic [5:0]  hist0_addr, hist1_addr, coef_addr;
    logic [63:0] hist0_din, hist0_bm, hist0_dout, hist1_din, hist1_bm, hist1_dout;
    logic [63:0] coef_din, coef_bm, coef_dout;

    pfb_filter u_filter (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .enable       (enable),
        .scan_en      (1'b0),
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
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .scan_en        (1'b0),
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

    sram_64x64 u_hist0 (
        .clk (clk), .men (hist0_men), .wen (hist0_wen), .ren (hist0_ren), .addr (hist0_addr),
        .din (hist0_din), .bm (hist0_bm), .dout (hist0_dout),
        .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0),
        .bist_din ('0), .bist_bm ('0)
    );

    sram_64x64 u_hist1 (
        .clk (clk), .men (hist1_men), .wen (hist1_wen), .ren (hist1_ren), .addr (hist1_addr),
        .din (hist1_din), .bm (hist1_bm), .dout (hist1_dout),
        .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0),
        .bist_din ('0), .bist_bm ('0)
    );

    sram_64x64 u_coef (
        .clk (clk), .men (coef_men), .wen (coef_wen), .ren (coef_ren), .addr (coef_addr),
        .din (coef_din), .bm (coef_bm), .dout (coef_dout),
        .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0),
        .bist_din ('0), .bist_bm ('0)
    );

    // Case data
    string       vectors = "vectors";
    logic [15:0] taps [256];
    logic [23:0] samples [MAX_SAMPLES];
    logic [15:0] config_words [21];
    logic [35:0] expected [MAX_OUTPUTS];
    logic [41:0] expected_branches [MAX_BRANCHES];
    int          branch_count;
    int          branches_received;
    int          sample_count;
    int          expected_count;
    int          received;
    int          mismatches;
    int          total_compared;
    int          total_branches;
    bit          checking;
    bit          rewriting;
    longint      cycle = 0;
    longint      frame_end_cycle;
    longint      first_output_cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Compare every channel output with the model, in order
    always @(posedge clk) begin
        if (channel_valid) begin
            if (!checking || received >= expected_count) begin
                mismatches++;
                $display("pfb_tb: unexpected output channel %0d", channel_index);
            end else begin
                if ({channel_index, channel_q, channel_i} !== expected[received]) begin
                    mismatches++;
                    if (mismatches <= 10) begin
                        $display("pfb_tb: output %0d got ch %0d (%0d, %0d), model ch %0d (%0d, %0d)", received,
                                 channel_index, $signed(channel_i), $signed(channel_q),
                                 expected[received][35:32], $signed(expected[received][15:0]),
                                 $signed(expected[received][31:16]));
                    end
                end
                if (received == 0) begin
                    first_output_cycle = cycle;
                end
                received++;
            end
        end
    end

    // Compare every branch with the model as well
    always @(posedge clk) begin
        if (branch_valid) begin
            if (!checking || branches_received >= branch_count) begin
                mismatches++;
                $display("pfb_tb: unexpected branch %0d", branch_index);
            end else begin
                if ({frame_odd, branch_index, branch_q, branch_i} !== expected_branches[branches_received]) begin
                    mismatches++;
                    if (mismatches <= 10) begin
                        $display("pfb_tb: branch %0d got %0d (%0d, %0d) odd %0d, model %0d (%0d, %0d) odd %0d",
                                 branches_received, branch_index, $signed(branch_i), $signed(branch_q), frame_odd,
                                 expected_branches[branches_received][40:36],
                                 $signed(expected_branches[branches_received][17:0]),
                                 $signed(expected_branches[branches_received][35:18]),
                                 expected_branches[branches_received][41]);
                    end
                end
                branches_received++;
            end
        end
    end

    // Register-block handshake for one coefficient
    task automatic write_tap(input int index);
        @(negedge clk);
        coef_index = 8'(index);
        coef_value = taps[index];
        coef_write = 1'b1;
        do begin
            @(negedge clk);
        end while (!coef_ack);
        coef_write = 1'b0;
    endtask

    // Rewrites the same taps while the filter runs, to exercise the spare-cycle writes
    initial begin
        forever begin
            @(negedge clk);
            if (rewriting) begin
                for (int index = 0; index < 256 && rewriting; index++) begin
                    write_tap(index);
                end
            end
        end
    end

    task automatic run_case(input string name, input bit rewrite, input bit clear_after);
        int wait_cycles;

        $readmemh({vectors, "/", name, "_taps.hex"}, taps);
        $readmemh({vectors, "/", name, "_samples.hex"}, samples);
        $readmemh({vectors, "/", name, "_config.hex"}, config_words);
        $readmemh({vectors, "/", name, "_expect.hex"}, expected);
        $readmemh({vectors, "/", name, "_branches.hex"}, expected_branches);
        sample_count   = config_words[17];
        expected_count = config_words[18];
        branch_count   = config_words[19];

        // Taps go in while the filter is disabled
        enable = 1'b0;
        for (int index = 0; index < 256; index++) begin
            write_tap(index);
        end

        channel_enable = config_words[0];
        for (int channel = 0; channel < 16; channel++) begin
            channel_bin[channel] = config_words[1 + channel][4:0];
        end
        received          = 0;
        branches_received = 0;
        checking          = 1'b1;
        @(negedge clk);
        enable = 1'b1;
        rewriting = rewrite;

        // 16 samples in 136 cycles: each pair of gaps adds up to 17 cycles, split at random from 7/10 to 10/7
        for (int index = 0; index < sample_count; index++) begin
            @(negedge clk);
            sample_valid = 1'b1;
            {sample_q, sample_i} = samples[index];
            if (index == 255) begin
                frame_end_cycle = cycle;
            end
            @(negedge clk);
            sample_valid = 1'b0;
            if (index % 2 == 0) begin
                wait_cycles = 5 + ($urandom % 4);
            end else begin
                wait_cycles = 13 - wait_cycles;
            end
            repeat (wait_cycles) @(negedge clk);
        end

        rewriting = 1'b0;
        repeat (300) @(negedge clk);
        if (received != expected_count || branches_received != branch_count) begin
            mismatches++;
            $display("pfb_tb: case %s gave %0d outputs and %0d branches, model %0d and %0d", name, received,
                     branches_received, expected_count, branch_count);
        end
        total_compared += received;
        total_branches += branches_received;
        $display("pfb_tb: case %s: %0d branches and %0d channel outputs compared, the first output %0d cycles after the last sample of frame 15",
                 name, branches_received, received, first_output_cycle - frame_end_cycle);

        // Datapath reset between cases, or only the enable falling, which leaves a frame inside the FFT
        checking = 1'b0;
        @(negedge clk);
        if (clear_after) begin
            clear = 1'b1;
            repeat (4) @(negedge clk);
            clear = 1'b0;
        end else begin
            enable = 1'b0;
        end
    endtask

    initial begin
        void'($value$plusargs("vectors=%s", vectors));
        mismatches     = 0;
        total_compared = 0;
        total_branches = 0;
        checking       = 1'b0;
        rewriting      = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);

        run_case("tones", 1'b0, 1'b1);
        run_case("noise", 1'b1, 1'b0);
        run_case("extremes", 1'b0, 1'b1);
        run_case("saturation", 1'b0, 1'b1);
        run_case("ties", 1'b0, 1'b1);
        run_case("rounding", 1'b0, 1'b1);

        if (mismatches == 0 && total_compared > 0) begin
            $display("pfb_tb: PASS, %0d branches and %0d channel outputs equal to the model", total_branches,
                     total_compared);
            $finish;
        end else begin
            $fatal(1, "pfb_tb: FAIL, %0d mismatches in %0d branches and %0d outputs", mismatches, total_branches,
                   total_compared);
        end
    end

endmodule
