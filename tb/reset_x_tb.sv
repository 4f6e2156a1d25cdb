// ============================================================================
// reset_x_tb.sv : no unknown output after the resets have acted
// ============================================================================

// Both resets are held for their minimum lengths from time zero with every
// input at a known level. From the 16th core cycle of the reset to 320
// cycles after its release, which takes in the first window update, every
// output except hrdata and pkt_data must be 0 or 1. Those two come from
// registers that have no reset. +skip_core_reset leaves core_rst_n high, so
// that the core never sees a reset and the check must fail.

module reset_x_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD  = 12.0;
    localparam real HCLK_PERIOD  = 24.0;
    localparam int  RESET_CYCLES = 16;
    localparam int  AFTER_CYCLES = 320;

    logic         core_clk   = 1'b0;
    logic         hclk       = 1'b0;
    // Both resets fall at time zero, so that asynchronous resets see an edge
    logic         core_rst_n = 1'b1;
    logic         hresetn    = 1'b1;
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
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .scan_in              (12'h000),
        .scan_out             (scan_out)
    );

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

    // ========================================================================
    // Checks
    // ========================================================================

    bit checking = 1'b0;
    int failures = 0;
    int checked  = 0;

    task automatic check_port(string name, logic [191:0] value);
        if ($isunknown(value)) begin
            failures++;
            if (failures <= 10)
                $display("RESET X FAIL %s = %h at %0.1f ns", name, value, $realtime);
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            checked++;
            check_port("afe_dac_code", afe_dac_code);
            check_port("afe_excitation", 192'(afe_excitation));
            check_port("afe_modulator_strobe", 192'(afe_modulator_strobe));
            check_port("afe_refcoil_drive", 192'(afe_refcoil_drive));
            check_port("hreadyout", 192'(hreadyout));
            check_port("hresp", 192'(hresp));
            check_port("pkt_valid", 192'(pkt_valid));
            check_port("pkt_last", 192'(pkt_last));
            check_port("scan_out", 192'(scan_out));
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    initial begin
        hresetn = 1'b0;
        if (!$test$plusargs("skip_core_reset"))
            core_rst_n = 1'b0;
        fork
            begin
                repeat (RESET_CYCLES) @(posedge hclk);
                #1;
                hresetn = 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(posedge core_clk);
                #1;
                checking   = 1'b1;
                core_rst_n = 1'b1;
            end
        join
        repeat (AFTER_CYCLES) @(posedge core_clk);
        if (failures == 0 && checked > AFTER_CYCLES)
            $display("RESET X PASS %0d cycles checked", checked);
        else
            $display("RESET X FAIL %0d unknown outputs in %0d cycles", failures, checked);
        $finish;
    end

endmodule
