// Decoder crossbar: STATE client, metric entry and the two survivor-bank ports
//
// Path metrics are read from STATE at the grant. The read data is taken straight into the
// crossbar input register together with the channel's queued metric, which then moves to the
// engine's input register. Each survivor bank takes one access a cycle: decision writes first,
// then traceback reads and write-backs (lower engine first), then record reads.

module decoder_xbar
    import edgerton_pkg::*;
#(
    parameter int NUM_ENGINES = 4
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         clear,

    // Grant
    input  logic                         grant_valid,
    input  logic [NUM_ENGINES-1:0]       grant_engine,
    input  logic [3:0]                   grant_channel,

    // Engines, STATE side
    input  logic [NUM_ENGINES-1:0]       read_request,
    input  logic [NUM_ENGINES-1:0][3:0]  engine_channel,
    input  logic [NUM_ENGINES-1:0]       store_request,
    input  logic [NUM_ENGINES-1:0][63:0] store_data,
    output logic [NUM_ENGINES-1:0]       read_issued,
    output logic [NUM_ENGINES-1:0]       store_issued,

    // STATE port
    output logic                         state_req,
    output logic                         state_we,
    output logic [5:0]                   state_addr,
    output logic [63:0]                  state_wdata,
    output logic [63:0]                  state_bm,
    input  logic                         state_gnt,
    input  logic [63:0]                  state_rdata,
    input  logic                         state_rvalid,
    output logic                         store_done,
    output logic [3:0]                   store_channel,

    // Queues
    output logic [3:0]                   queue_select,
    input  logic [57:0]                  queue_selected,
    output logic [15:0]                  queue_pop,

    // Engine inputs
    output logic [NUM_ENGINES-1:0]       engine_load,
    output logic [57:0]                  engine_metric,
    output logic [63:0]                  engine_path,

    // Engines, bank side
    input  logic [NUM_ENGINES-1:0]       bank_request,
    input  logic [NUM_ENGINES-1:0]       bank_write,
    input  logic [NUM_ENGINES-1:0]       bank_decision,
    input  logic [NUM_ENGINES-1:0]       bank_last_step,
    input  logic [NUM_ENGINES-1:0]       bank_first_read,
    input  logic [NUM_ENGINES-1:0][7:0]  bank_address,
    input  logic [NUM_ENGINES-1:0][31:0] bank_data,
    input  logic [NUM_ENGINES-1:0][31:0] bank_mask,
    input  logic [NUM_ENGINES-1:0]       engine_idle,
    output logic [NUM_ENGINES-1:0]       bank_accept,
    output logic [NUM_ENGINES-1:0]       engine_read_valid,

    // Record reads
    input  logic                         reader_request,
    input  logic                         reader_bank,
    input  logic [7:0]                   reader_address,
    output logic                         reader_accept,
    output logic                         reader_read_valid,

    output logic [1:0][31:0]             read_data,

    // Survivor banks
    output logic [1:0]                   surv_men,
    output logic [1:0]                   surv_wen,
    output logic [1:0]                   surv_ren,
    output logic [1:0][7:0]              surv_addr,
    output logic [1:0][31:0]             surv_din,
    output logic [1:0][31:0]             surv_bm,
    input  logic [1:0][31:0]             surv_dout
);

    localparam int ENGINE_BITS = NUM_ENGINES > 1 ? $clog2(NUM_ENGINES) : 1;
    localparam int READER = NUM_ENGINES;

    typedef logic [ENGINE_BITS:0] owner_t;

    logic [ENGINE_BITS-1:0] request_engine;
    logic [3:0]             request_channel;
    logic                   request_free;
    logic                   return1_valid;
    logic                   return2_valid;
    logic [ENGINE_BITS-1:0] return1_engine;
    logic [ENGINE_BITS-1:0] return2_engine;
    logic [3:0]             return1_channel;
    logic [3:0]             return2_channel;
    logic                   entry_valid;
    logic [ENGINE_BITS-1:0] entry_engine;

    logic [1:0]             access_read;
    logic [1:0]             dout_read;
    logic [1:0]             data_read;
    owner_t [1:0]           access_owner;
    owner_t [1:0]           dout_owner;
    owner_t [1:0]           data_owner;
    logic [1:0]             bank_take;
    owner_t [1:0]           bank_owner;

    // STATE requests: stores, then waiting reads, then the read of this cycle's grant
    assign request_free = !state_req || state_gnt;

    always_comb begin
        read_issued = '0;
        store_issued = '0;
        if (request_free && !clear) begin
            for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
                if (store_request[e]) begin
                    store_issued = '0;
                    store_issued[e] = 1'b1;
                end
            end
            if (store_issued == '0) begin
                for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
                    if (read_request[e]) begin
                        read_issued = '0;
                        read_issued[e] = 1'b1;
                    end
                end
                if (read_request == '0 && grant_valid) begin
                    read_issued = grant_engine;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_req <= 1'b0;
            state_we <= 1'b0;
            state_addr <= '0;
            state_wdata <= '0;
            request_engine <= '0;
            request_channel <= '0;
        end else if (clear) begin
            state_req <= 1'b0;
        end else if (request_free) begin
            state_req <= (store_issued | read_issued) != '0;
            state_we <= store_issued != '0;
            for (int e = 0; e < NUM_ENGINES; e++) begin
                if (store_issued[e]) begin
                    request_engine <= ENGINE_BITS'(e);
                    request_channel <= engine_channel[e];
                    state_addr <= {engine_channel[e], 2'b11};
                    state_wdata <= store_data[e];
                end
                if (read_issued[e]) begin
                    request_engine <= ENGINE_BITS'(e);
                    request_channel <= read_request[e] ? engine_channel[e] : grant_channel;
                    state_addr <= {(read_request[e] ? engine_channel[e] : grant_channel), 2'b11};
                end
            end
        end
    end

    assign state_bm = '1;

    assign store_done = state_req && state_gnt && state_we && !clear;
    assign store_channel = request_channel;

    // Read return, two cycles after the grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return1_valid <= 1'b0;
            return2_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else if (clear) begin
            return1_valid <= 1'b0;
            return2_valid <= 1'b0;
            entry_valid <= 1'b0;
        end else begin
            return1_valid <= state_req && state_gnt && !state_we;
            return2_valid <= return1_valid;
            entry_valid <= return2_valid;
        end
    end

    always_ff @(posedge clk) begin
        return1_engine <= request_engine;
        return1_channel <= request_channel;
        return2_engine <= return1_engine;
        return2_channel <= return1_channel;
    end

    // Crossbar input register
    always_ff @(posedge clk) begin
        if (return2_valid) begin
            entry_engine <= return2_engine;
            engine_metric <= queue_selected;
            engine_path <= state_rdata;
        end
    end

    assign queue_select = return2_channel;

    always_comb begin
        queue_pop = '0;
        if (return2_valid && !clear) begin
            queue_pop[return2_channel] = 1'b1;
        end
        engine_load = '0;
        if (entry_valid) begin
            engine_load[entry_engine] = 1'b1;
        end
    end

    // Bank arbitration
    always_comb begin
        bank_accept = '0;
        reader_accept = 1'b0;
        for (int b = 0; b < 2; b++) begin
            logic found;
            found = 1'b0;
            bank_owner[b] = owner_t'(READER);
            for (int e = 0; e < NUM_ENGINES; e++) begin
                if (!found && bank_request[e] && bank_decision[e] && engine_channel[e][0] == 1'(b)) begin
                    found = 1'b1;
                    bank_owner[b] = owner_t'(e);
                end
            end
            for (int e = 0; e < NUM_ENGINES; e++) begin
                if (!found && bank_request[e] && engine_channel[e][0] == 1'(b)) begin
                    found = 1'b1;
                    bank_owner[b] = owner_t'(e);
                end
            end
            if (!found && reader_request && reader_bank == 1'(b)) begin
                found = 1'b1;
            end
            bank_take[b] = found && !clear;
            if (bank_take[b]) begin
                if (bank_owner[b] == owner_t'(READER)) begin
                    reader_accept = 1'b1;
                end else begin
                    bank_accept[bank_owner[b][ENGINE_BITS-1:0]] = 1'b1;
                end
            end
        end
    end

    // Bank registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            surv_men <= '0;
            surv_wen <= '0;
            surv_ren <= '0;
            surv_addr <= '0;
            surv_din <= '0;
            surv_bm <= '0;
            access_read <= '0;
            dout_read <= '0;
            data_read <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                surv_men[b] <= bank_take[b];
                surv_wen[b] <= 1'b0;
                surv_ren[b] <= 1'b0;
                access_read[b] <= 1'b0;
                if (bank_take[b]) begin
                    if (bank_owner[b] == owner_t'(READER)) begin
                        surv_ren[b] <= 1'b1;
                        surv_addr[b] <= reader_address;
                        access_read[b] <= 1'b1;
                    end else begin
                        surv_wen[b] <= bank_write[bank_owner[b][ENGINE_BITS-1:0]];
                        surv_ren[b] <= !bank_write[bank_owner[b][ENGINE_BITS-1:0]];
                        surv_addr[b] <= bank_address[bank_owner[b][ENGINE_BITS-1:0]];
                        surv_din[b] <= bank_data[bank_owner[b][ENGINE_BITS-1:0]];
                        surv_bm[b] <= bank_mask[bank_owner[b][ENGINE_BITS-1:0]];
                        access_read[b] <= !bank_write[bank_owner[b][ENGINE_BITS-1:0]];
                    end
                end
            end
            if (clear) begin
                dout_read <= '0;
                data_read <= '0;
            end else begin
                dout_read <= access_read;
                data_read <= dout_read;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (bank_take[b]) begin
                access_owner[b] <= bank_owner[b];
            end
        end
        dout_owner <= access_owner;
        data_owner <= dout_owner;
    end

    // Read data is taken straight from the macro output, with no enable in front of the flop
    always_ff @(posedge clk) begin
        read_data <= surv_dout;
    end

    always_comb begin
        engine_read_valid = '0;
        reader_read_valid = 1'b0;
        for (int b = 0; b < 2; b++) begin
            if (data_read[b]) begin
                if (data_owner[b] == owner_t'(READER)) begin
                    reader_read_valid = 1'b1;
                end else begin
                    engine_read_valid[data_owner[b][ENGINE_BITS-1:0]] = 1'b1;
                end
            end
        end
    end

    // R1: an uncontended metric reaches its bank within six cycles of entering the crossbar
    logic [NUM_ENGINES-1:0][2:0] entry_age;
    logic [NUM_ENGINES-1:0]      contended;
    logic [NUM_ENGINES-1:0]      last_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_age <= '0;
            contended <= '0;
            last_written <= '0;
        end else begin
            for (int e = 0; e < NUM_ENGINES; e++) begin
                if (engine_load[e]) begin
                    entry_age[e] <= 3'd1;
                    contended[e] <= 1'b0;
                end else if (entry_age[e] != 3'd0 && entry_age[e] != 3'd7) begin
                    entry_age[e] <= entry_age[e] + 3'd1;
                end
                if (bank_request[e] && bank_decision[e] && !bank_accept[e]) begin
                    contended[e] <= 1'b1;
                end
                if (bank_accept[e] && bank_decision[e]) begin
                    entry_age[e] <= 3'd0;
                end
                if (engine_idle[e] || clear) begin
                    last_written[e] <= 1'b0;
                end else if (bank_accept[e] && bank_decision[e] && bank_last_step[e]) begin
                    last_written[e] <= 1'b1;
                end
            end
        end
    end

    // entry_age counts the cycles since the crossbar input register held the metric, so the
    // write, one cycle after the accept, lands in cycle entry_age + 2 counted from entry.
    always_ff @(posedge clk) begin
        if (rst_n && !clear) begin
            for (int e = 0; e < NUM_ENGINES; e++) begin
                if (bank_accept[e] && bank_decision[e] && !contended[e]) begin
                    assert (entry_age[e] != 3'd0 && {1'b0, entry_age[e]} + 4'd2 <= 4'd6)
                    else $error("R1: engine %0d decision write more than 6 cycles after crossbar entry", e);
                end
            end
        end
    end

    // R8: a traceback reads only after the last step's decisions are written
    always_ff @(posedge clk) begin
        if (rst_n && !clear) begin
            for (int e = 0; e < NUM_ENGINES; e++) begin
                if (bank_accept[e] && !bank_write[e] && bank_first_read[e]) begin
                    assert (last_written[e])
                    else $error("R8: engine %0d traceback read before the last decision write", e);
                end
            end
        end
    end

    // Read data comes back exactly when the STATE port says so
    always_ff @(posedge clk) begin
        if (rst_n && !clear && return2_valid) begin
            assert (state_rvalid)
            else $error("STATE read data missing two cycles after the grant");
        end
    end

endmodule
