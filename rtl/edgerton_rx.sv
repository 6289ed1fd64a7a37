// Edgerton-RX chip top: the pad ring around the core

module edgerton_rx (
    input  wire        adc_clk,
    input  wire [11:0] adc_data,
    input  wire        host_clk,
    input  wire        host_rx_valid,
    input  wire [3:0]  host_rx_data,
    output wire        host_rx_ready,
    output wire        host_tx_valid,
    output wire [3:0]  host_tx_data,
    input  wire        host_tx_ready,
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [2:0]  scan_in,
    output wire [2:0]  scan_out,
    input  wire        bist_start,
    output wire        bist_done,
    output wire        bist_fail
);

    localparam int NUM_ENGINES = 3;

    logic        core_adc_clk;
    logic [11:0] core_adc_data;
    logic        core_host_clk;
    logic        core_host_rx_valid;
    logic [3:0]  core_host_rx_data;
    logic        core_host_rx_ready;
    logic        core_host_tx_valid;
    logic [3:0]  core_host_tx_data;
    logic        core_host_tx_ready;
    logic        core_clk_core;
    logic        core_rst_n;
    logic        core_test_mode;
    logic        core_scan_en;
    logic [2:0]  core_scan_in;
    logic [2:0]  core_scan_out;
    logic        core_bist_start;
    logic        core_bist_done;
    logic        core_bist_fail;

    // Input pads take their port through a net, because the pad pin is an inout
    wire        adc_clk_pad;
    wire [11:0] adc_data_pad;
    wire        host_clk_pad;
    wire        host_rx_valid_pad;
    wire [3:0]  host_rx_data_pad;
    wire        host_tx_ready_pad;
    wire        clk_core_pad;
    wire        rst_n_pad;
    wire        test_mode_pad;
    wire        scan_en_pad;
    wire [2:0]  scan_in_pad;
    wire        bist_start_pad;

    assign adc_clk_pad = adc_clk;
    assign adc_data_pad = adc_data;
    assign host_clk_pad = host_clk;
    assign host_rx_valid_pad = host_rx_valid;
    assign host_rx_data_pad = host_rx_data;
    assign host_tx_ready_pad = host_tx_ready;
    assign clk_core_pad = clk_core;
    assign rst_n_pad = rst_n;
    assign test_mode_pad = test_mode;
    assign scan_en_pad = scan_en;
    assign scan_in_pad = scan_in;
    assign bist_start_pad = bist_start;

    // West: ADC
    sg13g2_IOPadIn u_pad_adc_data_11 (.pad(adc_data_pad[11]), .p2c(core_adc_data[11]));
    sg13g2_IOPadIn u_pad_adc_data_10 (.pad(adc_data_pad[10]), .p2c(core_adc_data[10]));
    sg13g2_IOPadIn u_pad_adc_data_9 (.pad(adc_data_pad[9]), .p2c(core_adc_data[9]));
    sg13g2_IOPadIn u_pad_adc_data_8 (.pad(adc_data_pad[8]), .p2c(core_adc_data[8]));
    sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data_pad[7]), .p2c(core_adc_data[7]));
    sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data_pad[6]), .p2c(core_adc_data[6]));
    sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk_pad), .p2c(core_adc_clk));
    sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data_pad[5]), .p2c(core_adc_data[5]));
    sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data_pad[4]), .p2c(core_adc_data[4]));
    sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data_pad[3]), .p2c(core_adc_data[3]));
    sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data_pad[2]), .p2c(core_adc_data[2]));
    sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data_pad[1]), .p2c(core_adc_data[1]));
    sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data_pad[0]), .p2c(core_adc_data[0]));

    // East: host link
    sg13g2_IOPadIn u_pad_host_rx_valid (.pad(host_rx_valid_pad), .p2c(core_host_rx_valid));
    sg13g2_IOPadIn u_pad_host_rx_data_3 (.pad(host_rx_data_pad[3]), .p2c(core_host_rx_data[3]));
    sg13g2_IOPadIn u_pad_host_rx_data_2 (.pad(host_rx_data_pad[2]), .p2c(core_host_rx_data[2]));
    sg13g2_IOPadIn u_pad_host_rx_data_1 (.pad(host_rx_data_pad[1]), .p2c(core_host_rx_data[1]));
    sg13g2_IOPadIn u_pad_host_rx_data_0 (.pad(host_rx_data_pad[0]), .p2c(core_host_rx_data[0]));
    sg13g2_IOPadOut16mA u_pad_host_rx_ready (.pad(host_rx_ready), .c2p(core_host_rx_ready));
    sg13g2_IOPadOut16mA u_pad_host_tx_valid (.pad(host_tx_valid), .c2p(core_host_tx_valid));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_3 (.pad(host_tx_data[3]), .c2p(core_host_tx_data[3]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_2 (.pad(host_tx_data[2]), .c2p(core_host_tx_data[2]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_1 (.pad(host_tx_data[1]), .c2p(core_host_tx_data[1]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_0 (.pad(host_tx_data[0]), .c2p(core_host_tx_data[0]));
    sg13g2_IOPadIn u_pad_host_tx_ready (.pad(host_tx_ready_pad), .p2c(core_host_tx_ready));

    // South: clocks, reset and test
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n_pad), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode_pad), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en_pad), .p2c(core_scan_en));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in_pad[2]), .p2c(core_scan_in[2]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in_pad[1]), .p2c(core_scan_in[1]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in_pad[0]), .p2c(core_scan_in[0]));
    sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core_pad), .p2c(core_clk_core));
    sg13g2_IOPadIn u_pad_bist_start (.pad(bist_start_pad), .p2c(core_bist_start));
    sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(core_bist_done));
    sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(core_bist_fail));
    sg13g2_IOPadOut4mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
    sg13g2_IOPadOut4mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
    sg13g2_IOPadOut4mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
    sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk_pad), .p2c(core_host_clk));

    // Supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

    rx_core #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_core (
        .adc_clk       (core_adc_clk),
        .adc_data      (core_adc_data),
        .host_clk      (core_host_clk),
        .host_rx_valid (core_host_rx_valid),
        .host_rx_data  (core_host_rx_data),
        .host_rx_ready (core_host_rx_ready),
        .host_tx_valid (core_host_tx_valid),
        .host_tx_data  (core_host_tx_data),
        .host_tx_ready (core_host_tx_ready),
        .clk_core      (core_clk_core),
        .rst_n         (core_rst_n),
        .test_mode     (core_test_mode),
        .scan_en       (core_scan_en),
        .scan_in       (core_scan_in),
        .scan_out      (core_scan_out),
        .bist_start    (core_bist_start),
        .bist_done     (core_bist_done),
        .bist_fail     (core_bist_fail)
    );

endmodule
