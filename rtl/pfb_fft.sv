// 32-point DFT of the branch stream and selection of the 16 channels.
// A radix-2^2 single-path delay-feedback FFT takes one branch a step, at least 4 cycles apart, so bins
// leave in bit-reversed order while the next frame comes in. Only the W32 twiddles need a general
// multiplier, which works serially on one element a step. Bins go through a short queue into one slot
// per channel, and after a frame's last bin a 16-cycle burst sends the enabled channels in ascending
// order.

module pfb_fft (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             scan_en,

    input  logic             branch_valid,
    input  logic [4:0]       branch_index,
    input  logic [17:0]      branch_i,
    input  logic [17:0]      branch_q,
    input  logic             frame_odd,

    input  logic [15:0]      channel_enable,
    input  logic [15:0][4:0] channel_bin,

    output logic             channel_valid,
    output logic [3:0]       channel_index,
    output logic [15:0]      channel_i,
    output logic [15:0]      channel_q
);

    // Frame tracking. A step of branch b brings out bin element b + 1: element 0 of the frame coming
    // in, or elements 1 to 31 of the frame before, which count only if that frame was followed at once.
    localparam int GAP_LIMIT = 32;

    logic [5:0] idle_cycles;
    logic       current_whole;
    logic       current_odd;
    logic       previous_whole;
    logic       previous_odd;
    logic       frame_start;
    logic       next_current_whole;
    logic       next_current_odd;
    logic       next_previous_whole;
    logic       next_previous_odd;
    logic       step_keep;
    logic       step_odd;

    assign frame_start         = branch_valid & (branch_index == 5'd0);
    assign next_current_whole  = frame_start | current_whole;
    assign next_current_odd    = frame_start ? frame_odd : current_odd;
    assign next_previous_whole = frame_start ? current_whole & (idle_cycles < 6'(GAP_LIMIT)) : previous_whole;
    assign next_previous_odd   = frame_start ? current_odd : previous_odd;
    assign step_keep           = (branch_index == 5'd31) ? next_current_whole : next_previous_whole;
    assign step_odd            = (branch_index == 5'd31) ? next_current_odd : next_previous_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles    <= '1;
            current_whole  <= 1'b0;
            current_odd    <= 1'b0;
            previous_whole <= 1'b0;
            previous_odd   <= 1'b0;
        end else if (clear) begin
            idle_cycles    <= '1;
            current_whole  <= 1'b0;
            current_odd    <= 1'b0;
            previous_whole <= 1'b0;
            previous_odd   <= 1'b0;
        end else begin
            if (branch_valid) begin
                idle_cycles    <= '0;
                current_whole  <= next_current_whole;
                current_odd    <= next_current_odd;
                previous_whole <= next_previous_whole;
                previous_odd   <= next_previous_odd;
            end else if (idle_cycles != '1) begin
                idle_cycles <= idle_cycles + 6'd1;
            end
        end
    end

    // Radix-2^2 pipeline: butterflies on spans 16 and 8 with -j between them, the W32 twiddles, then
    // spans 4 and 2 with -j between them, the W8 twiddles and span 1. Each unit passes one element a
    // step with its index and the {keep, odd} tag.
    logic        first_valid, second_valid, twiddled_valid, third_valid, fourth_valid, eighth_valid, last_valid;
    logic [4:0]  first_index, second_index, twiddled_index, third_index, fourth_index, eighth_index, last_index;
    logic [1:0]  first_tag, second_tag, twiddled_tag, third_tag, fourth_tag, eighth_tag, last_tag;
    logic [18:0] first_real, second_real, twiddled_real, third_real, fourth_real, eighth_real, last_real;
    logic [18:0] first_imag, second_imag, twiddled_imag, third_imag, fourth_imag, eighth_imag, last_imag;
    logic        first_turn;
    logic        third_turn;

    // branch_valid is a flop of the filter and goes straight to the first stage's clock gate. A step
    // taken while clear is high loads only that stage's output word, and its out_valid stays low.
    pfb_fft_stage #(.SPAN(16)) u_span16 (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .scan_en   (scan_en),
        .in_valid  (branch_valid),
        .in_index  (branch_index),
        .in_tag    ({step_keep, step_odd}),
        .in_real   ({branch_i[17], branch_i}),
        .in_imag   ({branch_q[17], branch_q}),
        .out_valid (first_valid),
        .out_index (first_index),
        .out_tag   (first_tag),
        .out_real  (first_real),
        .out_imag  (first_imag)
    );

    assign first_turn = first_index[4] & first_index[3];

    pfb_fft_stage #(.SPAN(8)) u_span8 (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .scan_en   (scan_en),
        .in_valid  (first_valid),
        .in_index  (first_index),
        .in_tag    (first_tag),
        .in_real   (first_turn ? first_imag : first_real),
        .in_imag   (first_turn ? -first_real : first_imag),
        .out_valid (second_valid),
        .out_index (second_index),
        .out_tag   (second_tag),
        .out_real  (second_real),
        .out_imag  (second_imag)
    );

    pfb_twiddle u_twiddle (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .in_valid  (second_valid),
        .in_index  (second_index),
        .in_tag    (second_tag),
        .in_real   (second_real),
        .in_imag   (second_imag),
        .out_valid (twiddled_valid),
        .out_index (twiddled_index),
        .out_tag   (twiddled_tag),
        .out_real  (twiddled_real),
        .out_imag  (twiddled_imag)
    );

    pfb_fft_stage #(.SPAN(4)) u_span4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .scan_en   (scan_en),
        .in_valid  (twiddled_valid),
        .in_index  (twiddled_index),
        .in_tag    (twiddled_tag),
        .in_real   (twiddled_real),
        .in_imag   (twiddled_imag),
        .out_valid (third_valid),
        .out_index (third_index),
        .out_tag   (third_tag),
        .out_real  (third_real),
        .out_imag  (third_imag)
    );

    assign third_turn = third_index[2] & third_index[1];

    pfb_fft_stage #(.SPAN(2)) u_span2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .scan_en   (scan_en),
        .in_valid  (third_valid),
        .in_index  (third_index),
        .in_tag    (third_tag),
        .in_real   (third_turn ? third_imag : third_real),
        .in_imag   (third_turn ? -third_real : third_imag),
        .out_valid (fourth_valid),
        .out_index (fourth_index),
        .out_tag   (fourth_tag),
        .out_real  (fourth_real),
        .out_imag  (fourth_imag)
    );

    // W8 twiddles on odd elements: power 1 and 3 scale by 1/sqrt(2) (11585 / 2^14), power 2 is -j
    localparam logic signed [15:0] HALF_ROOT = 16'sd11585;

    logic [1:0]         eighth_power;
    logic signed [19:0] fourth_x;
    logic signed [19:0] fourth_y;
    logic signed [19:0] turned_real;
    logic signed [19:0] turned_imag;
    logic               scale;
    logic [2:0]         scale_step;
    logic [4:0]         scale_index;
    logic [1:0]         scale_tag;
    logic signed [19:0] scale_operand;
    logic signed [19:0] scale_held;
    logic signed [35:0] scaled;

    assign eighth_power = fourth_index[0] ? {fourth_index[1], fourth_index[2]} : 2'd0;
    assign fourth_x     = 20'($signed(fourth_real));
    assign fourth_y     = 20'($signed(fourth_imag));

    always_comb begin
        case (eighth_power)
            2'd1: {turned_real, turned_imag} = {fourth_x + fourth_y, fourth_y - fourth_x};
            2'd2: {turned_real, turned_imag} = {fourth_y, -fourth_x};
            2'd3: {turned_real, turned_imag} = {fourth_y - fourth_x, -fourth_x - fourth_y};
            default: {turned_real, turned_imag} = {fourth_x, fourth_y};
        endcase
    end

    // One constant multiplier takes the real part, then the imaginary part
    assign scaled = scale_operand * HALF_ROOT + 36'sd8192;

    always_ff @(posedge clk) begin
        if (fourth_valid) begin
            scale         <= eighth_power[0];
            scale_index   <= fourth_index;
            scale_tag     <= fourth_tag;
            scale_operand <= turned_real;
            scale_held    <= turned_imag;
        end
        if (scale_step[0]) begin
            eighth_real   <= scale ? scaled[32:14] : scale_operand[18:0];
            scale_operand <= scale_held;
        end
        if (scale_step[1]) begin
            eighth_imag  <= scale ? scaled[32:14] : scale_operand[18:0];
            eighth_index <= scale_index;
            eighth_tag   <= scale_tag;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_step <= '0;
        end else if (clear) begin
            scale_step <= '0;
        end else begin
            scale_step <= {scale_step[1:0], fourth_valid};
        end
    end

    assign eighth_valid = scale_step[2];

    pfb_fft_stage #(.SPAN(1)) u_span1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .scan_en   (scan_en),
        .in_valid  (eighth_valid),
        .in_index  (eighth_index),
        .in_tag    (eighth_tag),
        .in_real   (eighth_real),
        .in_imag   (eighth_imag),
        .out_valid (last_valid),
        .out_index (last_index),
        .out_tag   (last_tag),
        .out_real  (last_real),
        .out_imag  (last_imag)
    );

    logic        element_valid;
    logic [4:0]  element_index;
    logic        element_odd;
    logic [18:0] element_real;
    logic [18:0] element_imag;

    assign element_valid = last_valid & last_tag[1];
    assign element_index = last_index;
    assign element_odd   = last_tag[0];
    assign element_real  = last_real;
    assign element_imag  = last_imag;

    // Sign of the alternate frame, then round and saturate to 16 bits. Element e is bin bitrev(e),
    // so the bin is odd exactly when bit 4 of the element is set.
    logic              negate;
    logic signed [19:0] signed_real;
    logic signed [19:0] signed_imag;
    logic [15:0]       bin_real;
    logic [15:0]       bin_imag;

    assign negate      = element_odd & element_index[4];
    assign signed_real = negate ? -20'($signed(element_real)) : 20'($signed(element_real));
    assign signed_imag = negate ? -20'($signed(element_imag)) : 20'($signed(element_imag));

    function automatic logic [15:0] round_to_output(input logic signed [19:0] value);
        logic signed [19:0] halved;
        halved = (value + 20'sd1) >>> 1;
        if (halved > 20'sd32767) begin
            return 16'h7FFF;
        end else if (halved < -20'sd32768) begin
            return 16'h8000;
        end
        return halved[15:0];
    endfunction

    assign bin_real = round_to_output(signed_real);
    assign bin_imag = round_to_output(signed_imag);

    // Bin queue: holds the next frame's first bins while the channels of this frame are sent
    localparam int QUEUE_DEPTH = 4;

    logic [36:0] queue [QUEUE_DEPTH];
    logic [2:0]  queue_write;
    logic [2:0]  queue_read;
    logic        queue_empty;
    logic        queue_full;
    logic        queue_pop;
    logic [4:0]  head_element;
    logic [31:0] head_value;
    logic        sending;
    logic        send_pending;
    logic [3:0]  send_channel;

    assign queue_empty = queue_write == queue_read;
    assign queue_full  = (queue_write[1:0] == queue_read[1:0]) & (queue_write[2] != queue_read[2]);
    assign queue_pop   = ~queue_empty & ~sending & ~send_pending;
    assign {head_element, head_value} = queue[queue_read[1:0]];

    always_ff @(posedge clk) begin
        if (element_valid) begin
            queue[queue_write[1:0]] <= {element_index, bin_imag, bin_real};
        end
    end

    // The channel map is taken for a whole frame when its first bin enters the queue
    logic [15:0]       frame_enable;
    logic [15:0][4:0]  frame_bin;
    logic [15:0]       send_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write  <= '0;
            queue_read   <= '0;
            frame_enable <= '0;
            frame_bin    <= '0;
        end else if (clear) begin
            queue_write  <= '0;
            queue_read   <= '0;
            frame_enable <= '0;
        end else begin
            if (element_valid) begin
                queue_write <= queue_write + 3'd1;
                if (element_index == 5'd0) begin
                    frame_enable <= channel_enable;
                    frame_bin    <= channel_bin;
                end
            end
            if (queue_pop) begin
                queue_read <= queue_read + 3'd1;
            end
        end
    end

    // Channel slots, each on its own clock gate. The slot choice and the bin are registered first,
    // so every gate enable is a flop and the slot is written one cycle after the pop.
    logic [4:0]  head_bin;
    logic [15:0] slot_write;
    logic [31:0] slot_value;
    logic [31:0] slot [16];

    assign head_bin = {head_element[0], head_element[1], head_element[2], head_element[3], head_element[4]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_write <= '0;
        end else begin
            for (int channel = 0; channel < 16; channel++) begin
                slot_write[channel] <= queue_pop & frame_enable[channel] & (frame_bin[channel] == head_bin);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            slot_value <= head_value;
        end
    end

    for (genvar channel = 0; channel < 16; channel++) begin : g_slot
        logic        slot_clk;
        logic [31:0] value;

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_write[channel]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            value <= slot_value;
        end

        assign slot[channel] = value;
    end

    // Send the frame's channels once its last bin is in
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending       <= 1'b0;
            send_pending  <= 1'b0;
            send_channel  <= '0;
            send_enable   <= '0;
            channel_valid <= 1'b0;
            channel_index <= '0;
            channel_i     <= '0;
            channel_q     <= '0;
        end else if (clear) begin
            sending       <= 1'b0;
            send_pending  <= 1'b0;
            channel_valid <= 1'b0;
        end else begin
            channel_valid <= 1'b0;
            send_pending  <= 1'b0;
            // The last bin lands in its slot a cycle after its pop, and the burst waits for it
            if (queue_pop && head_element == 5'd31) begin
                send_pending <= 1'b1;
                send_enable  <= frame_enable;
            end else if (send_pending) begin
                sending      <= 1'b1;
                send_channel <= '0;
            end else if (sending) begin
                send_channel <= send_channel + 4'd1;
                if (send_channel == 4'd15) begin
                    sending <= 1'b0;
                end
                if (send_enable[send_channel]) begin
                    channel_valid          <= 1'b1;
                    channel_index          <= send_channel;
                    {channel_q, channel_i} <= slot[send_channel];
                end
            end
        end
    end

    // Checks on the schedule
    always @(posedge clk) begin
        if (rst_n && !clear) begin
            assert (!branch_valid || idle_cycles >= 6'd3)
                else $error("pfb_fft: branches closer than 4 cycles");
            assert (!(element_valid && queue_full))
                else $error("pfb_fft: bin queue overflow");
        end
    end

endmodule
