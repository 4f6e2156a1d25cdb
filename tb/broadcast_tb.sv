// ============================================================================
// broadcast_tb.sv : phase broadcast latency at every partition
// ============================================================================

// The broadcast path is observed by hierarchical names, at the phase
// generator's register, at each partition's pins (the broadcast register)
// and at each partition's input register. The partition input register must
// hold in every cycle what the generator held +latency cycles before (2 by
// default). NETLIST_PROBES selects the names that synthesis leaves: the
// top's registers flattened to escaped bit names, and the partition's own.

module broadcast_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 12.0;
    localparam real HCLK_PERIOD = 24.0;
    localparam int  CYCLES      = 1100;
    localparam int  DEPTH       = 4;

    // Both resets fall at time zero, so that asynchronous resets see an edge
    logic         core_clk   = 1'b0;
    logic         hclk       = 1'b0;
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
    // Probes, 10 bits each: window strobe, bit strobe, reference phase
    // ========================================================================

    logic [9:0] generator;
    logic [9:0] pins      [4];
    logic [9:0] registers [4];

`ifdef NETLIST_PROBES
    assign generator = {dut.\u_phase.phase_window , afe_modulator_strobe,
                        dut.\u_phase.phase_ref[7] , dut.\u_phase.phase_ref[6] ,
                        dut.\u_phase.phase_ref[5] , dut.\u_phase.phase_ref[4] ,
                        dut.\u_phase.phase_ref[3] , dut.\u_phase.phase_ref[2] ,
                        dut.\u_phase.phase_ref[1] , dut.\u_phase.phase_ref[0] };
`define GROUP_REGISTER(g) {dut.u_group``g.phase_window_q, dut.u_group``g.phase_bit_q, \
                           dut.u_group``g.\phase_ref_q[7] , dut.u_group``g.\phase_ref_q[6] , \
                           dut.u_group``g.\phase_ref_q[5] , dut.u_group``g.\phase_ref_q[4] , \
                           dut.u_group``g.\phase_ref_q[3] , dut.u_group``g.\phase_ref_q[2] , \
                           dut.u_group``g.\phase_ref_q[1] , dut.u_group``g.\phase_ref_q[0] }
`else
    assign generator = {dut.u_phase.phase_window, dut.u_phase.phase_bit, dut.u_phase.phase_ref};
`define GROUP_REGISTER(g) {dut.u_group``g.phase_window_q, dut.u_group``g.phase_bit_q, \
                           dut.u_group``g.phase_ref_q}
`endif

`define GROUP_PINS(g) {dut.u_group``g.phase_window, dut.u_group``g.phase_bit, dut.u_group``g.phase_ref}

    assign pins[0]      = `GROUP_PINS(0);
    assign pins[1]      = `GROUP_PINS(1);
    assign pins[2]      = `GROUP_PINS(2);
    assign pins[3]      = `GROUP_PINS(3);
    assign registers[0] = `GROUP_REGISTER(0);
    assign registers[1] = `GROUP_REGISTER(1);
    assign registers[2] = `GROUP_REGISTER(2);
    assign registers[3] = `GROUP_REGISTER(3);

    // ========================================================================
    // Checks
    // ========================================================================

    logic [9:0] history [DEPTH];
    int         latency  = 2;
    int         failures = 0;
    int         windows  = 0;
    int         bits     = 0;
    int         compared = 0;

    task automatic report(string message);
        failures++;
        if (failures <= 10)
            $display("BROADCAST FAIL %s", message);
    endtask

    // Sampled at the rising edge, before the edge's updates land
    task automatic sample(int count);
        for (int group = 0; group < 4; group++) begin
            if (count >= DEPTH && pins[group] !== history[0])
                report($sformatf("cycle %0d: u_group%0d pins %h, generator one cycle before %h",
                                 count, group, pins[group], history[0]));
            if (count >= DEPTH && registers[group] !== history[latency - 1])
                report($sformatf("cycle %0d: u_group%0d input register %h, generator %0d cycles before %h",
                                 count, group, registers[group], latency, history[latency - 1]));
        end
        if (count >= DEPTH)
            compared++;
        windows += generator[9] === 1'b1;
        bits    += generator[8] === 1'b1;
        for (int stage = DEPTH - 1; stage > 0; stage--)
            history[stage] = history[stage - 1];
        history[0] = generator;
    endtask

    initial begin
        if (!$value$plusargs("latency=%d", latency))
            latency = 2;
        if (latency < 1 || latency > DEPTH)
            $fatal(1, "latency %0d out of range", latency);
        hresetn    = 1'b0;
        core_rst_n = 1'b0;
        repeat (16) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        hresetn    = 1'b1;

        // The partition leaves reset two cycles after the top
        repeat (8) @(posedge core_clk);
        for (int count = 0; count < CYCLES; count++) begin
            @(posedge core_clk);
            sample(count);
        end

        if (windows < 4 || bits < CYCLES / 4 - 2)
            report($sformatf("%0d window and %0d bit strobes in %0d cycles", windows, bits, CYCLES));
        if (failures == 0)
            $display("BROADCAST PASS latency %0d at 4 partitions, %0d cycles", latency, compared);
        else
            $fatal(1, "BROADCAST FAIL %0d mismatches", failures);
        $finish;
    end

endmodule
