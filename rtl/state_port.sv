// STATE arbiter and zero sweep. The channel unit owns six fixed cycles of every eight and is
// never refused, and the decoder gets the cycles it leaves free.
// The macro pins are a mux of the clients' request flops, so a granted cycle is the macro's
// access cycle, and read data comes back from one flop at the macro output two cycles later.
// After a core or datapath reset every word is written with zero before any client is granted.

module state_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dp_reset,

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

    assign sweep_busy = dp_reset || sweep_active;
    assign sweep_write = sweep_active && !dp_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_address <= '0;
        end else if (dp_reset) begin
            sweep_active <= 1'b1;
            sweep_address <= '0;
        end else if (sweep_active) begin
            sweep_address <= sweep_address + 6'd1;
            if (sweep_address == 6'd63) begin
                sweep_active <= 1'b0;
            end
        end
    end

    // Grant
    logic channel_access;

    assign channel_access = ch_req && !sweep_busy;
    assign dec_gnt = dec_req && !ch_req && !sweep_busy;

    // Macro pins
    assign men = sweep_write || channel_access || dec_gnt;
    assign wen = sweep_write || (channel_access && ch_we) || (dec_gnt && dec_we);
    assign ren = (channel_access && !ch_we) || (dec_gnt && !dec_we);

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
            addr = dec_addr;
            din = dec_wdata;
            bm = dec_bm;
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
            decoder_read <= dec_gnt && !dec_we;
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
            assert (!(dec_gnt && ch_req))
                else $error("state_port: decoder granted in a channel cycle");
            // A request loaded before dp_reset rose is still up in its first cycle and is dropped
            assert (!(ch_req && sweep_busy && busy_before))
                else $error("state_port: channel request during reset or sweep");
        end
    end

endmodule
