// The allocator picks one channel a cycle in round-robin order and gives it to the lowest free
// engine. Ordinary steps, and steps that need no engine, go ahead of flagged last steps, because
// a last step holds its engine for a whole traceback while an ordinary one frees it in a few
// cycles. The pick is one-hot, so the decoder's per-channel lookups are plain AND-OR muxes.

module decoder_alloc #(
    parameter int NUM_ENGINES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic [15:0]            want_step,
    input  logic [15:0]            want_last,
    input  logic [15:0]            want_skip,
    input  logic [NUM_ENGINES-1:0] engine_free,

    output logic                   grant_valid,
    output logic                   grant_skip,
    output logic [15:0]            grant_select,
    output logic [3:0]             grant_channel,
    output logic [NUM_ENGINES-1:0] grant_engine
);

    logic [15:0] pointer_step;
    logic [15:0] pointer_last;
    logic        any_free;
    logic [15:0] level_step;
    logic [15:0] level_last;
    logic [15:0] pick_step;
    logic [15:0] pick_last;
    logic        found_step;
    logic        found_last;

    // Lowest request at or above the pointer, else the lowest of all. The pointer is kept as
    // a mask of the channels at or above it.
    function automatic logic [15:0] round_robin(input logic [15:0] request, input logic [15:0] upper_mask);
        logic [15:0] upper;
        logic [15:0] pick_upper;
        logic [15:0] pick_any;
        logic        below_upper;
        logic        below_any;
        upper = request & upper_mask;
        below_upper = 1'b0;
        below_any = 1'b0;
        for (int c = 0; c < 16; c++) begin
            pick_upper[c] = upper[c] && !below_upper;
            pick_any[c] = request[c] && !below_any;
            below_upper = below_upper || upper[c];
            below_any = below_any || request[c];
        end
        return upper != '0 ? pick_upper : pick_any;
    endfunction

    function automatic logic [3:0] encode(input logic [15:0] one_hot);
        logic [3:0] index;
        index = '0;
        for (int c = 0; c < 16; c++) begin
            if (one_hot[c]) begin
                index = index | 4'(c);
            end
        end
        return index;
    endfunction

    // Mask of the channels above a one-hot pick
    function automatic logic [15:0] above(input logic [15:0] one_hot);
        logic [15:0] mask;
        logic        seen;
        seen = 1'b0;
        for (int c = 0; c < 16; c++) begin
            mask[c] = seen;
            seen = seen || one_hot[c];
        end
        return mask;
    endfunction

    assign any_free = |engine_free;
    assign level_step = (want_step & {16{any_free}}) | want_skip;
    assign level_last = want_last & {16{any_free}};
    assign pick_step = round_robin(level_step, pointer_step);
    assign pick_last = round_robin(level_last, pointer_last);
    assign found_step = level_step != '0;
    assign found_last = level_last != '0;

    // Pick
    always_comb begin
        grant_valid = found_step || found_last;
        grant_select = found_step ? pick_step : pick_last;
        grant_channel = encode(grant_select);
        grant_skip = found_step && (want_skip & pick_step) != '0;
        grant_engine = '0;
        if (grant_valid && !grant_skip) begin
            for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
                if (engine_free[e]) begin
                    grant_engine = '0;
                    grant_engine[e] = 1'b1;
                end
            end
        end
    end

    // Pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_step <= '1;
            pointer_last <= '1;
        end else if (found_step) begin
            pointer_step <= above(pick_step);
        end else if (found_last) begin
            pointer_last <= above(pick_last);
        end
    end

endmodule
