// ============================================================================
// top_registers.sv : core-domain registers, trims and frame status
// ============================================================================

module top_registers (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Register access from the bridge
    input  logic         access,
    input  logic         write,
    input  logic [6:0]   index,
    input  logic [31:0]  wdata,
    output logic [31:0]  rdata,
    output logic         error,

    // Phase generator
    output logic [3:0]   excitation_enable,
    output logic [15:0]  excitation_step,
    output logic [15:0]  reference_offset,
    output logic         tone_enable,
    output logic [6:0]   tone_period,
    output logic         tone_restart,
    output logic [3:0]   tone_delay,

    // Gain adapter
    output logic         adapt_enable,
    output logic [2:0]   adapt_periods,
    output logic [31:0]  adapt_target,
    output logic [31:0]  adapt_deadband,
    output logic [31:0]  adapt_floor,
    output logic [7:0]   adapt_settle,
    input  logic         step_valid,
    input  logic [3:0]   step_axis,
    input  logic         step_up,
    input  logic [31:0]  correlation_word,
    input  logic [11:0]  freeze_status,

    // Trim changes and the trim to push
    output logic [11:0]  trim_changed,
    input  logic [3:0]   push_axis,
    output logic [15:0]  push_trim,

    // Frame results and flags
    input  logic [31:0]  fir_word,
    input  logic         frame_done,
    input  logic [11:0]  loop_saturated,
    input  logic [23:0]  rounded,
    input  logic [8:0]   gradient_saturated,

    // Stream
    output logic         stream_enable,
    output logic [7:0]   frame_number,
    output logic         drop_clear,
    input  logic [15:0]  drop_count
);

    localparam logic [31:0] DESIGN_ID = 32'h5F6D_0001;

    // ========================================================================
    // Decode
    // ========================================================================

    logic [1:0]  region;
    logic [4:0]  slot;
    logic        mapped;
    logic        read_only;
    logic        write_ok;
    logic        write_top;
    logic [11:0] write_trim;

    assign region = index[6:5];
    assign slot   = index[4:0];

    always_comb begin
        case (region)
            2'd0:    mapped = slot < 5'd22;
            2'd2:    mapped = slot < 5'd24;
            default: mapped = slot < 5'd12;
        endcase
    end

    assign read_only = region[1] || (region == 2'd0 && (slot == 5'd0 || slot == 5'd17 || slot == 5'd21));
    assign error     = !mapped || (write && read_only);
    assign write_ok  = access && write && !error;

    assign write_top = write_ok && region == 2'd0;

    always_comb begin
        write_trim = '0;
        if (write_ok && region == 2'd1) begin
            write_trim[slot[3:0]] = 1'b1;
        end
    end

    // Write strobes of the writable top registers
    logic write_control;
    logic write_excitation_enable;
    logic write_excitation_step;
    logic write_reference_offset;
    logic write_tone_period;
    logic write_tone_delay;
    logic write_adapt_periods;
    logic write_adapt_target;
    logic write_adapt_deadband;
    logic write_adapt_floor;
    logic write_adapt_step;
    logic write_adapt_settle;
    logic write_trim_min;
    logic write_trim_max;
    logic write_loop_status;
    logic write_clamp_status;
    logic write_gradient_status;
    logic write_round_status;
    logic write_drop_count;

    assign write_control           = write_top && slot == 5'd1;
    assign write_excitation_enable = write_top && slot == 5'd2;
    assign write_excitation_step   = write_top && slot == 5'd3;
    assign write_reference_offset  = write_top && slot == 5'd4;
    assign write_tone_period       = write_top && slot == 5'd5;
    assign write_tone_delay        = write_top && slot == 5'd6;
    assign write_adapt_periods     = write_top && slot == 5'd7;
    assign write_adapt_target      = write_top && slot == 5'd8;
    assign write_adapt_deadband    = write_top && slot == 5'd9;
    assign write_adapt_floor       = write_top && slot == 5'd10;
    assign write_adapt_step        = write_top && slot == 5'd11;
    assign write_adapt_settle      = write_top && slot == 5'd12;
    assign write_trim_min          = write_top && slot == 5'd13;
    assign write_trim_max          = write_top && slot == 5'd14;
    assign write_loop_status       = write_top && slot == 5'd15;
    assign write_clamp_status      = write_top && slot == 5'd16;
    assign write_gradient_status   = write_top && slot == 5'd18;
    assign write_round_status      = write_top && slot == 5'd19;
    assign write_drop_count        = write_top && slot == 5'd20;

    // ========================================================================
    // Control registers
    // ========================================================================

    logic [2:0]  control;
    logic [11:0] adapt_step;
    logic [15:0] trim_min;
    logic [15:0] trim_max;
    logic [6:0]  period_written;
    logic [2:0]  periods_written;

    assign tone_enable   = control[0];
    assign adapt_enable  = control[1];
    assign stream_enable = control[2];
    assign tone_restart  = write_tone_period;
    assign drop_clear    = write_drop_count;

    // Out-of-range periods are stored as the nearest legal value
    always_comb begin
        if (wdata[6:0] < 7'd2) begin
            period_written = 7'd2;
        end else if (wdata[6:0] > 7'd64) begin
            period_written = 7'd64;
        end else begin
            period_written = wdata[6:0];
        end
    end

    always_comb begin
        if (wdata[2:0] == 3'd0) begin
            periods_written = 3'd1;
        end else if (wdata[2:0] > 3'd4) begin
            periods_written = 3'd4;
        end else begin
            periods_written = wdata[2:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control           <= 3'b100;
            excitation_enable <= '0;
            tone_period       <= 7'd8;
            tone_delay        <= 4'd4;
            adapt_periods     <= 3'd2;
            adapt_step        <= 12'd4;
            adapt_settle      <= 8'd10;
        end else begin
            if (write_control) begin
                control <= {wdata[3], wdata[1:0]};
            end
            if (write_excitation_enable) begin
                excitation_enable <= wdata[3:0];
            end
            if (write_tone_period) begin
                tone_period <= period_written;
            end
            if (write_tone_delay) begin
                tone_delay <= wdata[3:0];
            end
            if (write_adapt_periods) begin
                adapt_periods <= periods_written;
            end
            if (write_adapt_step) begin
                adapt_step <= wdata[11:0];
            end
            if (write_adapt_settle) begin
                adapt_settle <= wdata[7:0];
            end
        end
    end

    // Clock gates stay open during reset. A two-state simulator sees no edge
    // on a reset held from time zero, so a closed gate would keep its
    // registers from ever taking their reset values.
    logic resetting;

    assign resetting = !rst_n;

    // Wide registers, written only from AHB
    logic excitation_step_clk;
    logic reference_offset_clk;
    logic target_clk;
    logic deadband_clk;
    logic floor_clk;
    logic trim_min_clk;
    logic trim_max_clk;

    clock_gate u_excitation_step_gate (
        .clk       (clk),
        .enable    (write_excitation_step || resetting),
        .scan_en   (scan_en),
        .gated_clk (excitation_step_clk)
    );

    clock_gate u_reference_offset_gate (
        .clk       (clk),
        .enable    (write_reference_offset || resetting),
        .scan_en   (scan_en),
        .gated_clk (reference_offset_clk)
    );

    clock_gate u_target_gate (
        .clk       (clk),
        .enable    (write_adapt_target || resetting),
        .scan_en   (scan_en),
        .gated_clk (target_clk)
    );

    clock_gate u_deadband_gate (
        .clk       (clk),
        .enable    (write_adapt_deadband || resetting),
        .scan_en   (scan_en),
        .gated_clk (deadband_clk)
    );

    clock_gate u_floor_gate (
        .clk       (clk),
        .enable    (write_adapt_floor || resetting),
        .scan_en   (scan_en),
        .gated_clk (floor_clk)
    );

    clock_gate u_trim_min_gate (
        .clk       (clk),
        .enable    (write_trim_min || resetting),
        .scan_en   (scan_en),
        .gated_clk (trim_min_clk)
    );

    clock_gate u_trim_max_gate (
        .clk       (clk),
        .enable    (write_trim_max || resetting),
        .scan_en   (scan_en),
        .gated_clk (trim_max_clk)
    );

    always_ff @(posedge excitation_step_clk or negedge rst_n) begin
        if (!rst_n) begin
            excitation_step <= 16'h0040;
        end else begin
            excitation_step <= wdata[15:0];
        end
    end

    always_ff @(posedge reference_offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_offset <= '0;
        end else begin
            reference_offset <= wdata[15:0];
        end
    end

    always_ff @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_target <= '0;
        end else begin
            adapt_target <= wdata;
        end
    end

    always_ff @(posedge deadband_clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_deadband <= '0;
        end else begin
            adapt_deadband <= wdata;
        end
    end

    always_ff @(posedge floor_clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_floor <= '0;
        end else begin
            adapt_floor <= wdata;
        end
    end

    always_ff @(posedge trim_min_clk or negedge rst_n) begin
        if (!rst_n) begin
            trim_min <= 16'h3000;
        end else begin
            trim_min <= wdata[15:0];
        end
    end

    always_ff @(posedge trim_max_clk or negedge rst_n) begin
        if (!rst_n) begin
            trim_max <= 16'h5000;
        end else begin
            trim_max <= wdata[15:0];
        end
    end

    // ========================================================================
    // Trims
    // ========================================================================

    logic [11:0][15:0] trim;

    logic [15:0] step_current;
    logic [17:0] step_sum;
    logic        step_below;
    logic        limits_crossed;
    logic        sum_above;
    logic [15:0] step_result;
    logic        step_clamp;
    logic [11:0] step_hit;
    logic [11:0] step_clamped;

    // Step and clamp, applied in the cycle of the request
    always_comb begin
        step_current = '0;
        for (int axis = 0; axis < 12; axis++) begin
            step_current |= trim[axis] & {16{step_axis == 4'(axis)}};
        end
    end

    // The floor is applied before the ceiling, so TRIM_MAX wins when the
    // two limits cross. Both limits are tested on the sum side by side,
    // since floor, ceiling and clamp test in a row missed the period at the
    // slow corner. Any result other than the sum is a clamp.
    assign step_sum       = step_up ? {2'b00, step_current} + {6'd0, adapt_step} : {2'b00, step_current} - {6'd0, adapt_step};
    assign limits_crossed = trim_min > trim_max;
    assign step_below     = $signed(step_sum) < $signed({2'b00, trim_min});
    assign sum_above      = step_sum[15:0] > trim_max;
    assign step_result    = step_below ? (limits_crossed ? trim_max : trim_min)
                                       : (sum_above ? trim_max : step_sum[15:0]);
    assign step_clamp     = step_below ? (!limits_crossed || {2'b00, trim_max} != step_sum)
                                       : (sum_above || step_sum[17:16] != 2'b00);

    // An AHB write to the same trim in the same cycle wins
    always_comb begin
        for (int axis = 0; axis < 12; axis++) begin
            step_hit[axis]     = step_valid && step_axis == 4'(axis) && !write_trim[axis];
            step_clamped[axis] = step_hit[axis] && step_clamp;
        end
    end

    assign trim_changed = write_trim | step_hit;

    for (genvar axis = 0; axis < 12; axis++) begin : g_trim
        logic        trim_clk;
        logic [15:0] value;

        clock_gate u_trim_gate (
            .clk       (clk),
            .enable    (trim_changed[axis] || resetting),
            .scan_en   (scan_en),
            .gated_clk (trim_clk)
        );

        always_ff @(posedge trim_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 16'h4000;
            end else if (write_trim[axis]) begin
                value <= wdata[15:0];
            end else begin
                value <= step_result;
            end
        end

        assign trim[axis] = value;
    end

    // Trim for the partition push
    always_comb begin
        push_trim = '0;
        for (int axis = 0; axis < 12; axis++) begin
            push_trim |= trim[axis] & {16{push_axis == 4'(axis)}};
        end
    end

    // ========================================================================
    // Status and frame count
    // ========================================================================

    logic [11:0] loop_status;
    logic [11:0] clamp_status;
    logic [8:0]  gradient_status;
    logic [23:0] round_status;
    logic [31:0] frame_count;
    logic [11:0] loop_event;
    logic [8:0]  gradient_event;
    logic [23:0] round_event;

    // Loop flags count only for frames that are sent or dropped
    assign loop_event     = (frame_done && stream_enable) ? loop_saturated : '0;
    assign gradient_event = frame_done ? gradient_saturated : '0;
    assign round_event    = frame_done ? rounded : '0;
    assign frame_number   = frame_count[7:0];

    // A new event wins over a clearing write in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_status     <= '0;
            clamp_status    <= '0;
            gradient_status <= '0;
            round_status    <= '0;
            frame_count     <= '0;
        end else begin
            loop_status     <= (loop_status & ~(write_loop_status ? wdata[11:0] : 12'd0)) | loop_event;
            clamp_status    <= (clamp_status & ~(write_clamp_status ? wdata[11:0] : 12'd0)) | step_clamped;
            gradient_status <= (gradient_status & ~(write_gradient_status ? wdata[8:0] : 9'd0)) | gradient_event;
            round_status    <= (round_status & ~(write_round_status ? wdata[23:0] : 24'd0)) | round_event;
            if (frame_done) begin
                frame_count <= frame_count + 32'd1;
            end
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    logic [31:0] register_rdata;

    always_comb begin
        case (slot)
            5'd0:    register_rdata = DESIGN_ID;
            5'd1:    register_rdata = {28'd0, control[2], 1'b0, control[1:0]};
            5'd2:    register_rdata = {28'd0, excitation_enable};
            5'd3:    register_rdata = {16'd0, excitation_step};
            5'd4:    register_rdata = {16'd0, reference_offset};
            5'd5:    register_rdata = {25'd0, tone_period};
            5'd6:    register_rdata = {28'd0, tone_delay};
            5'd7:    register_rdata = {29'd0, adapt_periods};
            5'd8:    register_rdata = adapt_target;
            5'd9:    register_rdata = adapt_deadband;
            5'd10:   register_rdata = adapt_floor;
            5'd11:   register_rdata = {20'd0, adapt_step};
            5'd12:   register_rdata = {24'd0, adapt_settle};
            5'd13:   register_rdata = {16'd0, trim_min};
            5'd14:   register_rdata = {16'd0, trim_max};
            5'd15:   register_rdata = {20'd0, loop_status};
            5'd16:   register_rdata = {20'd0, clamp_status};
            5'd17:   register_rdata = {20'd0, freeze_status};
            5'd18:   register_rdata = {23'd0, gradient_status};
            5'd19:   register_rdata = {8'd0, round_status};
            5'd20:   register_rdata = {16'd0, drop_count};
            default: register_rdata = frame_count;
        endcase
    end

    logic [15:0] trim_rdata;

    always_comb begin
        trim_rdata = '0;
        for (int entry = 0; entry < 12; entry++) begin
            trim_rdata |= trim[entry] & {16{slot == 5'(entry)}};
        end
    end

    // FIR_OUT and CORRELATION words come from read ports at their own
    // registers, which take the slot straight from the bridge.
    always_comb begin
        case (region)
            2'd0:    rdata = register_rdata;
            2'd1:    rdata = {16'd0, trim_rdata};
            2'd2:    rdata = fir_word;
            default: rdata = correlation_word;
        endcase
    end

endmodule
