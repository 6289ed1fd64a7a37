// Mode and reply configuration of each channel, one clock gate a row

module timing_state (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_en,
    input  logic [15:0] channel_enable,
    input  logic [3:0]  read_channel,
    output logic [1:0]  read_mode,
    output logic [17:0] read_config,
    input  logic [3:0]  mode_channel,
    output logic [1:0]  mode_at_channel,
    input  logic        write_enable,
    input  logic [3:0]  write_channel,
    input  logic [1:0]  write_mode,
    input  logic [17:0] write_config
);

    localparam logic [1:0] MODE_IDLE = 2'd0;

    logic [17:0] configs [16];
    logic [1:0]  modes [16];

    for (genvar c = 0; c < 16; c++) begin : g_row
        logic        row_write;
        logic        row_clk;
        logic [17:0] config_value;
        logic [1:0]  mode_value;

        assign row_write = write_enable && (write_channel == 4'(c));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (row_write),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        // The configuration is not reset: it is only read while the mode is not MODE_IDLE
        always_ff @(posedge row_clk) begin
            config_value <= write_config;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                mode_value <= MODE_IDLE;
            end else if (clear || !channel_enable[c]) begin
                mode_value <= MODE_IDLE;
            end else if (row_write) begin
                mode_value <= write_mode;
            end
        end

        assign configs[c] = config_value;
        assign modes[c] = mode_value;
    end

    assign read_mode = modes[read_channel];
    assign read_config = configs[read_channel];
    assign mode_at_channel = modes[mode_channel];

endmodule
