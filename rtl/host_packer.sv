// Turns read answers and decoder records into the nibble stream toward the host.
// An answer waiting is always sent ahead of the next record but never inside one. A record is
// the 0x5 header and then its five words, each taken from the decoder only when the previous
// word has left, so a stalled host holds the records in the survivor banks.

module host_packer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        answer_valid,
    input  logic [7:0]  answer_addr,
    input  logic [15:0] answer_data,
    output logic        answer_taken,

    input  logic        rec_valid,
    input  logic [31:0] rec_data,
    input  logic        rec_last,
    output logic        rec_ready,

    input  logic        queue_full,
    output logic        nibble_valid,
    output logic [3:0]  nibble
);

    import edgerton_pkg::*;

    typedef enum logic [1:0] {
        IDLE,
        SEND,
        FETCH
    } phase_t;

    phase_t      phase;
    logic [31:0] shifter;
    logic [3:0]  count;
    logic        in_record;
    logic        last_word;

    assign answer_taken = (phase == IDLE) && answer_valid;
    assign rec_ready = (phase == FETCH);
    assign nibble_valid = (phase == SEND);
    assign nibble = shifter[31:28];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            shifter <= '0;
            count <= '0;
            in_record <= 1'b0;
            last_word <= 1'b0;
        end else begin
            case (phase)
                IDLE: begin
                    if (answer_valid) begin
                        shifter <= {HOST_READ_ANSWER, answer_addr, answer_data, 4'h0};
                        count <= 4'd7;
                        phase <= SEND;
                    end else if (rec_valid) begin
                        shifter <= {HOST_RECORD, 28'h0};
                        count <= 4'd1;
                        in_record <= 1'b1;
                        last_word <= 1'b0;
                        phase <= SEND;
                    end
                end

                SEND: begin
                    if (!queue_full) begin
                        shifter <= {shifter[27:0], 4'h0};
                        count <= count - 4'd1;
                        if (count == 4'd1) begin
                            if (in_record && !last_word) begin
                                phase <= FETCH;
                            end else begin
                                in_record <= 1'b0;
                                phase <= IDLE;
                            end
                        end
                    end
                end

                FETCH: begin
                    if (rec_valid) begin
                        shifter <= rec_data;
                        count <= 4'd8;
                        last_word <= rec_last;
                        phase <= SEND;
                    end
                end

                default: phase <= IDLE;
            endcase
        end
    end

endmodule
