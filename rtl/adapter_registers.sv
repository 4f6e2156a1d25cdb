// ============================================================================
// adapter_registers.sv : gain adapter settings, freezes and correlations
// ============================================================================

module adapter_registers (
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

    // Register bus to the east, without write data
    output logic        bus_valid,
    output logic        bus_write,
    output logic [9:0]  bus_address,
    input  logic        reply_valid_in,
    input  logic [15:0] reply_rdata_in,

    // Gain adapter
    output logic [2:0]  adapt_periods,
    output logic [31:0] adapt_target,
    output logic [31:0] adapt_deadband,
    output logic [31:0] adapt_floor,
    output logic [7:0]  adapt_settle,
    output logic [3:0]  correlation_select,
    input  logic [31:0] correlation_word,
    input  logic [11:0] freeze_status
);

    // ========================================================================
    // Bus stage and decode
    // ========================================================================

    logic        own_valid;
    logic [31:0] own_rdata;
    logic [31:0] bus_wdata;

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
        .reply_rdata_in ({16'd0, reply_rdata_in}),
        .own_valid      (own_valid),
        .own_rdata      (own_rdata),
        .reply_valid    (reply_valid),
        .reply_rdata    (reply_rdata)
    );

    logic [4:0] slot;
    logic       setting_hit;
    logic       correlation_hit;
    logic       write_any;

    // Slots 7 to 10, 12 and 17, CORRELATION at 0x180
    assign slot            = bus_address[4:0];
    assign setting_hit     = bus_valid && bus_address[9:5] == 5'd0
                             && ((slot >= 5'd7 && slot <= 5'd10) || slot == 5'd12 || slot == 5'd17);
    assign correlation_hit = bus_valid && bus_address[9:5] == 5'd3;
    assign write_any       = setting_hit && bus_write;

    logic write_adapt_periods;
    logic write_adapt_target;
    logic write_adapt_deadband;
    logic write_adapt_floor;
    logic write_adapt_settle;

    assign write_adapt_periods  = write_any && slot == 5'd7;
    assign write_adapt_target   = write_any && slot == 5'd8;
    assign write_adapt_deadband = write_any && slot == 5'd9;
    assign write_adapt_floor    = write_any && slot == 5'd10;
    assign write_adapt_settle   = write_any && slot == 5'd12;

    // ========================================================================
    // Registers
    // ========================================================================

    logic [2:0] periods_written;

    // Out-of-range counts are stored as the nearest legal value
    always_comb begin
        if (bus_wdata[2:0] == 3'd0) begin
            periods_written = 3'd1;
        end else if (bus_wdata[2:0] > 3'd4) begin
            periods_written = 3'd4;
        end else begin
            periods_written = bus_wdata[2:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_periods <= 3'd2;
            adapt_settle  <= 8'd10;
        end else begin
            if (write_adapt_periods) begin
                adapt_periods <= periods_written;
            end
            if (write_adapt_settle) begin
                adapt_settle <= bus_wdata[7:0];
            end
        end
    end

    // Clock gates stay open during reset. A two-state simulator sees no edge
    // on a reset held from time zero, so a closed gate would keep its
    // registers from ever taking their reset values.
    logic resetting;
    logic target_clk;
    logic deadband_clk;
    logic floor_clk;

    assign resetting = !rst_n;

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

    always_ff @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_target <= '0;
        end else begin
            adapt_target <= bus_wdata;
        end
    end

    always_ff @(posedge deadband_clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_deadband <= '0;
        end else begin
            adapt_deadband <= bus_wdata;
        end
    end

    always_ff @(posedge floor_clk or negedge rst_n) begin
        if (!rst_n) begin
            adapt_floor <= '0;
        end else begin
            adapt_floor <= bus_wdata;
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    logic [31:0] setting_rdata;

    assign correlation_select = slot[3:0];

    always_comb begin
        case (slot)
            5'd7:    setting_rdata = {29'd0, adapt_periods};
            5'd8:    setting_rdata = adapt_target;
            5'd9:    setting_rdata = adapt_deadband;
            5'd10:   setting_rdata = adapt_floor;
            5'd12:   setting_rdata = {24'd0, adapt_settle};
            default: setting_rdata = {20'd0, freeze_status};
        endcase
    end

    assign own_valid = setting_hit || correlation_hit;
    assign own_rdata = (setting_rdata & {32{setting_hit}}) | (correlation_word & {32{correlation_hit}});

endmodule
