// Unit testbench of the ADC capture: pairing, order, drops and the first sample after each reset

`timescale 1ns/1ps

module adc_capture_tb;

    logic clk = 1'b0;
    logic adc_clk = 1'b0;
    logic adc_running = 1'b0;
    logic rst_n = 1'b1;

    // rst_n falls after time 0, so that every asynchronous reset sees an edge
    initial #1 rst_n = 1'b0;

    always #3.676 clk = ~clk;
    always #31.25 if (adc_running) adc_clk = ~adc_clk;

    logic        core_rst_n;
    logic        adc_rst_n;
    logic [11:0] adc_data = '0;
    logic        core_ready = 1'b0;
    logic        clear = 1'b1;
    logic        sample_valid;
    logic [11:0] sample_i;
    logic [11:0] sample_q;

    reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
    reset_sync u_adc_reset (.clk(adc_clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(adc_rst_n));

    adc_capture dut (
        .adc_clk      (adc_clk),
        .adc_rst_n    (adc_rst_n),
        .adc_data     (adc_data),
        .clk          (clk),
        .rst_n        (core_rst_n),
        .core_ready   (core_ready),
        .clear        (clear),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q)
    );

    int errors = 0;

    task automatic fail(input string text);
        $error("%s", text);
        errors++;
    endtask

    // Sample k has I = 2k and Q = 2k+1, each valid 4 ns either side of its edge
    int rising_count = 0;

    always @(posedge adc_clk) begin
        rising_count++;
        #4 adc_data = 12'(2 * rising_count + 1);
    end

    always @(negedge adc_clk) begin
        #4 adc_data = 12'(2 * (rising_count + 1));
    end

    // Every sample delivered is a whole pair and follows the one before
    int last_index = -1;
    int first_index = -1;
    int delivered = 0;

    always @(posedge clk) begin
        if (sample_valid) begin
            if (sample_q != sample_i + 12'd1) fail($sformatf("I %h paired with Q %h", sample_i, sample_q));
            if (clear) fail("sample delivered during clear");
            if (first_index < 0) first_index = sample_i / 2;
            else if (sample_i / 2 != 12'(last_index + 1)) fail($sformatf("sample %0d follows %0d", sample_i / 2, last_index));
            last_index = sample_i / 2;
            delivered++;
        end
    end

    // The core's ready flop follows clear by one cycle
    always @(posedge clk) begin
        core_ready <= core_rst_n && !clear;
    end

    task automatic check_first(input int ready_edge, input string label);
        int expected;
        expected = ready_edge + 3;
        wait (first_index >= 0);
        $display("%s: first sample %0d, core ready before rising edge %0d", label, first_index, ready_edge + 1);
        if (first_index != expected && first_index != expected + 1) fail($sformatf("%s: first sample %0d, expected %0d", label, first_index, expected));
    endtask

    initial begin
        #(2ms);
        $error("watchdog expired");
        $finish;
    end

    initial begin
        int ready_edge;

        // ADC clock late: running only long after rst_n and the core
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (20) @(posedge clk);
        #1 clear = 1'b0;
        repeat (200) @(posedge clk);
        if (delivered != 0) fail("samples without an ADC clock");
        adc_running = 1'b1;
        ready_edge = 2;
        check_first(ready_edge, "late adc_clk");
        repeat (300) @(posedge clk);

        // Datapath reset in mid-stream
        first_index = -1;
        #1 clear = 1'b1;
        repeat (80) @(posedge clk);
        #1 clear = 1'b0;
        @(posedge core_ready);
        ready_edge = rising_count;
        check_first(ready_edge, "datapath reset");
        repeat (300) @(posedge clk);

        // rst_n in mid-stream with both clocks running
        first_index = -1;
        #1 rst_n = 1'b0;
        clear = 1'b1;
        repeat (10) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (70) @(posedge clk);
        #1 clear = 1'b0;
        @(posedge core_ready);
        ready_edge = rising_count;
        check_first(ready_edge, "rst_n");
        repeat (2000) @(posedge clk);
        $display("%0d samples delivered", delivered);

        if (errors == 0) $display("ADC BENCH PASS");
        else $display("ADC BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
