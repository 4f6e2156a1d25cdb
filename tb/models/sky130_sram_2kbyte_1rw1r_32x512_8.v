// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v : behavioural model of the 512x32 SRAM
// ============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

`ifdef USE_POWER_PINS
    inout         vccd1;
    inout         vssd1;
`endif
    input         clk0;
    input         csb0;
    input         web0;
    input  [3:0]  wmask0;
    input  [8:0]  addr0;
    input  [31:0] din0;
    output [31:0] dout0;
    /* verilator lint_off UNUSEDSIGNAL */
    input         clk1;
    input         csb1;
    input  [8:0]  addr1;
    /* verilator lint_on UNUSEDSIGNAL */
    output [31:0] dout1;

    reg    [31:0] mem [0:511];
    reg           csb0_reg;
    reg           web0_reg;
    reg    [3:0]  wmask0_reg;
    reg    [8:0]  addr0_reg;
    reg    [31:0] din0_reg;
    reg    [31:0] dout0;

    // Port 0 inputs
    always @(posedge clk0) begin
        csb0_reg   <= csb0;
        web0_reg   <= web0;
        wmask0_reg <= wmask0;
        addr0_reg  <= addr0;
        din0_reg   <= din0;
    end

    // Write and read at the falling edge, read data held until the next read
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0]) begin
                mem[addr0_reg][7:0] <= din0_reg[7:0];
            end
            if (wmask0_reg[1]) begin
                mem[addr0_reg][15:8] <= din0_reg[15:8];
            end
            if (wmask0_reg[2]) begin
                mem[addr0_reg][23:16] <= din0_reg[23:16];
            end
            if (wmask0_reg[3]) begin
                mem[addr0_reg][31:24] <= din0_reg[31:24];
            end
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= mem[addr0_reg];
        end
    end

    // Port 1 is not modelled
    assign dout1 = 32'd0;

endmodule
