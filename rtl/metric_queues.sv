// Sixteen two-entry metric queues, one per channel, each a ring with its own write and read
// pointer. Every entry has its own clock gate and is loaded only when written, so the storage
// needs neither a hold nor a shift multiplexer. A word that finds its queue full is lost even if
// a word leaves in the same cycle, which keeps the pops off the clock-gate enables.

module metric_queues
    import edgerton_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_en,

    input  logic        metric_valid,
    input  logic [3:0]  metric_channel,
    input  logic [63:0] metric_word,

    input  logic [15:0] pop,
    input  logic [3:0]  select,
    output logic [15:0] filled,
    output logic [15:0] head_first,
    output logic [15:0] head_last,
    output logic [57:0] selected,
    output logic        accepted,
    output logic        overflow
);

    logic [15:0][57:0] entry0;
    logic [15:0][57:0] entry1;
    logic [15:0][1:0]  count;
    logic [15:0]       write_pointer;
    logic [15:0]       read_pointer;
    logic [15:0]       push;
    logic [15:0]       lost;
    logic [15:0]       load0;
    logic [15:0]       load1;

    // Push decode
    always_comb begin
        for (int c = 0; c < 16; c++) begin
            push[c] = metric_valid && !clear && metric_channel == 4'(c);
            lost[c] = push[c] && count[c] == 2'd2;
            load0[c] = push[c] && !lost[c] && !write_pointer[c];
            load1[c] = push[c] && !lost[c] && write_pointer[c];
        end
    end

    assign accepted = (push & ~lost) != '0;

    // Counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
            overflow <= 1'b0;
        end else begin
            overflow <= |lost;
            for (int c = 0; c < 16; c++) begin
                if (clear) begin
                    write_pointer[c] <= 1'b0;
                    read_pointer[c] <= 1'b0;
                end else begin
                    if (push[c] && !lost[c]) begin
                        write_pointer[c] <= !write_pointer[c];
                    end
                    if (pop[c]) begin
                        read_pointer[c] <= !read_pointer[c];
                    end
                end
                if (clear) begin
                    count[c] <= 2'd0;
                end else if (pop[c] && !(push[c] && !lost[c])) begin
                    count[c] <= count[c] - 2'd1;
                end else if (push[c] && !lost[c] && !pop[c]) begin
                    count[c] <= count[c] + 2'd1;
                end
            end
        end
    end

    // Entries
    for (genvar c = 0; c < 16; c++) begin : g_queue
        logic        clock0;
        logic        clock1;
        logic [57:0] stored0;
        logic [57:0] stored1;

        clock_gate u_gate0 (
            .clk         (clk),
            .enable      (load0[c]),
            .test_enable (scan_en),
            .gated_clk   (clock0)
        );

        clock_gate u_gate1 (
            .clk         (clk),
            .enable      (load1[c]),
            .test_enable (scan_en),
            .gated_clk   (clock1)
        );

        always_ff @(posedge clock0) begin
            stored0 <= metric_word[57:0];
        end

        always_ff @(posedge clock1) begin
            stored1 <= metric_word[57:0];
        end

        assign entry0[c] = stored0;
        assign entry1[c] = stored1;
    end

    // Heads
    always_comb begin
        for (int c = 0; c < 16; c++) begin
            filled[c] = count[c] != 2'd0;
            head_first[c] = read_pointer[c] ? entry1[c][METRIC_FIRST] : entry0[c][METRIC_FIRST];
            head_last[c] = read_pointer[c] ? entry1[c][METRIC_LAST] : entry0[c][METRIC_LAST];
        end
    end

    assign selected = read_pointer[select] ? entry1[select] : entry0[select];

    // No queue overflows
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (lost == '0)
            else $error("metric queue overflow on channels %b", lost);
        end
    end

endmodule
