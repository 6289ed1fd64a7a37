// Host link: nibble receiver and transmitter on host_clk, registers and record packing on the core clock

module host_link (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              host_clk,
    input  logic              host_rst_n,

    input  logic              host_rx_valid,
    input  logic [3:0]        host_rx_data,
    output logic              host_rx_ready,
    output logic              host_tx_valid,
    output logic [3:0]        host_tx_data,
    input  logic              host_tx_ready,

    input  logic              core_ready,
    input  logic              clear,
    input  logic              bist_active,
    input  logic              bist_done,
    input  logic              bist_fail,
    output logic              datapath_reset_request,

    output logic              receive_enable,
    output logic [15:0]       channel_enable,
    output logic [15:0][4:0]  channel_bin,
    output logic [15:0][1:0]  channel_encoding,
    output logic [15:0][7:0]  channel_blf,
    output logic [15:0][7:0]  channel_length,

    output logic              coef_write,
    output logic [7:0]        coef_index,
    output logic [15:0]       coef_value,
    input  logic              coef_ack,

    input  logic              sample_valid,
    input  logic [11:0]       sample_i,

    input  logic              rec_valid,
    input  logic [31:0]       rec_data,
    input  logic              rec_last,
    output logic              rec_ready,

    input  logic              stat_record,
    input  logic              stat_drop,
    input  logic              stat_crc_error,
    input  logic              stat_discard,
    input  logic              stat_queue_overflow,
    input  logic              traceback_done,
    input  logic [15:0]       traceback_cycles,
    input  logic              clear_done,
    input  logic [15:0]       clear_cycles
);

    logic        rx_command_valid;
    logic [25:0] rx_command;
    logic [3:0]  command_level;
    logic        command_valid;
    logic [25:0] command;
    logic        command_pop;

    logic        answer_valid;
    logic [7:0]  answer_addr;
    logic [15:0] answer_data;
    logic        answer_taken;

    logic        packer_valid;
    logic [3:0]  packer_nibble;
    logic        transmit_full;
    logic        transmit_valid;
    logic [3:0]  transmit_nibble;
    logic        transmit_pop;

    // Host to chip
    host_rx u_rx (
        .clk           (host_clk),
        .rst_n         (host_rst_n),
        .core_ready    (core_ready),
        .host_rx_valid (host_rx_valid),
        .host_rx_data  (host_rx_data),
        .host_rx_ready (host_rx_ready),
        .queue_level   (command_level),
        .command_valid (rx_command_valid),
        .command       (rx_command)
    );

    async_fifo #(
        .WIDTH (26),
        .DEPTH (8)
    ) u_command_fifo (
        .wr_clk   (host_clk),
        .wr_rst_n (host_rst_n),
        .wr_valid (rx_command_valid),
        .wr_data  (rx_command),
        .wr_full  (),
        .wr_level (command_level),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_ready (command_pop),
        .rd_valid (command_valid),
        .rd_data  (command)
    );

    // Registers
    host_registers u_registers (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .command_valid          (command_valid),
        .command                (command),
        .command_pop            (command_pop),
        .answer_valid           (answer_valid),
        .answer_addr            (answer_addr),
        .answer_data            (answer_data),
        .answer_taken           (answer_taken),
        .clear                  (clear),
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

    // Chip to host
    host_packer u_packer (
        .clk          (clk),
        .rst_n        (rst_n),
        .answer_valid (answer_valid),
        .answer_addr  (answer_addr),
        .answer_data  (answer_data),
        .answer_taken (answer_taken),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_last     (rec_last),
        .rec_ready    (rec_ready),
        .queue_full   (transmit_full),
        .nibble_valid (packer_valid),
        .nibble       (packer_nibble)
    );

    async_fifo #(
        .WIDTH (4),
        .DEPTH (8)
    ) u_transmit_fifo (
        .wr_clk   (clk),
        .wr_rst_n (rst_n),
        .wr_valid (packer_valid),
        .wr_data  (packer_nibble),
        .wr_full  (transmit_full),
        .wr_level (),
        .rd_clk   (host_clk),
        .rd_rst_n (host_rst_n),
        .rd_ready (transmit_pop),
        .rd_valid (transmit_valid),
        .rd_data  (transmit_nibble)
    );

    host_tx u_tx (
        .clk           (host_clk),
        .rst_n         (host_rst_n),
        .queue_valid   (transmit_valid),
        .queue_data    (transmit_nibble),
        .queue_pop     (transmit_pop),
        .host_tx_valid (host_tx_valid),
        .host_tx_data  (host_tx_data),
        .host_tx_ready (host_tx_ready)
    );

endmodule
