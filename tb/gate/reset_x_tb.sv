// Four-state reset of the gate netlist: no control output may stay unknown once rst_n has acted
`timescale 1ns/1ps

module reset_x_tb;

    localparam realtime CORE_PERIOD = 7.352;
    localparam realtime HOST_PERIOD = 20.0;
    localparam realtime ADC_PERIOD = 62.5;
    localparam realtime RESET_LOW = 500.0;
    localparam realtime SETTLE = 100.0;
    localparam realtime WATCHDOG = 60000.0;
    localparam int OUTPUTS = 8;

    logic        clk_core = 1'b0;
    logic        host_clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [11:0] adc_data = '0;
    logic        host_rx_valid = 1'b0;
    logic [3:0]  host_rx_data = '0;
    logic        host_tx_ready = 1'b0;
    wire         host_rx_ready;
    wire         host_tx_valid;
    wire  [3:0]  host_tx_data;
    wire  [2:0]  scan_out;
    wire         bist_done;
    wire         bist_fail;

    edgerton_rx dut (
        .clk_core      (clk_core),
        .adc_clk       (adc_clk),
        .host_clk      (host_clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (3'b000),
        .scan_out      (scan_out),
        .adc_data      (adc_data),
        .host_rx_valid (host_rx_valid),
        .host_rx_data  (host_rx_data),
        .host_rx_ready (host_rx_ready),
        .host_tx_valid (host_tx_valid),
        .host_tx_data  (host_tx_data),
        .host_tx_ready (host_tx_ready),
        .bist_start    (1'b0),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // Clocks at their functional rates, out of phase
    initial begin
        #1.1;
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #4.7;
        forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    end

    initial begin
        #9.3;
        forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
    end

    // ADC samples, known but changing
    initial begin
        logic [15:0] lfsr;
        lfsr = 16'hACE1;
        forever begin
            @(adc_clk);
            #4.0;
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            adc_data = lfsr[11:0];
        end
    end

    // Output watch
    string     names [OUTPUTS] = '{"host_rx_ready", "host_tx_valid", "bist_done", "bist_fail",
                                    "scan_out[0]", "scan_out[1]", "scan_out[2]",
                                    "host_tx_data with host_tx_valid high"};
    int        unknown [OUTPUTS];
    realtime   first_unknown [OUTPUTS];
    bit        watching = 1'b0;
    int        samples = 0;

    function automatic bit [OUTPUTS-1:0] unknown_outputs();
        bit [OUTPUTS-1:0] found;
        found[0] = $isunknown(host_rx_ready);
        found[1] = $isunknown(host_tx_valid);
        found[2] = $isunknown(bist_done);
        found[3] = $isunknown(bist_fail);
        found[4] = $isunknown(scan_out[0]);
        found[5] = $isunknown(scan_out[1]);
        found[6] = $isunknown(scan_out[2]);
        found[7] = host_tx_valid === 1'b1 && $isunknown(host_tx_data);
        return found;
    endfunction

    // Outputs are sampled every nanosecond and 10 ps after every change
    // The delay lets a change settle through the zero-delay cells before it is judged.
    always begin
        #1.0;
        if (watching) begin
            record(unknown_outputs());
        end
    end

    always @(host_rx_ready or host_tx_valid or host_tx_data or bist_done or bist_fail or scan_out) begin
        if (watching) begin
            #0.01;
            record(unknown_outputs());
        end
    end

    function automatic void record(bit [OUTPUTS-1:0] found);
        samples++;
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
            if (found[output_index]) begin
                if (unknown[output_index] == 0) begin
                    first_unknown[output_index] = $realtime;
                end
                unknown[output_index]++;
            end
        end
    endfunction

    // Host link: a nibble moves at a rising edge with valid and ready both high
    // The chip's outputs are read at the falling edge before it, so that no read
    // races the flops that drive them.
    logic [3:0] answer [$];

    always @(negedge host_clk) begin
        if (host_tx_valid === 1'b1 && host_tx_ready === 1'b1) begin
            answer.push_back(host_tx_data);
        end
    end

    task automatic send_nibble(logic [3:0] nibble);
        logic ready;
        host_rx_valid = 1'b1;
        host_rx_data = nibble;
        do begin
            @(negedge host_clk);
            ready = host_rx_ready;
            @(posedge host_clk);
        end while (ready !== 1'b1);
        #5.0;
        host_rx_valid = 1'b0;
        host_rx_data = '0;
    endtask

    task automatic read_register(logic [7:0] address, output logic [15:0] data);
        realtime limit;
        answer.delete();
        send_nibble(4'h2);
        send_nibble(address[7:4]);
        send_nibble(address[3:0]);
        limit = $realtime + 5000.0;
        while (answer.size() < 7 && $realtime < limit) begin
            @(posedge host_clk);
        end
        if (answer.size() < 7) begin
            $error("reset_x: no answer to the read of register %h", address);
            data = 'x;
            return;
        end
        if (answer[0] !== 4'hA || {answer[1], answer[2]} !== address) begin
            $error("reset_x: answer %h %h%h to the read of register %h", answer[0], answer[1], answer[2], address);
        end
        data = {answer[3], answer[4], answer[5], answer[6]};
        $display("reset_x: register %h reads %h", address, data);
    endtask

    initial begin
        logic [15:0] identity;
        logic [15:0] status;
        int failed;
        bit [OUTPUTS-1:0] start;

        // The start must be unknown, or the check proves nothing
        #0.5;
        start = unknown_outputs();
        if (start == '0) begin
            $error("reset_x: every control output is known before reset, so the netlist did not start from x");
        end
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
            if (start[output_index]) begin
                $display("reset_x: %s unknown at the start", names[output_index]);
            end
        end

        // Reset asserted after time 0 so that every domain sees its edge
        #0.5;
        rst_n = 1'b0;
        #SETTLE;
        watching = 1'b1;
        #(RESET_LOW - SETTLE);
        rst_n = 1'b1;

        // Traffic after reset: the identity and status registers
        @(posedge host_clk);
        #5.0;
        host_tx_ready = 1'b1;
        read_register(8'h00, identity);
        if (identity !== 16'hED52) begin
            $error("reset_x: identity %h, expected ed52", identity);
        end
        read_register(8'h02, status);
        if ($isunknown(status)) begin
            $error("reset_x: unknown bits in status %h", status);
        end
        #10000.0;

        failed = 0;
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
            if (unknown[output_index] > 0) begin
                failed++;
                $display("reset_x: %s unknown in %0d samples, first at %0.1f ns (reset rose at %0.1f ns)",
                         names[output_index], unknown[output_index], first_unknown[output_index], RESET_LOW + 1.0);
            end
        end
        $display("reset_x: %0d samples from %0.1f ns to %0.1f ns", samples, SETTLE + 1.0, $realtime);
        if (failed == 0) begin
            $display("RESET-X PASS");
        end
        else begin
            $error("RESET-X FAIL: %0d outputs unknown after reset", failed);
        end
        $finish;
    end

    initial begin
        #WATCHDOG;
        $fatal(1, "reset_x: watchdog at %0.1f ns", WATCHDOG);
    end

endmodule
