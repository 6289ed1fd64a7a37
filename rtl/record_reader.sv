// The record reader lists finished records in the order their write-backs end, takes the oldest,
// reads its status word and then its four data words from the survivor bank, and sends data words
// 0 to 3 and the status word. A record is aborted rather than dropped once its first word has been
// offered, so the stream never loses a word it has started.

module record_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic        push,
    input  logic [3:0]  push_channel,
    input  logic        push_slot,

    output logic        request,
    output logic        bank,
    output logic [7:0]  address,
    input  logic        accept,
    input  logic        read_valid,
    input  logic [31:0] read_data,

    output logic        rec_valid,
    output logic [31:0] rec_data,
    output logic        rec_last,
    input  logic        rec_ready,

    output logic        free_valid,
    output logic [3:0]  free_channel,
    output logic        free_slot,
    output logic        stat_record,
    output logic        stat_discard
);

    typedef enum logic [2:0] {
        IDLE,
        STATUS_READ,
        STATUS_WAIT,
        WORD_READ,
        WORD_WAIT,
        SEND
    } reader_state_t;

    reader_state_t  state;
    logic [4:0]     list [32];
    logic [4:0]     list_head;
    logic [4:0]     list_tail;
    logic [5:0]     list_count;
    logic           flushing;
    logic [3:0]     channel;
    logic           slot;
    logic [2:0]     index;
    logic [13:0]    status;
    logic           aborting;
    logic [7:0]     sequence_number;

    logic           take;
    logic           flush_pop;
    logic           discard_now;
    logic           abort_now;
    logic           handshake;
    logic           record_end;
    logic           abort_record;

    // Abort rules under clear
    assign discard_now = clear && !aborting
                         && (state == STATUS_READ || state == STATUS_WAIT
                             || ((state == WORD_READ || state == WORD_WAIT) && index == 3'd0));
    // A status word already on offer is aborted too. Clear has freed its slot, which may hold a
    // new record by the time a stalled host takes the word, so the slot must not be freed again.
    assign abort_now = clear && !aborting
                       && (((state == WORD_READ || state == WORD_WAIT) && index != 3'd0)
                           || state == SEND);
    assign abort_record = aborting || abort_now;

    assign take = state == IDLE && list_count != 6'd0 && !clear && !flushing;
    assign flush_pop = (clear || flushing) && list_count != 6'd0 && !discard_now;
    assign handshake = state == SEND && rec_valid && rec_ready;
    assign record_end = handshake && index == 3'd4;

    // List
    always_ff @(posedge clk) begin
        if (push) begin
            list[list_tail] <= {push_channel, push_slot};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_head <= '0;
            list_tail <= '0;
            list_count <= '0;
            flushing <= 1'b0;
        end else begin
            if (push) begin
                list_tail <= list_tail + 5'd1;
            end
            if (take || flush_pop) begin
                list_head <= list_head + 5'd1;
            end
            list_count <= list_count + 6'(push) - 6'(take || flush_pop);
            if (clear) begin
                flushing <= 1'b1;
            end else if (list_count == 6'd0 || (list_count == 6'd1 && flush_pop)) begin
                flushing <= 1'b0;
            end
        end
    end

    // Reader
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            rec_valid <= 1'b0;
            rec_last <= 1'b0;
            rec_data <= '0;
            aborting <= 1'b0;
            sequence_number <= '0;
            index <= '0;
            channel <= '0;
            slot <= 1'b0;
            status <= '0;
        end else if (discard_now) begin
            state <= IDLE;
        end else if (abort_now && state != SEND) begin
            aborting <= 1'b1;
            state <= SEND;
            rec_valid <= 1'b1;
            rec_data <= '0;
            rec_last <= 1'b0;
        end else begin
            if (abort_now) begin
                aborting <= 1'b1;
            end
            if (abort_now && index == 3'd4) begin
                rec_data[14] <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (take) begin
                        {channel, slot} <= list[list_head];
                        state <= STATUS_READ;
                    end
                end
                STATUS_READ: begin
                    if (accept) begin
                        state <= STATUS_WAIT;
                    end
                end
                STATUS_WAIT: begin
                    if (read_valid) begin
                        status <= read_data[13:0];
                        index <= 3'd0;
                        state <= WORD_READ;
                    end
                end
                WORD_READ: begin
                    if (accept) begin
                        state <= WORD_WAIT;
                    end
                end
                WORD_WAIT: begin
                    if (read_valid) begin
                        rec_data <= read_data;
                        rec_valid <= 1'b1;
                        rec_last <= 1'b0;
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (handshake) begin
                        rec_valid <= 1'b0;
                        rec_last <= 1'b0;
                        if (index == 3'd4) begin
                            sequence_number <= sequence_number + 8'd1;
                            aborting <= 1'b0;
                            state <= IDLE;
                        end else begin
                            index <= index + 3'd1;
                            if (index == 3'd3) begin
                                rec_data <= {8'd0, sequence_number, 1'b0, abort_record, status};
                                rec_valid <= 1'b1;
                                rec_last <= 1'b1;
                            end else if (abort_record) begin
                                rec_data <= '0;
                                rec_valid <= 1'b1;
                            end else begin
                                state <= WORD_READ;
                            end
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Bank reads
    assign request = (state == STATUS_READ || state == WORD_READ) && !clear;
    assign bank = channel[0];
    assign address = state == STATUS_READ ? {channel[3:1], slot, 4'd15} : {channel[3:1], slot, 4'd11 + 4'(index[1:0])};

    // Slot release and statistics
    assign free_valid = record_end && !abort_record;
    assign free_channel = channel;
    assign free_slot = slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_record <= 1'b0;
            stat_discard <= 1'b0;
        end else begin
            stat_record <= record_end;
            stat_discard <= discard_now || flush_pop;
        end
    end

endmodule
