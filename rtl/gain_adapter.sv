// ============================================================================
// gain_adapter.sv : tone correlation and trim step requests
// ============================================================================

module gain_adapter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Tone
    input  logic [5:0]   tone_count,
    input  logic [6:0]   tone_period,
    input  logic [3:0]   tone_delay,

    // Configuration
    input  logic         adapt_enable,
    input  logic [2:0]   adapt_periods,
    input  logic [31:0]  adapt_target,
    input  logic [31:0]  adapt_deadband,
    input  logic [31:0]  adapt_floor,
    input  logic [7:0]   adapt_settle,

    // Field results, one axis a cycle in axis order
    input  logic         field_valid,
    input  logic [3:0]   field_index,
    input  logic [31:0]  field_value,
    input  logic         field_flag,

    // Trims
    input  logic [11:0]  trim_changed,
    output logic         step_valid,
    output logic [3:0]   step_axis,
    output logic         step_up,

    // Correlation read and freeze flags
    input  logic [3:0]   correlation_select,
    output logic [31:0]  correlation_word,
    output logic [11:0]  freeze_status
);

    // ========================================================================
    // Delayed tone
    // ========================================================================

    // The results of frame f arrive during frame f + 1, so their tone count
    // is (count - 1 - TONE_DELAY) mod TONE_PERIOD. The modulo is taken by
    // adding the period until the value is no longer negative, then the
    // value is loaded afresh, so the sign follows any change within about
    // ten cycles.
    logic [7:0] tone_phase;
    logic       tone_positive;
    logic [8:0] window_length;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_phase    <= '0;
            tone_positive <= 1'b1;
        end else if (tone_phase[7]) begin
            tone_phase <= tone_phase + {1'b0, tone_period};
        end else begin
            tone_phase    <= {2'b00, tone_count} - {4'd0, tone_delay} - 8'd1;
            tone_positive <= tone_phase[6:0] < {1'b0, tone_period[6:1]};
        end
    end

    // Window length in frames
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_length <= 9'd16;
        end else begin
            case (adapt_periods)
                3'd1:    window_length <= {2'b00, tone_period};
                3'd2:    window_length <= {1'b0, tone_period, 1'b0};
                3'd3:    window_length <= {1'b0, tone_period, 1'b0} + {2'b00, tone_period};
                default: window_length <= {tone_period, 2'b00};
            endcase
        end
    end

    // ========================================================================
    // Per-axis state ring
    // ========================================================================

    // The ring turns once per result, so each pass of twelve results leaves
    // every axis back in its own slot and the head is always the axis at
    // hand.
    logic [11:0][39:0] ring_sum;
    logic [11:0][8:0]  ring_count;
    logic [11:0][7:0]  ring_discarded;
    logic [11:0]       ring_active;
    logic [11:0]       ring_flag;
    logic [11:0][39:0] sum_shift;
    logic [11:0][8:0]  count_shift;
    logic [11:0][7:0]  discarded_shift;
    logic [11:0]       active_shift;
    logic [11:0]       flag_shift;

    logic [11:0] restart_pending;
    logic [3:0]  warmup;
    logic        warm;
    logic [3:0]  next_index;
    logic        next_restart;
    logic [7:0]  next_discarded;
    logic        next_active;
    logic        restart;
    logic [7:0]  discarded_in;
    logic        active_in;
    logic        starting;
    logic        collecting;
    logic [39:0] sum_base;
    logic [39:0] addend;
    logic [39:0] sum_new;
    logic        flag_new;
    logic [8:0]  count_plus;
    logic        window_end;
    logic [7:0]  discarded_new;

    // Clock gates stay open during reset. A two-state simulator sees no edge
    // on a reset held from time zero, so a closed gate would keep its
    // registers from ever taking their reset values.
    logic resetting;

    assign resetting = !rst_n;

    // Settle wait, then a window that starts with this result. The state of
    // the axis that comes next is judged a cycle ahead, from the slot behind
    // the head while the ring turns and from the head before a pass.
    assign warm           = warmup[3];
    assign next_index     = field_valid ? field_index + 4'd1 : 4'd0;
    assign next_restart   = |(restart_pending & (12'd1 << next_index));
    assign next_discarded = next_restart ? 8'd0 : (field_valid ? ring_discarded[1] : ring_discarded[0]);
    assign next_active    = !next_restart && (field_valid ? ring_active[1] : ring_active[0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart      <= 1'b0;
            discarded_in <= '0;
            active_in    <= 1'b0;
            starting     <= 1'b0;
        end else begin
            restart      <= next_restart;
            discarded_in <= next_discarded;
            active_in    <= next_active;
            starting     <= warm && !next_active && next_discarded >= adapt_settle;
        end
    end

    assign collecting = active_in || starting;

    // Sum of the field times the delayed tone
    assign sum_base = starting ? 40'd0 : ring_sum[0];
    assign addend   = {{8{field_value[31]}}, field_value} ^ {40{!tone_positive}};
    assign sum_new  = sum_base + addend + {39'd0, !tone_positive};
    assign flag_new = (!starting && ring_flag[0]) || field_flag;

    assign count_plus    = (starting ? 9'd0 : ring_count[0]) + 9'd1;
    assign window_end    = collecting && count_plus >= window_length;
    assign discarded_new = (warm && !collecting) ? discarded_in + 8'd1 : discarded_in;

    assign sum_shift       = {sum_new, ring_sum[11:1]};
    assign count_shift     = {count_plus, ring_count[11:1]};
    assign discarded_shift = {discarded_new, ring_discarded[11:1]};
    assign active_shift    = {collecting && !window_end, ring_active[11:1]};
    assign flag_shift      = {flag_new, ring_flag[11:1]};

    // Three neighbouring slots share a clock gate, so that no gated tree
    // spans the whole ring.
    for (genvar group = 0; group < 4; group++) begin : g_ring
        logic             group_clk;
        logic [2:0][39:0] sum;
        logic [2:0][8:0]  count;
        logic [2:0][7:0]  discarded;
        logic [2:0]       active;
        logic [2:0]       flag;

        clock_gate u_ring_gate (
            .clk       (clk),
            .enable    (field_valid || resetting),
            .scan_en   (scan_en),
            .gated_clk (group_clk)
        );

        always_ff @(posedge group_clk) begin
            sum <= sum_shift[3*group +: 3];
        end

        always_ff @(posedge group_clk or negedge rst_n) begin
            if (!rst_n) begin
                count     <= '0;
                discarded <= '0;
                active    <= '0;
                flag      <= '0;
            end else begin
                count     <= count_shift[3*group +: 3];
                discarded <= discarded_shift[3*group +: 3];
                active    <= active_shift[3*group +: 3];
                flag      <= flag_shift[3*group +: 3];
            end
        end

        assign ring_sum[3*group +: 3]       = sum;
        assign ring_count[3*group +: 3]     = count;
        assign ring_discarded[3*group +: 3] = discarded;
        assign ring_active[3*group +: 3]    = active;
        assign ring_flag[3*group +: 3]      = flag;
    end

    // Restarts after trim changes, and the wait after reset
    // A restart is cleared only when its slot took it, so a change in the
    // cycle of the look-ahead waits for the next pass.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_pending <= '0;
            warmup          <= '0;
        end else begin
            for (int axis = 0; axis < 12; axis++) begin
                if (trim_changed[axis]) begin
                    restart_pending[axis] <= 1'b1;
                end else if (field_valid && restart && field_index == 4'(axis)) begin
                    restart_pending[axis] <= 1'b0;
                end
            end
            if (field_valid && field_index == 4'd11 && !warm) begin
                warmup <= warmup + 4'd1;
            end
        end
    end

    // ========================================================================
    // Window end decision
    // ========================================================================

    logic        end_valid;
    logic [3:0]  end_axis;
    logic        sum_fits;
    logic        result_valid;
    logic [3:0]  result_axis;
    logic        result_flag;
    logic [31:0] result_value;
    logic        compare_valid;
    logic [3:0]  compare_axis;
    logic        compare_flag;
    logic        under_floor;
    logic        over_negative_floor;
    logic        compare_freeze;
    logic [32:0] error_value;
    logic        above_band;
    logic        below_band;

    // Window end flag and axis
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_valid <= 1'b0;
            end_axis  <= '0;
        end else begin
            end_valid <= field_valid && window_end;
            end_axis  <= field_index;
        end
    end

    // Stage 1: saturate the finished sum, which sits in the ring's tail
    assign sum_fits = ring_sum[11][39:31] == {9{ring_sum[11][31]}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_axis  <= '0;
            result_flag  <= 1'b0;
        end else begin
            result_valid <= end_valid;
            result_axis  <= end_axis;
            result_flag  <= ring_flag[11];
        end
    end

    always_ff @(posedge clk) begin
        if (end_valid) begin
            if (sum_fits) begin
                result_value <= ring_sum[11][31:0];
            end else begin
                result_value <= {ring_sum[11][39], {31{!ring_sum[11][39]}}};
            end
        end
    end

    // Stage 2: both sides of the floor test and error against the target
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid       <= 1'b0;
            compare_axis        <= '0;
            compare_flag        <= 1'b0;
            under_floor         <= 1'b0;
            over_negative_floor <= 1'b0;
        end else begin
            compare_valid       <= result_valid;
            compare_axis        <= result_axis;
            compare_flag        <= result_flag;
            under_floor         <= $signed({result_value[31], result_value}) < $signed({1'b0, adapt_floor});
            over_negative_floor <= $signed({result_value[31], result_value}) + $signed({1'b0, adapt_floor}) > 33'sd0;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid) begin
            error_value <= {result_value[31], result_value} - {adapt_target[31], adapt_target};
        end
    end

    // Stage 3: dead band and step request
    assign compare_freeze = compare_flag || (under_floor && over_negative_floor);

    assign above_band = $signed({error_value[32], error_value}) > $signed({2'b00, adapt_deadband});
    assign below_band = $signed({error_value[32], error_value}) + $signed({2'b00, adapt_deadband}) < 34'sd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid    <= 1'b0;
            step_axis     <= '0;
            step_up       <= 1'b0;
            freeze_status <= '0;
        end else begin
            step_valid <= compare_valid && adapt_enable && !compare_freeze && (above_band || below_band);
            step_axis  <= compare_axis;
            step_up    <= above_band;
            for (int axis = 0; axis < 12; axis++) begin
                if (compare_valid && compare_axis == 4'(axis)) begin
                    freeze_status[axis] <= compare_freeze;
                end
            end
        end
    end

    // ========================================================================
    // Correlation registers
    // ========================================================================

    logic [11:0][31:0] correlation;

    for (genvar axis = 0; axis < 12; axis++) begin : g_correlation
        logic        store_clk;
        logic [31:0] value;

        clock_gate u_store_gate (
            .clk       (clk),
            .enable    ((result_valid && result_axis == 4'(axis)) || resetting),
            .scan_en   (scan_en),
            .gated_clk (store_clk)
        );

        always_ff @(posedge store_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= result_value;
            end
        end

        assign correlation[axis] = value;
    end

    // Register read, combinational from the adapter registers' bus stage
    always_comb begin
        correlation_word = '0;
        for (int axis = 0; axis < 12; axis++) begin
            correlation_word |= correlation[axis] & {32{correlation_select == 4'(axis)}};
        end
    end

endmodule
