// Host nibble receiver: collects write and read packets and queues them as whole commands

module host_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_ready,
    input  logic        host_rx_valid,
    input  logic [3:0]  host_rx_data,
    output logic        host_rx_ready,

    input  logic [3:0]  queue_level,
    output logic        command_valid,
    output logic [25:0] command
);

    import edgerton_pkg::*;

    localparam logic [1:0] KIND_WRITE = 2'd1;
    localparam logic [1:0] KIND_READ = 2'd2;
    localparam logic [1:0] KIND_ERROR = 2'd3;

    logic        core_ready_synced;
    logic        nibble_valid;
    logic [3:0]  nibble;
    logic [2:0]  remaining;
    logic [1:0]  kind;
    logic [19:0] fields;
    logic        opcode_unknown;

    sync_2ff u_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (core_ready_synced)
    );

    // Ready leaves room for the nibble in the input flop and one in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rx_ready <= 1'b0;
            nibble_valid <= 1'b0;
        end else begin
            host_rx_ready <= core_ready_synced && (queue_level <= 4'd5);
            nibble_valid <= host_rx_valid && host_rx_ready;
        end
    end

    always_ff @(posedge clk) begin
        nibble <= host_rx_data;
    end

    // Packet assembly
    assign opcode_unknown = (nibble != HOST_WRITE) && (nibble != HOST_READ);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= '0;
            kind <= '0;
            fields <= '0;
        end else if (nibble_valid) begin
            if (remaining == 3'd0) begin
                if (nibble == HOST_WRITE) begin
                    kind <= KIND_WRITE;
                    remaining <= 3'd6;
                end else if (nibble == HOST_READ) begin
                    kind <= KIND_READ;
                    remaining <= 3'd2;
                end
                fields <= '0;
            end else begin
                fields <= {fields[15:0], nibble};
                remaining <= remaining - 3'd1;
            end
        end
    end

    assign command_valid = nibble_valid && ((remaining == 3'd0) ? opcode_unknown : (remaining == 3'd1));
    assign command = {(remaining == 3'd0) ? KIND_ERROR : kind, fields, nibble};

endmodule
