// ============================================================================
// fir_engine.sv : shared 128-tap decimating FIR over 24 rails
// ============================================================================

module fir_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Timing from the phase generator
    input  logic         window_strobe,
    input  logic         frame_strobe,

    // Rail buses of the four partitions, group g at its slice
    input  logic [3:0]   rail_valid,
    input  logic [11:0]  rail_index,
    input  logic [127:0] rail_data,
    input  logic [11:0]  rail_saturated,

    // Frame results, rail q = 2a + r at [32q+31:32q]
    output logic [767:0] result,
    output logic [23:0]  result_rounded,
    output logic [11:0]  result_loop_saturated,
    output logic         result_valid
);

endmodule
