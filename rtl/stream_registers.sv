// ============================================================================
// stream_registers.sv : drop counter access beside the stream output
// ============================================================================

module stream_registers (
    input  logic        clk,
    input  logic        rst_n,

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
    // so it stages the valid pulse alone. The payload is held in the first
    // block from one request to the next.
    logic bus_valid;
    logic hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_valid <= 1'b0;
        end else begin
            bus_valid <= bus_valid_in;
        end
    end

    // DROP_COUNT, slot 20
    assign hit        = bus_valid && bus_address_in == 10'd20;
    assign drop_clear = hit && bus_write_in;

    assign reply_valid = hit;
    assign reply_rdata = drop_count & {16{hit}};

endmodule
