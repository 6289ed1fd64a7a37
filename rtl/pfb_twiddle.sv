// Twiddle multiplier between the two radix-2^2 halves of the FFT: one element every 4 cycles through a
// single 19 x 16 multiplier, taking xC, yS, xS and yC in turn. The input must hold for those 4 cycles.
// The result arrives 6 cycles after the input and holds until the next one.

module pfb_twiddle (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        in_valid,
    input  logic [4:0]  in_index,
    input  logic [1:0]  in_tag,
    input  logic [18:0] in_real,
    input  logic [18:0] in_imag,
    output logic        out_valid,
    output logic [4:0]  out_index,
    output logic [1:0]  out_tag,
    output logic [18:0] out_real,
    output logic [18:0] out_imag
);

    // Element r = 16 k1 + 8 k2 + n3 takes W32^(n3 (k1 + 2 k2))
    logic [4:0] power;

    assign power = {2'b00, in_index[2:0]} * {3'b000, in_index[3], in_index[4]};

    // W32^t with 1.0 = 2^14, rounded from cos(2 pi t / 32) and -sin(2 pi t / 32), negated for t >= 16
    logic signed [15:0] table_cos;
    logic signed [15:0] table_sin;
    logic signed [15:0] cos_value;
    logic signed [15:0] sin_value;

    always_comb begin
        case (power[3:0])
            4'd0:  {table_cos, table_sin} = {16'sd16384,  16'sd0};
            4'd1:  {table_cos, table_sin} = {16'sd16069, -16'sd3196};
            4'd2:  {table_cos, table_sin} = {16'sd15137, -16'sd6270};
            4'd3:  {table_cos, table_sin} = {16'sd13623, -16'sd9102};
            4'd4:  {table_cos, table_sin} = {16'sd11585, -16'sd11585};
            4'd5:  {table_cos, table_sin} = {16'sd9102,  -16'sd13623};
            4'd6:  {table_cos, table_sin} = {16'sd6270,  -16'sd15137};
            4'd7:  {table_cos, table_sin} = {16'sd3196,  -16'sd16069};
            4'd8:  {table_cos, table_sin} = {16'sd0,     -16'sd16384};
            4'd9:  {table_cos, table_sin} = {-16'sd3196, -16'sd16069};
            4'd10: {table_cos, table_sin} = {-16'sd6270, -16'sd15137};
            4'd11: {table_cos, table_sin} = {-16'sd9102, -16'sd13623};
            4'd12: {table_cos, table_sin} = {-16'sd11585, -16'sd11585};
            4'd13: {table_cos, table_sin} = {-16'sd13623, -16'sd9102};
            4'd14: {table_cos, table_sin} = {-16'sd15137, -16'sd6270};
            default: {table_cos, table_sin} = {-16'sd16069, -16'sd3196};
        endcase
    end

    assign cos_value = power[4] ? -table_cos : table_cos;
    assign sin_value = power[4] ? -table_sin : table_sin;

    // Issue xC, yS, xS, yC on four consecutive cycles
    logic       issuing;
    logic [1:0] issue_phase;
    logic [1:0] phase;

    assign phase = in_valid ? 2'd0 : issue_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing     <= 1'b0;
            issue_phase <= '0;
        end else if (clear) begin
            issuing     <= 1'b0;
            issue_phase <= '0;
        end else if (in_valid) begin
            issuing     <= 1'b1;
            issue_phase <= 2'd1;
        end else if (issuing) begin
            issue_phase <= issue_phase + 2'd1;
            if (issue_phase == 2'd3) begin
                issuing <= 1'b0;
            end
        end
    end

    // Multiplier, split at bit 8 of the coefficient to fit two stages
    logic signed [18:0] factor;
    logic signed [15:0] coefficient;
    logic signed [27:0] partial_low;
    logic signed [26:0] partial_high;
    logic [1:0]         stage_valid;
    logic [1:0]         stage_phase [2];
    logic [6:0]         stage_label [2];

    always_ff @(posedge clk) begin
        factor         <= phase[0] ? in_imag : in_real;
        coefficient    <= (phase == 2'd1 || phase == 2'd2) ? sin_value : cos_value;
        partial_low    <= factor * $signed({1'b0, coefficient[7:0]});
        partial_high   <= factor * $signed(coefficient[15:8]);
        stage_phase[0] <= phase;
        stage_phase[1] <= stage_phase[0];
        stage_label[0] <= {in_index, in_tag};
        stage_label[1] <= stage_label[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else if (clear) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[0], in_valid | issuing};
        end
    end

    // Join the halves into the sums, with the rounding constant, then drop 14 bits. The result is
    // held until the next element's last product, since the stage after it reads it on two cycles.
    logic signed [35:0] product;
    logic signed [35:0] real_sum;
    logic signed [35:0] imag_sum;
    logic signed [35:0] imag_total;

    assign product    = (36'(partial_high) <<< 8) + 36'(partial_low);
    assign imag_total = imag_sum + product;

    always_ff @(posedge clk) begin
        if (stage_valid[1]) begin
            case (stage_phase[1])
                2'd0: real_sum <= 36'sd8192 + product;
                2'd1: real_sum <= real_sum - product;
                2'd2: imag_sum <= 36'sd8192 + product;
                default: begin
                    out_real             <= real_sum[32:14];
                    out_imag             <= imag_total[32:14];
                    {out_index, out_tag} <= stage_label[1];
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (clear) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage_valid[1] & (stage_phase[1] == 2'd3);
        end
    end

    // A kept result always fits 19 bits. Elements without keep can be built from delay-line words
    // that no frame has written yet, and pfb_fft drops them, so they are not checked.
    logic result_keep;

    assign result_keep = stage_label[1][1];

    always @(posedge clk) begin
        if (rst_n && stage_valid[1] && stage_phase[1] == 2'd3 && result_keep) begin
            assert (!$isunknown({real_sum, imag_total})
                    && real_sum[35:32] == {4{real_sum[32]}} && imag_total[35:32] == {4{imag_total[32]}})
                else $error("pfb_twiddle: kept result unknown or wider than 19 bits");
        end
        if (rst_n && in_valid) begin
            assert (!issuing)
                else $error("pfb_twiddle: elements closer than 4 cycles");
        end
    end

endmodule
