// Dual-clock FIFO with Gray-coded pointers.
// Each side keeps a binary pointer with one extra wrap bit and its Gray copy. Only the Gray copies
// cross, each bit through a two-flop synchronizer. The words are flops written in the write domain
// and read through a mux whose select is the read pointer, so a word is only read after the
// synchronized write pointer has passed it. DEPTH must be a power of two.

module async_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 8
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_valid,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    output logic [$clog2(DEPTH):0] wr_level,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_ready,
    output logic             rd_valid,
    output logic [WIDTH-1:0] rd_data
);

    localparam int ADDR_WIDTH = $clog2(DEPTH);

    logic [WIDTH-1:0] words [DEPTH];

    logic [ADDR_WIDTH:0] wr_binary;
    logic [ADDR_WIDTH:0] wr_gray;
    logic [ADDR_WIDTH:0] wr_binary_next;
    logic [ADDR_WIDTH:0] rd_gray_synced;
    logic [ADDR_WIDTH:0] rd_binary_synced;

    logic [ADDR_WIDTH:0] rd_binary;
    logic [ADDR_WIDTH:0] rd_gray;
    logic [ADDR_WIDTH:0] rd_binary_next;
    logic [ADDR_WIDTH:0] wr_gray_synced;

    logic push;
    logic pop;

    // Write side
    assign push = wr_valid && !wr_full;
    assign wr_binary_next = wr_binary + (ADDR_WIDTH+1)'(push);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray <= '0;
        end else begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    always_ff @(posedge wr_clk) begin
        if (push) begin
            words[wr_binary[ADDR_WIDTH-1:0]] <= wr_data;
        end
    end

    // Full when the read pointer is one lap behind
    assign wr_full = (wr_gray == {~rd_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_synced[ADDR_WIDTH-2:0]});

    // Level seen from the write side, never below the true level
    always_comb begin
        rd_binary_synced[ADDR_WIDTH] = rd_gray_synced[ADDR_WIDTH];
        for (int i = ADDR_WIDTH - 1; i >= 0; i--) begin
            rd_binary_synced[i] = rd_binary_synced[i+1] ^ rd_gray_synced[i];
        end
    end

    assign wr_level = wr_binary - rd_binary_synced;

    // Read side
    assign rd_valid = (rd_gray != wr_gray_synced);
    assign pop = rd_ready && rd_valid;
    assign rd_binary_next = rd_binary + (ADDR_WIDTH+1)'(pop);
    assign rd_data = words[rd_binary[ADDR_WIDTH-1:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray <= '0;
        end else begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // Pointer crossings
    for (genvar i = 0; i <= ADDR_WIDTH; i++) begin : g_sync
        sync_2ff u_wr_to_rd (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[i]),
            .q     (wr_gray_synced[i])
        );

        sync_2ff u_rd_to_wr (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_synced[i])
        );
    end

endmodule
