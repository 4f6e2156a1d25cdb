// ============================================================================
// fabric_reset_tb.sv : fabric reset across long group register writes
// ============================================================================

// Burst trials start just after the adapter has stepped all twelve trims,
// so that the cut write waits behind twelve trim pushes. A window's update
// alone holds a write for at most 20 cycles, which a minimum-length fabric
// reset outlasts, so the window trials never reach the stale reply.

// The core period comes from a plusarg, so delays are not constants
/* verilator lint_off ZERODLY */

module fabric_reset_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    // ========================================================================
    // Clocks, resets and design ports
    // ========================================================================

    localparam real HCLK_PERIOD  = 24.0;
    localparam int  FRAME        = 4096;
    localparam int  WINDOW       = 256;
    localparam int  RESET_LENGTH = 16;

    // Sweep bounds
    localparam int  LAST_OFFSET  = 60;
    localparam int  BURST_LAST   = 40;
    localparam int  OFFSET_STEP  = 4;
    localparam int  BURST_PERIOD = 2 * FRAME;

    // KP and KI of each axis
    localparam int  TARGETS      = 24;

    // Reset, relaunch and both synchronizers
    localparam int  GUARD_WAIT   = RESET_LENGTH + 8;

    localparam logic [31:0] EXC_STEP_VALUE = 32'h0000_3C5A;
    localparam logic [2:0]  WORD           = 3'b010;
    localparam logic [1:0]  NONSEQ         = 2'b10;

    real  core_period = 12.0;
    logic core_clk    = 1'b0;
    logic hclk        = 1'b0;
    // Both resets fall at time zero, so that asynchronous resets see an edge
    logic core_rst_n  = 1'b1;
    logic hresetn     = 1'b1;

    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic [11:0]  afe_bitstream = 12'h000;
    logic [191:0] afe_dac_code;
    logic [3:0]   afe_excitation;
    logic         afe_modulator_strobe;
    logic         afe_refcoil_drive;
    logic [31:0]  pkt_data;
    logic         pkt_valid;
    logic         pkt_last;
    logic [11:0]  scan_out;

    sooke_fgd dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .hclk                 (hclk),
        .hresetn              (hresetn),
        .hsel                 (hsel),
        .haddr                (haddr),
        .htrans               (htrans),
        .hwrite               (hwrite),
        .hsize                (hsize),
        .hwdata               (hwdata),
        .hready               (hready),
        .hreadyout            (hreadyout),
        .hresp                (hresp),
        .hrdata               (hrdata),
        .afe_bitstream        (afe_bitstream),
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

    ahb_master u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .hrdata    (hrdata)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    // Timebase
    int cycle         = -1;
    bit synced        = 1'b0;
    int release_edges = 0;
    int core_edges    = 0;

    // Register values since the core reset
    logic [31:0] shadow [1024];

    // Pending window trials
    bit pending_pair [WINDOW][LAST_OFFSET + 1];
    int pairs_left = 0;

    // Closing counts
    int trials        = 0;
    int window_trials = 0;
    int burst_trials  = 0;
    int kept          = 0;
    int abandoned     = 0;
    int longest_wait  = 0;

    // Run settings
    string       run      = "";
    int unsigned seed     = 1;
    int          parity   = 0;
    int          watchdog = 200000;

    // ========================================================================
    // Timebase and monitors
    // ========================================================================

    // First strobe ends cycle 3
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            synced        <= 1'b0;
            cycle         <= -1;
            release_edges <= 0;
        end else begin
            release_edges <= release_edges + 1;
            if (!synced) begin
                if (afe_modulator_strobe === 1'b1) begin
                    if (release_edges != 5)
                        fail($sformatf("first strobe %0d edges after core_rst_n rose, not 6",
                                       release_edges + 1));
                    synced <= 1'b1;
                    cycle  <= 4;
                end else if (release_edges == 40) begin
                    fail("no afe_modulator_strobe after core reset");
                end
            end else begin
                cycle <= cycle + 1;
                if (afe_modulator_strobe !== (cycle % 4 == 3))
                    fail($sformatf("afe_modulator_strobe %b in cycle %0d", afe_modulator_strobe,
                                   cycle));
            end
        end
    end

    // Modulator bits
    logic [31:0] lfsr = 32'h1;

    always @(posedge core_clk) begin
        #1;
        for (int shift = 0; shift < 12; shift++)
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        afe_bitstream = lfsr[11:0];
    end

    // Watchdog
    always @(posedge core_clk) begin
        core_edges <= core_edges + 1;
        if (error_count >= error_limit)
            finish_run();
        if (core_edges > watchdog) begin
            fail($sformatf("watchdog: run still going after %0d core cycles", watchdog));
            finish_run();
        end
    end

    // ========================================================================
    // Register access
    // ========================================================================

    task automatic reset_shadow();
        for (int word = 0; word < 1024; word++)
            shadow[word] = reset_of(12'(word * 4));
    endtask

    function automatic logic [31:0] shadow_of(logic [11:0] address);
        return shadow[address[11:2]];
    endfunction

    task automatic write_ok(logic [11:0] address, logic [31:0] data);
        response_t response;
        u_ahb.write(address, data, response);
        if (response != OKAY)
            fail($sformatf("write 0x%08h to 0x%03h ended %s", data, address, response.name()));
        else if (access_of(address) == READ_WRITE)
            shadow[address[11:2]] = stored_value(address, data);
    endtask

    task automatic read_ok(logic [11:0] address, output logic [31:0] data);
        response_t response;
        u_ahb.read(address, data, response);
        if (response != OKAY)
            fail($sformatf("read of 0x%03h ended %s", address, response.name()));
    endtask

    task automatic read_expect(logic [11:0] address, logic [31:0] expected, string label);
        logic [31:0] data;
        read_ok(address, data);
        if (data !== expected)
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", label, address, data,
                           expected));
    endtask

    function automatic logic [11:0] target_address(int index);
        return axis_address(index % 12, index < 12 ? KP : KI);
    endfunction

    // Registers outside the trials
    logic [11:0] checked_addresses [] = '{
        CONTROL_ADDRESS, EXC_STEP_ADDRESS, TONE_PERIOD_ADDRESS, ADAPT_PERIODS_ADDRESS,
        ADAPT_TARGET_ADDRESS, ADAPT_SETTLE_ADDRESS, ADAPT_DEADBAND_ADDRESS, ADAPT_FLOOR_ADDRESS,
        group_address(0, GROUP_CONTROL), group_address(3, GROUP_CONTROL)
    };

    // Written registers against shadow
    task automatic verify_registers(string label);
        for (int index = 0; index < TARGETS; index++)
            read_expect(target_address(index), shadow_of(target_address(index)), label);
        foreach (checked_addresses[entry])
            read_expect(checked_addresses[entry], shadow_of(checked_addresses[entry]), label);
        read_expect(ID_ADDRESS, ID_VALUE, label);
    endtask

    // ========================================================================
    // Waiting
    // ========================================================================

    task automatic wait_sync();
        while (!synced)
            @(posedge core_clk);
    endtask

    // A drive point lies 1 ns after an hclk edge. The hclk period is two
    // core periods, so the cycle in progress there keeps one parity.
    task automatic next_drive_point();
        @(posedge hclk);
        #1;
    endtask

    task automatic wait_drive_cycle(int target, string label);
        if (cycle > target)
            fail($sformatf("%s planned for cycle %0d, already in cycle %0d", label, target, cycle));
        while (cycle < target)
            next_drive_point();
        if (cycle != target)
            fail($sformatf("%s planned for cycle %0d, driven in cycle %0d", label, target, cycle));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    function automatic int edge_parity();
        return $rtoi(($realtime - core_period / 2.0) / core_period + 0.5) % 2;
    endfunction

    // Fabric first, core on an edge of the given parity
    task automatic power_on(int edge_kind);
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        reset_shadow();
        #(RESET_LENGTH * HCLK_PERIOD + 13.0);
        hresetn = 1'b1;
        do
            @(posedge core_clk);
        while (edge_parity() != edge_kind);
        #1;
        core_rst_n = 1'b1;
        wait_sync();
        repeat (5) next_drive_point();
    endtask

    // ========================================================================
    // Trials
    // ========================================================================

    // Cut from 1 ns after the edge OFFSET edges behind the one that takes
    // the address phase; offset 0 cuts it before the request rises
    task automatic cut_write(int index, int offset, string label, output response_t written);
        logic [11:0] address = target_address(index);
        logic [11:0] probe_address;
        logic [31:0] probe_value;
        logic [31:0] previous = shadow_of(address);
        logic [31:0] value;
        logic [31:0] first_read;
        logic [31:0] after;
        logic [31:0] unused;
        response_t   response;
        string       echo = "";
        probe_address = trials % 2 == 0 ? ID_ADDRESS : EXC_STEP_ADDRESS;
        probe_value   = trials % 2 == 0 ? ID_VALUE : EXC_STEP_VALUE;
        value         = 32'(16'(trials * 40503 + 16'h1357));
        if (value == previous || value == EXC_STEP_VALUE)
            value ^= 32'h0000_0101;
        trials++;

        fork
            u_ahb.transfer(1'b1, address, value, WORD, NONSEQ, 1'b1, unused, written);
            begin
                repeat (offset + 1) @(posedge hclk);
                #1;
                hresetn = 1'b0;
                repeat (RESET_LENGTH) @(posedge hclk);
                #1;
                hresetn = 1'b1;
                u_ahb.transfer(1'b0, probe_address, 32'h0, WORD, NONSEQ, 1'b1, first_read,
                               response);
            end
        join

        if (first_read === value)
            echo = " (data of the cut write)";
        else if (first_read === previous)
            echo = $sformatf(" (old value of the cut write's 0x%03h)", address);
        if (written != OKAY && written != ABANDONED)
            fail($sformatf("%s offset %0d: write to 0x%03h ended %s", label, offset, address,
                           written.name()));
        if (response != OKAY)
            fail($sformatf("%s offset %0d: read of 0x%03h after hresetn ended %s", label, offset,
                           probe_address, response.name()));
        else if (first_read !== probe_value)
            fail($sformatf("%s offset %0d: read of 0x%03h after hresetn returned 0x%08h%s, expected 0x%08h",
                           label, offset, probe_address, first_read, echo, probe_value));

        read_ok(address, after);
        if (written == OKAY && after !== value)
            fail($sformatf("%s offset %0d: 0x%03h holds 0x%08h after a completed write of 0x%08h",
                           label, offset, address, after, value));
        else if (after !== previous && after !== value)
            fail($sformatf("%s offset %0d: 0x%03h holds 0x%08h, expected 0x%08h or 0x%08h",
                           label, offset, address, after, previous, value));
        if (written == ABANDONED) begin
            abandoned++;
            if (after === value)
                kept++;
        end
        shadow[address[11:2]] = after;
    endtask

    // ------------------------------------------------------------------------
    // Window trials
    // ------------------------------------------------------------------------

    // Every fourth offset, rotated by phase
    task automatic plan_window_trials();
        int phase_parity = cycle % 2;
        pairs_left = 0;
        for (int phase = 0; phase < WINDOW; phase++)
            for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
                pending_pair[phase][offset] = phase % 2 == phase_parity
                                              && (phase / 2 + offset) % OFFSET_STEP == 0;
                if (pending_pair[phase][offset])
                    pairs_left++;
            end
    endtask

    // Nearest phase with a pending offset
    task automatic next_window_trial(output int start, output int offset);
        int candidate;
        start  = -1;
        offset = -1;
        for (int step = 2; step < WINDOW / 2 + 2 && start < 0; step++) begin
            candidate = cycle + 2 * step;
            for (int entry = 0; entry <= LAST_OFFSET && start < 0; entry++)
                if (pending_pair[candidate % WINDOW][entry]) begin
                    start  = candidate;
                    offset = entry;
                end
        end
    endtask

    // Trials that end before the limit
    task automatic window_trials_until(int limit);
        localparam int SPAN = 240;
        int start;
        int offset;
        forever begin
            if (pairs_left == 0)
                return;
            next_window_trial(start, offset);
            if (start < 0 || start + SPAN > limit)
                return;
            wait_drive_cycle(start, "window trial");
            pending_pair[start % WINDOW][offset] = 1'b0;
            pairs_left--;
            window_trials++;
            begin
                response_t written;
                cut_write(window_trials % TARGETS, offset,
                          $sformatf("window trial at c = %0d", start % WINDOW), written);
            end
            next_drive_point();
        end
    endtask

    // ------------------------------------------------------------------------
    // Burst trials
    // ------------------------------------------------------------------------

    task automatic configure_adapter();
        write_ok(EXC_STEP_ADDRESS, EXC_STEP_VALUE);
        write_ok(TONE_PERIOD_ADDRESS, 32'd2);
        write_ok(ADAPT_PERIODS_ADDRESS, 32'd1);
        write_ok(ADAPT_SETTLE_ADDRESS, 32'd0);
        write_ok(ADAPT_TARGET_ADDRESS, 32'h8000_0000);
        write_ok(CONTROL_ADDRESS, TONE_EN | ADAPT_EN | STREAM_EN);
    endtask

    // Drive cycle of the first stepped read
    task automatic find_step(int limit, output int step_cycle);
        logic [31:0] old_value;
        logic [31:0] value;
        read_ok(trim_address(0), old_value);
        step_cycle = -1;
        while (cycle < limit) begin
            next_drive_point();
            step_cycle = cycle;
            read_ok(trim_address(0), value);
            if (value !== old_value)
                return;
        end
        fail($sformatf("no adapter step on axis 0 by cycle %0d", limit));
        step_cycle = -1;
    endtask

    // Uncut write at the burst
    task automatic measure_burst(int start);
        logic [31:0] trim_before;
        logic [31:0] trim_after;
        int          index = 0;
        logic [31:0] value = 32'h0000_2468;
        read_ok(trim_address(11), trim_before);
        wait_drive_cycle(start, "uncut write at the adapter step");
        write_ok(target_address(index), value);
        longest_wait = u_ahb.waits;
        read_ok(trim_address(11), trim_after);
        if (trim_after === trim_before)
            fail($sformatf("no adapter step on axis 11 two frames after the first (cycle %0d)",
                           start));
        if (longest_wait <= GUARD_WAIT)
            fail($sformatf("write behind the trim pushes waited %0d hclk cycles, not more than %0d",
                           longest_wait, GUARD_WAIT));
        read_expect(target_address(index), value, "uncut write at the adapter step");
    endtask

    task automatic burst_trial(int start, int offset);
        logic [31:0] trim_before;
        logic [31:0] trim_after;
        response_t   written;
        read_ok(trim_address(11), trim_before);
        wait_drive_cycle(start, "burst trial");
        burst_trials++;
        cut_write((burst_trials * 7) % TARGETS, offset,
                  $sformatf("burst trial in cycle %0d", start), written);
        read_ok(trim_address(11), trim_after);
        if (trim_after === trim_before)
            fail($sformatf("no adapter step on axis 11 at the burst of cycle %0d", start));
        verify_registers($sformatf("register after burst trial at offset %0d", offset));
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    task automatic run_sweep();
        int step_cycle;
        int burst;
        watchdog = (24 + 2 * BURST_LAST) * FRAME;
        power_on(parity);
        configure_adapter();
        plan_window_trials();
        note($sformatf("drive points in cycles of parity %0d, %0d window trials planned",
                       cycle % 2, pairs_left));

        // First adapter step
        window_trials_until(9 * FRAME);
        find_step(14 * FRAME, step_cycle);
        if (step_cycle < 0)
            return;
        note($sformatf("TRIM[0] read as stepped from cycle %0d (c = %0d of frame %0d)",
                       step_cycle, step_cycle % FRAME, step_cycle / FRAME));

        // Clear of the first pushes
        while (cycle < step_cycle + WINDOW)
            next_drive_point();

        // Wait behind the pushes
        burst = step_cycle + BURST_PERIOD;
        window_trials_until(burst - 2 * WINDOW);
        measure_burst(burst);

        for (int offset = 0; offset <= BURST_LAST; offset++) begin
            burst += BURST_PERIOD;
            window_trials_until(burst - 2 * WINDOW);
            burst_trial(burst, offset);
        end
        window_trials_until(cycle + 1000 * FRAME);
        verify_registers("register at the end of the run");

        note($sformatf("%0d window trials, %0d burst trials, write behind the pushes waited %0d hclk cycles",
                       window_trials, burst_trials, longest_wait));
        note($sformatf("%0d of %0d cut writes kept", kept, abandoned));
    endtask

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
            $finish(0);
        end else begin
            $display("BENCH FAIL %s: %0d errors", run_name, error_count);
            $fatal(0, "testbench reported errors");
        end
    endtask

    initial begin
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        reset_shadow();

        if (!$value$plusargs("run=%s", run))
            run = "sweep";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("parity=%d", parity))
            parity = 0;
        if (!$value$plusargs("error_limit=%d", error_limit))
            error_limit = 20;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 12.0;
        run_name = $sformatf("%s parity %0d", run, parity);
        lfsr     = seed == 0 ? 32'h1 : 32'(seed);

        // Core edges lie midway between hclk edges at the 12 ns period
        fork
            forever begin
                #(core_period / 2.0);
                core_clk = ~core_clk;
            end
            forever begin
                #(HCLK_PERIOD / 2.0);
                hclk = ~hclk;
            end
        join_none

        case (run)
            "sweep": run_sweep();
            default: fail($sformatf("unknown run %s", run));
        endcase
        finish_run();
    end

endmodule
