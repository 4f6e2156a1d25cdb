// ============================================================================
// sooke_fgd.sv : Sooke-FGD top level
// ============================================================================

module sooke_fgd (
    // Clocks and resets
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // AHB-Lite slave
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    // Analog front end
    input  logic [11:0]  afe_bitstream,
    output logic [191:0] afe_dac_code,
    output logic [3:0]   afe_excitation,
    output logic         afe_modulator_strobe,
    output logic         afe_refcoil_drive,

    // Packetizer stream
    input  logic         pkt_ready,
    output logic [31:0]  pkt_data,
    output logic         pkt_valid,
    output logic         pkt_last,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out
);

endmodule
