// ============================================================================
// sooke_fgd_tb.sv : self-checking top-level testbench of Sooke-FGD
// ============================================================================

// The core period comes from a plusarg, so delays are not constants
/* verilator lint_off ZERODLY */

module sooke_fgd_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    // ========================================================================
    // Clocks, resets and design ports
    // ========================================================================

    localparam real HCLK_PERIOD = 24.0;
    localparam int  FRAME       = 4096;
    localparam int  WINDOW      = 256;
    localparam int  MAX_FRAMES  = 1024;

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
    logic [11:0]  afe_bitstream;
    logic [191:0] afe_dac_code;
    logic [3:0]   afe_excitation;
    logic         afe_modulator_strobe;
    logic         afe_refcoil_drive;
    logic         pkt_ready;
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
        .pkt_ready            (pkt_ready),
        .pkt_data             (pkt_data),
        .pkt_valid            (pkt_valid),
        .pkt_last             (pkt_last),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .scan_in              (12'h000),
        .scan_out             (scan_out)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    // Timebase
    int      cycle         = -1;
    bit      synced        = 1'b0;
    int      release_edges = 0;
    int      core_edges    = 0;
    int      epoch         = 0;
    bit      armed         = 1'b0;
    realtime core_rise_time = 0.0;

    // Stream receiver controls
    bit random_stalls = 1'b0;
    bit stream_hold   = 1'b0;

    // Code checks
    bit code_check_on  = 1'b0;
    int code_epoch     = -1;
    int code_windows   = 0;
    int codes_checked  = 0;
    bit seen_limit   [12];
    bit saturated    [12];
    bit recovered    [12];

    // Loop latency
    bit           latency_on    = 1'b0;
    int           latency_max   = 0;
    int           latency_count [12];
    logic [191:0] code_last     = '0;

    // Reference-coil drive, sampled once per frame
    logic refcoil_last = 1'b0;
    logic refcoil_frame [MAX_FRAMES];

    // Register values written since the last core reset
    logic [31:0] shadow [1024];

    int fir_frames_checked = 0;

    // Run settings
    string       run        = "";
    int unsigned seed       = 1;
    int          watchdog   = 200000;
    int          rx_base    = 0;

    // ========================================================================
    // Common tasks
    // ========================================================================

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

    stream_receiver #(
        .MAX_FRAMES (MAX_FRAMES)
    ) u_rx (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .armed         (armed),
        .cycle         (cycle),
        .random_stalls (random_stalls),
        .hold          (stream_hold),
        .pkt_data      (pkt_data),
        .pkt_valid     (pkt_valid),
        .pkt_last      (pkt_last),
        .pkt_ready     (pkt_ready)
    );

    vector_player u_player (
        .core_clk      (core_clk),
        .synced        (synced),
        .cycle         (cycle),
        .afe_bitstream (afe_bitstream)
    );

    // ========================================================================
    // Timebase
    // ========================================================================

    // The first strobe after a core reset marks the end of cycle 3. The
    // counter holds the number of the cycle in progress; blocks triggered
    // by the same edge still see the cycle that the edge ends.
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

    always @(posedge core_clk)
        core_edges <= core_edges + 1;

    // ========================================================================
    // Output monitors
    // ========================================================================

    // Outputs just after a core reset
    always @(posedge core_clk) begin
        if (synced && cycle == 4) begin
            if (pkt_valid !== 1'b0)
                fail("pkt_valid not low after core reset");
            if (afe_dac_code !== '0)
                fail($sformatf("afe_dac_code 0x%h after core reset", afe_dac_code));
            if (afe_excitation !== 4'h0)
                fail($sformatf("afe_excitation %b after core reset", afe_excitation));
            if (afe_refcoil_drive !== 1'b0)
                fail("afe_refcoil_drive high after core reset");
        end
    end

    // Reference-coil drive changes only into the first cycle of a frame
    always @(posedge core_clk) begin
        if (synced && cycle > 4) begin
            if ($isunknown(afe_refcoil_drive))
                fail($sformatf("afe_refcoil_drive unknown in cycle %0d", cycle));
            else if (afe_refcoil_drive !== refcoil_last && cycle % FRAME != 0)
                fail($sformatf("afe_refcoil_drive changed in cycle %0d of a frame",
                               cycle % FRAME));
            if (cycle % FRAME == 100 && cycle / FRAME < MAX_FRAMES)
                refcoil_frame[cycle / FRAME] = afe_refcoil_drive;
        end
        refcoil_last = afe_refcoil_drive;
    end

    // Codes at the sample edge of bit period 64(n+1)+16, that is cycle
    // 256(n+1)+67, after the update of window n
    always @(posedge core_clk) begin
        int           window;
        logic [15:0]  actual;
        logic [15:0]  expected;
        logic [191:0] expected_code;
        if (synced && cycle > 4) begin
            for (int axis = 0; axis < 12; axis++) begin
                actual = afe_dac_code[16 * axis +: 16];
                if (actual === 16'h7FFF || actual === 16'h8000)
                    seen_limit[axis] = 1'b1;
            end
            if (cycle >= WINDOW + 67 && (cycle - 67) % WINDOW == 0) begin
                window = (cycle - 67) / WINDOW - 1;
                for (int axis = 0; axis < 12; axis++) begin
                    actual = afe_dac_code[16 * axis +: 16];
                    if (actual === 16'h7FFF || actual === 16'h8000)
                        saturated[axis] = 1'b1;
                    else if (saturated[axis])
                        recovered[axis] = 1'b1;
                end
                if (code_check_on && code_epoch == epoch && window < code_windows) begin
                    codes_checked++;
                    expected_code = u_player.code(window);
                    for (int axis = 0; axis < 12; axis++) begin
                        actual   = afe_dac_code[16 * axis +: 16];
                        expected = expected_code[16 * axis +: 16];
                        if (actual !== expected)
                            fail($sformatf("window %0d axis %0d: afe_dac_code 0x%04h, expected 0x%04h",
                                           window, axis, actual, expected));
                    end
                end
            end
        end
    end

    // Loop latency: edges from the last sample edge of a window (cycle
    // 256n+255) to the edge at which a code changes
    always @(posedge core_clk) begin
        int change_edge;
        int latency;
        if (synced && cycle > 4 && latency_on) begin
            for (int axis = 0; axis < 12; axis++) begin
                if (afe_dac_code[16 * axis +: 16] !== code_last[16 * axis +: 16]) begin
                    change_edge = cycle - 1;
                    latency     = (change_edge - WINDOW) % WINDOW + 1;
                    if (latency > 28)
                        fail($sformatf("axis %0d code changed %0d cycles after the window end",
                                       axis, latency));
                    if (latency > latency_max)
                        latency_max = latency;
                    latency_count[axis]++;
                end
            end
        end
        code_last = afe_dac_code;
    end

    // Early finish once the error report is full
    always @(posedge core_clk) begin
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

    task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data,
                                logic [2:0] size);
        logic [31:0] unused;
        response_t   response;
        u_ahb.transfer(write, address, data, size, 2'b10, 1'b0, unused, response);
        if (response != ERROR)
            fail($sformatf("%s of 0x%03h size %0d ended %s, expected ERROR",
                           write ? "write" : "read", address, size, response.name()));
    endtask

    // ========================================================================
    // Waiting
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_sync();
        while (!synced)
            @(posedge core_clk);
    endtask

    // Returns just after the edge that starts the given cycle
    task automatic wait_until(int target);
        while (!(synced && cycle >= target - 1))
            @(posedge core_clk);
        @(posedge core_clk);
    endtask

    task automatic wait_frames(int count, int limit_cycle);
        while (u_rx.frames < count) begin
            @(posedge core_clk);
            if (synced && cycle > limit_cycle) begin
                fail($sformatf("frame %0d not received by cycle %0d", count - 1 - rx_base,
                               limit_cycle));
                return;
            end
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic core_reset_asserted();
        epoch++;
        code_check_on = 1'b0;
        latency_on    = 1'b0;
        foreach (seen_limit[axis]) begin
            seen_limit[axis] = 1'b0;
            saturated[axis]  = 1'b0;
            recovered[axis]  = 1'b0;
        end
        reset_shadow();
    endtask

    // Both resets low from time zero, the core released on an edge of the
    // given parity so that runs can shift the core against hclk
    task automatic power_on(realtime core_release, realtime fabric_release, int parity);
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        core_reset_asserted();
        fork
            begin
                #(fabric_release);
                hresetn = 1'b1;
            end
            begin
                #(core_release);
                if (parity >= 0) begin
                    do
                        @(posedge core_clk);
                    while (edge_parity() != parity);
                    #1;
                end
                core_rst_n     = 1'b1;
                core_rise_time = $realtime;
            end
        join
        armed = 1'b1;
        wait_sync();
    endtask

    // Core reset of the given length in core cycles, from just after an edge
    task automatic core_reset_pulse(int length);
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        core_reset_asserted();
        repeat (length) @(posedge core_clk);
        #1;
        core_rst_n     = 1'b1;
        core_rise_time = $realtime;
    endtask

    // Fabric reset of the given length in hclk cycles; returns at the drive
    // point of the first cycle after the release
    task automatic fabric_reset_pulse(int length);
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        repeat (length) @(posedge hclk);
        #1;
        hresetn = 1'b1;
    endtask

    // ========================================================================
    // Vector playback
    // ========================================================================

    // Config writes of window W start 32 cycles into it and must end within
    // 128 cycles of its start. The offset keeps them behind the update of
    // window W-1, which may come up to 28 cycles after the window edge; a
    // write in the first cycle could land ahead of it. A write that starts
    // within 4 hclk cycles of the core reset release may end in ERROR and
    // is repeated.
    localparam int CONFIG_OFFSET = 32;

    task automatic play_config(int run_epoch);
        logic [60:0] entry;
        logic [11:0] address;
        logic [31:0] value;
        int          start;
        int          previous_start = -1;
        response_t   response;
        for (int line = 0; line < u_player.write_lines; line++) begin
            entry   = u_player.writes[line];
            start   = WINDOW * int'(entry[59:44]) + CONFIG_OFFSET;
            address = entry[43:32];
            value   = entry[31:0];
            while (!(synced && cycle >= start - 1)) begin
                @(posedge core_clk);
                if (epoch != run_epoch)
                    return;
            end
            if (start != previous_start && cycle > start + 2)
                fail($sformatf("config write %0d starts in cycle %0d, due in cycle %0d",
                               line, cycle, start));
            previous_start = start;
            for (int attempt = 0; attempt < 8; attempt++) begin
                u_ahb.write(address, value, response);
                if (epoch != run_epoch)
                    return;
                if (response != ERROR || u_ahb.start_time - core_rise_time > 4 * HCLK_PERIOD)
                    break;
            end
            if (response != OKAY)
                fail($sformatf("config write 0x%08h to 0x%03h ended %s", value, address,
                               response.name()));
            else if (access_of(address) == READ_WRITE)
                shadow[address[11:2]] = stored_value(address, value);
            if (cycle - (start - CONFIG_OFFSET) > 128)
                fail($sformatf("config writes of window %0d end %0d cycles into it",
                               start / WINDOW, cycle - start + CONFIG_OFFSET));
        end
    endtask

    task automatic start_playback(int windows);
        code_windows  = windows < u_player.code_lines ? windows : u_player.code_lines;
        code_epoch    = epoch;
        code_check_on = 1'b1;
        codes_checked = 0;
        rx_base       = u_rx.frames;
        fork
            play_config(epoch);
        join_none
    endtask

    task automatic compare_frame(int received, int expected_frame);
        logic [31:0] actual;
        logic [31:0] expected;
        int          mismatches = 0;
        for (int index = 0; index < 22; index++) begin
            actual   = u_rx.words[received][index];
            expected = u_player.word(expected_frame, index);
            if (actual !== expected) begin
                mismatches++;
                if (mismatches <= 3)
                    fail($sformatf("frame %0d word %0d: 0x%08h, expected 0x%08h",
                                   expected_frame, index, actual, expected));
            end
        end
    endtask

    // Frames in order, one every frame period, until a core reset
    task automatic check_frames(int frames);
        int base      = rx_base;
        int run_epoch = epoch;
        for (int frame = 0; frame < frames; frame++) begin
            while (u_rx.frames <= base + frame) begin
                @(posedge core_clk);
                if (epoch != run_epoch)
                    return;
                if (synced && cycle > FRAME * (frame + 2) + 1024) begin
                    fail($sformatf("frame %0d not received by cycle %0d", frame, cycle));
                    return;
                end
            end
            compare_frame(base + frame, frame);
        end
    endtask

    // FIR_OUT of every rail after each frame's results have loaded, in
    // windows 12 to 15, where no config write falls after frame 0
    localparam int RESULTS_LOADED = 3110;

    task automatic check_fir_outputs(int run_epoch, int frames);
        logic [31:0] actual;
        logic [31:0] expected;
        int          mismatches = 0;
        fir_frames_checked = 0;
        for (int frame = 0; frame < frames && frame < u_player.field_lines; frame++) begin
            while (!(synced && cycle >= FRAME * (frame + 1) + RESULTS_LOADED)) begin
                @(posedge core_clk);
                if (epoch != run_epoch)
                    return;
            end
            for (int rail = 0; rail < 24; rail++) begin
                read_ok(fir_out_address(rail), actual);
                if (epoch != run_epoch)
                    return;
                expected = u_player.fir_output(frame, rail);
                if (actual !== expected) begin
                    mismatches++;
                    if (mismatches <= 4)
                        fail($sformatf("frame %0d: FIR_OUT[%0d] 0x%08h, expected 0x%08h", frame,
                                       rail, actual, expected));
                end
            end
            if (cycle >= FRAME * (frame + 2))
                fail($sformatf("FIR_OUT of frame %0d read until cycle %0d", frame, cycle));
            fir_frames_checked = frame + 1;
        end
    endtask

    task automatic finish_playback(int frames);
        check_frames(frames);
        wait_until(WINDOW * code_windows + 68);
        if (codes_checked != code_windows)
            fail($sformatf("%0d of %0d windows' codes checked", codes_checked, code_windows));
    endtask

    // Mean distance between frame starts, rounded up
    task automatic report_frame_cycles(int first, int frames);
        int span;
        int figure;
        if (frames < 2) begin
            fail("too few frames for the throughput figure");
            return;
        end
        span   = u_rx.start_cycle[first + frames - 1] - u_rx.start_cycle[first];
        figure = (span + frames - 2) / (frames - 1);
        $display("FIGURE frame_cycles %0d", figure);
        if (figure > FRAME)
            fail($sformatf("frames every %0d cycles, more than %0d", figure, FRAME));
    endtask

    // ========================================================================
    // Scenario checks
    // ========================================================================

    // Axis flags and gradient flags over the frames received since rx_base
    function automatic logic [31:0] status_or(int first);
        logic [31:0] flags = '0;
        for (int frame = first; frame < u_rx.frames; frame++)
            flags |= u_rx.words[frame][0];
        return flags;
    endfunction

    task automatic check_saturation();
        logic [31:0] status;
        logic [31:0] loop_status;
        logic [31:0] round_status;
        logic [31:0] axis_flags;
        bit          shown = 1'b0;

        read_ok(LOOP_STATUS_ADDRESS, loop_status);
        read_ok(ROUND_STATUS_ADDRESS, round_status);
        axis_flags = status_or(rx_base) & 32'hFFF;
        for (int axis = 0; axis < 12; axis++) begin
            read_ok(axis_address(axis, STATUS), status);
            if (status[1] && !seen_limit[axis])
                fail($sformatf("axis %0d: SAT_STICKY set, code never at a limit", axis));
            if (!status[1] && seen_limit[axis])
                fail($sformatf("axis %0d: code reached a limit, SAT_STICKY clear", axis));
            if (loop_status[axis] && !status[1])
                fail($sformatf("axis %0d: LOOP_STATUS set, SAT_STICKY clear", axis));
            if (axis_flags[axis] && !round_status[2 * axis] && !loop_status[axis])
                fail($sformatf("axis %0d: frame flag without rounding, LOOP_STATUS clear", axis));
            if (loop_status[axis] && !axis_flags[axis])
                fail($sformatf("axis %0d: LOOP_STATUS set, no frame flag", axis));
            if (recovered[axis])
                shown = 1'b1;
        end
        if (!shown)
            fail("no axis saturated and recovered");
    endtask

    task automatic check_gradient();
        logic [31:0] flags;
        flags = (status_or(rx_base) >> 12) & 32'h1FF;
        if (flags == 0)
            fail("no gradient flag in any frame");
        write_ok(GRAD_STATUS_ADDRESS, 32'h1FF);
        read_expect(GRAD_STATUS_ADDRESS, 32'h0, "GRAD_STATUS after clearing");
    endtask

    // Counters and gradient flags against the frames of the run
    task automatic check_run_end();
        logic [31:0] flags;
        flags = status_or(rx_base);
        read_expect(GRAD_STATUS_ADDRESS, 32'(flags[20:12]), "GRAD_STATUS against the frame flags");
        read_expect(FRAME_COUNT_ADDRESS, 32'(u_rx.frames - rx_base), "FRAME_COUNT");
        read_expect(DROP_COUNT_ADDRESS, 32'h0, "DROP_COUNT with ready high");
    endtask

    // Trims, their copies and the last correlations after adaptation
    task automatic check_adapter(output logic [11:0] frozen);
        logic [31:0] trim;
        logic [31:0] correlation;
        logic [31:0] freeze;
        longint      error;
        longint      deadband;
        read_ok(FREEZE_STATUS_ADDRESS, freeze);
        frozen   = freeze[11:0];
        deadband = longint'(shadow_of(ADAPT_DEADBAND_ADDRESS));
        for (int axis = 0; axis < 12; axis++) begin
            read_ok(trim_address(axis), trim);
            read_expect(axis_address(axis, TRIM_COPY), trim, $sformatf("TRIM_COPY of axis %0d", axis));
            if (trim < shadow_of(TRIM_MIN_ADDRESS) || trim > shadow_of(TRIM_MAX_ADDRESS))
                fail($sformatf("axis %0d: trim 0x%04h outside [TRIM_MIN, TRIM_MAX]", axis, trim));
            read_ok(correlation_address(axis), correlation);
            error = longint'(signed'(correlation)) -
                    longint'(signed'(shadow_of(ADAPT_TARGET_ADDRESS)));
            if (!frozen[axis] && (error > deadband || -error > deadband))
                fail($sformatf("axis %0d: correlation 0x%08h not within the dead band of the target",
                               axis, correlation));
            note($sformatf("axis %0d trim 0x%04h correlation %0d%s", axis, trim,
                           signed'(correlation), frozen[axis] ? " frozen" : ""));
        end
    endtask

    // Axes whose bitstream is constant over the second half of the run
    function automatic logic [11:0] stuck_axes();
        logic [11:0] stuck = 12'hFFF;
        logic [11:0] first;
        int          half  = u_player.bit_lines / 2;
        first = u_player.bits[half][11:0];
        for (int line = half; line < u_player.bit_lines; line++)
            stuck &= ~(u_player.bits[line][11:0] ^ first);
        return stuck;
    endfunction

    // Final register values of the scenario, lines AAAVVVVVVVV in the order
    // of reading. Registers that the next frame's results change come first.
    task automatic check_expected_registers(string name);
        logic [43:0] expected [256];
        string       path;
        int          lines = 0;
        path = {"tests/cases/", name, "/registers.hex"};
        if (!u_player.file_exists(path)) begin
            fail($sformatf("no %s", path));
            return;
        end
        foreach (expected[line])
            expected[line] = '1;
        $readmemh(path, expected);
        for (int line = 0; line < 256 && expected[line][43:32] != 12'hFFF; line++) begin
            read_expect(expected[line][43:32], expected[line][31:0], "registers.hex");
            lines++;
        end
        if (lines == 0)
            fail($sformatf("%s holds no register", path));
        if (cycle >= FRAME * (u_player.frame_count() + 1) + RESULTS_LOADED - 30)
            fail($sformatf("registers.hex read until cycle %0d, after the next results", cycle));
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // A scenario played bit-exact from reset to its last code and frame
    task automatic run_scenario(string name);
        logic [11:0] frozen;
        logic [11:0] stuck;
        int          frames;
        u_player.load(name);
        watchdog = WINDOW * u_player.code_lines + 3 * FRAME + 20000;
        power_on(475.0, 469.0, -1);
        frames = u_player.frame_count();
        start_playback(u_player.code_lines);
        fork
            check_fir_outputs(epoch, u_player.field_lines);
        join_none
        finish_playback(frames);
        check_run_end();
        check_expected_registers(name);
        if (fir_frames_checked != u_player.field_lines)
            fail($sformatf("FIR_OUT checked in %0d of %0d frames", fir_frames_checked,
                           u_player.field_lines));

        case (name)
            "workload": begin
                report_frame_cycles(rx_base, frames);
            end
            "alignment": begin
                for (int axis = 0; axis < 12; axis++)
                    read_expect(axis_address(axis, ALIGN_DELAY),
                                shadow_of(axis_address(axis, ALIGN_DELAY)), "ALIGN_DELAY");
            end
            "saturation": begin
                check_saturation();
            end
            "gradient": begin
                check_gradient();
            end
            "adapter8", "adapter16": begin
                check_adapter(frozen);
            end
            "stuck": begin
                stuck = stuck_axes();
                if (stuck == 0)
                    fail("no stuck axis in the vectors");
                check_adapter(frozen);
                if (frozen != stuck)
                    fail($sformatf("FREEZE_STATUS 0x%03h, stuck axes 0x%03h", frozen, stuck));
            end
            default: ;
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Stream stalls and drops
    // ------------------------------------------------------------------------

    int missing_frames [64];
    int missing_count  = 0;
    bit gaps_done      = 1'b0;

    // Frames identified by their number, with the gaps recorded
    task automatic check_frames_with_gaps(int last_frame);
        int next     = 0;
        int received = rx_base;
        int number;
        int frame;
        while (next <= last_frame) begin
            wait_frames(received + 1, FRAME * (last_frame + 3));
            if (u_rx.frames <= received)
                break;
            number = int'(u_rx.words[received][0][31:24]);
            frame  = next + ((number - next) % 256 + 256) % 256;
            for (int gap = next; gap < frame; gap++)
                if (missing_count < 64)
                    missing_frames[missing_count++] = gap;
            if (frame < u_player.frame_count())
                compare_frame(received, frame);
            next = frame + 1;
            received++;
        end
        gaps_done = 1'b1;
    endtask

    task automatic wait_word(int frame, int index);
        while (!(u_rx.frames > rx_base + frame ||
                 (u_rx.frames == rx_base + frame && u_rx.word_index >= index)))
            @(posedge core_clk);
    endtask

    task automatic run_stalls();
        int          delay;
        logic [31:0] expected_missing [3] = '{2, 3, 5};
        u_player.load("workload");
        watchdog = 9 * FRAME + 20000;
        power_on(475.0, 469.0, -1);
        start_playback(u_player.code_lines);
        fork
            check_frames_with_gaps(6);
        join_none

        // Frame 0 with ready held high gives the completion offset
        wait_frames(rx_base + 1, 2 * FRAME + 1024);
        delay = u_rx.start_cycle[rx_base] - FRAME;
        random_stalls = 1'b1;

        // Stall inside frame 1 until frame 2 has completed
        wait_word(1, 10);
        stream_hold = 1'b1;
        wait_until(3 * FRAME + delay + 300);
        stream_hold = 1'b0;

        // Stream disabled while frame 3 completes
        wait_until(4 * FRAME + delay - 1500);
        write_ok(CONTROL_ADDRESS, shadow_of(CONTROL_ADDRESS) & ~STREAM_EN);
        wait_until(4 * FRAME + delay + 800);
        write_ok(CONTROL_ADDRESS, shadow_of(CONTROL_ADDRESS) | STREAM_EN);

        // Stall before frame 4 starts until frame 5 has completed
        wait_until(5 * FRAME + delay - 200);
        stream_hold = 1'b1;
        wait_until(6 * FRAME + delay + 300);
        stream_hold = 1'b0;

        // Counters once frame 6 is in
        while (!gaps_done)
            @(posedge core_clk);
        random_stalls = 1'b0;
        read_expect(FRAME_COUNT_ADDRESS, 32'd7, "FRAME_COUNT after frame 6");
        read_expect(DROP_COUNT_ADDRESS, 32'd2, "DROP_COUNT after two long stalls");
        write_ok(DROP_COUNT_ADDRESS, 32'hFFFF);
        read_expect(DROP_COUNT_ADDRESS, 32'd0, "DROP_COUNT after a write");
        if (missing_count != 3)
            fail($sformatf("%0d frames missing from the stream, expected 3", missing_count));
        for (int gap = 0; gap < missing_count && gap < 3; gap++)
            if (missing_frames[gap] != expected_missing[gap])
                fail($sformatf("frame %0d missing, expected frame %0d", missing_frames[gap],
                               expected_missing[gap]));
        if (u_rx.abandoned != 0)
            fail("a frame ended without pkt_last");
    endtask

    // ------------------------------------------------------------------------
    // Resets in mid-traffic
    // ------------------------------------------------------------------------

    function automatic int quiet_window(int from);
        int window = from;
        for (int line = 0; line < u_player.write_lines; line++)
            if (int'(u_player.writes[line][59:44]) == window)
                window++;
        return window;
    endfunction

    // Waits until the core's reset state has reached the fabric and back
    task automatic settle_after_core_reset();
        wait_sync();
        while ($realtime < core_rise_time + 5 * HCLK_PERIOD)
            @(posedge hclk);
    endtask

    task automatic run_resets();
        logic [31:0] data;
        logic [31:0] original;
        response_t   response;
        response_t   first;
        int          abandoned;
        int          frames;
        int          replay;
        u_player.load("workload");
        frames   = u_player.frame_count();
        replay   = frames < 3 ? frames : 3;
        watchdog = 4 * FRAME + WINDOW * u_player.code_lines + 3 * FRAME + 20000;
        power_on(193.0, 397.0, -1);
        start_playback(u_player.code_lines);
        fork
            check_frames(frames);
        join_none

        // Fabric reset during a read, a write in the first cycle after
        wait_until(WINDOW * quiet_window(2) + 128);
        original = shadow_of(EXC_ENABLE_ADDRESS);
        fork
            u_ahb.read(FRAME_COUNT_ADDRESS, data, first);
            begin
                wait (u_ahb.data_phase);
                fabric_reset_pulse(16);
                u_ahb.transfer(1'b1, EXC_ENABLE_ADDRESS, 32'hA, 3'b010, 2'b10, 1'b1, data,
                               response);
                if (response != OKAY)
                    fail($sformatf("write in the first cycle after hresetn ended %s",
                                   response.name()));
            end
        join
        if (first != ABANDONED)
            note($sformatf("read before the fabric reset ended %s", first.name()));
        read_expect(EXC_ENABLE_ADDRESS, 32'hA, "write in the first cycle after hresetn");

        // Fabric reset during a group read, a read in the first cycle after
        wait_until(WINDOW * quiet_window((cycle + WINDOW) / WINDOW) + 128);
        fork
            u_ahb.read(axis_address(11, KP), data, first);
            begin
                wait (u_ahb.data_phase);
                fabric_reset_pulse(16);
                u_ahb.transfer(1'b0, EXC_ENABLE_ADDRESS, 32'h0, 3'b010, 2'b10, 1'b1, data,
                               response);
                if (response != OKAY || data !== 32'hA)
                    fail($sformatf("read in the first cycle after hresetn ended %s with 0x%08h",
                                   response.name(), data));
            end
        join
        write_ok(EXC_ENABLE_ADDRESS, original);

        // Core reset during the transfer of frame 1, an access right after
        wait_word(1, 8);
        abandoned = u_rx.abandoned;
        #3;
        core_rst_n = 1'b0;
        core_reset_asserted();
        repeat (16) @(posedge core_clk);
        @(posedge hclk);
        #1;
        core_rst_n     = 1'b1;
        core_rise_time = $realtime;
        u_ahb.transfer(1'b0, ID_ADDRESS, 32'h0, 3'b010, 2'b10, 1'b1, data, response);
        if (!(response == ERROR || (response == OKAY && data == ID_VALUE)))
            fail($sformatf("read just after core reset ended %s with 0x%08h", response.name(),
                           data));
        wait_sync();
        if (u_rx.abandoned != abandoned + 1)
            fail("frame in progress at the core reset not abandoned");
        settle_after_core_reset();
        read_loop_state_after_reset(WINDOW - 16);

        // Replay from an empty history, FIR outputs of all but the last frame
        start_playback(16 * replay + 1);
        fork
            check_fir_outputs(epoch, replay - 1);
        join_none
        finish_playback(replay);
        if (fir_frames_checked != replay - 1)
            fail($sformatf("FIR_OUT checked in %0d of %0d frames after the core reset",
                           fir_frames_checked, replay - 1));
    endtask

    // ------------------------------------------------------------------------
    // Resets at minimum length and across a transfer
    // ------------------------------------------------------------------------

    task automatic check_some_reset_values();
        read_expect(ID_ADDRESS, ID_VALUE, "ID");
        read_expect(CONTROL_ADDRESS, reset_of(CONTROL_ADDRESS), "CONTROL reset value");
        read_expect(trim_address(3), 32'h4000, "TRIM reset value");
        read_expect(axis_address(5, ICLAMP), 32'h7FFF, "ICLAMP reset value");
        read_expect(axis_address(7, KP), 32'h0, "KP reset value");
        read_expect(ADAPT_TARGET_ADDRESS, 32'h0, "ADAPT_TARGET reset value");
    endtask

    task automatic both_resets_pulse();
        @(posedge hclk);
        #1;
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        core_reset_asserted();
        fork
            begin
                repeat (16) @(posedge core_clk);
                #1;
                core_rst_n     = 1'b1;
                core_rise_time = $realtime;
            end
            begin
                repeat (16) @(posedge hclk);
                #1;
                hresetn = 1'b1;
            end
        join
    endtask

    // Hclk edges from the drive of an address phase to the end of the write
    task automatic transfer_length(logic [11:0] address, output int length);
        write_ok(address, 32'h0);
        length = u_ahb.waits + 2;
    endtask

    // Fabric reset from each hclk cycle of a write; the register then holds
    // the old or the new value, and the next transfer sees the right data
    task automatic sweep_fabric_reset(logic [11:0] address);
        logic [31:0] previous = 32'h0;
        logic [31:0] value;
        logic [31:0] first_read;
        logic [31:0] data;
        response_t   written;
        response_t   response;
        int          length;
        int          taken = 0;
        transfer_length(address, length);
        for (int offset = -1; offset <= length + 1; offset++) begin
            value = (32'h0101_0101 * (offset + 3)) & mask_of(address);
            fork
                u_ahb.write(address, value, written);
                begin
                    @(posedge hclk);
                    repeat (offset + 1) @(posedge hclk);
                    #1;
                    hresetn = 1'b0;
                    repeat (16) @(posedge hclk);
                    #1;
                    hresetn = 1'b1;
                    u_ahb.transfer(1'b0, address, 32'h0, 3'b010, 2'b10, 1'b1, first_read,
                                   response);
                    if (response != OKAY)
                        fail($sformatf("read in the first cycle after hresetn ended %s",
                                       response.name()));
                end
            join
            if (written != OKAY && written != ABANDONED)
                fail($sformatf("write cut by hresetn at offset %0d ended %s", offset,
                               written.name()));
            if (first_read !== previous && first_read !== value)
                fail($sformatf("0x%03h holds 0x%08h after hresetn at offset %0d, expected 0x%08h or 0x%08h",
                               address, first_read, offset, previous, value));
            read_ok(address, data);
            if (data !== first_read)
                fail($sformatf("0x%03h changed from 0x%08h to 0x%08h after hresetn", address,
                               first_read, data));
            read_expect(ID_ADDRESS, ID_VALUE, "ID after hresetn");
            if (data === value)
                taken++;
            previous = data;
        end
        note($sformatf("hresetn across a %0d-edge write to 0x%03h: %0d of %0d offsets kept the write",
                       length, address, taken, length + 3));
    endtask

    // Core reset from each core cycle around a write; the transfer ends in
    // OKAY or ERROR and the register then holds its reset value
    task automatic sweep_core_reset(logic [11:0] address);
        response_t written;
        int        length;
        int        errors = 0;
        transfer_length(address, length);
        for (int offset = -8; offset <= 2 * length + 4; offset++) begin
            fork
                begin
                    @(posedge hclk);
                    repeat (4) @(posedge hclk);
                    u_ahb.write(address, 32'h0000_5A5A, written);
                end
                begin
                    @(posedge hclk);
                    #1;
                    repeat (offset + 11) @(posedge core_clk);
                    #1;
                    core_rst_n = 1'b0;
                    core_reset_asserted();
                    repeat (16) @(posedge core_clk);
                    #1;
                    core_rst_n     = 1'b1;
                    core_rise_time = $realtime;
                end
            join
            if (written != OKAY && written != ERROR)
                fail($sformatf("write cut by core reset at offset %0d ended %s", offset,
                               written.name()));
            if (written == ERROR)
                errors++;
            settle_after_core_reset();
            read_expect(address, reset_of(address),
                        $sformatf("register after core reset at offset %0d", offset));
            read_expect(ID_ADDRESS, ID_VALUE, "ID after core reset");
        end
        note($sformatf("core reset across a write to 0x%03h: %0d of %0d offsets ended in ERROR",
                       address, errors, 2 * length + 13));
    endtask

    // Both resets from each hclk cycle of a write
    task automatic sweep_both_resets(logic [11:0] address);
        response_t written;
        int        length;
        transfer_length(address, length);
        for (int offset = -1; offset <= length + 1; offset++) begin
            fork
                u_ahb.write(address, 32'h0000_A5A5, written);
                begin
                    @(posedge hclk);
                    repeat (offset) @(posedge hclk);
                    both_resets_pulse();
                end
            join
            if (written != OKAY && written != ABANDONED)
                fail($sformatf("write cut by both resets at offset %0d ended %s", offset,
                               written.name()));
            settle_after_core_reset();
            read_expect(address, reset_of(address),
                        $sformatf("register after both resets at offset %0d", offset));
            read_expect(ID_ADDRESS, ID_VALUE, "ID after both resets");
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset state after a random start
    // ------------------------------------------------------------------------

    // Nothing is written after the reset, so the loops stay off with KP at 0
    // and their state is 0 after every update as well
    task automatic check_reset_state(string label);
        if (afe_dac_code !== '0 || afe_excitation !== 4'h0 || afe_refcoil_drive !== 1'b0)
            fail($sformatf("%s: afe_dac_code 0x%h, afe_excitation %b, afe_refcoil_drive %b", label,
                           afe_dac_code, afe_excitation, afe_refcoil_drive));
        read_reset_values(label);
        if (afe_dac_code !== '0)
            fail($sformatf("%s: afe_dac_code 0x%h with every loop off", label, afe_dac_code));
    endtask

    // Every RW register away from its reset value. Full-scale fields hold
    // each loop at the code rails with its integrator at the clamp, so that
    // the last update before a reset leaves every status bit set.
    task automatic load_state(bit with_frames);
        int          start;
        logic [31:0] data;
        for (int axis = 0; axis < 12; axis++)
            u_player.pattern[axis] = axis % 2 ? BITS_NEGATIVE : BITS_POSITIVE;

        // Group registers
        for (int axis = 0; axis < 12; axis++) begin
            write_ok(axis_address(axis, ALIGN_DELAY), 32'h10 + axis);
            write_ok(axis_address(axis, KP), 32'h4000);
            write_ok(axis_address(axis, KI), 32'hFF00 + axis);
            write_ok(axis_address(axis, ICLAMP), 32'h0100 + axis);
        end

        // Writes to the other offsets of group 0 change none of them
        if (with_frames)
            for (int x = 0; x < 64; x++)
                case (access_of(group_address(0, x)))
                    READ_ONLY, UNMAPPED:
                        expect_error(1'b1, group_address(0, x), 32'hA500 + x, 3'b010);
                    WRITE_ONE_CLEAR:
                        write_ok(group_address(0, x), 32'h0);
                    default: ;
                endcase

        // Top registers and trims
        write_ok(CONTROL_ADDRESS, TONE_EN | STREAM_EN);
        write_ok(EXC_ENABLE_ADDRESS, 32'hF);
        write_ok(TONE_PERIOD_ADDRESS, 32'd5);
        write_ok(TONE_DELAY_ADDRESS, 32'd9);
        write_ok(ADAPT_PERIODS_ADDRESS, 32'd3);
        write_ok(ADAPT_TARGET_ADDRESS, 32'h1234_5678);
        write_ok(ADAPT_DEADBAND_ADDRESS, 32'h0FED_CBA9);
        write_ok(ADAPT_FLOOR_ADDRESS, 32'h7654_3210);
        write_ok(ADAPT_STEP_ADDRESS, 32'h321);
        write_ok(ADAPT_SETTLE_ADDRESS, 32'h33);
        write_ok(TRIM_MIN_ADDRESS, 32'h1111);
        write_ok(TRIM_MAX_ADDRESS, 32'hEEEE);
        for (int axis = 0; axis < 12; axis++)
            write_ok(trim_address(axis), 32'h5000 + 32'h11 * axis);
        for (int group = 0; group < 4; group++)
            write_ok(group_address(group, GROUP_CONTROL), 32'h7);

        // Stream held, so that one frame waits and the next is dropped
        if (with_frames) begin
            stream_hold = 1'b1;
            start = cycle / FRAME;
            wait_until(FRAME * (start + 2) + RESULTS_LOADED + 100);
            if (pkt_valid !== 1'b1)
                fail("no frame waiting with the stream held");
            read_ok(DROP_COUNT_ADDRESS, data);
            if (data == 32'h0)
                fail("DROP_COUNT 0 after frames completed with the stream held");
            shadow[DROP_COUNT_ADDRESS[11:2]] = data;
            read_ok(FRAME_COUNT_ADDRESS, data);
            if (data < 32'd2)
                fail($sformatf("FRAME_COUNT %0d after two frame periods", data));
            read_expect(LOOP_STATUS_ADDRESS, 32'hFFF, "LOOP_STATUS with every loop at a rail");
        end else begin
            wait_until((cycle / WINDOW + 2) * WINDOW + 40);
        end

        // Every loop at its rail and clamp
        for (int axis = 0; axis < 12; axis++)
            read_expect(axis_address(axis, STATUS), SAT | SAT_STICKY | CLAMP | CLAMP_STICKY,
                        "STATUS with the loop at a rail");
        for (int axis = 0; axis < 12; axis++)
            if (afe_dac_code[16 * axis +: 16] !== (axis % 2 ? 16'h8000 : 16'h7FFF))
                fail($sformatf("axis %0d: afe_dac_code 0x%04h with the loop at a rail", axis,
                               afe_dac_code[16 * axis +: 16]));
        verify_shadow("register before a reset");

        // Step and offset last, early in a window, so that the loops are still
        // clamped when the reset comes
        wait_until((cycle / WINDOW + 1) * WINDOW + 40);
        write_ok(EXC_STEP_ADDRESS, 32'h0080);
        write_ok(REF_OFFSET_ADDRESS, 32'h0C00);
        read_expect(EXC_STEP_ADDRESS, 32'h0080, "EXC_STEP before a reset");
        read_expect(REF_OFFSET_ADDRESS, 32'h0C00, "REF_OFFSET before a reset");
        if (cycle % WINDOW > 200)
            fail($sformatf("state loaded until cycle %0d of a window", cycle % WINDOW));
    endtask

    // Group accesses that start in each hclk cycle after core_rst_n rises.
    // One that starts more than 4 cycles after the rise must complete, an
    // earlier one may end in ERROR, and a write that completes stands.
    task automatic sweep_release(logic [11:0] address);
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] expected;
        response_t   response;
        int          completed = 0;
        for (int offset = 0; offset <= 8; offset++)
            for (int write = 0; write < 2; write++) begin
                string kind;
                kind  = write ? "write" : "read";
                value = (32'h0101 * (offset + 1)) & mask_of(address);
                @(posedge core_clk);
                #1;
                core_rst_n = 1'b0;
                core_reset_asserted();
                repeat (16) @(posedge core_clk);
                @(posedge hclk);
                #1;
                core_rst_n     = 1'b1;
                core_rise_time = $realtime;
                if (offset > 0) begin
                    repeat (offset) @(posedge hclk);
                    #1;
                end
                u_ahb.transfer(1'(write), address, value, 3'b010, 2'b10, 1'b1, data, response);
                if (response == OKAY)
                    completed++;
                if (!(response == OKAY ||
                      (response == ERROR && u_ahb.start_time - core_rise_time <= 4 * HCLK_PERIOD)))
                    fail($sformatf("%s of 0x%03h %0d hclk cycles after core_rst_n rose ended %s",
                                   kind, address, offset, response.name()));
                else if (!write && response == OKAY && data !== reset_of(address))
                    fail($sformatf("read of 0x%03h %0d hclk cycles after core_rst_n rose gave 0x%08h",
                                   address, offset, data));
                settle_after_core_reset();
                if (write) begin
                    expected = response == OKAY ? value : reset_of(address);
                    read_expect(address, expected,
                                $sformatf("write %0d hclk cycles after core_rst_n rose", offset));
                end
            end
        note($sformatf("accesses to 0x%03h from 0 to 8 hclk cycles after core_rst_n rose: %0d of 18 completed",
                       address, completed));
    endtask

    task automatic run_reset_sweep();
        watchdog = 150000;
        foreach (u_player.pattern[axis])
            u_player.pattern[axis] = BITS_RANDOM;

        // Both at minimum length from the start state
        power_on(193.0, 397.0, -1);
        settle_after_core_reset();
        check_reset_state("after both resets from the start state");

        // Core reset alone, with a frame waiting on the stream
        load_state(1'b1);
        core_reset_pulse(16);
        stream_hold = 1'b0;
        settle_after_core_reset();
        check_reset_state("after core_rst_n alone");

        // Fabric reset alone keeps the core's registers and loop state
        load_state(1'b0);
        fabric_reset_pulse(16);
        begin
            logic [31:0] data;
            response_t   response;
            u_ahb.transfer(1'b0, axis_address(0, KI), 32'h0, 3'b010, 2'b10, 1'b1, data, response);
            if (response != OKAY || data !== shadow_of(axis_address(0, KI)))
                fail($sformatf("KI after hresetn: %s 0x%08h", response.name(), data));
        end
        for (int axis = 0; axis < 12; axis++) begin
            logic [31:0] status;
            read_ok(axis_address(axis, STATUS), status);
            if ((status & (SAT_STICKY | CLAMP_STICKY)) != (SAT_STICKY | CLAMP_STICKY))
                fail($sformatf("axis %0d: STATUS 0x%01h after hresetn alone", axis, status));
        end
        verify_shadow("register after hresetn alone");

        // Both together in mid-run
        both_resets_pulse();
        settle_after_core_reset();
        check_reset_state("after both resets");

        // Transfers while the fabric sees the core in reset end in ERROR
        @(posedge hclk);
        #1;
        core_rst_n = 1'b0;
        core_reset_asserted();
        repeat (5) @(posedge hclk);
        expect_error(1'b0, ID_ADDRESS, 32'h0, 3'b010);
        expect_error(1'b1, CONTROL_ADDRESS, 32'h3, 3'b010);
        expect_error(1'b1, axis_address(7, KP), 32'h77, 3'b010);
        @(posedge core_clk);
        #1;
        core_rst_n     = 1'b1;
        core_rise_time = $realtime;
        settle_after_core_reset();
        check_some_reset_values();

        // Sweeps across a crossing transfer
        sweep_fabric_reset(axis_address(7, KP));
        sweep_fabric_reset(ADAPT_TARGET_ADDRESS);
        sweep_core_reset(axis_address(7, KP));
        sweep_core_reset(ADAPT_TARGET_ADDRESS);
        sweep_both_resets(axis_address(7, KP));

        // Partition accesses counted from the release of core_rst_n
        sweep_release(axis_address(0, KP));
        sweep_release(axis_address(11, ICLAMP));
    endtask

    // ------------------------------------------------------------------------
    // Registers, AHB responses and status flags
    // ------------------------------------------------------------------------

    // Loop state read ahead of the first update, which rewrites it
    task automatic read_loop_state_after_reset(int last_cycle);
        int offsets [4] = '{STATUS, FIELD, INTEGRATOR, DAC_CODE};
        for (int axis = 0; axis < 12; axis++)
            foreach (offsets[index]) begin
                if (cycle >= last_cycle)
                    return;
                read_expect(axis_address(axis, offsets[index]), 32'h0,
                            "loop state before the first update");
            end
    endtask

    // The results of frame 0 load from cycle 3,085 of frame 1, so the
    // counters and results are read ahead of that
    task automatic read_reset_values(string label);
        read_loop_state_after_reset(WINDOW);
        read_expect(FRAME_COUNT_ADDRESS, 32'h0, {"FRAME_COUNT ", label});
        for (int rail = 0; rail < 24; rail++)
            read_expect(fir_out_address(rail), 32'h0, {"FIR_OUT ", label});
        for (int axis = 0; axis < 12; axis++)
            read_expect(correlation_address(axis), 32'h0, {"CORRELATION ", label});
        if (cycle >= FRAME + RESULTS_LOADED - 25)
            fail($sformatf("%s: results read until cycle %0d, after frame 0 loaded", label, cycle));
        for (int address = 0; address <= 'h50; address += 4)
            read_expect(12'(address), reset_of(12'(address)), label);
        for (int axis = 0; axis < 12; axis++)
            read_expect(trim_address(axis), 32'h4000, {"TRIM ", label});
        for (int group = 0; group < 4; group++)
            for (int x = 0; x < 64; x++)
                if (access_of(group_address(group, x)) != UNMAPPED)
                    read_expect(group_address(group, x), reset_of(group_address(group, x)),
                                {"group register ", label});
    endtask

    // Every RW register against the values written to it
    task automatic verify_shadow(string label);
        logic [11:0] address;
        for (int word = 0; word < 1024; word++) begin
            address = 12'(word * 4);
            if (access_of(address) == READ_WRITE)
                read_expect(address, shadow_of(address), label);
        end
    endtask

    task automatic check_error_responses();
        logic [11:0] unmapped [14] = '{12'h058, 12'h05C, 12'h07C, 12'h0B0, 12'h0FC, 12'h160,
                                      12'h17C, 12'h1B0, 12'h1FC, 12'h200, 12'h400, 12'h7FC,
                                      12'hC00, 12'hFFC};
        int          group_holes [8] = '{9, 15, 25, 31, 41, 47, 49, 63};
        logic [11:0] read_only [7] = '{ID_ADDRESS, FREEZE_STATUS_ADDRESS, FRAME_COUNT_ADDRESS,
                                       12'h100, 12'h15C, 12'h180, 12'h1AC};
        int          sizes [7] = '{0, 1, 3, 4, 5, 6, 7};

        // Sizes other than word
        foreach (sizes[index]) begin
            expect_error(1'b1, EXC_ENABLE_ADDRESS, 32'hF, 3'(sizes[index]));
            expect_error(1'b0, ID_ADDRESS, 32'h0, 3'(sizes[index]));
        end

        // Misaligned addresses
        for (int offset = 1; offset < 4; offset++) begin
            expect_error(1'b1, 12'(EXC_ENABLE_ADDRESS + offset), 32'hF, 3'b010);
            expect_error(1'b0, 12'(ID_ADDRESS + offset), 32'h0, 3'b010);
        end

        // Unmapped addresses
        foreach (unmapped[index]) begin
            expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF, 3'b010);
            expect_error(1'b0, unmapped[index], 32'h0, 3'b010);
        end
        for (int group = 0; group < 4; group++)
            foreach (group_holes[index]) begin
                expect_error(1'b1, group_address(group, group_holes[index]), 32'hFFFF, 3'b010);
                expect_error(1'b0, group_address(group, group_holes[index]), 32'h0, 3'b010);
            end

        // Read-only registers and the trim copies
        foreach (read_only[index])
            expect_error(1'b1, read_only[index], 32'h1234_5678, 3'b010);
        for (int axis = 0; axis < 12; axis += 4) begin
            expect_error(1'b1, axis_address(axis, TRIM_COPY), 32'h1111, 3'b010);
            expect_error(1'b1, axis_address(axis, DAC_CODE), 32'h1111, 3'b010);
            expect_error(1'b1, axis_address(axis, INTEGRATOR), 32'h1111, 3'b010);
            expect_error(1'b1, axis_address(axis, FIELD), 32'h1111, 3'b010);
        end
        read_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
        for (int axis = 0; axis < 12; axis += 4)
            read_expect(axis_address(axis, TRIM_COPY), shadow_of(trim_address(axis)),
                        "TRIM_COPY after a write");
    endtask

    task automatic check_bus_corners();
        logic [31:0] first;
        logic [31:0] second;
        response_t   response_a;
        response_t   response_b;

        // IDLE and BUSY with hsel high get a zero-wait OKAY and do nothing
        for (int kind = 0; kind < 2; kind++) begin
            u_ahb.transfer(1'b1, EXC_ENABLE_ADDRESS, 32'hF, 3'b010, 2'(kind), 1'b0, first,
                           response_a);
            if (response_a != OKAY || u_ahb.waits != 0)
                fail($sformatf("htrans %0d: %s after %0d waits", kind, response_a.name(),
                               u_ahb.waits));
        end
        u_ahb.unselected_write(EXC_ENABLE_ADDRESS, 32'hF);
        read_expect(EXC_ENABLE_ADDRESS, 32'h0, "EXC_ENABLE after IDLE, BUSY and hsel low");

        // Address phase held while hready is low
        u_ahb.write_after_not_ready(EXC_ENABLE_ADDRESS, 32'h5, 3, response_a);
        if (response_a != OKAY)
            fail("write held by hready low did not complete");
        else
            shadow[EXC_ENABLE_ADDRESS[11:2]] = 32'h5;
        read_expect(EXC_ENABLE_ADDRESS, 32'h5, "write held by hready low");

        // Pipelined pairs
        u_ahb.pipelined(1'b1, TONE_DELAY_ADDRESS, 32'h7, 1'b0, TONE_DELAY_ADDRESS, 32'h0,
                        2'b10, first, second, response_a, response_b);
        if (response_a != OKAY || response_b != OKAY || second !== 32'h7)
            fail($sformatf("write then read: %s %s 0x%08h", response_a.name(),
                           response_b.name(), second));
        shadow[TONE_DELAY_ADDRESS[11:2]] = 32'h7;
        u_ahb.pipelined(1'b1, ADAPT_FLOOR_ADDRESS, 32'h1234_5678, 1'b0, ID_ADDRESS, 32'h0,
                        2'b11, first, second, response_a, response_b);
        if (response_a != OKAY || response_b != OKAY || second !== ID_VALUE)
            fail($sformatf("write then SEQ read: %s %s 0x%08h", response_a.name(),
                           response_b.name(), second));
        shadow[ADAPT_FLOOR_ADDRESS[11:2]] = 32'h1234_5678;
        u_ahb.pipelined(1'b1, ID_ADDRESS, 32'h0, 1'b0, CONTROL_ADDRESS, 32'h0, 2'b10, first,
                        second, response_a, response_b);
        if (response_a != ERROR || response_b != OKAY ||
            second !== shadow_of(CONTROL_ADDRESS))
            fail($sformatf("ERROR then read: %s %s 0x%08h", response_a.name(),
                           response_b.name(), second));
        u_ahb.pipelined(1'b0, axis_address(5, ICLAMP), 32'h0, 1'b0, trim_address(11), 32'h0,
                        2'b10, first, second, response_a, response_b);
        if (response_a != OKAY || response_b != OKAY ||
            first !== shadow_of(axis_address(5, ICLAMP)) ||
            second !== shadow_of(trim_address(11)))
            fail($sformatf("two reads: %s %s 0x%08h 0x%08h", response_a.name(),
                           response_b.name(), first, second));
    endtask

    // Heads 0 and 2 enabled: the top phase bit at step 64 has a period of
    // 1,024 cycles; heads 1 and 3 stay low
    task automatic check_excitation();
        int   highs   = 0;
        int   changes = 0;
        int   last_change = -1;
        logic previous;
        wait_cycles(16);
        previous = afe_excitation[0];
        for (int step = 0; step < 2048; step++) begin
            @(posedge core_clk);
            if (afe_excitation[1] !== 1'b0 || afe_excitation[3] !== 1'b0 ||
                afe_excitation[0] !== afe_excitation[2]) begin
                fail($sformatf("afe_excitation %b with EXC_ENABLE 0101", afe_excitation));
                return;
            end
            highs += afe_excitation[0];
            if (afe_excitation[0] !== previous) begin
                if (last_change >= 0 && cycle - last_change != 512)
                    fail($sformatf("excitation edges %0d cycles apart", cycle - last_change));
                last_change = cycle;
                changes++;
            end
            previous = afe_excitation[0];
        end
        if (highs != 1024 || changes < 3)
            fail($sformatf("excitation high %0d of 2048 cycles with %0d edges", highs, changes));
    endtask

    task automatic read_back(logic [11:0] address, logic [31:0] data, logic [31:0] expected);
        write_ok(address, data);
        read_expect(address, expected, $sformatf("read-back of 0x%08h", data));
    endtask

    task automatic check_read_back();
        logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0000_0000};
        logic [11:0] address;
        for (int word = 0; word < 1024; word++) begin
            address = 12'(word * 4);
            if (access_of(address) == READ_WRITE)
                foreach (patterns[index])
                    read_back(address, patterns[index], stored_value(address, patterns[index]));
        end
        read_back(TONE_PERIOD_ADDRESS, 32'd1, 32'd2);
        read_back(TONE_PERIOD_ADDRESS, 32'd65, 32'd64);
        read_back(TONE_PERIOD_ADDRESS, 32'd33, 32'd33);
        read_back(ADAPT_PERIODS_ADDRESS, 32'd0, 32'd1);
        read_back(ADAPT_PERIODS_ADDRESS, 32'd5, 32'd4);
        read_back(ADAPT_PERIODS_ADDRESS, 32'd3, 32'd3);
    endtask

    // Excitation against a step written in the middle of a window. The
    // accumulator adds the step in use in every cycle and is 0 in cycle 0, so
    // at the reset step it holds 64c. The new step and offset apply from the
    // next window; the offset shows only in the codes.
    task automatic check_excitation_step(logic [15:0] step);
        int          window;
        int          change;
        logic [15:0] phase;
        logic [3:0]  enable;
        logic [3:0]  expected;
        int          mismatches = 0;
        enable = shadow_of(EXC_ENABLE_ADDRESS)[3:0];
        if (shadow_of(EXC_STEP_ADDRESS) != 32'h40)
            fail("excitation step check needs the reset step from cycle 0");
        wait_until((cycle / WINDOW + 1) * WINDOW + 40);
        window = cycle / WINDOW;
        write_ok(EXC_STEP_ADDRESS, 32'(step));
        write_ok(REF_OFFSET_ADDRESS, 32'h1234);
        if (cycle / WINDOW != window) begin
            fail($sformatf("EXC_STEP write of window %0d ended in cycle %0d", window, cycle));
            return;
        end
        change = WINDOW * (window + 1);
        while (cycle < change + 2 * WINDOW) begin
            @(posedge core_clk);
            if (cycle < change)
                phase = 16'(64 * cycle);
            else
                phase = 16'(64 * change + int'(step) * (cycle - change));
            expected = enable & {4{phase[15]}};
            if (afe_excitation !== expected) begin
                mismatches++;
                if (mismatches <= 3)
                    fail($sformatf("cycle %0d, %0d after the window end: afe_excitation %b, expected %b",
                                   cycle, cycle - change, afe_excitation, expected));
            end
        end
        read_expect(EXC_STEP_ADDRESS, 32'(step), "EXC_STEP read-back");
        read_expect(REF_OFFSET_ADDRESS, 32'h1234, "REF_OFFSET read-back");
    endtask

    // ------------------------------------------------------------------------
    // Axis flags, integrator hold and freezes
    // ------------------------------------------------------------------------

    // Full-scale patterns, even axes positive and odd axes negative. Axes 0,
    // 1, 3 and 4 keep the KP of 0x4000 that has held their field rails at
    // full scale since the start, so their FIR outputs stay exact; a step
    // down from full scale would overshoot by 5% and round.
    localparam logic [11:0] FIRST_SET   = 12'hF0F;
    localparam logic [11:0] SECOND_SET  = 12'h0F0;
    localparam logic [11:0] FULL_SCALE  = 12'h01B;

    task automatic enable_loops(logic [11:0] axes);
        for (int group = 0; group < 4; group++)
            write_ok(group_address(group, GROUP_CONTROL), 32'(axes[3 * group +: 3]));
    endtask

    function automatic logic [31:0] frame_status(int frame);
        for (int received = u_rx.frames - 1; received >= rx_base; received--)
            if (u_rx.words[received][0][31:24] == 8'(frame))
                return u_rx.words[received][0];
        fail($sformatf("frame %0d not received", frame));
        return '1;
    endfunction

    task automatic expect_axis_flags(int frame, logic [11:0] expected);
        logic [31:0] status;
        status = frame_status(frame);
        if (status[11:0] !== expected)
            fail($sformatf("frame %0d: axis flags 0x%03h, expected 0x%03h", frame, status[11:0],
                           expected));
    endtask

    // Saturated codes with the integrator held: the increment is skipped, so
    // it stays below the clamp of ICLAMP 0x1000 that some 4 increments reach
    task automatic expect_saturated(logic [11:0] axes, string label);
        logic [31:0] field;
        for (int axis = 0; axis < 12; axis++) begin
            if (!axes[axis])
                continue;
            read_expect(axis_address(axis, STATUS), SAT | SAT_STICKY, label);
            read_expect(axis_address(axis, DAC_CODE), axis % 2 ? 32'h8000 : 32'h7FFF, label);
            read_ok(axis_address(axis, FIELD), field);
            if (FULL_SCALE[axis] ? field !== (axis % 2 ? 32'h8000 : 32'h7FFF)
                                 : field[15] !== 1'(axis % 2) || field[15:14] == 2'b00 ||
                                   field[15:14] == 2'b11)
                fail($sformatf("%s: axis %0d FIELD 0x%04h", label, axis, field));
        end
    endtask

    // Sticky bits of every axis with its loop off: a write without the
    // sticky bit keeps it, and a write with it clears it
    task automatic check_sticky_clear();
        enable_loops(12'h000);
        wait_until((cycle / WINDOW + 2) * WINDOW + 40);
        for (int axis = 0; axis < 12; axis++) begin
            read_expect(axis_address(axis, STATUS), SAT_STICKY, "STATUS with the loop off");
            write_ok(axis_address(axis, STATUS), CLAMP_STICKY | SAT);
            read_expect(axis_address(axis, STATUS), SAT_STICKY, "STATUS after writing other bits");
            write_ok(axis_address(axis, STATUS), SAT_STICKY);
            read_expect(axis_address(axis, STATUS), 32'h0, "STATUS after writing SAT_STICKY");
        end
    endtask

    task automatic wait_frame_cycle(int frame, int offset);
        wait_until(FRAME * frame + offset);
    endtask

    // The adapter sees the frames' flags with a floor of 0, so only flags
    // freeze. Trims written in frame P discard the results of frames P - 1
    // and P; the window of frames P + 1 and P + 2 closes in frame P + 3, where
    // the loops change over at the frame start.
    task automatic check_flags_and_freezes();
        int start;
        int last_write;
        wait_until((cycle / FRAME + 1) * FRAME + 32);
        start = cycle / FRAME;
        for (int axis = 0; axis < 12; axis++)
            u_player.pattern[axis] = axis % 2 ? BITS_NEGATIVE : BITS_POSITIVE;
        write_ok(ADAPT_FLOOR_ADDRESS, 32'h0);
        write_ok(ADAPT_SETTLE_ADDRESS, 32'd2);
        write_ok(ADAPT_PERIODS_ADDRESS, 32'd1);
        write_ok(TONE_PERIOD_ADDRESS, 32'd2);
        write_ok(CONTROL_ADDRESS, STREAM_EN);
        for (int axis = 0; axis < 12; axis++) begin
            write_ok(axis_address(axis, KP), FULL_SCALE[axis] ? 32'h4000 : 32'h1000);
            write_ok(axis_address(axis, KI), 32'h1000);
            write_ok(axis_address(axis, ICLAMP), 32'h1000);
            write_ok(axis_address(axis, STATUS), SAT_STICKY | CLAMP_STICKY);
            write_ok(trim_address(axis), 32'hFFFF);
        end
        enable_loops(FIRST_SET);
        last_write = cycle - FRAME * start;
        if (last_write > RESULTS_LOADED - 100)
            fail($sformatf("flag setup ended in cycle %0d of its frame", last_write));

        // First set saturated
        wait_frame_cycle(start + 2, 1000);
        expect_saturated(FIRST_SET, "first set saturated");
        wait_frame_cycle(start + 3, 32);
        enable_loops(SECOND_SET);
        if (cycle % FRAME > 240)
            fail($sformatf("loop change-over ended in cycle %0d of the frame", cycle % FRAME));
        wait_frame_cycle(start + 3, RESULTS_LOADED + 200);
        read_expect(FREEZE_STATUS_ADDRESS, 32'(FIRST_SET), "FREEZE_STATUS with the first set flagged");

        // Second set saturated
        wait_frame_cycle(start + 5, RESULTS_LOADED + 200);
        read_expect(FREEZE_STATUS_ADDRESS, 32'(SECOND_SET), "FREEZE_STATUS with the second set flagged");
        expect_saturated(SECOND_SET, "second set saturated");
        for (int axis = 0; axis < 12; axis++)
            if (FIRST_SET[axis])
                read_expect(axis_address(axis, STATUS), SAT_STICKY, "loop cleared after saturation");
        expect_axis_flags(start + 1, FIRST_SET);
        expect_axis_flags(start + 2, FIRST_SET);
        expect_axis_flags(start + 3, SECOND_SET);
        expect_axis_flags(start + 4, SECOND_SET);
        check_sticky_clear();
    endtask

    task automatic run_registers();
        logic [31:0] data;
        logic [31:0] flags;
        int          first_frame;
        int          frames;
        watchdog = 24 * FRAME;
        u_player.pattern[0] = BITS_POSITIVE;
        u_player.pattern[1] = BITS_NEGATIVE;
        u_player.pattern[2] = BITS_POSITIVE;
        u_player.pattern[3] = BITS_NEGATIVE;
        u_player.pattern[4] = BITS_POSITIVE;
        u_player.pattern[5] = BITS_NEGATIVE;
        power_on(193.0, 397.0, -1);
        settle_after_core_reset();

        // Reset values
        read_reset_values("reset value");

        // Saturation on axes 0 and 1, integrator clamps on axes 2 and 5 of
        // either sign, full-scale fields of opposite sign on heads 0 and 1.
        // A trim of 0 holds the code of axis 5 at 0.
        write_ok(trim_address(0), 32'h5000);
        write_ok(trim_address(1), 32'h5000);
        write_ok(axis_address(0, KP), 32'h4000);
        write_ok(axis_address(1, KP), 32'h4000);
        write_ok(axis_address(2, KI), 32'hFFFF);
        write_ok(axis_address(2, ICLAMP), 32'h0);
        write_ok(group_address(0, GROUP_CONTROL), 32'h7);
        write_ok(axis_address(3, KP), 32'h4000);
        write_ok(axis_address(4, KP), 32'h4000);
        write_ok(trim_address(5), 32'h0);
        write_ok(axis_address(5, KI), 32'hFFFF);
        write_ok(axis_address(5, ICLAMP), 32'h0);
        write_ok(group_address(1, GROUP_CONTROL), 32'h4);
        first_frame = cycle / FRAME + 1;

        // Error responses, bus corners, no side effects
        check_error_responses();
        check_bus_corners();
        verify_shadow("register after error responses");
        check_excitation();

        // Flags once the fields have filled the filter
        wait_frames(rx_base + 7, 8 * FRAME + 1024);
        frames = u_rx.frames;
        for (int frame = first_frame; frame < frames; frame++)
            if ((u_rx.words[frame][0] & 32'h3) != 32'h3)
                fail($sformatf("frame %0d: axis flags 0x%03h without axes 0 and 1", frame,
                               u_rx.words[frame][0][11:0]));
        flags = status_or(rx_base);
        if ((flags & 32'h3000) != 32'h3000)
            fail($sformatf("gradient flags 0x%03h without h0 a0 and h0 a1", flags[20:12]));
        if (afe_dac_code[47:0] !== 48'h0000_8000_7FFF || afe_dac_code[191:48] !== '0)
            fail($sformatf("afe_dac_code 0x%h with axes 0 and 1 saturated", afe_dac_code));
        read_expect(axis_address(0, STATUS), SAT | SAT_STICKY, "STATUS axis 0");
        read_expect(axis_address(1, STATUS), SAT | SAT_STICKY, "STATUS axis 1");
        read_expect(axis_address(2, STATUS), CLAMP | CLAMP_STICKY, "STATUS axis 2");
        read_expect(axis_address(5, STATUS), CLAMP | CLAMP_STICKY, "STATUS axis 5");
        read_expect(axis_address(2, INTEGRATOR), 32'h0000, "INTEGRATOR axis 2 at +L");
        read_expect(axis_address(5, INTEGRATOR), 32'hFFFF, "INTEGRATOR axis 5 at -L");
        read_expect(axis_address(0, DAC_CODE), 32'h7FFF, "DAC_CODE axis 0");
        read_expect(axis_address(1, DAC_CODE), 32'h8000, "DAC_CODE axis 1");
        read_expect(axis_address(0, FIELD), 32'h7FFF, "FIELD axis 0");
        read_expect(axis_address(3, FIELD), 32'h8000, "FIELD axis 3 with its loop off");
        read_expect(axis_address(3, DAC_CODE), 32'h0, "DAC_CODE axis 3 with its loop off");
        read_expect(LOOP_STATUS_ADDRESS, 32'h3, "LOOP_STATUS");
        read_expect(GRAD_STATUS_ADDRESS, 32'(flags[20:12]), "GRAD_STATUS against the frame flags");
        read_ok(ROUND_STATUS_ADDRESS, data);
        if ((data & 32'h145) != 32'h145)
            fail($sformatf("ROUND_STATUS 0x%06h without the field rails of axes 0, 1, 3, 4",
                           data));
        read_expect(FRAME_COUNT_ADDRESS, frames - rx_base, "FRAME_COUNT");
        read_expect(DROP_COUNT_ADDRESS, 32'h0, "DROP_COUNT with ready high");

        // Frame flags cleared just after a frame, set again by the next
        wait_frames(frames + 1, cycle + FRAME + 1024);
        write_ok(LOOP_STATUS_ADDRESS, 32'h0);
        read_expect(LOOP_STATUS_ADDRESS, 32'h3, "LOOP_STATUS after writing 0");
        write_ok(LOOP_STATUS_ADDRESS, 32'hFFF);
        read_expect(LOOP_STATUS_ADDRESS, 32'h0, "LOOP_STATUS after writing 1");
        write_ok(GRAD_STATUS_ADDRESS, 32'h1FF);
        read_expect(GRAD_STATUS_ADDRESS, 32'h0, "GRAD_STATUS after writing 1");
        write_ok(ROUND_STATUS_ADDRESS, 32'hFF_FFFF);
        read_expect(ROUND_STATUS_ADDRESS, 32'h0, "ROUND_STATUS after writing 1");
        wait_frames(frames + 2, cycle + FRAME + 1024);
        read_expect(LOOP_STATUS_ADDRESS, 32'h3, "LOOP_STATUS after the next frame");
        read_ok(GRAD_STATUS_ADDRESS, data);
        if ((data & 32'h3) != 32'h3)
            fail($sformatf("GRAD_STATUS 0x%03h after the next frame", data));

        // Sticky bits cleared just after a window update, set again by the next
        wait_until((cycle / WINDOW + 1) * WINDOW + 40);
        write_ok(axis_address(0, STATUS), 32'h0);
        read_expect(axis_address(0, STATUS), SAT | SAT_STICKY, "STATUS after writing 0");
        write_ok(axis_address(0, STATUS), SAT | SAT_STICKY);
        read_expect(axis_address(0, STATUS), SAT, "STATUS after writing SAT_STICKY");
        write_ok(axis_address(2, STATUS), CLAMP | CLAMP_STICKY);
        read_expect(axis_address(2, STATUS), CLAMP, "STATUS after writing CLAMP_STICKY");
        if (cycle % WINDOW > 230)
            note("sticky bit checks ran close to the next update");
        wait_until((cycle / WINDOW + 1) * WINDOW + 40);
        read_expect(axis_address(0, STATUS), SAT | SAT_STICKY, "STATUS after the next update");
        read_expect(axis_address(2, STATUS), CLAMP | CLAMP_STICKY, "STATUS after the next update");

        // Trim changes reach the partitions before a later group access
        for (int axis = 0; axis < 12; axis++)
            write_ok(trim_address(axis), 32'h4100 + 32'h111 * axis);
        for (int axis = 0; axis < 12; axis++)
            read_expect(axis_address(axis, TRIM_COPY), 32'h4100 + 32'h111 * axis, "TRIM_COPY");

        // Adapter freezes by axis flags, then a step change mid-window
        check_flags_and_freezes();
        check_excitation_step(16'h00C0);

        // Read-back of every RW register
        check_read_back();
    endtask

    // ------------------------------------------------------------------------
    // Loop latency and trim collisions
    // ------------------------------------------------------------------------

    realtime cycle0_time = 0.0;

    always @(posedge core_clk)
        if (core_rst_n === 1'b1 && !synced && afe_modulator_strobe === 1'b1)
            cycle0_time = $realtime - 4.0 * core_period;

    function automatic realtime frame_time(int frame);
        return cycle0_time + frame * FRAME * core_period;
    endfunction

    function automatic int frame_of(realtime moment);
        return $rtoi((moment - cycle0_time) / (FRAME * core_period));
    endfunction

    function automatic int edge_parity();
        return $rtoi(($realtime - core_period / 2.0) / core_period + 0.5) % 2;
    endfunction

    task automatic core_reset_on_parity(int length, int parity);
        do
            @(posedge core_clk);
        while (edge_parity() != parity);
        #1;
        core_rst_n = 1'b0;
        core_reset_asserted();
        repeat (length) @(posedge core_clk);
        #1;
        core_rst_n     = 1'b1;
        core_rise_time = $realtime;
        wait_sync();
    endtask

    task automatic configure_loop();
        for (int axis = 0; axis < 12; axis++) begin
            write_ok(axis_address(axis, KP), 32'h1000);
            write_ok(axis_address(axis, KI), 32'h0200);
        end
        for (int group = 0; group < 4; group++)
            write_ok(group_address(group, GROUP_CONTROL), 32'h7);
        write_ok(TONE_PERIOD_ADDRESS, 32'd2);
        write_ok(ADAPT_PERIODS_ADDRESS, 32'd1);
        write_ok(ADAPT_SETTLE_ADDRESS, 32'd0);
        write_ok(ADAPT_TARGET_ADDRESS, 32'h8000_0000);
        write_ok(CONTROL_ADDRESS, TONE_EN | ADAPT_EN | STREAM_EN);
    endtask

    // Polls a trim until the adapter steps it. The bracket gives the start
    // of the last read that saw the old value and of the first that saw the
    // new one, both relative to the start of the frame.
    task automatic find_step(int axis, int frames_limit, output int frame,
                             output realtime low, output realtime high);
        logic [31:0] old_value;
        logic [31:0] value;
        realtime     start;
        realtime     last_start = -1.0e9;
        int          limit      = cycle + frames_limit * FRAME;
        read_ok(trim_address(axis), old_value);
        forever begin
            read_ok(trim_address(axis), value);
            start = u_ahb.start_time;
            frame = frame_of(start);
            if (value !== old_value) begin
                high = start - frame_time(frame);
                low  = frame_of(last_start) == frame ? last_start - frame_time(frame) : 0.0;
                return;
            end
            last_start = start;
            if (cycle > limit) begin
                fail($sformatf("no adapter step on axis %0d", axis));
                low  = 0.0;
                high = 0.0;
                return;
            end
        end
    endtask

    // Positions a transfer at a time relative to the start of a frame; the
    // time lies 1 ns after an hclk edge
    task automatic wait_frame_offset(int frame, realtime offset);
        while ($realtime < frame_time(frame) + offset - 2.0)
            @(posedge hclk);
        #1;
        if ($realtime - frame_time(frame) - offset > 0.5 ||
            $realtime - frame_time(frame) - offset < -0.5)
            fail($sformatf("transfer at %0.1f ns into frame %0d, planned %0.1f ns",
                           $realtime - frame_time(frame), frame, offset));
    endtask

    // One read at the offset tells whether the step of that frame came
    // before it; a read well ahead gives the old value
    task automatic probe_step(int axis, int frame, realtime offset, output bit stepped);
        logic [31:0] old_value;
        logic [31:0] value;
        response_t   response;
        wait_frame_offset(frame, offset - 40 * HCLK_PERIOD);
        read_ok(trim_address(axis), old_value);
        wait_frame_offset(frame, offset);
        u_ahb.transfer(1'b0, trim_address(axis), 32'h0, 3'b010, 2'b10, 1'b1, value, response);
        stepped = value !== old_value;
        wait_frame_offset(frame, offset + 40 * HCLK_PERIOD);
        read_ok(trim_address(axis), value);
        if (value === old_value)
            fail($sformatf("axis %0d: no adapter step in frame %0d", axis, frame));
    endtask

    // AHB trim writes around the cycle of an adapter step. The bracket of
    // two polled steps is narrowed to one hclk period by single reads. A
    // write lands in the cycle of a read that starts with it, give or take
    // a cycle, so the writes at the two inner offsets cover the step's
    // cycle for either hclk phase. Those may see the step after them; the
    // last write is clearly after the step and must stand alone. The copy
    // in the partition must follow every time.
    task automatic trim_step_collisions(int axis);
        int          first_frame;
        int          second_frame;
        int          period;
        int          frame;
        int          stood   = 0;
        int          stepped = 0;
        bit          seen;
        realtime     low_a;
        realtime     high_a;
        realtime     low_b;
        realtime     high_b;
        realtime     low;
        realtime     high;
        realtime     middle;
        realtime     offset;
        logic [31:0] written;
        logic [31:0] trim;
        logic [31:0] step;
        logic [31:0] unused;
        response_t   response;

        // Two steps polled back to back
        step = shadow_of(ADAPT_STEP_ADDRESS);
        find_step(axis, 40, first_frame, low_a, high_a);
        find_step(axis, 12, second_frame, low_b, high_b);
        period = second_frame - first_frame;
        if (period < 1 || high_a == 0.0 || high_b == 0.0) begin
            fail($sformatf("adapter steps on axis %0d in frames %0d and %0d", axis, first_frame,
                           second_frame));
            return;
        end
        low  = low_a > low_b ? low_a : low_b;
        high = high_a < high_b ? high_a : high_b;
        if (low >= high) begin
            note("step brackets of two frames disagree, using both");
            low  = low_a < low_b ? low_a : low_b;
            high = high_a > high_b ? high_a : high_b;
        end

        // Bracket narrowed to adjacent hclk edges
        frame = second_frame;
        while (high - low > HCLK_PERIOD + 1.0) begin
            middle = low + HCLK_PERIOD * $floor((high - low) / HCLK_PERIOD / 2.0);
            frame += period;
            probe_step(axis, frame, middle, seen);
            if (seen)
                high = middle;
            else
                low = middle;
        end

        // Writes from two cycles ahead of the step to three cycles after it
        for (int trial = 0; trial < 4; trial++) begin
            offset  = low + (trial - 1) * HCLK_PERIOD;
            written = 32'h4400 + 32'h40 * trial;
            frame  += period;
            wait_frame_offset(frame, offset);
            u_ahb.transfer(1'b1, trim_address(axis), written, 3'b010, 2'b10, 1'b1, unused,
                           response);
            if (response != OKAY)
                fail($sformatf("trim write ended %s", response.name()));
            wait_cycles(200);
            read_ok(trim_address(axis), trim);
            read_expect(axis_address(axis, TRIM_COPY), trim, "TRIM_COPY after a write near a step");
            if (trim == written)
                stood++;
            else if (trim == written + step && trial < 3)
                stepped++;
            else
                fail($sformatf("axis %0d: trim 0x%04h after writing 0x%04h at %0.0f ns, step at %0.0f ns",
                               axis, trim, written, offset, high));
        end
        note($sformatf("axis %0d: steps every %0d frames at %0.0f ns; 4 writes, %0d stood, %0d stepped after",
                       axis, period, high, stood, stepped));
    endtask

    task automatic run_loop();
        logic [31:0] data;
        int          frame;
        watchdog = 140 * FRAME;
        foreach (u_player.pattern[axis])
            u_player.pattern[axis] = BITS_RANDOM;
        power_on(475.0, 469.0, 0);
        configure_loop();

        // Loop latency at zero alignment delay
        wait_until(3 * WINDOW);
        latency_on = 1'b1;
        wait_until(19 * WINDOW);
        latency_on = 1'b0;
        for (int axis = 0; axis < 12; axis++)
            if (latency_count[axis] < 8)
                fail($sformatf("axis %0d: code changed in %0d of 16 windows", axis,
                               latency_count[axis]));
        $display("FIGURE loop_latency_cycles %0d", latency_max);

        // Trim writes against adapter steps, at both hclk phases
        trim_step_collisions(4);
        core_reset_on_parity(16, 1);
        configure_loop();
        trim_step_collisions(9);

        // Clamp flag, cleared by writing 1
        write_ok(trim_address(9), shadow_of(TRIM_MAX_ADDRESS));
        frame = cycle / FRAME;
        data  = 32'h0;
        while (data == 32'h0 && cycle / FRAME < frame + 8) begin
            wait_cycles(200);
            read_ok(CLAMP_STATUS_ADDRESS, data);
        end
        if (data !== 32'h200)
            fail($sformatf("CLAMP_STATUS 0x%03h with axis 9 at TRIM_MAX", data));
        read_expect(trim_address(9), shadow_of(TRIM_MAX_ADDRESS), "TRIM at TRIM_MAX after a step");
        write_ok(CLAMP_STATUS_ADDRESS, 32'h200);
        read_expect(CLAMP_STATUS_ADDRESS, 32'h0, "CLAMP_STATUS after writing 1");
        read_expect(FREEZE_STATUS_ADDRESS, 32'h0, "FREEZE_STATUS");

        // Tone period of two frames: the drive alternates
        for (frame = 2; frame < cycle / FRAME; frame++)
            if (refcoil_frame[frame] === refcoil_frame[frame - 1])
                fail($sformatf("afe_refcoil_drive %b in frames %0d and %0d", refcoil_frame[frame],
                               frame - 1, frame));
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
            $finish(0);
        end else begin
            $display("BENCH FAIL %s: %0d errors", run, error_count);
            $fatal(0, "testbench reported errors");
        end
    endtask

    initial begin
        foreach (latency_count[axis])
            latency_count[axis] = 0;
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        reset_shadow();

        if (!$value$plusargs("run=%s", run))
            run = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("error_limit=%d", error_limit))
            error_limit = 20;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 12.0;
        run_name = run;
        u_rx.seed(seed);
        u_player.pattern_seed = seed;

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
            "workload", "alignment", "saturation", "gradient", "adapter8", "adapter16",
            "stuck":       run_scenario(run);
            "stalls":      run_stalls();
            "resets":      run_resets();
            "reset_sweep": run_reset_sweep();
            "registers":   run_registers();
            "loop":        run_loop();
            default:       fail($sformatf("unknown run %s", run));
        endcase
        finish_run();
    end

endmodule
