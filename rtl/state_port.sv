// STATE arbiter and zero sweep. The channel unit owns six fixed cycles of every eight and is
// never refused. The decoder's requests cross the long bus into a register slice here and take
// the cycles the channel leaves free, so no path runs through both units.

module state_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        datapath_reset,

    input  logic        ch_req,
    input  logic        ch_we,
    input  logic [5:0]  ch_addr,
    input  logic [63:0] ch_wdata,
    input  logic [63:0] ch_bm,
    output logic [63:0] ch_rdata,
    output logic        ch_rvalid,

    input  logic        dec_req,
    input  logic        dec_we,
    input  logic [5:0]  dec_addr,
    input  logic [63:0] dec_wdata,
    input  logic [63:0] dec_bm,
    output logic        dec_gnt,
    output logic [63:0] dec_rdata,
    output logic        dec_rvalid,

    output logic        men,
    output logic        wen,
    output logic        ren,
    output logic [5:0]  addr,
    output logic [63:0] din,
    output logic [63:0] bm,
    input  logic [63:0] dout,

    output logic        sweep_busy
);

    // Zero sweep
    logic       sweep_active;
    logic       sweep_write;
    logic [5:0] sweep_address;

    assign sweep_busy = datapath_reset || sweep_active;
    assign sweep_write = sweep_active && !datapath_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_address <= '0;
        end else if (datapath_reset) begin
            sweep_active <= 1'b1;
            sweep_address <= '0;
        end else if (sweep_active) begin
            sweep_address <= sweep_address + 6'd1;
            if (sweep_address == 6'd63) begin
                sweep_active <= 1'b0;
            end
        end
    end

    // Decoder slice
    // A request is taken when the slice is empty or leaves in this cycle, and the grant follows
    // from a flop a cycle later. The request is still up in that cycle, so it is not taken twice.
    logic        slice_valid;
    logic        slice_we;
    logic [5:0]  slice_addr;
    logic [63:0] slice_wdata;
    logic [63:0] slice_bm;
    logic        slice_room;
    logic        decoder_access;
    logic        channel_access;
    logic        take;
    logic        taken;

    assign channel_access = ch_req && !sweep_busy;
    assign decoder_access = slice_valid && !ch_req && !sweep_busy;
    assign slice_room = !slice_valid || decoder_access;
    assign take = dec_req && !taken && slice_room && !sweep_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slice_valid <= 1'b0;
            taken <= 1'b0;
            slice_we <= 1'b0;
            slice_addr <= '0;
            slice_wdata <= '0;
            slice_bm <= '0;
        end else begin
            taken <= take;
            if (sweep_busy) begin
                slice_valid <= 1'b0;
            end else if (slice_room) begin
                slice_valid <= take;
            end
            if (slice_room) begin
                slice_we <= dec_we;
                slice_addr <= dec_addr;
                slice_wdata <= dec_wdata;
                slice_bm <= dec_bm;
            end
        end
    end

    // A request taken just before a reset is dropped with the slice, so its grant is withheld
    assign dec_gnt = taken && !sweep_busy;

    // Macro pins
    assign men = sweep_write || channel_access || decoder_access;
    assign wen = sweep_write || (channel_access && ch_we) || (decoder_access && slice_we);
    assign ren = (channel_access && !ch_we) || (decoder_access && !slice_we);

    always_comb begin
        if (sweep_write) begin
            addr = sweep_address;
            din = '0;
            bm = '1;
        end else if (ch_req) begin
            addr = ch_addr;
            din = ch_wdata;
            bm = ch_bm;
        end else begin
            addr = slice_addr;
            din = slice_wdata;
            bm = slice_bm;
        end
    end

    // Read return
    logic [63:0] read_data;
    logic        channel_read;
    logic        decoder_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
            channel_read <= 1'b0;
            decoder_read <= 1'b0;
            ch_rvalid <= 1'b0;
            dec_rvalid <= 1'b0;
        end else begin
            read_data <= dout;
            channel_read <= channel_access && !ch_we;
            decoder_read <= decoder_access && !slice_we;
            ch_rvalid <= channel_read;
            dec_rvalid <= decoder_read;
        end
    end

    assign ch_rdata = read_data;
    assign dec_rdata = read_data;

    // Slot schedule checks
    logic [6:0] channel_history;
    logic [3:0] channel_cycles;
    logic       busy_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_history <= '0;
            busy_before <= 1'b1;
        end else begin
            channel_history <= {channel_history[5:0], ch_req};
            busy_before <= sweep_busy;
        end
    end

    always_comb begin
        channel_cycles = 4'(ch_req);
        for (int i = 0; i < 7; i++) begin
            channel_cycles = channel_cycles + 4'(channel_history[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (channel_cycles <= 4'd6)
                else $error("state_port: channel unit requested in %0d of 8 cycles", channel_cycles);
            assert (!(decoder_access && ch_req))
                else $error("state_port: decoder access in a channel cycle");
            // A request loaded before datapath_reset rose is still up in its first cycle and is dropped
            assert (!(ch_req && sweep_busy && busy_before))
                else $error("state_port: channel request during reset or sweep");
        end
    end

endmodule
