// ============================================================================
// sram_clock_shift_tb.sv : SRAM clock edges in scan shift mode
// ============================================================================

// The design is reset and run in function mode first, so that every select
// is known when shift mode starts. From then on each bank's gate must pass
// every core_clk edge, whatever its select.

module sram_clock_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 12.0;
    localparam real HCLK_PERIOD = 24.0;
    localparam int  RESET       = 16;
    localparam int  SETTLE      = 8;
    localparam int  CYCLES      = 64;

    // Both resets fall at time zero, so that asynchronous resets see an edge
    logic         core_clk   = 1'b0;
    logic         hclk       = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         hresetn    = 1'b1;
    logic         scan_en    = 1'b0;
    logic         test_mode  = 1'b0;
    logic         shifting   = 1'b0;
    logic [11:0]  scan_in    = '0;
    logic [191:0] afe_dac_code;
    logic [3:0]   afe_excitation;
    logic         afe_modulator_strobe;
    logic         afe_refcoil_drive;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic [31:0]  pkt_data;
    logic         pkt_valid;
    logic         pkt_last;
    logic [11:0]  scan_out;

    sooke_fgd dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .hclk                 (hclk),
        .hresetn              (hresetn),
        .hsel                 (1'b0),
        .haddr                (12'h000),
        .htrans               (2'b00),
        .hwrite               (1'b0),
        .hsize                (3'b010),
        .hwdata               (32'h0),
        .hready               (1'b1),
        .hreadyout            (hreadyout),
        .hresp                (hresp),
        .hrdata               (hrdata),
        .afe_bitstream        (12'h000),
        .afe_dac_code         (afe_dac_code),
        .afe_excitation       (afe_excitation),
        .afe_modulator_strobe (afe_modulator_strobe),
        .afe_refcoil_drive    (afe_refcoil_drive),
        .pkt_ready            (1'b1),
        .pkt_data             (pkt_data),
        .pkt_valid            (pkt_valid),
        .pkt_last             (pkt_last),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

    // ========================================================================
    // Probes
    // ========================================================================

`define SRAM_CLOCK_PROBE(n) \
    sram_clock_probe #(.BANK(n)) u_probe``n ( \
        .clk         (core_clk), \
        .start       (shifting), \
        .frame_first (1'b0), \
        .enable      (1'b1), \
        .read        (dut.u_fir.u_bank``n.read_enable), \
        .write       (dut.u_fir.u_bank``n.write_done), \
        .macro_clk   (dut.u_fir.u_bank``n.u_sram.u_macro.clk0) \
    );

    `SRAM_CLOCK_PROBE(0)
    `SRAM_CLOCK_PROBE(1)
    `SRAM_CLOCK_PROBE(2)
    `SRAM_CLOCK_PROBE(3)
    `SRAM_CLOCK_PROBE(4)
    `SRAM_CLOCK_PROBE(5)

    // ========================================================================
    // Run
    // ========================================================================

    int cycles     [6];
    int mismatches [6];

`define SRAM_CLOCK_GATHER(n) \
    cycles[n]     = u_probe``n.cycles; \
    mismatches[n] = u_probe``n.mismatches;

    initial begin
        string failure = "";

        // Function mode reset and a few cycles of operation
        hresetn    = 1'b0;
        core_rst_n = 1'b0;
        repeat (RESET) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        hresetn    = 1'b1;
        repeat (SETTLE) @(posedge core_clk);

        // Shift mode
        #1;
        scan_en   = 1'b1;
        test_mode = 1'b1;
        shifting  = 1'b1;
        // The probes judge a cycle at the falling edge after it, so the counts
        // are read at a rising edge to stay clear of that update
        repeat (CYCLES + 2) @(posedge core_clk);

        `SRAM_CLOCK_GATHER(0)
        `SRAM_CLOCK_GATHER(1)
        `SRAM_CLOCK_GATHER(2)
        `SRAM_CLOCK_GATHER(3)
        `SRAM_CLOCK_GATHER(4)
        `SRAM_CLOCK_GATHER(5)

        for (int bank = 0; bank < 6; bank++) begin
            $display("SRAM CLOCK bank u_bank%0d: %0d shift cycles checked, %0d mismatched",
                     bank, cycles[bank], mismatches[bank]);
            if (failure == "" && mismatches[bank] != 0)
                failure = $sformatf("u_bank%0d: %0d of %0d shift cycles without exactly one clk0 edge",
                                    bank, mismatches[bank], cycles[bank]);
            if (failure == "" && cycles[bank] < CYCLES)
                failure = $sformatf("u_bank%0d: %0d shift cycles checked, not %0d", bank,
                                    cycles[bank], CYCLES);
        end

        if (failure == "")
            $display("SRAM CLOCK PASS shift: one clk0 edge in each of %0d cycles at six banks", CYCLES);
        else
            $display("SRAM CLOCK FAIL shift: %s", failure);
        $finish;
    end

endmodule
