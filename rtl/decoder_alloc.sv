// Two-level round-robin pick of one channel a cycle, given to the lowest free engine
//
// Ordinary steps, and steps that need no engine, are picked ahead of flagged last steps, because
// a last step holds its engine for a whole traceback while an ordinary one frees it in a few
// cycles. Each level keeps its own round-robin pointer.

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
    output logic [3:0]             grant_channel,
    output logic [NUM_ENGINES-1:0] grant_engine
);

    logic [3:0]  pointer_step;
    logic [3:0]  pointer_last;
    logic        any_free;
    logic [15:0] level_step;
    logic [15:0] level_last;
    logic        found_step;
    logic        found_last;
    logic [3:0]  pick_step;
    logic [3:0]  pick_last;

    // Round-robin search from the pointer upwards, then from channel 0
    function automatic logic [4:0] round_robin(input logic [15:0] request, input logic [3:0] pointer);
        logic [15:0] upper;
        logic [4:0]  result;
        upper = request & ~((16'd1 << pointer) - 16'd1);
        result = '0;
        for (int c = 15; c >= 0; c--) begin
            if (request[c]) begin
                result = {1'b1, 4'(c)};
            end
        end
        for (int c = 15; c >= 0; c--) begin
            if (upper[c]) begin
                result = {1'b1, 4'(c)};
            end
        end
        return result;
    endfunction

    assign any_free = |engine_free;
    assign level_step = (want_step & {16{any_free}}) | want_skip;
    assign level_last = want_last & {16{any_free}};
    assign {found_step, pick_step} = round_robin(level_step, pointer_step);
    assign {found_last, pick_last} = round_robin(level_last, pointer_last);

    // Pick
    always_comb begin
        grant_valid = found_step || found_last;
        grant_channel = found_step ? pick_step : pick_last;
        grant_skip = found_step && want_skip[pick_step];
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
            pointer_step <= '0;
            pointer_last <= '0;
        end else if (found_step) begin
            pointer_step <= pick_step + 4'd1;
        end else if (found_last) begin
            pointer_last <= pick_last + 4'd1;
        end
    end

endmodule
