// Unit testbench of the memory BIST, with the kit's SRAM models
// +test=pass: clean macros, two BIST runs in mid-traffic
// +test=stuck_hist0, +test=stuck_proj1, +test=stuck_surv0: one bit held in one macro, bist_fail expected
// +test=intrude: a unit accesses a macro next to the A_BIST_EN edge, the A_BIST_EN assertion must fire

`timescale 1ns/1ps

module mbist_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    // rst_n falls after time 0, so that every asynchronous reset sees an edge
    initial #1 rst_n = 1'b0;
    logic bist_start = 1'b0;

    always #3.676 clk = ~clk;

    // Macro ports
    logic [7:0]  men;
    logic [7:0]  wen;
    logic [7:0]  ren;
    logic [7:0]  addr [8];
    logic [63:0] din [8];
    logic [63:0] dout [8];

    logic        bist_active;
    logic        bist_done;
    logic        bist_fail;
    logic        bist_en;
    logic [7:0]  bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic        bist_data;

    sram_64x64 u_hist0 (.clk(clk), .men(men[0]), .wen(wen[0]), .ren(ren[0]), .addr(addr[0][5:0]), .din(din[0]), .bm('1), .dout(dout[0]),
        .bist_en(bist_en), .bist_men(bist_men[0]), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr[5:0]), .bist_din({64{bist_data}}), .bist_bm('1));
    sram_64x64 u_hist1 (.clk(clk), .men(men[1]), .wen(wen[1]), .ren(ren[1]), .addr(addr[1][5:0]), .din(din[1]), .bm('1), .dout(dout[1]),
        .bist_en(bist_en), .bist_men(bist_men[1]), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr[5:0]), .bist_din({64{bist_data}}), .bist_bm('1));
    sram_64x64 u_coef (.clk(clk), .men(men[2]), .wen(wen[2]), .ren(ren[2]), .addr(addr[2][5:0]), .din(din[2]), .bm('1), .dout(dout[2]),
        .bist_en(bist_en), .bist_men(bist_men[2]), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr[5:0]), .bist_din({64{bist_data}}), .bist_bm('1));
    sram_64x64 u_state (.clk(clk), .men(men[3]), .wen(wen[3]), .ren(ren[3]), .addr(addr[3][5:0]), .din(din[3]), .bm('1), .dout(dout[3]),
        .bist_en(bist_en), .bist_men(bist_men[3]), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr[5:0]), .bist_din({64{bist_data}}), .bist_bm('1));
    sram_256x64 u_proj0 (.clk(clk), .men(men[4]), .wen(wen[4]), .ren(ren[4]), .addr(addr[4]), .din(din[4]), .bm('1), .dout(dout[4]),
        .bist_en(bist_en), .bist_men(bist_men[4]), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_din({64{bist_data}}), .bist_bm('1));
    sram_256x64 u_proj1 (.clk(clk), .men(men[5]), .wen(wen[5]), .ren(ren[5]), .addr(addr[5]), .din(din[5]), .bm('1), .dout(dout[5]),
        .bist_en(bist_en), .bist_men(bist_men[5]), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_din({64{bist_data}}), .bist_bm('1));
    sram_256x32 u_surv0 (.clk(clk), .men(men[6]), .wen(wen[6]), .ren(ren[6]), .addr(addr[6]), .din(din[6][31:0]), .bm('1), .dout(dout[6][31:0]),
        .bist_en(bist_en), .bist_men(bist_men[6]), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_din({32{bist_data}}), .bist_bm('1));
    sram_256x32 u_surv1 (.clk(clk), .men(men[7]), .wen(wen[7]), .ren(ren[7]), .addr(addr[7]), .din(din[7][31:0]), .bm('1), .dout(dout[7][31:0]),
        .bist_en(bist_en), .bist_men(bist_men[7]), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_din({32{bist_data}}), .bist_bm('1));

    assign dout[6][63:32] = '0;
    assign dout[7][63:32] = '0;

    mbist dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .bist_start     (bist_start),
        .functional_men (men),
        .bist_active    (bist_active),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .hist0_dout     (dout[0]),
        .hist1_dout     (dout[1]),
        .coef_dout      (dout[2]),
        .state_dout     (dout[3]),
        .proj0_dout     (dout[4]),
        .proj1_dout     (dout[5]),
        .surv0_dout     (dout[6][31:0]),
        .surv1_dout     (dout[7][31:0])
    );

    string test_name;
    int    errors = 0;

    task automatic fail(input string text);
        $error("%s", text);
        errors++;
    endtask

    // Units: random traffic, stopping two cycles after the datapath reset as the real units do
    logic [1:0] active_delay;
    logic       traffic;
    logic       intrude = 1'b0;
    logic       bist_en_seen;

    always @(posedge clk) begin
        active_delay <= {active_delay[0], bist_active};
        bist_en_seen <= bist_en;
        traffic = rst_n && !bist_active && !active_delay[0] && !active_delay[1];
        for (int m = 0; m < 8; m++) begin
            men[m] <= traffic && ($urandom_range(0, 2) != 0);
            wen[m] <= $urandom_range(0, 1);
            ren[m] <= $urandom_range(0, 1);
            addr[m] <= $urandom();
            din[m] <= {$urandom(), $urandom()};
        end
        if (intrude && bist_en && !bist_en_seen) begin
            men[0] <= 1'b1;
        end
    end

    // A bit that always reads one value, restored after every write
    int   stuck_macro = -1;
    int   stuck_word;
    int   stuck_bit;
    logic stuck_value;

    always @(negedge clk) begin
        case (stuck_macro)
            0: u_hist0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck_value;
            5: u_proj1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck_value;
            6: u_surv0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck_value;
            default: ;
        endcase
    end

    // BIST run from start to done
    task automatic run_bist(input logic expect_fail);
        int cycles;
        #1.3 bist_start = 1'b1;
        cycles = 0;
        while (!bist_active) begin
            @(posedge clk);
            cycles++;
            if (cycles > 10) begin
                fail("BIST did not start");
                return;
            end
        end
        #1;
        if (bist_done) fail("bist_done still high after a new start");
        cycles = 0;
        while (!bist_done && cycles < 8000) begin
            @(posedge clk);
            cycles++;
            if (!bist_active && !bist_done) fail("bist_active fell before bist_done");
        end
        $display("BIST took %0d cycles, bist_fail %b", cycles, bist_fail);
        $display("FIGURE bist_cycles %0d", cycles);
        if (!bist_done) fail("BIST did not finish");
        if (bist_fail !== expect_fail) fail($sformatf("bist_fail is %b, expected %b", bist_fail, expect_fail));

        // March C- leaves every word at zero
        if (!expect_fail) begin
            for (int w = 0; w < 64; w++) begin
                if (u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] !== '0) fail("COEF not cleared by BIST");
            end
        end
        bist_start = 1'b0;
        repeat (300) begin
            @(posedge clk);
            if (!bist_done || bist_fail !== expect_fail) fail("BIST result did not hold");
        end
    endtask

    initial begin
        #(1ms);
        $error("watchdog expired");
        $finish;
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "pass";
        case (test_name)
            "stuck_hist0": begin
                stuck_macro = 0;
                stuck_word = 37;
                stuck_bit = 63;
                stuck_value = 1'b1;
            end
            "stuck_proj1": begin
                stuck_macro = 5;
                stuck_word = 200;
                stuck_bit = 0;
                stuck_value = 1'b0;
            end
            "stuck_surv0": begin
                stuck_macro = 6;
                stuck_word = 255;
                stuck_bit = 17;
                stuck_value = 1'b1;
            end
            "intrude": intrude = 1'b1;
            default: ;
        endcase

        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
        if (bist_done || bist_fail || bist_active || bist_en) fail("BIST outputs not low after reset");
        repeat (200) @(posedge clk);

        run_bist(stuck_macro >= 0);
        repeat (100) @(posedge clk);

        // A second start clears the result and runs again
        run_bist(stuck_macro >= 0);

        // Reset clears the result
        #1 rst_n = 1'b0;
        #20;
        if (bist_done || bist_fail) fail("reset did not clear the BIST result");
        rst_n = 1'b1;

        repeat (20) @(posedge clk);
        if (errors == 0) $display("MBIST BENCH PASS");
        else $display("MBIST BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
