// Sample FIFO between the filter bank's bursts and the channel slots. Each entry has its own
// clock gate, opened only for the write into it.

module channel_buffer #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 16
) (
    input  logic             clk,
    input  logic             gated_clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read,
    output logic [WIDTH-1:0] read_data,
    output logic             empty,
    output logic             full
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [WIDTH-1:0]         entries [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   count;
    logic                     write_taken;
    logic                     read_taken;

    assign empty = count == 0;
    assign full = count == (POINTER_WIDTH + 1)'(DEPTH);
    assign write_taken = write && !full && !clear;
    assign read_taken = read && !empty;
    assign read_data = entries[read_pointer];

    // Entries
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic entry_clk;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (write_taken && write_pointer == POINTER_WIDTH'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entries[entry] <= '0;
            end else begin
                entries[entry] <= write_data;
            end
        end
    end

    // Pointers
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else if (clear) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (write_taken) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (read_taken) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + write_taken - read_taken;
        end
    end

endmodule
