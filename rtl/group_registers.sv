// ============================================================================
// group_registers.sv : configuration and status registers of one group
// ============================================================================

module group_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Register bus
    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [5:0]  cfg_addr,
    input  logic [15:0] cfg_wdata,
    output logic        cfg_ready,
    output logic        cfg_ack,
    output logic [15:0] cfg_rdata,

    // Configuration
    output logic [23:0] align_delay,
    output logic [47:0] kp,
    output logic [47:0] ki,
    output logic [44:0] iclamp,
    output logic [47:0] trim,
    output logic [2:0]  loop_enable,

    // Status
    input  logic [2:0]  saturated,
    input  logic [2:0]  saturated_event,
    input  logic [2:0]  clamped,
    input  logic [2:0]  clamped_event,
    input  logic [47:0] dac_code,
    input  logic [47:0] integrator_high,
    input  logic [47:0] field_high
);

    // ========================================================================
    // Request register
    // ========================================================================

    logic        request_valid;
    logic        request_write;
    logic [5:0]  request_addr;
    logic [15:0] request_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_write <= cfg_write;
        request_addr  <= cfg_addr;
        request_wdata <= cfg_wdata;
    end

    // ========================================================================
    // Decode
    // ========================================================================

    logic       write;
    logic [3:0] offset;
    logic [2:0] axis_write;
    logic       control_write;

    assign write  = request_valid & request_write;
    assign offset = request_addr[3:0];

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis_write
        assign axis_write[axis] = write & (request_addr[5:4] == axis);
    end

    assign control_write = write & (request_addr == 6'd48);

    // ========================================================================
    // Axis registers
    // ========================================================================

    logic [2:0] saturated_sticky;
    logic [2:0] clamped_sticky;

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        logic [7:0]  align_value;
        logic [15:0] kp_value;
        logic [15:0] ki_value;
        logic [14:0] iclamp_value;
        logic [15:0] trim_value;
        logic        saturated_value;
        logic        clamped_value;
        logic        align_clk;
        logic        kp_clk;
        logic        ki_clk;
        logic        iclamp_clk;
        logic        trim_clk;
        logic        status_write;

        clock_gate u_align_gate (
            .clk       (clk),
            .enable    ((axis_write[axis] & (offset == 4'd0)) || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (align_clk)
        );

        clock_gate u_kp_gate (
            .clk       (clk),
            .enable    ((axis_write[axis] & (offset == 4'd1)) || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (kp_clk)
        );

        clock_gate u_ki_gate (
            .clk       (clk),
            .enable    ((axis_write[axis] & (offset == 4'd2)) || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (ki_clk)
        );

        clock_gate u_iclamp_gate (
            .clk       (clk),
            .enable    ((axis_write[axis] & (offset == 4'd3)) || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (iclamp_clk)
        );

        clock_gate u_trim_gate (
            .clk       (clk),
            .enable    ((axis_write[axis] & (offset == 4'd4)) || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (trim_clk)
        );

        always_ff @(posedge align_clk or negedge rst_n) begin
            if (!rst_n) begin
                align_value <= 8'h00;
            end else begin
                align_value <= request_wdata[7:0];
            end
        end

        always_ff @(posedge kp_clk or negedge rst_n) begin
            if (!rst_n) begin
                kp_value <= 16'h0000;
            end else begin
                kp_value <= request_wdata;
            end
        end

        always_ff @(posedge ki_clk or negedge rst_n) begin
            if (!rst_n) begin
                ki_value <= 16'h0000;
            end else begin
                ki_value <= request_wdata;
            end
        end

        always_ff @(posedge iclamp_clk or negedge rst_n) begin
            if (!rst_n) begin
                iclamp_value <= 15'h7FFF;
            end else begin
                iclamp_value <= request_wdata[14:0];
            end
        end

        always_ff @(posedge trim_clk or negedge rst_n) begin
            if (!rst_n) begin
                trim_value <= 16'h4000;
            end else begin
                trim_value <= request_wdata;
            end
        end

        // Sticky status, an event wins over a clear in the same cycle
        assign status_write = axis_write[axis] & (offset == 4'd5);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                saturated_value <= 1'b0;
                clamped_value   <= 1'b0;
            end else begin
                saturated_value <= saturated_event[axis] | (saturated_value & ~(status_write & request_wdata[1]));
                clamped_value   <= clamped_event[axis] | (clamped_value & ~(status_write & request_wdata[3]));
            end
        end

        assign align_delay[8*axis +: 8] = align_value;
        assign kp[16*axis +: 16]        = kp_value;
        assign ki[16*axis +: 16]        = ki_value;
        assign iclamp[15*axis +: 15]    = iclamp_value;
        assign trim[16*axis +: 16]      = trim_value;
        assign saturated_sticky[axis]   = saturated_value;
        assign clamped_sticky[axis]     = clamped_value;
    end

    // ========================================================================
    // Group control
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_enable <= '0;
        end else if (control_write) begin
            loop_enable <= request_wdata[2:0];
        end
    end

    // ========================================================================
    // Read
    // ========================================================================

    logic [15:0] read_data;

    always_comb begin
        read_data = '0;
        if (request_addr == 6'd48) begin
            read_data = {13'd0, loop_enable};
        end
        for (int axis = 0; axis < 3; axis++) begin
            if (request_addr[5:4] == axis[1:0]) begin
                case (offset)
                    4'd0:    read_data = {8'd0, align_delay[8*axis +: 8]};
                    4'd1:    read_data = kp[16*axis +: 16];
                    4'd2:    read_data = ki[16*axis +: 16];
                    4'd3:    read_data = {1'b0, iclamp[15*axis +: 15]};
                    4'd4:    read_data = trim[16*axis +: 16];
                    4'd5:    read_data = {12'd0, clamped_sticky[axis], clamped[axis], saturated_sticky[axis], saturated[axis]};
                    4'd6:    read_data = dac_code[16*axis +: 16];
                    4'd7:    read_data = integrator_high[16*axis +: 16];
                    4'd8:    read_data = field_high[16*axis +: 16];
                    default: read_data = '0;
                endcase
            end
        end
    end

    // ========================================================================
    // Response, three cycles after the request at the port, zero between
    // ========================================================================

    logic        response_valid;
    logic [15:0] response_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            response_data  <= '0;
            cfg_ack        <= 1'b0;
            cfg_rdata      <= '0;
            cfg_ready      <= 1'b0;
        end else begin
            response_valid <= request_valid;
            response_data  <= read_data & {16{request_valid}};
            cfg_ack        <= response_valid;
            cfg_rdata      <= response_data;
            cfg_ready      <= 1'b1;
        end
    end

endmodule
