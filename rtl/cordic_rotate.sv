// Rotation CORDIC, one step a cycle, steps 1 to 8; rotates (x, y) by -z

module cordic_rotate (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic [2:0]         step,
    input  logic signed [18:0] x_in,
    input  logic signed [18:0] y_in,
    input  logic signed [14:0] z_in,
    output logic signed [18:0] x
);

    // atan(2^-(step + 1)) in units of 2^-16 of a turn
    function automatic logic signed [14:0] arctangent(input logic [2:0] index);
        case (index)
            3'd0: return 15'sd4836;
            3'd1: return 15'sd2555;
            3'd2: return 15'sd1297;
            3'd3: return 15'sd651;
            3'd4: return 15'sd326;
            3'd5: return 15'sd163;
            3'd6: return 15'sd81;
            default: return 15'sd41;
        endcase
    endfunction

    logic signed [18:0] y;
    logic signed [14:0] z;
    logic signed [18:0] x_source;
    logic signed [18:0] y_source;
    logic signed [14:0] z_source;
    logic signed [18:0] x_shifted;
    logic signed [18:0] y_shifted;
    logic signed [14:0] angle;

    assign x_source = load ? x_in : x;
    assign y_source = load ? y_in : y;
    assign z_source = load ? z_in : z;
    // The load cycle is always step 0, so its fixed shift keeps the barrel shifter off the
    // input path
    assign x_shifted = load ? x_in >>> 1 : (x >>> 1) >>> step;
    assign y_shifted = load ? y_in >>> 1 : (y >>> 1) >>> step;
    assign angle = arctangent(step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= '0;
            y <= '0;
            z <= '0;
        end else if (!z_source[14]) begin
            x <= x_source + y_shifted;
            y <= y_source - x_shifted;
            z <= z_source - angle;
        end else begin
            x <= x_source - y_shifted;
            y <= y_source + x_shifted;
            z <= z_source + angle;
        end
    end

endmodule
