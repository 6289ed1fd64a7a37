// Memory BIST: March C- over the eight SRAM macros through their own BIST ports, one macro size at a time.
// A rising bist_start puts the receive path into datapath reset, and the macros are switched to their
// BIST ports only after the functional side has been quiet for a few cycles. Each macro's read data is
// compared beside its read flop, and the registered mismatch bits are gathered into bist_fail a cycle later.

module mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bist_start,
    input  logic [7:0]  functional_men,

    output logic        bist_active,
    output logic        bist_done,
    output logic        bist_fail,

    output logic        bist_en,
    output logic [7:0]  bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [7:0]  bist_addr,
    output logic        bist_data,

    input  logic [63:0] hist0_dout,
    input  logic [63:0] hist1_dout,
    input  logic [63:0] coef_dout,
    input  logic [63:0] state_dout,
    input  logic [63:0] proj0_dout,
    input  logic [63:0] proj1_dout,
    input  logic [31:0] surv0_dout,
    input  logic [31:0] surv1_dout
);

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        ENTER,
        MARCH,
        FLUSH,
        LEAVE
    } phase_t;

    localparam int DRAIN_CYCLES = 4;
    localparam int LEAVE_CYCLES = 4;

    logic        start_synced;
    logic        start_previous;
    logic        start_edge;
    logic        running;
    logic        finish;

    logic        gated_clk;

    phase_t      phase;
    logic [2:0]  wait_count;
    logic [1:0]  group;
    logic [2:0]  element;
    logic        op;
    logic [7:0]  address;

    logic        two_ops;
    logic        op_read;
    logic        op_data;
    logic        descending;
    logic [7:0]  last_address;
    logic        element_end;
    logic        march_end;

    logic [1:0]  issue_group;
    logic        read_stage1;
    logic        read_stage2;
    logic        expect_stage1;
    logic        expect_stage2;
    logic [1:0]  group_stage1;
    logic [1:0]  group_stage2;

    logic [63:0] hist0_read;
    logic [63:0] hist1_read;
    logic [63:0] coef_read;
    logic [63:0] state_read;
    logic [63:0] proj0_read;
    logic [63:0] proj1_read;
    logic [31:0] surv0_read;
    logic [31:0] surv1_read;
    logic        compare_small;
    logic        compare_proj;
    logic        compare_surv;
    logic [7:0]  macro_mismatch;

    // Start pin
    sync_2ff u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_start),
        .q     (start_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_previous <= 1'b0;
        end else begin
            start_previous <= start_synced;
        end
    end

    assign start_edge = start_synced && !start_previous;

    // Run flag, which opens the clock gate. It rises a cycle before the sequencer leaves IDLE and
    // falls with it. The gate is also open while rst_n is low, because a reset that is already low
    // at power-up makes no falling edge in simulation and the gated flops would keep their start state.
    assign finish = (phase == LEAVE) && (wait_count == 3'(LEAVE_CYCLES - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (!running && start_edge) begin
            running <= 1'b1;
        end else if (finish) begin
            running <= 1'b0;
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (running || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    assign two_ops = (element != 3'd0) && (element != 3'd5);
    assign op_read = (element == 3'd5) || (two_ops && !op);
    assign descending = (element == 3'd3) || (element == 3'd4);

    always_comb begin
        case (element)
            3'd1, 3'd3: op_data = op;
            3'd2, 3'd4: op_data = !op;
            default: op_data = 1'b0;
        endcase
    end

    assign last_address = (group == 2'd0) ? 8'd63 : 8'd255;
    assign element_end = (two_ops ? op : 1'b1) && (descending ? (address == 8'd0) : (address == last_address));
    assign march_end = element_end && (element == 3'd5) && (group == 2'd2);

    // Sequencer
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            wait_count <= '0;
            group <= '0;
            element <= '0;
            op <= 1'b0;
            address <= '0;
            bist_en <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            case (phase)
                IDLE: begin
                    if (running) begin
                        phase <= DRAIN;
                        wait_count <= '0;
                        bist_done <= 1'b0;
                        bist_fail <= 1'b0;
                    end
                end

                DRAIN: begin
                    if (functional_men != '0) begin
                        wait_count <= '0;
                    end else if (wait_count == 3'(DRAIN_CYCLES - 1)) begin
                        phase <= ENTER;
                        wait_count <= '0;
                        bist_en <= 1'b1;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end

                // Two quiet cycles after A_BIST_EN rises
                ENTER: begin
                    group <= '0;
                    element <= '0;
                    op <= 1'b0;
                    address <= '0;
                    phase <= MARCH;
                end

                MARCH: begin
                    if (march_end) begin
                        phase <= FLUSH;
                        wait_count <= '0;
                    end else if (!element_end) begin
                        if (two_ops && !op) begin
                            op <= 1'b1;
                        end else begin
                            op <= 1'b0;
                            address <= descending ? address - 8'd1 : address + 8'd1;
                        end
                    end else begin
                        op <= 1'b0;
                        if (element == 3'd5) begin
                            group <= group + 2'd1;
                            element <= '0;
                            address <= '0;
                        end else begin
                            element <= element + 3'd1;
                            // Elements 3 and 4 run downwards
                            address <= (element == 3'd2 || element == 3'd3) ? last_address : '0;
                        end
                    end
                end

                // The last access is issued in the first FLUSH cycle
                FLUSH: begin
                    if (wait_count == 3'd1) begin
                        phase <= LEAVE;
                        wait_count <= '0;
                        bist_en <= 1'b0;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end

                // The last compare lands in the first LEAVE cycle and reaches bist_fail in the second
                LEAVE: begin
                    if (finish) begin
                        phase <= IDLE;
                        bist_done <= 1'b1;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end

                default: phase <= IDLE;
            endcase

            if (macro_mismatch != '0) begin
                bist_fail <= 1'b1;
            end
        end
    end

    assign bist_active = running;

    // Access registers
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men <= '0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= '0;
            bist_data <= 1'b0;
            issue_group <= '0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else begin
            bist_men <= '0;
            if (phase == MARCH) begin
                case (group)
                    2'd0: bist_men <= 8'b0000_1111;
                    2'd1: bist_men <= 8'b0011_0000;
                    default: bist_men <= 8'b1100_0000;
                endcase
            end
            bist_wen <= (phase == MARCH) && !op_read;
            bist_ren <= (phase == MARCH) && op_read;
            bist_addr <= address;
            bist_data <= op_data;
            issue_group <= group;
            read_stage1 <= bist_ren;
            read_stage2 <= read_stage1;
        end
    end

    // Compare pipeline: the macro samples the access, then the read flop takes A_DOUT
    always_ff @(posedge gated_clk) begin
        expect_stage1 <= bist_data;
        expect_stage2 <= expect_stage1;
        group_stage1 <= issue_group;
        group_stage2 <= group_stage1;
    end

    // Read data straight from the macros
    always_ff @(posedge gated_clk) begin
        hist0_read <= hist0_dout;
        hist1_read <= hist1_dout;
        coef_read <= coef_dout;
        state_read <= state_dout;
        proj0_read <= proj0_dout;
        proj1_read <= proj1_dout;
        surv0_read <= surv0_dout;
        surv1_read <= surv1_dout;
    end

    // Compare beside each read flop
    assign compare_small = read_stage2 && (group_stage2 == 2'd0);
    assign compare_proj = read_stage2 && (group_stage2 == 2'd1);
    assign compare_surv = read_stage2 && (group_stage2 == 2'd2);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_mismatch <= '0;
        end else begin
            macro_mismatch[0] <= compare_small && (hist0_read != {64{expect_stage2}});
            macro_mismatch[1] <= compare_small && (hist1_read != {64{expect_stage2}});
            macro_mismatch[2] <= compare_small && (coef_read != {64{expect_stage2}});
            macro_mismatch[3] <= compare_small && (state_read != {64{expect_stage2}});
            macro_mismatch[4] <= compare_proj && (proj0_read != {64{expect_stage2}});
            macro_mismatch[5] <= compare_proj && (proj1_read != {64{expect_stage2}});
            macro_mismatch[6] <= compare_surv && (surv0_read != {32{expect_stage2}});
            macro_mismatch[7] <= compare_surv && (surv1_read != {32{expect_stage2}});
        end
    end

    // No macro may be accessed in the cycle before or after A_BIST_EN changes
    logic macro_access;
    logic access_previous;
    logic access_before;
    logic bist_en_previous;
    logic bist_en_before;

    assign macro_access = (functional_men != '0) || (bist_men != '0);

    always_ff @(posedge clk) begin
        access_previous <= macro_access;
        access_before <= access_previous;
        bist_en_previous <= bist_en;
        bist_en_before <= bist_en_previous;
        if (rst_n && bist_en_previous != bist_en_before) begin
            assert (!access_before && !access_previous && !macro_access)
                else $error("macro accessed next to an A_BIST_EN change");
        end
    end

endmodule
