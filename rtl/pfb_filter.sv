// Polyphase filter of the 32-channel bank: 32 branches of 8 taps, decimation 16.
// Samples are paired into history words (even words in HIST0, odd in HIST1) and written in the cycles
// the read sequence leaves free. Every frame of 16 samples starts a 128-cycle read sequence that takes
// one history word and one coefficient word a cycle, branch quads in turn and the oldest tap first,
// and four multipliers accumulate two branches a cycle. Branch sums leave rounded and saturated to
// 18 bits, one every 4 cycles, which is the pace the FFT's serial twiddle multiplier needs.

module pfb_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic        sample_valid,
    input  logic [11:0] sample_i,
    input  logic [11:0] sample_q,

    input  logic        coef_write,
    input  logic [7:0]  coef_index,
    input  logic [15:0] coef_value,
    output logic        coef_ack,

    output logic        hist0_men,
    output logic        hist0_wen,
    output logic        hist0_ren,
    output logic [5:0]  hist0_addr,
    output logic [63:0] hist0_din,
    output logic [63:0] hist0_bm,
    input  logic [63:0] hist0_dout,

    output logic        hist1_men,
    output logic        hist1_wen,
    output logic        hist1_ren,
    output logic [5:0]  hist1_addr,
    output logic [63:0] hist1_din,
    output logic [63:0] hist1_bm,
    input  logic [63:0] hist1_dout,

    output logic        coefmem_men,
    output logic        coefmem_wen,
    output logic        coefmem_ren,
    output logic [5:0]  coefmem_addr,
    output logic [63:0] coefmem_din,
    output logic [63:0] coefmem_bm,
    input  logic [63:0] coefmem_dout,

    output logic        branch_valid,
    output logic [4:0]  branch_index,
    output logic [17:0] branch_i,
    output logic [17:0] branch_q,
    output logic        frame_odd
);

    // The history is only valid while receiving, so a disable restarts the fill like a clear
    logic halt;
    assign halt = clear | ~enable;

    // Sample pairing
    logic [7:0]  sample_count;
    logic [11:0] held_i;
    logic [11:0] held_q;
    logic [47:0] write_data;
    logic        write_pending;
    logic        write_macro;
    logic [5:0]  write_addr;
    logic        pair_done;

    assign pair_done = sample_valid & sample_count[0] & ~halt;

    always_ff @(posedge clk) begin
        if (sample_valid && !sample_count[0]) begin
            held_i <= sample_i;
            held_q <= sample_q;
        end
    end

    // The write data drives the macro pins, so it starts from a known value
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
        end else if (pair_done) begin
            write_data <= {sample_q, sample_i, held_q, held_i};
        end
    end

    // Frame bookkeeping
    logic [3:0] frames_seen;
    logic       next_parity;
    logic       frame_done;
    logic       start_pending;
    logic [5:0] start_base;
    logic       start_parity;
    logic       reading;
    logic [6:0] read_count;
    logic [5:0] read_base;
    logic       read_parity;
    logic       read_start;
    logic       write_issue;
    logic       write_to_hist1;

    assign frame_done = pair_done & (sample_count[3:0] == 4'd15);
    assign read_start = start_pending & ~reading;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count  <= '0;
            write_pending <= 1'b0;
            write_macro   <= 1'b0;
            write_addr    <= '0;
            frames_seen   <= '0;
            next_parity   <= 1'b0;
            start_pending <= 1'b0;
            start_base    <= '0;
            start_parity  <= 1'b0;
            reading       <= 1'b0;
            read_count    <= '0;
            read_base     <= '0;
            read_parity   <= 1'b0;
        end else if (halt) begin
            sample_count  <= '0;
            write_pending <= 1'b0;
            frames_seen   <= '0;
            next_parity   <= 1'b0;
            start_pending <= 1'b0;
            reading       <= 1'b0;
            read_count    <= '0;
        end else begin
            if (sample_valid) begin
                sample_count <= sample_count + 8'd1;
            end

            if (pair_done) begin
                write_pending <= 1'b1;
                write_macro   <= sample_count[1];
                write_addr    <= sample_count[7:2];
            end else if (write_issue) begin
                write_pending <= 1'b0;
            end

            // Frames 0 to 14 still hold samples from before the restart and are skipped
            if (frame_done) begin
                next_parity <= ~next_parity;
                if (frames_seen == 4'd15) begin
                    start_pending <= 1'b1;
                    start_base    <= sample_count[7:2] + 6'd1;
                    start_parity  <= next_parity;
                end else begin
                    frames_seen <= frames_seen + 4'd1;
                end
            end else if (read_start) begin
                start_pending <= 1'b0;
            end

            if (read_start) begin
                reading     <= 1'b1;
                read_count  <= '0;
                read_base   <= start_base;
                read_parity <= start_parity;
            end else if (reading) begin
                read_count <= read_count + 7'd1;
                if (read_count == 7'd127) begin
                    reading <= 1'b0;
                end
            end
        end
    end

    // Read order: quad q = count[6:4], tap depth 7 - count[3:1], HIST0 on even counts and HIST1 on odd
    logic [5:0] read_addr;
    logic [5:0] read_coef_addr;

    assign read_addr      = read_base + {read_count[3:1], 3'b000} + {3'b000, read_count[6:4]};
    assign read_coef_addr = {~read_count[3:1], read_count[6:4]};

    // History port, a write only where the read leaves the macro free
    assign write_to_hist1 = write_macro;
    assign write_issue    = write_pending & ~halt & ~(reading & (read_count[0] == write_to_hist1));

    logic hist0_men_q;
    logic hist1_men_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist0_men_q <= 1'b0;
            hist0_wen   <= 1'b0;
            hist0_ren   <= 1'b0;
            hist1_men_q <= 1'b0;
            hist1_wen   <= 1'b0;
            hist1_ren   <= 1'b0;
            hist0_addr  <= '0;
            hist1_addr  <= '0;
        end else begin
            hist0_ren   <= ~halt & reading & ~read_count[0];
            hist1_ren   <= ~halt & reading & read_count[0];
            hist0_wen   <= write_issue & ~write_to_hist1;
            hist1_wen   <= write_issue & write_to_hist1;
            hist0_men_q <= (~halt & reading & ~read_count[0]) | (write_issue & ~write_to_hist1);
            hist1_men_q <= (~halt & reading & read_count[0]) | (write_issue & write_to_hist1);
            if (reading && !read_count[0]) begin
                hist0_addr <= read_addr;
            end else if (write_issue && !write_to_hist1) begin
                hist0_addr <= write_addr;
            end
            if (reading && read_count[0]) begin
                hist1_addr <= read_addr;
            end else if (write_issue && write_to_hist1) begin
                hist1_addr <= write_addr;
            end
        end
    end

    // Gate the enables with clear so that no access reaches a macro in the first cycle of a clear
    assign hist0_men = hist0_men_q & ~clear;
    assign hist1_men = hist1_men_q & ~clear;
    assign hist0_din = {16'h0000, write_data};
    assign hist1_din = {16'h0000, write_data};
    assign hist0_bm  = '1;
    assign hist1_bm  = '1;

    // Coefficient port: reads in every read cycle, host writes in the others
    logic        coef_busy;
    logic        coef_issue;
    logic        coefmem_men_q;
    logic [15:0] coef_data;
    logic [3:0]  coef_lanes;

    assign coef_issue = coef_write & ~coef_busy & ~clear & ~(reading & ~halt);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_busy     <= 1'b0;
            coef_ack      <= 1'b0;
            coefmem_men_q <= 1'b0;
            coefmem_wen   <= 1'b0;
            coefmem_ren   <= 1'b0;
            coefmem_addr  <= '0;
            coef_data     <= '0;
            coef_lanes    <= '0;
        end else if (clear) begin
            coef_busy     <= 1'b0;
            coef_ack      <= 1'b0;
            coefmem_men_q <= 1'b0;
            coefmem_wen   <= 1'b0;
            coefmem_ren   <= 1'b0;
        end else begin
            coef_ack      <= coef_issue;
            coefmem_men_q <= coef_issue | (reading & ~halt);
            coefmem_wen   <= coef_issue;
            coefmem_ren   <= reading & ~halt;
            if (coef_issue) begin
                coef_busy <= 1'b1;
            end else if (!coef_write) begin
                coef_busy <= 1'b0;
            end
            if (reading && !halt) begin
                coefmem_addr <= read_coef_addr;
            end else if (coef_issue) begin
                coefmem_addr <= {coef_index[7:5], ~coef_index[4:2]};
                coef_data    <= coef_value;
                coef_lanes   <= 4'b1000 >> coef_index[1:0];
            end
        end
    end

    assign coefmem_men = coefmem_men_q & ~clear;
    assign coefmem_din = {4{coef_data}};

    assign coefmem_bm  = {{16{coef_lanes[3]}}, {16{coef_lanes[2]}}, {16{coef_lanes[1]}}, {16{coef_lanes[0]}}};

    // Read data straight into flops
    logic [47:0] hist0_word;
    logic [47:0] hist1_word;
    logic [63:0] coef_word;

    always_ff @(posedge clk) begin
        hist0_word <= hist0_dout[47:0];
        hist1_word <= hist1_dout[47:0];
        coef_word  <= coefmem_dout;
    end

    // Pipeline control: stage 1 SRAM cycle, 2 capture, 3 operand select, 4 multiply, 5 accumulate,
    // 6 result
    logic [6:1] stage_valid;
    logic [6:0] stage_count [1:6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else if (halt) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[5:1], reading};
        end
    end

    always_ff @(posedge clk) begin
        stage_count[1] <= read_count;
        for (int stage = 2; stage <= 6; stage++) begin
            stage_count[stage] <= stage_count[stage - 1];
        end
    end

    // Operands from the macro of this pair and the pair's two coefficient lanes. They get their own
    // register to keep the wide select out of the multiplier's cycle.
    logic signed [11:0] factor [4];
    logic signed [15:0] weight_even;
    logic signed [15:0] weight_odd;

    always_ff @(posedge clk) begin
        {factor[3], factor[2], factor[1], factor[0]} <= stage_count[3][0] ? hist1_word : hist0_word;
        weight_even <= stage_count[3][0] ? coef_word[47:32] : coef_word[15:0];
        weight_odd  <= stage_count[3][0] ? coef_word[63:48] : coef_word[31:16];
    end

    // Multiply in two halves split at bit 8 of the coefficient, joined in the accumulator
    logic signed [15:0] weight [4];
    logic signed [20:0] partial_low [4];
    logic signed [19:0] partial_high [4];

    assign weight[0] = weight_even;
    assign weight[1] = weight_even;
    assign weight[2] = weight_odd;
    assign weight[3] = weight_odd;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            partial_low[lane]  <= factor[lane] * $signed({1'b0, weight[lane][7:0]});
            partial_high[lane] <= factor[lane] * $signed(weight[lane][15:8]);
        end
    end

    // Accumulate the two interleaved pairs: sum[0] takes this cycle's pair, sum[1] the other one.
    // The first tap starts from 512, the rounding constant of the shift below.
    logic signed [30:0] sum [2][4];
    logic               first_tap;

    always_ff @(posedge clk) begin
        first_tap <= stage_count[4][3:1] == 3'd0;
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            sum[0][lane] <= (31'(partial_high[lane]) <<< 8) + 31'(partial_low[lane])
                            + (first_tap ? 31'sd512 : sum[1][lane]);
            sum[1][lane] <= sum[0][lane];
        end
    end

    // Round and saturate the finished sums
    logic        result_ready;
    logic        result_odd_pair;
    logic [2:0]  result_quad;
    logic [17:0] rounded [4];

    assign result_ready    = stage_valid[6] & (stage_count[6][3:1] == 3'd7);
    assign result_odd_pair = stage_count[6][0];
    assign result_quad     = stage_count[6][6:4];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            logic signed [20:0] shifted;
            shifted = 21'(sum[0][lane] >>> 10);
            if (shifted > 21'sd131071) begin
                rounded[lane] = 18'h1FFFF;
            end else if (shifted < -21'sd131072) begin
                rounded[lane] = 18'h20000;
            end else begin
                rounded[lane] = shifted[17:0];
            end
        end
    end

    // Send the quad's four branches 4 cycles apart
    logic [35:0] held_branch [1:3];
    logic [3:0]  send_count;
    logic        sending;
    logic [2:0]  send_quad;

    always_ff @(posedge clk) begin
        if (result_ready && !result_odd_pair) begin
            held_branch[1] <= {rounded[3], rounded[2]};
        end
        if (result_ready && result_odd_pair) begin
            held_branch[2] <= {rounded[1], rounded[0]};
            held_branch[3] <= {rounded[3], rounded[2]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending      <= 1'b0;
            send_count   <= '0;
            send_quad    <= '0;
            branch_valid <= 1'b0;
            branch_index <= '0;
            branch_i     <= '0;
            branch_q     <= '0;
            frame_odd    <= 1'b0;
        end else if (halt) begin
            sending      <= 1'b0;
            branch_valid <= 1'b0;
        end else begin
            branch_valid <= 1'b0;
            if (result_ready && !result_odd_pair) begin
                sending      <= 1'b1;
                send_count   <= 4'd0;
                send_quad    <= result_quad;
                branch_valid <= 1'b1;
                branch_index <= {result_quad, 2'd0};
                branch_q     <= rounded[1];
                branch_i     <= rounded[0];
                if (result_quad == 3'd0) begin
                    frame_odd <= read_parity;
                end
            end else if (sending) begin
                send_count <= send_count + 4'd1;
                if (send_count[1:0] == 2'd3) begin
                    branch_valid <= 1'b1;
                    branch_index <= {send_quad, send_count[3:2] + 2'd1};
                    case (send_count[3:2])
                        2'd0: {branch_q, branch_i} <= held_branch[1];
                        2'd1: {branch_q, branch_i} <= held_branch[2];
                        default: {branch_q, branch_i} <= held_branch[3];
                    endcase
                end
                if (send_count == 4'd11) begin
                    sending <= 1'b0;
                end
            end
        end
    end

    // A new history word must never land on a slot that this frame has still to read. The slot map
    // feeds only the assertion, so synthesis drops it.
    logic [127:0] slot_read;

    always @(posedge clk) begin
        if (read_start) begin
            slot_read <= '0;
        end else if (reading) begin
            slot_read[{read_addr, read_count[0]}] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && !halt && write_issue && reading) begin
            assert (slot_read[{write_addr, write_to_hist1}])
                else $error("pfb_filter: history write to macro %0d word %0d before its read in this frame",
                            write_to_hist1, write_addr);
        end
        if (rst_n && pair_done) begin
            assert (!write_pending || write_issue)
                else $error("pfb_filter: sample pair arrived before the previous word was written");
        end
        if (rst_n && frame_done && frames_seen == 4'd15) begin
            assert (!start_pending)
                else $error("pfb_filter: frame ready before the previous frame started");
        end
    end

endmodule
