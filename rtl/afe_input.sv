// ============================================================================
// afe_input.sv : input register of the twelve modulator bitstreams
// ============================================================================

module afe_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [11:0] bitstream_pin,
    output logic [11:0] bitstream
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bitstream <= '0;
        end else begin
            bitstream <= bitstream_pin;
        end
    end

endmodule
