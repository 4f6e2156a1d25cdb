// ============================================================================
// phase_registers.sv : identifier, control and phase generator registers
// ============================================================================

module phase_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Register bus from the bridge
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

    // Phase generator
    output logic [3:0]  excitation_enable,
    output logic [15:0] excitation_step,
    output logic [15:0] reference_offset,
    output logic [6:0]  tone_period,
    output logic        tone_restart,
    output logic [3:0]  tone_delay,

    // Enables
    output logic        tone_enable,
    output logic        adapt_enable,
    output logic        stream_enable
);

    localparam logic [31:0] DESIGN_ID = 32'h5F6D_0001;

    // ========================================================================
    // Bus stage and decode
    // ========================================================================

    logic        hit;
    logic        own_valid;
    logic [31:0] own_rdata;
    logic [31:0] register_rdata;
    logic [4:0]  slot;
    logic        write_any;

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

    // Slots 0 to 6 of the top registers
    assign slot      = bus_address[4:0];
    assign hit       = bus_valid && bus_address[9:5] == 5'd0 && slot <= 5'd6;
    assign write_any = hit && bus_write;

    logic write_control;
    logic write_excitation_enable;
    logic write_excitation_step;
    logic write_reference_offset;
    logic write_tone_period;
    logic write_tone_delay;

    assign write_control           = write_any && slot == 5'd1;
    assign write_excitation_enable = write_any && slot == 5'd2;
    assign write_excitation_step   = write_any && slot == 5'd3;
    assign write_reference_offset  = write_any && slot == 5'd4;
    assign write_tone_period       = write_any && slot == 5'd5;
    assign write_tone_delay        = write_any && slot == 5'd6;

    // ========================================================================
    // Registers
    // ========================================================================

    logic [2:0] control;
    logic [6:0] period_written;

    assign tone_enable   = control[0];
    assign adapt_enable  = control[1];
    assign stream_enable = control[2];
    assign tone_restart  = write_tone_period;

    // Out-of-range periods are stored as the nearest legal value
    always_comb begin
        if (bus_wdata[6:0] < 7'd2) begin
            period_written = 7'd2;
        end else if (bus_wdata[6:0] > 7'd64) begin
            period_written = 7'd64;
        end else begin
            period_written = bus_wdata[6:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control           <= 3'b100;
            excitation_enable <= '0;
            tone_period       <= 7'd8;
            tone_delay        <= 4'd4;
        end else begin
            if (write_control) begin
                control <= {bus_wdata[3], bus_wdata[1:0]};
            end
            if (write_excitation_enable) begin
                excitation_enable <= bus_wdata[3:0];
            end
            if (write_tone_period) begin
                tone_period <= period_written;
            end
            if (write_tone_delay) begin
                tone_delay <= bus_wdata[3:0];
            end
        end
    end

    // Clock gates stay open during reset. A two-state simulator sees no edge
    // on a reset held from time zero, so a closed gate would keep its
    // registers from ever taking their reset values.
    logic resetting;
    logic excitation_step_clk;
    logic reference_offset_clk;

    assign resetting = !rst_n;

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

    always_ff @(posedge excitation_step_clk or negedge rst_n) begin
        if (!rst_n) begin
            excitation_step <= 16'h0040;
        end else begin
            excitation_step <= bus_wdata[15:0];
        end
    end

    always_ff @(posedge reference_offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_offset <= '0;
        end else begin
            reference_offset <= bus_wdata[15:0];
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    always_comb begin
        case (slot)
            5'd0:    register_rdata = DESIGN_ID;
            5'd1:    register_rdata = {28'd0, control[2], 1'b0, control[1:0]};
            5'd2:    register_rdata = {28'd0, excitation_enable};
            5'd3:    register_rdata = {16'd0, excitation_step};
            5'd4:    register_rdata = {16'd0, reference_offset};
            5'd5:    register_rdata = {25'd0, tone_period};
            default: register_rdata = {28'd0, tone_delay};
        endcase
    end

    assign own_valid = hit;
    assign own_rdata = register_rdata & {32{hit}};

endmodule
