// Mode, reply configuration and history pointers of each channel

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
    input  logic [17:0] write_config,
    input  logic        history_write,
    output logic [6:0]  history_pointer,
    output logic [6:0]  history_fill,
    input  logic [3:0]  engine_channel,
    output logic [6:0]  engine_pointer,
    output logic [17:0] engine_config
);

    localparam logic [6:0] HISTORY = 7'd112;

    localparam logic [1:0] MODE_IDLE = 2'd0;

    logic [17:0] configs [16];
    logic [1:0]  modes [16];
    logic [6:0]  pointers [16];
    logic [6:0]  fills [16];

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

        // The history write of the channel's sample advances its pointer and fill count. The
        // fill count restarts whenever the channel is idle, so a replay never reaches back
        // past the last clear.
        logic [6:0] pointer_value;
        logic [6:0] fill_value;
        logic       history_row;

        assign history_row = history_write && (read_channel == 4'(c));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pointer_value <= '0;
                fill_value <= '0;
            end else begin
                if (history_row) begin
                    pointer_value <= (pointer_value == HISTORY - 7'd1) ? 7'd0 : pointer_value + 7'd1;
                end
                if (clear || !channel_enable[c]) begin
                    fill_value <= '0;
                end else if (history_row && fill_value != HISTORY) begin
                    fill_value <= fill_value + 7'd1;
                end
            end
        end

        assign configs[c] = config_value;
        assign modes[c] = mode_value;
        assign pointers[c] = pointer_value;
        assign fills[c] = fill_value;
    end

    assign history_pointer = pointers[read_channel];
    assign history_fill = fills[read_channel];
    assign engine_pointer = pointers[engine_channel];
    assign engine_config = configs[engine_channel];

    assign read_mode = modes[read_channel];
    assign read_config = configs[read_channel];
    assign mode_at_channel = modes[mode_channel];

endmodule
