// Command decoder, configuration registers and statistics in the core clock.
// Commands are taken from the host queue one at a time. While the receive path is held in datapath
// reset, in BIST or in its STATE sweep only reads are taken, and a write waits at the head of the queue.
// A read is answered through the packer before the next command is taken, and a coefficient write
// holds the queue until the filter acknowledges it.

module host_registers (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              command_valid,
    input  logic [25:0]       command,
    output logic              command_pop,

    output logic              answer_valid,
    output logic [7:0]        answer_addr,
    output logic [15:0]       answer_data,
    input  logic              answer_taken,

    input  logic              clear,
    input  logic              bist_active,
    input  logic              bist_done,
    input  logic              bist_fail,
    output logic              datapath_reset_request,

    output logic              receive_enable,
    output logic [15:0]       channel_enable,
    output logic [15:0][4:0]  channel_bin,
    output logic [15:0][1:0]  channel_encoding,
    output logic [15:0][7:0]  channel_blf,
    output logic [15:0][7:0]  channel_length,

    output logic              coef_write,
    output logic [7:0]        coef_index,
    output logic [15:0]       coef_value,
    input  logic              coef_ack,

    input  logic              sample_valid,
    input  logic [11:0]       sample_i,

    input  logic              stat_record,
    input  logic              stat_drop,
    input  logic              stat_crc_error,
    input  logic              stat_discard,
    input  logic              stat_queue_overflow,
    input  logic              traceback_done,
    input  logic [15:0]       traceback_cycles,
    input  logic              clear_done,
    input  logic [15:0]       clear_cycles
);

    import edgerton_pkg::*;

    localparam logic [1:0] KIND_WRITE = 2'd1;
    localparam logic [1:0] KIND_READ = 2'd2;
    localparam logic [1:0] KIND_ERROR = 2'd3;

    logic [1:0]  kind;
    logic [7:0]  addr;
    logic [15:0] data;
    logic        write_strobe;
    logic        read_strobe;
    logic        error_strobe;

    logic        control_receive;
    logic        clear_statistics;
    logic        coef_valid;
    logic        coef_lost;

    logic [15:0] records_sent;
    logic [15:0] replies_dropped;
    logic [15:0] crc_errors;
    logic [15:0] records_discarded;
    logic [15:0] longest_traceback;
    logic [15:0] longest_clear;
    logic [15:0] queue_overflows;
    logic [15:0] protocol_errors;
    logic        first_sample_pending;
    logic [15:0] first_sample_i;

    logic [15:0] status;
    logic [15:0] read_value;

    // Command queue
    assign kind = command[25:24];
    assign command_pop = command_valid && !coef_write && !answer_valid && (!clear || kind == KIND_READ);
    assign addr = (kind == KIND_READ) ? command[7:0] : command[23:16];
    assign data = command[15:0];
    assign write_strobe = command_pop && (kind == KIND_WRITE);
    assign read_strobe = command_pop && (kind == KIND_READ);
    assign error_strobe = command_pop && (kind == KIND_ERROR);

    // Control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_receive <= 1'b0;
            datapath_reset_request <= 1'b0;
            clear_statistics <= 1'b0;
            channel_enable <= '0;
        end else begin
            datapath_reset_request <= 1'b0;
            clear_statistics <= 1'b0;
            if (write_strobe && addr == REG_CONTROL) begin
                control_receive <= data[CONTROL_RECEIVE];
                datapath_reset_request <= data[CONTROL_DATAPATH_RESET];
                clear_statistics <= data[CONTROL_CLEAR_STATISTICS];
            end
            if (write_strobe && addr == REG_CHANNEL_ENABLE) begin
                channel_enable <= data;
            end
        end
    end

    // Channel configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_bin <= '0;
            channel_encoding <= '0;
            channel_blf <= '0;
            channel_length <= '0;
        end else if (write_strobe) begin
            for (int c = 0; c < NUM_CHANNELS; c++) begin
                if (addr == REG_CHANNEL_CONFIG + 8'(c)) begin
                    channel_bin[c] <= data[CONFIG_BIN_LSB +: 5];
                    channel_encoding[c] <= data[CONFIG_ENCODING_LSB +: 2];
                    channel_blf[c] <= data[CONFIG_BLF_LSB +: 8];
                end
                if (addr == REG_CHANNEL_LENGTH + 8'(c)) begin
                    channel_length[c] <= data[7:0];
                end
            end
        end
    end

    // Coefficients
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_write <= 1'b0;
            coef_index <= '0;
            coef_value <= '0;
            coef_valid <= 1'b0;
            coef_lost <= 1'b0;
        end else if (bist_active) begin
            // BIST overwrites COEF, and the filter drops a write under way
            coef_write <= 1'b0;
            coef_valid <= 1'b0;
            coef_lost <= 1'b1;
        end else if (coef_write) begin
            if (coef_ack) begin
                coef_write <= 1'b0;
                coef_index <= coef_index + 8'd1;
                if (coef_index == 8'd255) begin
                    coef_valid <= 1'b1;
                    coef_lost <= 1'b0;
                end
            end
        end else if (write_strobe && addr == REG_COEF_INDEX) begin
            coef_index <= data[7:0];
        end else if (write_strobe && addr == REG_COEF_DATA) begin
            coef_write <= 1'b1;
            coef_value <= data;
        end
    end

    assign receive_enable = control_receive && coef_valid;

    // Statistics
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            records_sent <= '0;
            replies_dropped <= '0;
            crc_errors <= '0;
            records_discarded <= '0;
            longest_traceback <= '0;
            longest_clear <= '0;
            queue_overflows <= '0;
            protocol_errors <= '0;
        end else if (clear_statistics) begin
            records_sent <= '0;
            replies_dropped <= '0;
            crc_errors <= '0;
            records_discarded <= '0;
            longest_traceback <= '0;
            longest_clear <= '0;
            queue_overflows <= '0;
            protocol_errors <= '0;
        end else begin
            if (stat_record && records_sent != 16'hFFFF) begin
                records_sent <= records_sent + 16'd1;
            end
            if (stat_drop && replies_dropped != 16'hFFFF) begin
                replies_dropped <= replies_dropped + 16'd1;
            end
            if (stat_crc_error && crc_errors != 16'hFFFF) begin
                crc_errors <= crc_errors + 16'd1;
            end
            if (stat_discard && records_discarded != 16'hFFFF) begin
                records_discarded <= records_discarded + 16'd1;
            end
            if (stat_queue_overflow && queue_overflows != 16'hFFFF) begin
                queue_overflows <= queue_overflows + 16'd1;
            end
            if (error_strobe && protocol_errors != 16'hFFFF) begin
                protocol_errors <= protocol_errors + 16'd1;
            end
            if (traceback_done && traceback_cycles > longest_traceback) begin
                longest_traceback <= traceback_cycles;
            end
            if (clear_done && clear_cycles > longest_clear) begin
                longest_clear <= clear_cycles;
            end
        end
    end

    // First sample after a reset or datapath reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_sample_pending <= 1'b1;
            first_sample_i <= '0;
        end else if (clear) begin
            first_sample_pending <= 1'b1;
            first_sample_i <= '0;
        end else if (sample_valid && first_sample_pending) begin
            first_sample_pending <= 1'b0;
            first_sample_i <= {{4{sample_i[11]}}, sample_i};
        end
    end

    // Read answers
    always_comb begin
        status = '0;
        status[STATUS_COEF_VALID] = coef_valid;
        status[STATUS_RECEIVING] = receive_enable && !clear;
        status[STATUS_RESET_BUSY] = clear;
        status[STATUS_BIST_DONE] = bist_done;
        status[STATUS_BIST_FAIL] = bist_fail;
        status[STATUS_COEF_LOST] = coef_lost;
    end

    always_comb begin
        read_value = '0;
        case (addr)
            REG_ID: read_value = CHIP_ID;
            REG_CONTROL: read_value = {15'd0, control_receive};
            REG_STATUS: read_value = status;
            REG_CHANNEL_ENABLE: read_value = channel_enable;
            REG_COEF_INDEX: read_value = {8'd0, coef_index};
            REG_RECORDS_SENT: read_value = records_sent;
            REG_REPLIES_DROPPED: read_value = replies_dropped;
            REG_CRC_ERRORS: read_value = crc_errors;
            REG_RECORDS_DISCARDED: read_value = records_discarded;
            REG_LONGEST_TRACEBACK: read_value = longest_traceback;
            REG_LONGEST_CLEAR: read_value = longest_clear;
            REG_FIRST_SAMPLE_I: read_value = first_sample_i;
            REG_QUEUE_OVERFLOWS: read_value = queue_overflows;
            REG_PROTOCOL_ERRORS: read_value = protocol_errors;
            default: begin
                if (addr[7:4] == REG_CHANNEL_CONFIG[7:4]) begin
                    read_value = {channel_blf[addr[3:0]], 1'b0, channel_encoding[addr[3:0]], channel_bin[addr[3:0]]};
                end else if (addr[7:4] == REG_CHANNEL_LENGTH[7:4]) begin
                    read_value = {8'd0, channel_length[addr[3:0]]};
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
            answer_addr <= '0;
            answer_data <= '0;
        end else if (read_strobe) begin
            answer_valid <= 1'b1;
            answer_addr <= addr;
            answer_data <= read_value;
        end else if (answer_taken) begin
            answer_valid <= 1'b0;
        end
    end

endmodule
