// ============================================================================
// stream_registers.sv : drop counter access beside the stream output
// ============================================================================

module stream_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Register bus from the west
    input  logic        bus_valid_in,
    input  logic        bus_write_in,
    input  logic [9:0]  bus_address_in,
    output logic        reply_valid,
    output logic [15:0] reply_rdata,

    // Stream output
    output logic        drop_clear,
    input  logic [15:0] drop_count
);

    // ========================================================================
    // Bus stage
    // ========================================================================

    // The last block of the chain needs no write data and forwards nothing,
    // so it keeps a stage of its own instead of the shared one.
    logic       bus_valid;
    logic       bus_write;
    logic [9:0] bus_address;
    logic       payload_clk;
    logic       hit;

    clock_gate u_payload_gate (
        .clk       (clk),
        .enable    (bus_valid_in),
        .scan_en   (scan_en),
        .gated_clk (payload_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_valid <= 1'b0;
        end else begin
            bus_valid <= bus_valid_in;
        end
    end

    always_ff @(posedge payload_clk) begin
        bus_write   <= bus_write_in;
        bus_address <= bus_address_in;
    end

    // DROP_COUNT, slot 20
    assign hit        = bus_valid && bus_address == 10'd20;
    assign drop_clear = hit && bus_write;

    assign reply_valid = hit;
    assign reply_rdata = drop_count & {16{hit}};

endmodule
