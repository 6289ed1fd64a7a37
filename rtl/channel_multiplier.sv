// Signed 17 x 17 multiplier over two cycles on one 17 x 10 array: the low 9 bits of the
// multiplier in the first pass, the high 8 bits in the second; the product follows a cycle later

module channel_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               high,
    input  logic signed [16:0] multiplicand,
    input  logic signed [16:0] multiplier,
    output logic signed [33:0] product
);

    logic signed [9:0]  chunk;
    logic signed [26:0] partial;
    logic signed [26:0] partial_low;

    assign chunk = high ? 10'($signed(multiplier[16:9])) : {1'b0, multiplier[8:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= '0;
            partial_low <= '0;
            product <= '0;
        end else begin
            partial <= multiplicand * chunk;
            partial_low <= partial;
            product <= 34'(partial_low) + (34'(partial) <<< 9);
        end
    end

endmodule
