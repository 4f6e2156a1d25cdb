// ============================================================================
// nulling_loop.sv : PI nulling loop shared by three axes
// ============================================================================

module nulling_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [95:0] errors,
    input  logic [47:0] kp,
    input  logic [47:0] ki,
    input  logic [44:0] iclamp,
    input  logic [47:0] trim,
    input  logic [2:0]  loop_enable,
    output logic [2:0]  field_axis,
    output logic [31:0] field,
    output logic [47:0] field_high,
    output logic [47:0] integrator_high,
    output logic [47:0] dac_code,
    output logic [2:0]  saturated,
    output logic [2:0]  saturated_event,
    output logic [2:0]  clamped,
    output logic [2:0]  clamped_event
);

    // ========================================================================
    // Entry: axes in consecutive cycles
    // ========================================================================

    logic [2:0]  entry_axis;
    logic [1:0]  start_delay;
    logic [31:0] error;
    logic [15:0] kp_entry;
    logic [15:0] ki_entry;
    logic [14:0] iclamp_entry;
    logic [15:0] trim_entry;
    logic        enable_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= '0;
        end else begin
            start_delay <= {start_delay[0], start};
        end
    end

    assign entry_axis = {start_delay, start};

    always_comb begin
        error        = '0;
        kp_entry     = '0;
        ki_entry     = '0;
        iclamp_entry = '0;
        trim_entry   = '0;
        enable_entry = 1'b0;
        for (int axis = 0; axis < 3; axis++) begin
            error        = error | (errors[32*axis +: 32] & {32{entry_axis[axis]}});
            kp_entry     = kp_entry | (kp[16*axis +: 16] & {16{entry_axis[axis]}});
            ki_entry     = ki_entry | (ki[16*axis +: 16] & {16{entry_axis[axis]}});
            iclamp_entry = iclamp_entry | (iclamp[15*axis +: 15] & {15{entry_axis[axis]}});
            trim_entry   = trim_entry | (trim[16*axis +: 16] & {16{entry_axis[axis]}});
            enable_entry = enable_entry | (loop_enable[axis] & entry_axis[axis]);
        end
    end

    // ========================================================================
    // Stage 1: partial products of KP x e and KI x e
    // ========================================================================

    // Low product bits below those of p and d are dropped
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0]        kp_low_product;
    logic [31:0]        ki_low_product;
    // verilator lint_on UNUSEDSIGNAL

    logic [2:0]         s1_axis;
    logic [19:0]        s1_kp_low;
    logic signed [31:0] s1_kp_high;
    logic [15:0]        s1_ki_low;
    logic signed [31:0] s1_ki_high;
    logic [14:0]        s1_iclamp;
    logic [15:0]        s1_trim;
    logic               s1_enable;
    logic               s1_clk;

    clock_gate u_s1_gate (
        .clk       (clk),
        .enable    (|entry_axis),
        .scan_en   (scan_en),
        .gated_clk (s1_clk)
    );

    assign kp_low_product = kp_entry * error[15:0];
    assign ki_low_product = ki_entry * error[15:0];

    always_ff @(posedge s1_clk) begin
        s1_kp_low  <= kp_low_product[31:12];
        s1_kp_high <= $signed({1'b0, kp_entry}) * $signed(error[31:16]);
        s1_ki_low  <= ki_low_product[31:16];
        s1_ki_high <= $signed({1'b0, ki_entry}) * $signed(error[31:16]);
        s1_iclamp  <= iclamp_entry;
        s1_trim    <= trim_entry;
        s1_enable  <= enable_entry;
    end

    // ========================================================================
    // Stage 2: p = (KP x e) >>> 12, d = (KI x e) >>> 16
    // ========================================================================

    logic [31:0]        kp_upper;
    logic [31:0]        ki_upper;
    logic [31:0]        integrator_old;
    logic [1:0]         saturation_old;
    logic [31:0]        integrator [3];
    logic [1:0]         saturation [3];

    logic [2:0]         s2_axis;
    logic [35:0]        s2_p;
    logic [31:0]        s2_d;
    logic [31:0]        s2_integrator;
    logic [1:0]         s2_saturation;
    logic [14:0]        s2_iclamp;
    logic [15:0]        s2_trim;
    logic               s2_enable;
    logic               s2_clk;

    assign kp_upper = s1_kp_high + 32'(s1_kp_low[19:4]);
    assign ki_upper = s1_ki_high + 32'(s1_ki_low);

    always_comb begin
        integrator_old = '0;
        saturation_old = '0;
        for (int axis = 0; axis < 3; axis++) begin
            integrator_old = integrator_old | (integrator[axis] & {32{s1_axis[axis]}});
            saturation_old = saturation_old | (saturation[axis] & {2{s1_axis[axis]}});
        end
    end

    clock_gate u_s2_gate (
        .clk       (clk),
        .enable    (|s1_axis),
        .scan_en   (scan_en),
        .gated_clk (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
        s2_p          <= {kp_upper, s1_kp_low[3:0]};
        s2_d          <= ki_upper;
        s2_integrator <= integrator_old;
        s2_saturation <= saturation_old;
        s2_iclamp     <= s1_iclamp;
        s2_trim       <= s1_trim;
        s2_enable     <= s1_enable;
    end

    // ========================================================================
    // Stage 3: conditional integration and clamp
    // ========================================================================

    logic signed [32:0] limit;
    logic signed [32:0] limit_negated;
    logic signed [32:0] old_value;
    logic signed [32:0] increment;
    logic signed [32:0] sum;
    logic               skip;
    logic               over;
    logic               under;
    logic               old_at_limit;
    logic               new_at_limit;
    logic [31:0]        integrator_new;
    logic               at_limit;

    logic [2:0]         s3_axis;
    logic [35:0]        s3_p;
    logic [31:0]        s3_integrator;
    logic [15:0]        s3_trim;
    logic               s3_enable;
    logic               s3_clk;

    assign limit         = {2'b00, s2_iclamp, 16'hFFFF};
    assign limit_negated = 33'sd0 - limit;
    assign old_value     = {s2_integrator[31], s2_integrator};
    assign increment     = {s2_d[31], s2_d};
    assign sum           = old_value + increment;

    // Saturation of the previous update, bit 1 positive and bit 0 negative
    assign skip = (s2_saturation[1] & (increment > 33'sd0)) | (s2_saturation[0] & (increment < 33'sd0));

    assign over         = sum > limit;
    assign under        = sum < limit_negated;
    assign old_at_limit = (old_value == limit) | (old_value == limit_negated);
    assign new_at_limit = (sum >= limit) | (sum <= limit_negated);

    always_comb begin
        if (!s2_enable) begin
            integrator_new = '0;
        end else if (skip) begin
            integrator_new = s2_integrator;
        end else if (over) begin
            integrator_new = limit[31:0];
        end else if (under) begin
            integrator_new = limit_negated[31:0];
        end else begin
            integrator_new = sum[31:0];
        end
    end

    assign at_limit = s2_enable & (skip ? old_at_limit : new_at_limit);

    for (genvar axis = 0; axis < 3; axis++) begin : g_integrator
        logic [31:0] value;
        logic        at_limit_value;
        logic        update_clk;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (s2_axis[axis] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (update_clk)
        );

        always_ff @(posedge update_clk or negedge rst_n) begin
            if (!rst_n) begin
                value          <= '0;
                at_limit_value <= 1'b0;
            end else begin
                value          <= integrator_new;
                at_limit_value <= at_limit;
            end
        end

        assign integrator[axis]               = value;
        assign clamped[axis]                  = at_limit_value;
        assign integrator_high[16*axis +: 16] = value[31:16];
    end

    clock_gate u_s3_gate (
        .clk       (clk),
        .enable    (|s2_axis),
        .scan_en   (scan_en),
        .gated_clk (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
        s3_p          <= s2_p;
        s3_integrator <= integrator_new;
        s3_trim       <= s2_trim;
        s3_enable     <= s2_enable;
    end

    // ========================================================================
    // Stage 4: u = sat32(p + v)
    // ========================================================================

    logic signed [36:0] total;
    logic [31:0]        output_value;

    logic [2:0]         s4_axis;
    logic [31:0]        s4_u;
    logic [15:0]        s4_trim;
    logic               s4_enable;
    logic               s4_clk;

    assign total = 37'($signed(s3_p)) + 37'($signed(s3_integrator));

    always_comb begin
        if (total > 37'sh0_7FFF_FFFF) begin
            output_value = 32'h7FFF_FFFF;
        end else if (total < -37'sh0_8000_0000) begin
            output_value = 32'h8000_0000;
        end else begin
            output_value = total[31:0];
        end
    end

    clock_gate u_s4_gate (
        .clk       (clk),
        .enable    (|s3_axis),
        .scan_en   (scan_en),
        .gated_clk (s4_clk)
    );

    always_ff @(posedge s4_clk) begin
        s4_u      <= output_value;
        s4_trim   <= s3_trim;
        s4_enable <= s3_enable;
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_field
        logic [15:0] value;
        logic        field_clk;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (s3_axis[axis] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (field_clk)
        );

        always_ff @(posedge field_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= output_value[31:16];
            end
        end

        assign field_high[16*axis +: 16] = value;
    end

    assign field_axis = s4_axis;
    assign field      = s4_u;

    // ========================================================================
    // Stage 5: partial products of TRIM x u
    // ========================================================================

    // verilator lint_off UNUSEDSIGNAL
    logic [31:0]        trim_low_product;
    // verilator lint_on UNUSEDSIGNAL

    logic [2:0]         s5_axis;
    logic [15:0]        s5_trim_low;
    logic signed [31:0] s5_trim_high;
    logic               s5_enable;
    logic               s5_clk;

    clock_gate u_s5_gate (
        .clk       (clk),
        .enable    (|s4_axis),
        .scan_en   (scan_en),
        .gated_clk (s5_clk)
    );

    assign trim_low_product = s4_trim * s4_u[15:0];

    always_ff @(posedge s5_clk) begin
        s5_trim_low  <= trim_low_product[31:16];
        s5_trim_high <= $signed({1'b0, s4_trim}) * $signed(s4_u[31:16]);
        s5_enable    <= s4_enable;
    end

    // ========================================================================
    // Stage 6: t = (TRIM x u) >>> 30, code = sat16(t)
    // ========================================================================

    // verilator lint_off UNUSEDSIGNAL
    logic [31:0]        trim_upper;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [17:0] scaled;
    logic               positive_limit;
    logic               negative_limit;
    logic [15:0]        code;

    assign trim_upper     = s5_trim_high + 32'(s5_trim_low);
    assign scaled         = trim_upper[31:14];
    assign positive_limit = s5_enable & (scaled > 18'sd32767);
    assign negative_limit = s5_enable & (scaled < -18'sd32768);

    always_comb begin
        if (!s5_enable) begin
            code = '0;
        end else if (positive_limit) begin
            code = 16'h7FFF;
        end else if (negative_limit) begin
            code = 16'h8000;
        end else begin
            code = scaled[15:0];
        end
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_code
        logic [15:0] value;
        logic [1:0]  limit_value;
        logic        code_clk;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (s5_axis[axis] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (code_clk)
        );

        always_ff @(posedge code_clk or negedge rst_n) begin
            if (!rst_n) begin
                value       <= '0;
                limit_value <= '0;
            end else begin
                value       <= code;
                limit_value <= {positive_limit, negative_limit};
            end
        end

        assign dac_code[16*axis +: 16] = value;
        assign saturation[axis]        = limit_value;
        assign saturated[axis]         = |limit_value;
    end

    // ========================================================================
    // Axis tags and status events
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_axis         <= '0;
            s2_axis         <= '0;
            s3_axis         <= '0;
            s4_axis         <= '0;
            s5_axis         <= '0;
            clamped_event   <= '0;
            saturated_event <= '0;
        end else begin
            s1_axis         <= entry_axis;
            s2_axis         <= s1_axis;
            s3_axis         <= s2_axis;
            s4_axis         <= s3_axis;
            s5_axis         <= s4_axis;
            clamped_event   <= s2_axis & {3{at_limit}};
            saturated_event <= s5_axis & {3{positive_limit | negative_limit}};
        end
    end

endmodule
