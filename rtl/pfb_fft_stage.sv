// One radix-2 decimation-in-frequency stage of the single-path delay-feedback FFT. The first half of
// each block goes into the delay line; the second half meets it, leaves as the halved sum and puts the
// halved difference into the line, which leaves during the first half of the next block. One adder per
// part works out the sum in the step's first cycle and the difference in the second, so the input
// must hold for both.

module pfb_fft_stage #(
    parameter int SPAN = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_en,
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

    localparam int SPAN_BITS = $clog2(SPAN);

    logic               out_clk;
    logic               line_clk;
    logic [37:0]        line [SPAN];
    logic signed [18:0] tail_real;
    logic signed [18:0] tail_imag;
    logic signed [19:0] addend_real;
    logic signed [19:0] addend_imag;
    logic signed [19:0] result_real;
    logic signed [19:0] result_imag;
    logic               second_half;

    // The step's second cycle (out_valid) subtracts and shifts the line
    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (out_valid),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    assign tail_real   = line[SPAN - 1][18:0];
    assign tail_imag   = line[SPAN - 1][37:19];
    assign addend_real = out_valid ? -20'($signed(in_real)) : 20'($signed(in_real));
    assign addend_imag = out_valid ? -20'($signed(in_imag)) : 20'($signed(in_imag));
    assign result_real = tail_real + addend_real + 20'sd1;
    assign result_imag = tail_imag + addend_imag + 20'sd1;
    assign second_half = in_index[SPAN_BITS];

    always_ff @(posedge out_clk) begin
        out_real  <= second_half ? result_real[19:1] : tail_real;
        out_imag  <= second_half ? result_imag[19:1] : tail_imag;
        out_index <= in_index - 5'(SPAN);
        out_tag   <= in_tag;
    end

    always_ff @(posedge line_clk) begin
        line[0] <= second_half ? {result_imag[19:1], result_real[19:1]} : {in_imag, in_real};
        for (int slot = 1; slot < SPAN; slot++) begin
            line[slot] <= line[slot - 1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid & ~clear;
        end
    end

endmodule
