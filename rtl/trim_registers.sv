// ============================================================================
// trim_registers.sv : trims, trim limits and partition register access
// ============================================================================

module trim_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Register bus from the west
    input  logic        bus_valid_in,
    input  logic        bus_write_in,
    input  logic [9:0]  bus_address_in,
    input  logic [31:0] bus_wdata_in,
    output logic        reply_valid,
    output logic [31:0] reply_rdata,

    // Register bus to the east
    output logic        bus_valid,
    output logic        bus_write,
    output logic [9:0]  bus_address,
    output logic [31:0] bus_wdata,
    input  logic        reply_valid_in,
    input  logic [31:0] reply_rdata_in,

    // Adapter steps
    input  logic        step_valid,
    input  logic [3:0]  step_axis,
    input  logic        step_up,

    // Trim changes and the trim to push
    output logic [11:0] trim_changed,
    input  logic [3:0]  push_axis,
    output logic [15:0] push_trim,

    // Partition registers over the cfg_ master
    output logic        group_request,
    output logic        group_write,
    output logic [1:0]  group_index,
    output logic [5:0]  group_address,
    output logic [15:0] group_wdata,
    input  logic        group_done,
    input  logic [15:0] group_rdata
);

    // ========================================================================
    // Bus stage and decode
    // ========================================================================

    logic        own_valid;
    logic [31:0] own_rdata;

    register_stage u_stage (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .valid_in       (bus_valid_in),
        .write_in       (bus_write_in),
        .address_in     (bus_address_in),
        .wdata_in       (bus_wdata_in),
        .valid          (bus_valid),
        .write          (bus_write),
        .address        (bus_address),
        .wdata          (bus_wdata),
        .reply_valid_in (reply_valid_in),
        .reply_rdata_in (reply_rdata_in),
        .own_valid      (own_valid),
        .own_rdata      (own_rdata),
        .reply_valid    (reply_valid),
        .reply_rdata    (reply_rdata)
    );

    logic [4:0]  slot;
    logic        limit_hit;
    logic        trim_hit;
    logic        group_hit;
    logic        write_adapt_step;
    logic        write_trim_min;
    logic        write_trim_max;
    logic        write_clamp_status;
    logic [11:0] write_trim;

    // Slots 11, 13, 14 and 16, TRIM at 0x080, partitions at 0x800
    assign slot      = bus_address[4:0];
    assign limit_hit = bus_valid && bus_address[9:5] == 5'd0
                       && (slot == 5'd11 || slot == 5'd13 || slot == 5'd14 || slot == 5'd16);
    assign trim_hit  = bus_valid && bus_address[9:5] == 5'd1;
    assign group_hit = bus_valid && bus_address[9:8] == 2'b10;

    assign write_adapt_step   = limit_hit && bus_write && slot == 5'd11;
    assign write_trim_min     = limit_hit && bus_write && slot == 5'd13;
    assign write_trim_max     = limit_hit && bus_write && slot == 5'd14;
    assign write_clamp_status = limit_hit && bus_write && slot == 5'd16;

    always_comb begin
        write_trim = '0;
        if (trim_hit && bus_write) begin
            write_trim[slot[3:0]] = 1'b1;
        end
    end

    // ========================================================================
    // Limits and step size
    // ========================================================================

    logic [11:0] adapt_step;
    logic [15:0] trim_min;
    logic [15:0] trim_max;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_step <= 12'd4;
        end else if (write_adapt_step) begin
            adapt_step <= bus_wdata[11:0];
        end
    end

    // Clock gates stay open during reset. A two-state simulator sees no edge
    // on a reset held from time zero, so a closed gate would keep its
    // registers from ever taking their reset values.
    logic resetting;
    logic trim_min_clk;
    logic trim_max_clk;

    assign resetting = !rst_n;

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

    always_ff @(posedge trim_min_clk or negedge rst_n) begin
        if (!rst_n) begin
            trim_min <= 16'h3000;
        end else begin
            trim_min <= bus_wdata[15:0];
        end
    end

    always_ff @(posedge trim_max_clk or negedge rst_n) begin
        if (!rst_n) begin
            trim_max <= 16'h5000;
        end else begin
            trim_max <= bus_wdata[15:0];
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

    // The adapter's step is registered here and applied in the next cycle.
    // Taken straight from the adapter, across the bands, through the trim
    // select, sum and clamp, it missed the period at ss (run 29).
    logic       request_valid;
    logic [3:0] request_axis;
    logic       request_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_axis  <= '0;
            request_up    <= 1'b0;
        end else begin
            request_valid <= step_valid;
            request_axis  <= step_axis;
            request_up    <= step_up;
        end
    end

    // Step and clamp
    always_comb begin
        step_current = '0;
        for (int axis = 0; axis < 12; axis++) begin
            step_current |= trim[axis] & {16{request_axis == 4'(axis)}};
        end
    end

    // The floor is applied before the ceiling, so TRIM_MAX wins when the
    // two limits cross. Both limits are tested on the sum side by side,
    // since floor, ceiling and clamp test in a row missed the period at the
    // slow corner. Any result other than the sum is a clamp.
    assign step_sum       = request_up ? {2'b00, step_current} + {6'd0, adapt_step} : {2'b00, step_current} - {6'd0, adapt_step};
    assign limits_crossed = trim_min > trim_max;
    assign step_below     = $signed(step_sum) < $signed({2'b00, trim_min});
    assign sum_above      = step_sum[15:0] > trim_max;
    assign step_result    = step_below ? (limits_crossed ? trim_max : trim_min)
                                       : (sum_above ? trim_max : step_sum[15:0]);
    assign step_clamp     = step_below ? (!limits_crossed || {2'b00, trim_max} != step_sum)
                                       : (sum_above || step_sum[17:16] != 2'b00);

    // A bus write to the same trim in the same cycle wins
    always_comb begin
        for (int axis = 0; axis < 12; axis++) begin
            step_hit[axis]     = request_valid && request_axis == 4'(axis) && !write_trim[axis];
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
                value <= bus_wdata[15:0];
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
    // Clamp flags
    // ========================================================================

    logic [11:0] clamp_status;

    // A new clamp wins over a clearing write in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamp_status <= '0;
        end else begin
            clamp_status <= (clamp_status & ~(write_clamp_status ? bus_wdata[11:0] : 12'd0)) | step_clamped;
        end
    end

    // ========================================================================
    // Partition registers
    // ========================================================================

    // The request is offered to the cfg_ master in the cycle that it arrives
    // and held until the master is done. The bus payload holds still
    // meanwhile, since the bridge sends nothing new before the reply.
    logic group_waiting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_waiting <= 1'b0;
        end else if (group_done) begin
            group_waiting <= 1'b0;
        end else if (group_hit) begin
            group_waiting <= 1'b1;
        end
    end

    assign group_request = group_hit || group_waiting;
    assign group_write   = bus_write;
    assign group_index   = bus_address[7:6];
    assign group_address = bus_address[5:0];
    assign group_wdata   = bus_wdata[15:0];

    // ========================================================================
    // Read data
    // ========================================================================

    logic [15:0] trim_rdata;
    logic [15:0] limit_rdata;

    always_comb begin
        trim_rdata = '0;
        for (int entry = 0; entry < 12; entry++) begin
            trim_rdata |= trim[entry] & {16{slot == 5'(entry)}};
        end
    end

    always_comb begin
        case (slot)
            5'd11:   limit_rdata = {4'd0, adapt_step};
            5'd13:   limit_rdata = trim_min;
            5'd14:   limit_rdata = trim_max;
            default: limit_rdata = {4'd0, clamp_status};
        endcase
    end

    assign own_valid = limit_hit || trim_hit || group_done;
    assign own_rdata = {16'd0, (limit_rdata & {16{limit_hit}})
                             | (trim_rdata & {16{trim_hit}})
                             | (group_rdata & {16{group_done}})};

endmodule
