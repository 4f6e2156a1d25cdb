// ============================================================================
// register_stage.sv : one request and reply stage of the register bus
// ============================================================================

module register_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Request from the west
    input  logic        valid_in,
    input  logic        write_in,
    input  logic [9:0]  address_in,
    input  logic [31:0] wdata_in,

    // Registered request, to the block and on to the east
    output logic        valid,
    output logic        write,
    output logic [9:0]  address,
    output logic [31:0] wdata,

    // Reply from the east and from the block
    input  logic        reply_valid_in,
    input  logic [31:0] reply_rdata_in,
    input  logic        own_valid,
    input  logic [31:0] own_rdata,

    // Reply to the west
    output logic        reply_valid,
    output logic [31:0] reply_rdata
);

    // Request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= valid_in;
        end
    end

    // The payload holds from one request to the next, and the block reads
    // it only while valid is high, so it needs no reset. Each block keeps
    // its own copy, so that its decode and read data never wait on a wire
    // from the block before it.
    logic payload_clk;

    clock_gate u_payload_gate (
        .clk       (clk),
        .enable    (valid_in),
        .scan_en   (scan_en),
        .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        write   <= write_in;
        address <= address_in;
        wdata   <= wdata_in;
    end

    // Reply
    // Read data is zero in every block outside a reply, so the replies merge
    // by OR alone, and the bridge registers the result.
    assign reply_valid = reply_valid_in || own_valid;
    assign reply_rdata = reply_rdata_in | own_rdata;

endmodule
