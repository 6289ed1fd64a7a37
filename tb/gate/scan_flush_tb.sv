// Scan flush of the gate netlist: every chain shifts a pseudo-random sequence, once before and once after a capture
`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 3;
    localparam int MAX_CYCLES = 40000;
    localparam int SHOWN = 5;
    localparam int SEARCH = 16;

    logic       tester_clock = 1'b0;
    logic       rst_n = 1'b0;
    logic       test_mode = 1'b1;
    logic       scan_en = 1'b1;
    logic [2:0] scan_in = '0;
    wire  [2:0] scan_out;
    wire        host_rx_ready;
    wire        host_tx_valid;
    wire  [3:0] host_tx_data;
    wire        bist_done;
    wire        bist_fail;

    // One tester waveform on every clock pin
    edgerton_rx dut (
        .clk_core      (tester_clock),
        .adc_clk       (tester_clock),
        .host_clk      (tester_clock),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .adc_data      (12'd0),
        .host_rx_valid (1'b0),
        .host_rx_data  (4'd0),
        .host_rx_ready (host_rx_ready),
        .host_tx_valid (host_tx_valid),
        .host_tx_data  (host_tx_data),
        .host_tx_ready (1'b0),
        .bist_start    (1'b0),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    int    length [CHAINS];
    bit    invert [CHAINS];
    bit    sent [CHAINS][MAX_CYCLES];
    logic  seen [CHAINS][MAX_CYCLES];
    int    errors [CHAINS];
    int    checked [CHAINS];
    int    longest;
    int    capture_cycle;
    int    last_cycle;
    bit    [31:0] lfsr [CHAINS];

    // Galois LFSR, taps 32 22 2 1
    function automatic bit [31:0] advance(bit [31:0] state);
        return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
    endfunction

    function automatic bit in_window(int chain, int cycle);
        int origin;
        origin = cycle - length[chain];
        return (origin >= 0 && cycle < capture_cycle) || (origin >= capture_cycle && cycle <= last_cycle);
    endfunction

    // Tester cycle: rising edge, inputs 5 ns later, falling edge at 20 ns, outputs strobed at 35 ns
    task automatic tester_cycle(int cycle, bit enable);
        tester_clock = 1'b1;
        #5;
        scan_en = enable;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = advance(lfsr[chain]);
            sent[chain][cycle] = lfsr[chain][0];
            scan_in[chain] = lfsr[chain][0];
        end
        #15;
        tester_clock = 1'b0;
        #15;
        for (int chain = 0; chain < CHAINS; chain++) begin
            seen[chain][cycle] = scan_out[chain];
            if (in_window(chain, cycle)) begin
                checked[chain]++;
                if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
                    errors[chain]++;
                    if (errors[chain] <= SHOWN) begin
                        $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                 scan_out[chain], sent[chain][cycle - length[chain]] ^ invert[chain]);
                    end
                end
            end
        end
        #5;
    endtask

    // Bits that the capture changed, against a shift in its place
    function automatic int captured_bits(int chain);
        int changed;
        changed = 0;
        for (int cycle = capture_cycle; cycle < capture_cycle + length[chain]; cycle++) begin
            changed += (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ invert[chain]));
        end
        return changed;
    endfunction

    // Delay and polarity at which the chain's output best matches its input before the capture
    function automatic int best_delay(int chain, output int agreeing, output int compared, output bit flipped);
        int best;
        int same;
        int total;
        best = length[chain];
        agreeing = -1;
        compared = 0;
        flipped = 1'b0;
        for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
            same = 0;
            total = 0;
            for (int cycle = length[chain] + SEARCH; cycle < capture_cycle; cycle++) begin
                if (delay > 0 && cycle - delay >= 0) begin
                    total++;
                    same += (seen[chain][cycle] === sent[chain][cycle - delay]);
                end
            end
            if (same > agreeing || total - same > agreeing) begin
                flipped = (total - same > same);
                agreeing = flipped ? total - same : same;
                compared = total;
                best = delay;
            end
        end
        return best;
    endfunction

    initial begin
        int failed;
        int agreeing;
        int compared;
        int delay;
        int flag;
        bit flipped;
        int changed;

        // Chain lengths from the netlist's trace
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "scan_flush: no length for chain %0d (+chain%0d_length=N)", chain, chain);
            end
            if (!$value$plusargs($sformatf("chain%0d_invert=%%d", chain), flag)) begin
                flag = 0;
            end
            invert[chain] = (flag != 0);
            longest = (length[chain] > longest) ? length[chain] : longest;
            lfsr[chain] = 32'h1D0F_5A5A ^ (32'h0101_0101 * (chain + 1));
            errors[chain] = 0;
            checked[chain] = 0;
        end

        // Each phase checks every chain over at least its own length
        capture_cycle = 2 * longest + SEARCH;
        last_cycle = capture_cycle + 2 * longest;
        if (last_cycle >= MAX_CYCLES) begin
            $fatal(1, "scan_flush: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
        end

        // Reset pulse, then shift
        #40;
        rst_n = 1'b1;
        #40;
        for (int cycle = 0; cycle <= last_cycle; cycle++) begin
            tester_cycle(cycle, cycle != capture_cycle - 1);
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            changed = captured_bits(chain);
            if (errors[chain] == 0 && checked[chain] > 0 && changed > 0) begin
                $display("scan_flush: chain %0d: %0d flops, %0d bits out as shifted in, %0d bits changed by the capture",
                         chain, length[chain], checked[chain], changed);
            end
            else if (errors[chain] == 0) begin
                failed++;
                $display("scan_flush: chain %0d: the capture changed no bit, so scan_en low did not select the functional inputs",
                         chain);
            end
            else begin
                failed++;
                delay = best_delay(chain, agreeing, compared, flipped);
                $display("scan_flush: chain %0d: %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
                if (compared > 0 && agreeing == compared) begin
                    $display("scan_flush: chain %0d: the output follows the input %0d cycles later%s, where the trace gives %0d cycles%s",
                             chain, delay, flipped ? " inverted" : "", length[chain], invert[chain] ? " inverted" : "");
                end
                else begin
                    $display("scan_flush: chain %0d: no delay within %0d cycles of %0d fits the output (best %0d of %0d bits)",
                             chain, SEARCH, length[chain], agreeing, compared);
                end
            end
        end
        if (failed == 0) begin
            $display("FLUSH PASS");
        end
        else begin
            $error("FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(40.0 * MAX_CYCLES + 1000.0);
        $fatal(1, "scan_flush: watchdog after %0d cycles", MAX_CYCLES);
    end

endmodule
