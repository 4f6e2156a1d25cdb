// ============================================================================
// sram_clock_workload_tb.sv : SRAM clock edges during the workload run
// ============================================================================

// The locked top-level bench runs unchanged under this module as u_bench and
// ends the simulation itself, so the verdict is given in the final block.
// Frame f holds the 4,096 cycles from the f-th time that the phase
// generator's count is 0 with the core out of reset. The pass of frame f
// reads the history of frame f - 1, which holds 128 written windows from
// frame 8 on.

module sram_clock_workload_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int FRAME        = 4096;
    localparam int MAX_FRAMES   = 64;
    localparam int FIRST_STEADY = 8;
    localparam int MIN_STEADY   = 2;
    localparam int READS        = 512;
    localparam int WRITES       = 64;

    sooke_fgd_tb u_bench ();

    // ========================================================================
    // Probes
    // ========================================================================

    logic reset_seen;
    logic frame_first;

    assign reset_seen  = u_bench.dut.core_reset_n === 1'b0;
    assign frame_first = u_bench.dut.core_reset_n === 1'b1 && u_bench.dut.u_phase.cycle == 12'd0;

`define SRAM_CLOCK_PROBE(n) \
    sram_clock_probe #(.BANK(n), .MAX_FRAMES(MAX_FRAMES)) u_probe``n ( \
        .clk         (u_bench.dut.core_clk), \
        .start       (reset_seen), \
        .frame_first (frame_first), \
        .enable      (u_bench.dut.u_fir.u_bank``n.sram_select), \
        .read        (u_bench.dut.u_fir.u_bank``n.read_enable), \
        .write       (u_bench.dut.u_fir.u_bank``n.write_done), \
        .macro_clk   (u_bench.dut.u_fir.u_bank``n.u_sram.u_macro.clk0) \
    );

    `SRAM_CLOCK_PROBE(0)
    `SRAM_CLOCK_PROBE(1)
    `SRAM_CLOCK_PROBE(2)
    `SRAM_CLOCK_PROBE(3)
    `SRAM_CLOCK_PROBE(4)
    `SRAM_CLOCK_PROBE(5)

    // ========================================================================
    // Verdict
    // ========================================================================

    int cycles     [6];
    int accesses   [6];
    int mismatches [6];
    int frames     [6];
    int edges      [6][MAX_FRAMES];
    int reads      [6][MAX_FRAMES];
    int writes     [6][MAX_FRAMES];
    int lengths    [6][MAX_FRAMES];

`define SRAM_CLOCK_GATHER(n) \
    cycles[n]     = u_probe``n.cycles; \
    accesses[n]   = u_probe``n.accesses; \
    mismatches[n] = u_probe``n.mismatches; \
    frames[n]     = u_probe``n.frame; \
    for (int index = 0; index < MAX_FRAMES; index++) begin \
        edges[n][index]   = u_probe``n.frame_edges[index]; \
        reads[n][index]   = u_probe``n.frame_reads[index]; \
        writes[n][index]  = u_probe``n.frame_writes[index]; \
        lengths[n][index] = u_probe``n.frame_cycles[index]; \
    end

    final begin
        string line;
        string failure = "";
        int    steady  = 0;
        int    first   = -1;
        int    last    = -1;

        `SRAM_CLOCK_GATHER(0)
        `SRAM_CLOCK_GATHER(1)
        `SRAM_CLOCK_GATHER(2)
        `SRAM_CLOCK_GATHER(3)
        `SRAM_CLOCK_GATHER(4)
        `SRAM_CLOCK_GATHER(5)

        // Per-cycle rule
        for (int bank = 0; bank < 6; bank++) begin
            $display("SRAM CLOCK bank u_bank%0d: %0d cycles checked, %0d accesses, %0d mismatched",
                     bank, cycles[bank], accesses[bank], mismatches[bank]);
            if (mismatches[bank] != 0 && failure == "")
                failure = $sformatf("u_bank%0d: %0d cycles whose clk0 edges differ from its select",
                                    bank, mismatches[bank]);
            if (cycles[bank] == 0 && failure == "")
                failure = $sformatf("u_bank%0d: no cycle checked", bank);
        end

        // Frame table, edges as reads + writes
        $display("SRAM CLOCK frame  cycles  edges (reads + writes) of u_bank0 to u_bank5");
        for (int index = 0; index < MAX_FRAMES && index <= frames[0]; index++) begin
            if (lengths[0][index] != FRAME)
                continue;
            line = $sformatf("SRAM CLOCK %5d  %6d ", index, lengths[0][index]);
            for (int bank = 0; bank < 6; bank++)
                line = {line, $sformatf(" %4d (%3d + %2d)", edges[bank][index], reads[bank][index],
                                        writes[bank][index])};
            $display("%s%s", line, index >= FIRST_STEADY ? "  steady" : "");
        end

        // Steady frames
        for (int index = FIRST_STEADY; index < MAX_FRAMES && index <= frames[0]; index++) begin
            if (lengths[0][index] != FRAME)
                continue;
            steady++;
            if (first < 0)
                first = index;
            last = index;
            for (int bank = 0; bank < 6; bank++)
                if (failure == "" && (edges[bank][index] != READS + WRITES
                                      || reads[bank][index] != READS
                                      || writes[bank][index] != WRITES))
                    failure = $sformatf("u_bank%0d frame %0d: %0d edges (%0d reads + %0d writes), not %0d (%0d + %0d)",
                                        bank, index, edges[bank][index], reads[bank][index],
                                        writes[bank][index], READS + WRITES, READS, WRITES);
        end
        if (steady < MIN_STEADY && failure == "")
            failure = $sformatf("%0d full steady frames, fewer than %0d", steady, MIN_STEADY);

        if (failure == "")
            $display("SRAM CLOCK PASS workload: every access of six banks with one clk0 edge and none besides, frames %0d to %0d with %0d edges (%0d reads + %0d writes) each",
                     first, last, READS + WRITES, READS, WRITES);
        else
            $display("SRAM CLOCK FAIL workload: %s", failure);
    end

endmodule
