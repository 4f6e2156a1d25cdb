// ============================================================================
// phase_broadcast.sv : phase broadcast register beside one partition
// ============================================================================

module phase_broadcast (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [7:0] phase_ref_in,
    input  logic       phase_bit_in,
    input  logic       phase_window_in,

    output logic [7:0] phase_ref,
    output logic       phase_bit,
    output logic       phase_window
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_ref    <= '0;
            phase_bit    <= 1'b0;
            phase_window <= 1'b0;
        end else begin
            phase_ref    <= phase_ref_in;
            phase_bit    <= phase_bit_in;
            phase_window <= phase_window_in;
        end
    end

endmodule
