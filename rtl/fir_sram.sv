// ============================================================================
// fir_sram.sv : FIR history memory, 512x32, port 0 only
// ============================================================================

module fir_sram (
    input  logic        clk,
    input  logic        select,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    // Port 1 is unused. Its clock is held low and its select high, so it
    // never reads. Its address is tied to a constant.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~select),
        .web0   (~write),
        .wmask0 (4'b1111),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (read_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

endmodule
