// ============================================================================
// register_bridge.sv : core half of the register handshake, access decode
// ============================================================================

module register_bridge (
    input  logic        clk,
    input  logic        rst_n,

    // Handshake with the fabric
    input  logic        request,
    input  logic [9:0]  request_address,
    input  logic        request_write,
    input  logic [31:0] request_wdata,
    output logic        acknowledge,
    output logic [31:0] response_rdata,
    output logic        response_error,

    // Register bus
    output logic        bus_valid,
    output logic        bus_write,
    output logic [9:0]  bus_address,
    output logic [31:0] bus_wdata,
    input  logic        reply_valid,
    input  logic [31:0] reply_rdata
);

    logic       request_seen;
    logic       start;
    logic       waiting;
    logic       top_space;
    logic [1:0] top_region;
    logic [4:0] top_slot;
    logic       top_mapped;
    logic       top_read_only;
    logic       top_access;
    logic       group_space;
    logic [1:0] group_axis;
    logic [3:0] group_offset;
    logic       group_mapped;
    logic       group_read_only;
    logic       group_access;
    logic       accepted;
    logic       abandoned;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    // ========================================================================
    // Address decode
    // ========================================================================

    // The payload registers in the fabric domain hold still from before the
    // request rose until the acknowledge is seen, so they are read directly.
    assign top_space     = request_address[9:7] == 3'b000;
    assign top_region    = request_address[6:5];
    assign top_slot      = request_address[4:0];
    assign top_read_only = top_region[1] || (top_region == 2'd0 && (top_slot == 5'd0 || top_slot == 5'd17 || top_slot == 5'd21));
    assign top_access    = top_space && top_mapped && !(request_write && top_read_only);

    always_comb begin
        case (top_region)
            2'd0:    top_mapped = top_slot < 5'd22;
            2'd2:    top_mapped = top_slot < 5'd24;
            default: top_mapped = top_slot < 5'd12;
        endcase
    end

    assign group_space     = request_address[9:8] == 2'b10;
    assign group_axis      = request_address[5:4];
    assign group_offset    = request_address[3:0];
    assign group_mapped    = (group_axis != 2'd3 && group_offset <= 4'd8) || request_address[5:0] == 6'd48;
    assign group_read_only = group_axis != 2'd3 && (group_offset == 4'd4 || group_offset >= 4'd6);
    assign group_access    = group_space && group_mapped && !(request_write && group_read_only);

    assign accepted = top_access || group_access;

    // ========================================================================
    // Register bus
    // ========================================================================

    // One access at a time. Anything the decode refuses ends at once in
    // ERROR and never reaches the bus.
    assign start = request_seen && !acknowledge && !waiting;

    assign bus_valid   = start && accepted;
    assign bus_write   = request_write;
    assign bus_address = request_address;
    assign bus_wdata   = request_wdata;

    // ========================================================================
    // Handshake
    // ========================================================================

    // A fabric reset drops the request while an access is on the bus. The
    // access still completes, but its acknowledge is withheld, because a
    // request raised after the reset would otherwise take the old reply.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandoned <= 1'b0;
        end else if (start) begin
            abandoned <= 1'b0;
        end else if (waiting && !request_seen) begin
            abandoned <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            waiting     <= 1'b0;
        end else if (start) begin
            waiting     <= accepted;
            acknowledge <= !accepted;
        end else if (waiting && reply_valid) begin
            waiting     <= 1'b0;
            acknowledge <= request_seen && !abandoned;
        end else if (acknowledge && !request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // Response payload, loaded with the acknowledge
    always_ff @(posedge clk) begin
        if (start && !accepted) begin
            response_error <= 1'b1;
        end else if (waiting && reply_valid) begin
            response_rdata <= reply_rdata;
            response_error <= 1'b0;
        end
    end

endmodule
