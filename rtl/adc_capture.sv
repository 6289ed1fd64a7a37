// ADC sample capture and crossing into the core clock.
// I is taken at the rising edge of adc_clk and Q at the falling edge that follows, and the pair is
// written to an 8-entry dual-clock FIFO at the next rising edge. Pairs are only taken while the ADC
// domain is out of reset and the core reports ready through a synchronizer. The core side pops every
// word at once, after it has seen the ADC domain leave reset, and drops it while the receive path is
// cleared.

module adc_capture (
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic [11:0] adc_data,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_ready,
    input  logic        clear,
    output logic        sample_valid,
    output logic [11:0] sample_i,
    output logic [11:0] sample_q
);

    logic        adc_core_ready;
    logic        i_taken;
    logic [11:0] i_sample;
    logic        pair_ready;
    logic [11:0] q_sample;

    logic        adc_ready;
    logic        fifo_valid;
    logic [23:0] fifo_data;

    // Core ready into adc_clk
    sync_2ff u_ready_sync (
        .clk   (adc_clk),
        .rst_n (adc_rst_n),
        .d     (core_ready),
        .q     (adc_core_ready)
    );

    // I on the rising edge
    always_ff @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            i_taken <= 1'b0;
        end else begin
            i_taken <= adc_core_ready;
        end
    end

    always_ff @(posedge adc_clk) begin
        i_sample <= adc_data;
    end

    // Q on the falling edge
    always_ff @(negedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            pair_ready <= 1'b0;
        end else begin
            pair_ready <= i_taken;
        end
    end

    always_ff @(negedge adc_clk) begin
        q_sample <= adc_data;
    end

    // ADC domain out of reset, seen on the core clock. The core pops nothing until then, because
    // adc_clk may be stopped while rst_n is low and a reset that is already low at power-up makes no
    // falling edge in simulation, so the write pointer can keep its start state until adc_clk runs.
    sync_2ff u_adc_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (adc_rst_n),
        .q     (adc_ready)
    );

    // The pair is written at the next rising edge, while i_sample still holds its I
    async_fifo #(
        .WIDTH (24),
        .DEPTH (8)
    ) u_fifo (
        .wr_clk   (adc_clk),
        .wr_rst_n (adc_rst_n),
        .wr_valid (pair_ready),
        .wr_data  ({i_sample, q_sample}),
        .wr_full  (),
        .wr_level (),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_ready (adc_ready),
        .rd_valid (fifo_valid),
        .rd_data  (fifo_data)
    );

    // Core side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= fifo_valid && adc_ready && !clear;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_valid) begin
            sample_i <= fifo_data[23:12];
            sample_q <= fifo_data[11:0];
        end
    end

endmodule
