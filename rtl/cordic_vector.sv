// Vectoring CORDIC, one step a cycle, steps 0 to 7; z accumulates the angle of (x, y)

module cordic_vector (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic [2:0]         step,
    input  logic signed [17:0] x_in,
    input  logic signed [17:0] y_in,
    input  logic [15:0]        z_in,
    output logic [15:0]        z
);

    // atan(2^-i) in units of 2^-16 of a turn
    function automatic logic [15:0] arctangent(input logic [2:0] index);
        case (index)
            3'd0: return 16'd8192;
            3'd1: return 16'd4836;
            3'd2: return 16'd2555;
            3'd3: return 16'd1297;
            3'd4: return 16'd651;
            3'd5: return 16'd326;
            3'd6: return 16'd163;
            default: return 16'd81;
        endcase
    endfunction

    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [17:0] x_source;
    logic signed [17:0] y_source;
    logic [15:0]        z_source;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    logic [15:0]        angle;

    assign x_source = load ? x_in : x;
    assign y_source = load ? y_in : y;
    assign z_source = load ? z_in : z;
    // The load cycle is always step 0, so its inputs bypass the barrel shifter
    assign x_shifted = load ? x_in : x >>> step;
    assign y_shifted = load ? y_in : y >>> step;
    assign angle = arctangent(step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= '0;
            y <= '0;
            z <= '0;
        end else if (!y_source[17]) begin
            x <= x_source + y_shifted;
            y <= y_source - x_shifted;
            z <= z_source + angle;
        end else begin
            x <= x_source - y_shifted;
            y <= y_source + x_shifted;
            z <= z_source - angle;
        end
    end

endmodule
