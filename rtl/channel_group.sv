// ============================================================================
// channel_group.sv : one head's demodulator, decimator and nulling loops
// ============================================================================

module channel_group #(
    parameter int CIC_ORDER = 4
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,

    // Phase broadcast
    input  logic [7:0]   phase_ref,
    input  logic         phase_bit,
    input  logic         phase_window,

    // Bitstreams of the three axes
    input  logic [2:0]   bitstream,

    // Register bus
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [5:0]   cfg_addr,
    input  logic [15:0]  cfg_wdata,
    output logic         cfg_ready,
    output logic         cfg_ack,
    output logic [15:0]  cfg_rdata,

    // Rail samples to the FIR engine
    output logic         rail_valid,
    output logic [2:0]   rail_index,
    output logic [31:0]  rail_data,
    output logic [2:0]   rail_saturated,

    // Feedback DAC codes
    output logic [47:0]  dac_code
);

endmodule
