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

    // Top registers
    output logic        register_access,
    output logic        register_write,
    output logic [6:0]  register_index,
    output logic [31:0] register_wdata,
    input  logic [31:0] register_rdata,
    input  logic        register_error,

    // Partition registers over the cfg_ master
    output logic        group_request,
    output logic        group_write,
    output logic [1:0]  group_index,
    output logic [5:0]  group_address,
    output logic [15:0] group_wdata,
    input  logic        group_done,
    input  logic [15:0] group_rdata
);

    logic       request_seen;
    logic       start;
    logic       top_space;
    logic       group_space;
    logic [1:0] group_axis;
    logic [3:0] group_offset;
    logic       group_mapped;
    logic       group_read_only;
    logic       group_access;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    // Address decode
    // The payload registers in the fabric domain hold still from before the
    // request rose until the acknowledge is seen, so they are read directly.
    assign top_space       = request_address[9:7] == 3'b000;
    assign group_space     = request_address[9:8] == 2'b10;
    assign group_axis      = request_address[5:4];
    assign group_offset    = request_address[3:0];
    assign group_mapped    = (group_axis != 2'd3 && group_offset <= 4'd8) || request_address[5:0] == 6'd48;
    assign group_read_only = group_axis != 2'd3 && (group_offset == 4'd4 || group_offset >= 4'd6);
    assign group_access    = group_space && group_mapped && !(request_write && group_read_only);

    assign start = request_seen && !acknowledge && !group_request;

    // Top register access, one cycle
    assign register_access = start && top_space;
    assign register_write  = request_write;
    assign register_index  = request_address[6:0];
    assign register_wdata  = request_wdata;

    // Partition access
    assign group_write   = request_write;
    assign group_index   = request_address[7:6];
    assign group_address = request_address[5:0];
    assign group_wdata   = request_wdata[15:0];

    // Handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge   <= 1'b0;
            group_request <= 1'b0;
        end else if (start) begin
            group_request <= group_access;
            acknowledge   <= !group_access;
        end else if (group_request && group_done) begin
            group_request <= 1'b0;
            acknowledge   <= 1'b1;
        end else if (acknowledge && !request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // Response payload, loaded with the acknowledge
    always_ff @(posedge clk) begin
        if (start && !group_access) begin
            response_rdata <= register_rdata;
            response_error <= !top_space || register_error;
        end else if (group_request && group_done) begin
            response_rdata <= {16'd0, group_rdata};
            response_error <= 1'b0;
        end
    end

endmodule
