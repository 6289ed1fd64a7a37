// Sample FIFO between the filter bank's bursts and the channel slots

module channel_buffer #(
    parameter int WIDTH = 36,
    parameter int DEPTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read,
    output logic [WIDTH-1:0] read_data,
    output logic             empty,
    output logic             full,
    output logic             occupied
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    logic [WIDTH-1:0]         entries [DEPTH];
    logic [WIDTH-1:0]         write_stage;
    logic [DEPTH-1:0]         entry_write;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   count;
    logic [POINTER_WIDTH:0]   count_next;
    logic                     write_taken;
    logic                     read_taken;

    assign write_taken = write && !full && !clear;
    assign read_taken = read && !empty;
    assign count_next = count + write_taken - read_taken;
    assign read_data = entries[read_pointer];
    assign occupied = count != 0;

    // Entries
    // A write is staged for a cycle, so each entry's gate enable comes straight from a flop. empty
    // leaves out the entry still being written, so no read can overtake its data.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_write <= '0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                entry_write[entry] <= write_taken && write_pointer == POINTER_WIDTH'(entry);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_taken) begin
            write_stage <= write_data;
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic entry_clk;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (entry_write[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entries[entry] <= '0;
            end else begin
                entries[entry] <= write_stage;
            end
        end
    end

    // Pointers and flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            empty <= 1'b1;
            full <= 1'b0;
        end else if (clear) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            empty <= 1'b1;
            full <= 1'b0;
        end else begin
            if (write_taken) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (read_taken) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count_next;
            empty <= count_next - (POINTER_WIDTH + 1)'(write_taken) == '0;
            full <= count_next == (POINTER_WIDTH + 1)'(DEPTH);
        end
    end

endmodule
