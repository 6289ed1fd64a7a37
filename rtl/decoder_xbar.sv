// The crossbar is the decoder's STATE client and owns the two survivor-bank ports. Path metrics
// are read at the grant, and the read data enters the crossbar input register together with the
// channel's queued metric, which then moves to the engine's input register. Each survivor bank
// takes one access a cycle: decision writes first, then traceback reads and write-backs (lower
// engine first), then record reads.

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

    logic                   request_valid;
    logic [ENGINE_BITS-1:0] request_engine;
    logic [3:0]             request_channel;
    logic                   request_free;
    logic                   request_taken;
    logic                   entry_valid;
    logic [ENGINE_BITS-1:0] entry_engine;

    logic [3:0][ENGINE_BITS-1:0] tag_engine;
    logic [3:0][3:0]             tag_channel;
    logic [1:0]                  tag_write;
    logic [1:0]                  tag_read;
    logic [2:0]                  tag_count;
    logic                        tag_push;
    logic                        tag_pop;

    logic [1:0]             access_read;
    logic [1:0]             dout_read;
    logic [1:0]             data_read;
    owner_t [1:0]           access_owner;
    owner_t [1:0]           dout_owner;
    owner_t [1:0]           data_owner;
    logic [1:0]             bank_take;
    owner_t [1:0]           bank_owner;
    logic [1:0]             bank_enable;
    logic [1:0]             bank_write_enable;
    logic [1:0]             bank_read_enable;

    // STATE requests: stores, then waiting reads, then the read of this cycle's grant
    // The port takes a request into its slice and answers with state_gnt a cycle later, so the
    // request register is held until then.
    assign request_taken = request_valid && state_gnt && !clear;
    assign request_free = !request_valid || state_gnt;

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
            request_valid <= 1'b0;
            state_we <= 1'b0;
            state_addr <= '0;
            state_wdata <= '0;
            request_engine <= '0;
            request_channel <= '0;
        end else if (clear) begin
            request_valid <= 1'b0;
        end else if (request_free) begin
            request_valid <= (store_issued | read_issued) != '0;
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

    assign state_req = request_valid && !clear;
    assign state_bm = '1;

    // The port serves requests in order, so a store taken into its slice is written before any
    // later read of the channel, and the channel can be unlocked at once.
    assign store_done = request_taken && state_we;
    assign store_channel = request_channel;

    // Reads in flight, oldest first
    assign tag_push = request_taken && !state_we;
    assign tag_pop = state_rvalid && tag_count != 3'd0 && !clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_write <= '0;
            tag_read <= '0;
            tag_count <= '0;
            entry_valid <= 1'b0;
        end else if (clear) begin
            tag_write <= '0;
            tag_read <= '0;
            tag_count <= '0;
            entry_valid <= 1'b0;
        end else begin
            if (tag_push) begin
                tag_write <= tag_write + 2'd1;
            end
            if (tag_pop) begin
                tag_read <= tag_read + 2'd1;
            end
            tag_count <= tag_count + 3'(tag_push) - 3'(tag_pop);
            entry_valid <= tag_pop;
        end
    end

    always_ff @(posedge clk) begin
        if (tag_push) begin
            tag_engine[tag_write] <= request_engine;
            tag_channel[tag_write] <= request_channel;
        end
    end

    // Crossbar input register
    always_ff @(posedge clk) begin
        if (tag_pop) begin
            entry_engine <= tag_engine[tag_read];
            engine_metric <= queue_selected;
            engine_path <= state_rdata;
        end
    end

    assign queue_select = tag_channel[tag_read];

    always_comb begin
        queue_pop = '0;
        if (tag_pop) begin
            queue_pop[tag_channel[tag_read]] = 1'b1;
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
            bank_enable <= '0;
            bank_write_enable <= '0;
            bank_read_enable <= '0;
            surv_addr <= '0;
            surv_din <= '0;
            surv_bm <= '0;
            access_read <= '0;
            dout_read <= '0;
            data_read <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                bank_enable[b] <= bank_take[b];
                bank_write_enable[b] <= 1'b0;
                bank_read_enable[b] <= 1'b0;
                access_read[b] <= 1'b0;
                if (bank_take[b]) begin
                    if (bank_owner[b] == owner_t'(READER)) begin
                        bank_read_enable[b] <= 1'b1;
                        surv_addr[b] <= reader_address;
                        access_read[b] <= 1'b1;
                    end else begin
                        bank_write_enable[b] <= bank_write[bank_owner[b][ENGINE_BITS-1:0]];
                        bank_read_enable[b] <= !bank_write[bank_owner[b][ENGINE_BITS-1:0]];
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

    // An access loaded in the cycle before clear rose is dropped at the macro pins
    assign surv_men = bank_enable & ~{2{clear}};
    assign surv_wen = bank_write_enable & ~{2{clear}};
    assign surv_ren = bank_read_enable & ~{2{clear}};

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

    // Crossbar entry to survivor write, at most six cycles when uncontended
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
                    else $error("engine %0d decision write more than 6 cycles after crossbar entry", e);
                end
            end
        end
    end

    // Traceback reads follow the last decision write
    always_ff @(posedge clk) begin
        if (rst_n && !clear) begin
            for (int e = 0; e < NUM_ENGINES; e++) begin
                if (bank_accept[e] && !bank_write[e] && bank_first_read[e]) begin
                    assert (last_written[e])
                    else $error("engine %0d traceback read before the last decision write", e);
                end
            end
        end
    end

    // STATE read data only for a read in flight, and no more reads in flight than tags
    always_ff @(posedge clk) begin
        if (rst_n && !clear) begin
            assert (!state_rvalid || tag_count != 3'd0)
            else $error("STATE read data with no read in flight");
            assert (!tag_push || tag_count != 3'd4 || tag_pop)
            else $error("more than four STATE reads in flight");
        end
    end

endmodule
