// Host nibble transmitter: output flops at the pads, refilled from the transmit queue

module host_tx (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       queue_valid,
    input  logic [3:0] queue_data,
    output logic       queue_pop,

    output logic       host_tx_valid,
    output logic [3:0] host_tx_data,
    input  logic       host_tx_ready
);

    assign queue_pop = queue_valid && (!host_tx_valid || host_tx_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_tx_valid <= 1'b0;
            host_tx_data <= '0;
        end else if (!host_tx_valid || host_tx_ready) begin
            host_tx_valid <= queue_valid;
            if (queue_valid) begin
                host_tx_data <= queue_data;
            end
        end
    end

endmodule
