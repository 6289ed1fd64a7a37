// Unit testbench of the host link

`timescale 1ns/1ps

module host_link_tb;

    import edgerton_pkg::*;

    localparam real CORE_HALF = 3.676;
    localparam real HOST_HALF = 10.0;

    logic clk = 1'b0;
    logic host_clk = 1'b0;
    logic rst_n = 1'b1;

    // rst_n falls after time 0, so that every asynchronous reset sees an edge
    initial #1 rst_n = 1'b0;

    always #(CORE_HALF) clk = ~clk;
    always #(HOST_HALF) host_clk = ~host_clk;

    logic core_rst_n;
    logic host_rst_n;

    reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
    reset_sync u_host_reset (.clk(host_clk), .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(host_rst_n));

    // Host pins
    logic       host_rx_valid = 1'b0;
    logic [3:0] host_rx_data = '0;
    logic       host_rx_ready;
    logic       host_tx_valid;
    logic [3:0] host_tx_data;
    logic       host_tx_ready = 1'b1;

    // Core side
    logic              clear;
    logic              core_ready;
    logic              bist_active = 1'b0;
    logic              bist_done = 1'b0;
    logic              bist_fail = 1'b0;
    logic              datapath_reset_request;
    logic              receive_enable;
    logic [15:0]       channel_enable;
    logic [15:0][4:0]  channel_bin;
    logic [15:0][1:0]  channel_encoding;
    logic [15:0][7:0]  channel_blf;
    logic [15:0][7:0]  channel_length;
    logic              coef_write;
    logic [7:0]        coef_index;
    logic [15:0]       coef_value;
    logic              coef_ack = 1'b0;
    logic              sample_valid = 1'b0;
    logic [11:0]       sample_i = '0;
    logic              rec_valid;
    logic [31:0]       rec_data;
    logic              rec_last;
    logic              rec_ready;
    logic              stat_record = 1'b0;
    logic              stat_drop = 1'b0;
    logic              stat_crc_error = 1'b0;
    logic              stat_discard = 1'b0;
    logic              stat_queue_overflow = 1'b0;
    logic              traceback_done = 1'b0;
    logic [15:0]       traceback_cycles = '0;
    logic              clear_done = 1'b0;
    logic [15:0]       clear_cycles = '0;

    host_link dut (.*);

    int errors = 0;

    task automatic fail(input string text);
        $error("%s", text);
        errors++;
    endtask

    // Datapath reset as the core holds it: a few cycles plus the 64-cycle sweep
    int  clear_count;
    logic clear_extra = 1'b0;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clear_count <= 72;
            core_ready <= 1'b0;
        end else begin
            if (datapath_reset_request) begin
                clear_count <= 72;
            end else if (clear_count != 0) begin
                clear_count <= clear_count - 1;
            end
            core_ready <= !clear;
        end
    end

    assign clear = (clear_count != 0) || bist_active || clear_extra;

    // The first sample delivered after clear falls
    logic        sample_pending = 1'b1;
    logic [15:0] sample_first = '0;

    always @(posedge clk) begin
        if (clear) begin
            sample_pending <= 1'b1;
            sample_first <= '0;
        end else if (sample_valid && sample_pending) begin
            sample_pending <= 1'b0;
            sample_first <= {{4{sample_i[11]}}, sample_i};
        end
    end

    // Filter stand-in: acknowledges coefficient writes after a random delay
    logic [7:0]  coef_log_index [$];
    logic [15:0] coef_log_value [$];

    initial begin
        forever begin
            @(posedge clk);
            if (coef_write && core_rst_n) begin
                repeat ($urandom_range(1, 20)) begin
                    @(posedge clk);
                    if (!coef_write) fail("coef_write dropped before its ack");
                end
                coef_log_index.push_back(coef_index);
                coef_log_value.push_back(coef_value);
                #1 coef_ack = 1'b1;
                @(posedge clk);
                #1 coef_ack = 1'b0;
            end
        end
    end

    // Decoder stand-in: records of five words, with gaps
    logic [31:0] record_source [$];
    logic [31:0] record_expect [$];
    int          record_word = 0;
    logic        record_gap = 1'b0;

    assign rec_valid = (record_source.size() != 0) && !record_gap;
    assign rec_data = (record_source.size() != 0) ? record_source[0] : '0;
    assign rec_last = (record_word == 4);

    always @(posedge clk) begin
        record_gap <= ($urandom_range(0, 3) == 0);
        if (rec_valid && rec_ready) begin
            record_word <= (record_word == 4) ? 0 : record_word + 1;
            #1 void'(record_source.pop_front());
        end
    end

    task automatic queue_record(input int channel);
        logic [31:0] word;
        for (int w = 0; w < 5; w++) begin
            word = (w == 4) ? {8'd0, 8'(channel), 16'h1000 | 16'(channel << 8) | 16'd96} : $urandom();
            record_source.push_back(word);
            record_expect.push_back(word);
        end
    endtask

    // Host receiver: splits the nibble stream into packets
    logic [23:0] answers [$];
    int          records_seen = 0;
    int          nibbles_seen = 0;
    int          stalled_nibbles = 0;
    logic        tx_stall = 1'b0;
    int          packet_kind = 0;
    int          packet_count = 0;
    logic [31:0] packet_word;

    always @(posedge host_clk) begin
        if (host_tx_valid && host_tx_ready) begin
            nibbles_seen++;
            if (tx_stall) stalled_nibbles++;
            receive_nibble(host_tx_data);
        end
    end

    task automatic receive_nibble(input logic [3:0] value);
        packet_word = {packet_word[27:0], value};
        packet_count++;
        case (packet_kind)
            0: begin
                packet_count = 0;
                packet_word = '0;
                if (value == HOST_READ_ANSWER) packet_kind = 1;
                else if (value == HOST_RECORD) packet_kind = 2;
                else fail($sformatf("packet starts with %h", value));
            end
            1: begin
                if (packet_count == 6) begin
                    answers.push_back(packet_word[23:0]);
                    packet_kind = 0;
                end
            end
            default: begin
                if (packet_count % 8 == 0) begin
                    if (record_expect.size() == 0) begin
                        fail("record word with none expected");
                    end else begin
                        if (packet_word != record_expect[0]) begin
                            fail($sformatf("record word is %h, expected %h", packet_word, record_expect[0]));
                        end
                        void'(record_expect.pop_front());
                    end
                    if (packet_count == 40) begin
                        records_seen++;
                        packet_kind = 0;
                    end
                end
            end
        endcase
    endtask

    always @(posedge host_clk) begin
        #2 host_tx_ready = !tx_stall && ($urandom_range(0, 4) != 0);
    end

    // Host sender
    int rx_taken = 0;

    always @(posedge host_clk) begin
        if (host_rx_valid && host_rx_ready) rx_taken++;
    end

    task automatic send_nibble(input logic [3:0] value);
        if ($urandom_range(0, 3) == 0) begin
            repeat ($urandom_range(1, 3)) @(posedge host_clk);
        end
        #2;
        host_rx_valid = 1'b1;
        host_rx_data = value;
        do @(posedge host_clk); while (!host_rx_ready);
        #2;
        host_rx_valid = 1'b0;
        host_rx_data = $urandom();
    endtask

    task automatic write_register(input logic [7:0] addr, input logic [15:0] data);
        send_nibble(HOST_WRITE);
        send_nibble(addr[7:4]);
        send_nibble(addr[3:0]);
        send_nibble(data[15:12]);
        send_nibble(data[11:8]);
        send_nibble(data[7:4]);
        send_nibble(data[3:0]);
    endtask

    task automatic read_register(input logic [7:0] addr, output logic [15:0] data);
        logic [23:0] answer;
        int waited;
        send_nibble(HOST_READ);
        send_nibble(addr[7:4]);
        send_nibble(addr[3:0]);
        waited = 0;
        while (answers.size() == 0 && waited < 20000) begin
            @(posedge host_clk);
            waited++;
        end
        if (answers.size() == 0) begin
            fail($sformatf("no answer to a read of %h", addr));
            data = 'x;
        end else begin
            answer = answers.pop_front();
            if (answer[23:16] != addr) fail($sformatf("answer for %h carries address %h", addr, answer[23:16]));
            data = answer[15:0];
        end
    endtask

    task automatic expect_register(input logic [7:0] addr, input logic [15:0] value);
        logic [15:0] data;
        read_register(addr, data);
        if (data !== value) fail($sformatf("register %h reads %h, expected %h", addr, data, value));
    endtask

    task automatic pulse(ref logic signal, input int count);
        repeat (count) begin
            @(posedge clk);
            #1 signal = 1'b1;
            @(posedge clk);
            #1 signal = 1'b0;
        end
    endtask

    // Transfer rule: host_rx_ready never high while either domain is in reset or the core is not ready
    logic core_ready_seen;

    always @(posedge host_clk) begin
        if (host_rx_ready && !host_rst_n) fail("host_rx_ready high in host reset");
        if (host_rx_ready && (!core_rst_n || !core_ready_seen)) fail("host_rx_ready high while the core is not ready");
    end

    // Allow the synchronizer delay: ready must fall within three host edges of the core going busy
    int core_busy_edges = 0;

    always @(posedge host_clk) begin
        core_busy_edges <= (core_ready && core_rst_n) ? 0 : core_busy_edges + 1;
    end

    assign core_ready_seen = (core_busy_edges < 3);

    // First nibble after a reset: valid is held from the moment rst_n rises
    task automatic check_first_nibble();
        int edges;
        logic [23:0] answer;
        edges = 0;
        #2;
        host_rx_valid = 1'b1;
        host_rx_data = HOST_READ;
        while (1) begin
            @(posedge host_clk);
            edges++;
            if (host_rx_ready) break;
        end
        $display("first nibble taken at host_clk edge %0d after rst_n rose", edges);
        if (edges < 6) fail("a nibble was taken before both domains left reset");
        #2;
        host_rx_data = 4'h0;
        @(posedge host_clk);
        while (!host_rx_ready) @(posedge host_clk);
        #2;
        host_rx_data = 4'h0;
        @(posedge host_clk);
        while (!host_rx_ready) @(posedge host_clk);
        #2;
        host_rx_valid = 1'b0;
        wait (answers.size() != 0);
        answer = answers.pop_front();
        if (answer != {REG_ID, CHIP_ID}) fail($sformatf("first read answered %h", answer));
    endtask

    task automatic apply_reset();
        #3 rst_n = 1'b0;
        host_rx_valid = 1'b0;
        repeat (3) @(posedge host_clk);
        packet_kind = 0;
        answers.delete();
        record_source.delete();
        record_expect.delete();
        record_word = 0;
        @(negedge host_clk);
        rst_n = 1'b1;
    endtask

    // Watchdog
    initial begin
        #(20ms);
        $error("watchdog expired");
        $finish;
    end

    initial begin
        logic [15:0] data;

        // Reset, then a read offered from the first cycle
        repeat (4) @(posedge host_clk);
        @(negedge host_clk);
        rst_n = 1'b1;
        check_first_nibble();

        // Registers
        expect_register(REG_ID, CHIP_ID);
        expect_register(REG_STATUS, 16'h0000);
        write_register(REG_CHANNEL_ENABLE, 16'hA5C3);
        write_register(REG_CHANNEL_CONFIG + 8'd3, 16'h7D6B);
        write_register(REG_CHANNEL_CONFIG + 8'd15, 16'h14FF);
        write_register(REG_CHANNEL_LENGTH + 8'd3, 16'hFF80);
        write_register(REG_ID, 16'h1234);
        write_register(REG_RECORDS_SENT, 16'h1234);
        write_register(REG_CONTROL, 16'h0001);
        expect_register(REG_CHANNEL_ENABLE, 16'hA5C3);
        expect_register(REG_CHANNEL_CONFIG + 8'd3, 16'h7D6B & 16'hFF7F);
        expect_register(REG_CHANNEL_CONFIG + 8'd15, 16'h14FF & 16'hFF7F);
        expect_register(REG_CHANNEL_LENGTH + 8'd3, 16'h0080);
        expect_register(REG_ID, CHIP_ID);
        expect_register(REG_RECORDS_SENT, 16'h0000);
        expect_register(REG_CONTROL, 16'h0001);
        expect_register(8'h06, 16'h0000);
        expect_register(8'hFF, 16'h0000);
        if (channel_enable != 16'hA5C3) fail("channel_enable output");
        if (channel_bin[3] != 5'h0B || channel_encoding[3] != 2'd3 || channel_blf[3] != 8'h7D) fail("channel 3 configuration outputs");
        if (channel_length[3] != 8'h80) fail("channel 3 length output");
        if (receive_enable) fail("receive enabled without coefficients");

        // Unknown opcodes
        send_nibble(4'h0);
        send_nibble(4'h7);
        send_nibble(4'hF);
        expect_register(REG_PROTOCOL_ERRORS, 16'd3);

        // Coefficients: the last two, then index 0 again after the wrap
        write_register(REG_COEF_INDEX, 16'h00FE);
        write_register(REG_COEF_DATA, 16'hBEEF);
        expect_register(REG_STATUS, 16'h0000);
        write_register(REG_COEF_DATA, 16'h8001);
        write_register(REG_COEF_DATA, 16'h0123);
        expect_register(REG_COEF_INDEX, 16'h0001);
        expect_register(REG_STATUS, 16'h0003);
        if (!receive_enable) fail("receive not enabled with coefficients valid");
        if (coef_log_index.size() != 3) fail($sformatf("%0d coefficient writes seen", coef_log_index.size()));
        else if (coef_log_index[0] != 8'hFE || coef_log_index[1] != 8'hFF || coef_log_index[2] != 8'h00
                 || coef_log_value[0] != 16'hBEEF || coef_log_value[1] != 16'h8001 || coef_log_value[2] != 16'h0123)
            fail("coefficient indices or values");

        // Statistics and their clear
        pulse(stat_record, 5);
        pulse(stat_crc_error, 2);
        pulse(stat_discard, 1);
        pulse(stat_queue_overflow, 4);
        traceback_cycles = 16'd250;
        pulse(traceback_done, 1);
        traceback_cycles = 16'd190;
        pulse(traceback_done, 1);
        clear_cycles = 16'd1100;
        pulse(clear_done, 1);
        expect_register(REG_RECORDS_SENT, 16'd5);
        expect_register(REG_CRC_ERRORS, 16'd2);
        expect_register(REG_RECORDS_DISCARDED, 16'd1);
        expect_register(REG_QUEUE_OVERFLOWS, 16'd4);
        expect_register(REG_LONGEST_TRACEBACK, 16'd250);
        expect_register(REG_LONGEST_CLEAR, 16'd1100);
        pulse(stat_drop, 65537);
        expect_register(REG_REPLIES_DROPPED, 16'hFFFF);
        write_register(REG_CONTROL, 16'h0005);
        expect_register(REG_REPLIES_DROPPED, 16'd0);
        expect_register(REG_RECORDS_SENT, 16'd0);
        expect_register(REG_LONGEST_TRACEBACK, 16'd0);
        expect_register(REG_PROTOCOL_ERRORS, 16'd0);
        expect_register(REG_CONTROL, 16'h0001);

        // Records while the host holds host_tx_ready low
        tx_stall = 1'b1;
        for (int r = 0; r < 4; r++) queue_record(r);
        repeat (400) @(posedge host_clk);
        if (stalled_nibbles != 0) fail("nibbles moved while host_tx_ready was low");
        if (record_source.size() < 15) fail("records taken beyond the transmit queue while stalled");
        tx_stall = 1'b0;
        wait (records_seen == 4);

        // Read answers between records
        for (int r = 0; r < 6; r++) queue_record(r + 8);
        for (int k = 0; k < 6; k++) expect_register(REG_ID, CHIP_ID);
        wait (records_seen == 10);
        if (record_expect.size() != 0) fail("records missing");

        // Datapath reset: commands wait, FIRST_SAMPLE_I follows the first sample after it
        fork
            begin
                for (int s = 0; s < 40; s++) begin
                    repeat (9) @(posedge clk);
                    #1 sample_valid = 1'b1;
                    sample_i = 12'h800 + 12'(s);
                    @(posedge clk);
                    #1 sample_valid = 1'b0;
                end
            end
            begin
                write_register(REG_CONTROL, 16'h0003);
                write_register(REG_CHANNEL_ENABLE, 16'h0001);
            end
        join
        expect_register(REG_CHANNEL_ENABLE, 16'h0001);
        read_register(REG_FIRST_SAMPLE_I, data);
        $display("FIRST_SAMPLE_I after the datapath reset reads %h", data);
        if (data != sample_first || data[15:8] != 8'hF8) fail("FIRST_SAMPLE_I is not the first sample after clear");

        // A read that reaches the core during clear is answered at once, with STATUS[2] set
        send_nibble(HOST_READ);
        send_nibble(REG_STATUS[7:4]);
        send_nibble(REG_STATUS[3:0]);
        @(posedge clk);
        #1 clear_extra = 1'b1;
        repeat (200) @(posedge host_clk);
        if (answers.size() == 0) begin
            fail("a read of STATUS waited for the end of clear");
        end else if (answers[0][23:16] !== REG_STATUS || answers[0][2:1] !== 2'b10) begin
            fail($sformatf("STATUS during clear reads %h, expected bit 2 set and bit 1 clear", answers[0][15:0]));
        end
        clear_extra = 1'b0;
        wait (answers.size() != 0);
        void'(answers.pop_front());

        // BIST: coefficients lost, ready low throughout
        bist_active = 1'b1;
        repeat (200) @(posedge host_clk);
        if (host_rx_ready) fail("host_rx_ready high during BIST");
        bist_active = 1'b0;
        bist_done = 1'b1;
        expect_register(REG_STATUS, 16'h0028);
        if (receive_enable) fail("receive enabled after BIST");

        // Reset in mid-record, then the first nibble again
        for (int r = 0; r < 3; r++) queue_record(r);
        begin
            int start;
            start = nibbles_seen;
            wait (nibbles_seen > start + 50);
        end
        if (packet_kind != 2) fail("reset did not fall inside a record");
        apply_reset();
        check_first_nibble();
        expect_register(REG_STATUS, 16'h0008);
        expect_register(REG_CHANNEL_ENABLE, 16'h0000);

        repeat (50) @(posedge host_clk);
        if (errors == 0) $display("HOST BENCH PASS");
        else $display("HOST BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
