// ============================================================================
// adapter_limits_tb.sv : trim limit, floor and correlation cases
// ============================================================================

// The core period comes from a plusarg, so delays are not constants
/* verilator lint_off ZERODLY */

module adapter_limits_tb;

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

    // Case files, sized for the 265 frames of the correlation case
    localparam int  MAX_LINES   = 1 << 19;
    localparam int  MAX_WINDOWS = 1 << 13;
    localparam int  MAX_ENTRIES = 512;

    // Access timing
    localparam int  ACCESS_OFFSET = 32;
    localparam int  WRITE_SPAN    = 128;
    localparam int  RESULTS_LOAD  = 3085;
    localparam int  CODE_SAMPLE   = 67;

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

    // Case files, with a spare top bit that marks lines the file did not fill
    logic [12:0]  bits   [MAX_LINES];
    logic [192:0] codes  [MAX_WINDOWS];
    logic [60:0]  writes [MAX_ENTRIES];
    logic [60:0]  reads  [MAX_ENTRIES];

    string files [4] = '{"bits.hex", "codes.hex", "config.hex", "reads.hex"};

    int bit_lines   = 0;
    int code_lines  = 0;
    int write_lines = 0;
    int read_lines  = 0;

    // Progress
    int codes_checked = 0;
    int reads_done    = 0;
    int mismatches    = 0;

    // Run settings
    string run      = "";
    int    watchdog = 200000;

    // ========================================================================
    // Timebase and bitstream
    // ========================================================================

    // The first strobe after the core reset ends cycle 3. The counter holds
    // the cycle in progress, so blocks on the same edge see the cycle that
    // the edge ends.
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

    // Bit period k is driven in cycles 4k to 4k+3, line 0 until the strobe
    // is found. The last line holds once the file ends.
    function automatic logic [11:0] bits_at(int c);
        int line;
        if (bit_lines == 0)
            return 12'h000;
        line = c < 0 ? 0 : c / 4;
        if (line >= bit_lines)
            line = bit_lines - 1;
        return bits[line][11:0];
    endfunction

    always @(posedge core_clk) begin
        #1;
        afe_bitstream = bits_at(synced ? cycle : -1);
    end

    // Watchdog
    always @(posedge core_clk) begin
        core_edges <= core_edges + 1;
        if (core_edges > watchdog) begin
            fail($sformatf("watchdog: run still going after %0d core cycles", watchdog));
            finish_run();
        end
    end

    // ========================================================================
    // DAC codes
    // ========================================================================

    // Codes after the update of window n, at cycle 256(n+1)+67
    always @(posedge core_clk) begin
        int          window;
        logic [15:0] actual;
        logic [15:0] expected;
        if (synced && cycle >= WINDOW + CODE_SAMPLE && (cycle - CODE_SAMPLE) % WINDOW == 0) begin
            window = (cycle - CODE_SAMPLE) / WINDOW - 1;
            if (window < code_lines) begin
                codes_checked++;
                for (int axis = 0; axis < 12; axis++) begin
                    actual   = afe_dac_code[16 * axis +: 16];
                    expected = codes[window][16 * axis +: 16];
                    if (actual !== expected)
                        mismatch($sformatf("window %0d axis %0d: afe_dac_code 0x%04h, expected 0x%04h",
                                           window, axis, actual, expected));
                end
            end
        end
    end

    // ========================================================================
    // Loading
    // ========================================================================

    function automatic bit file_exists(string path);
        int descriptor;
        descriptor = $fopen(path, "r");
        if (descriptor == 0)
            return 1'b0;
        $fclose(descriptor);
        return 1'b1;
    endfunction

    task automatic load(string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        foreach (bits[line])   bits[line]   = '1;
        foreach (codes[line])  codes[line]  = '1;
        foreach (writes[line]) writes[line] = '1;
        foreach (reads[line])  reads[line]  = '1;

        foreach (files[index]) begin
            if (!file_exists({folder, files[index]})) begin
                fail($sformatf("no %s%s", folder, files[index]));
                return;
            end
        end
        $readmemh({folder, "bits.hex"}, bits);
        $readmemh({folder, "codes.hex"}, codes);
        $readmemh({folder, "config.hex"}, writes);
        $readmemh({folder, "reads.hex"}, reads);

        while (bit_lines < MAX_LINES && !bits[bit_lines][12])
            bit_lines++;
        while (code_lines < MAX_WINDOWS && !codes[code_lines][192])
            code_lines++;
        while (write_lines < MAX_ENTRIES && !writes[write_lines][60])
            write_lines++;
        while (read_lines < MAX_ENTRIES && !reads[read_lines][60])
            read_lines++;

        if (bit_lines == 0 || code_lines == 0 || write_lines == 0 || read_lines == 0)
            fail($sformatf("%s: %0d bit lines, %0d codes, %0d writes, %0d reads", folder,
                           bit_lines, code_lines, write_lines, read_lines));
        note($sformatf("%0d bit periods, %0d windows, %0d writes, %0d reads", bit_lines,
                       code_lines, write_lines, read_lines));
    endtask

    // ========================================================================
    // Register names
    // ========================================================================

    function automatic string register_name(logic [11:0] address);
        int    x;
        string names [9] = '{"ALIGN_DELAY", "KP", "KI", "ICLAMP", "TRIM_COPY", "STATUS",
                             "DAC_CODE", "INTEGRATOR", "FIELD"};
        if (address >= 12'h800) begin
            x = int'(address[7:2]);
            if (x == GROUP_CONTROL)
                return $sformatf("GROUP_CONTROL of group %0d", address[9:8]);
            if (x < GROUP_CONTROL && x % 16 <= FIELD)
                return $sformatf("%s of axis %0d", names[x % 16], 3 * address[9:8] + x / 16);
            return "group register";
        end
        if (address >= 12'h080 && address <= 12'h0AC)
            return $sformatf("TRIM[%0d]", (address - 12'h080) / 4);
        if (address >= 12'h100 && address <= 12'h15C)
            return $sformatf("FIR_OUT[%0d]", (address - 12'h100) / 4);
        if (address >= 12'h180 && address <= 12'h1AC)
            return $sformatf("CORRELATION[%0d]", (address - 12'h180) / 4);
        case (address)
            CONTROL_ADDRESS:        return "CONTROL";
            TONE_PERIOD_ADDRESS:    return "TONE_PERIOD";
            ADAPT_PERIODS_ADDRESS:  return "ADAPT_PERIODS";
            ADAPT_TARGET_ADDRESS:   return "ADAPT_TARGET";
            ADAPT_FLOOR_ADDRESS:    return "ADAPT_FLOOR";
            ADAPT_STEP_ADDRESS:     return "ADAPT_STEP";
            ADAPT_SETTLE_ADDRESS:   return "ADAPT_SETTLE";
            TRIM_MIN_ADDRESS:       return "TRIM_MIN";
            TRIM_MAX_ADDRESS:       return "TRIM_MAX";
            LOOP_STATUS_ADDRESS:    return "LOOP_STATUS";
            CLAMP_STATUS_ADDRESS:   return "CLAMP_STATUS";
            FREEZE_STATUS_ADDRESS:  return "FREEZE_STATUS";
            FRAME_COUNT_ADDRESS:    return "FRAME_COUNT";
            default:                return "register";
        endcase
    endfunction

    // ========================================================================
    // Writes and reads
    // ========================================================================

    function automatic void mismatch(string message);
        mismatches++;
        fail(message);
    endfunction

    // Returns just after the edge that starts the given cycle
    task automatic wait_until(int target);
        while (!(synced && cycle >= target - 1))
            @(posedge core_clk);
        @(posedge core_clk);
    endtask

    // Writes of window W start 32 cycles into it, behind the previous
    // window's loop update, and must end within 128 cycles of its start
    task automatic play_writes();
        logic [11:0] address;
        logic [31:0] value;
        int          window;
        response_t   response;
        for (int line = 0; line < write_lines; line++) begin
            window  = int'(writes[line][59:44]);
            address = writes[line][43:32];
            value   = writes[line][31:0];
            wait_until(WINDOW * window + ACCESS_OFFSET);
            u_ahb.write(address, value, response);
            if (response != OKAY)
                fail($sformatf("write 0x%08h to %s (0x%03h) ended %s", value,
                               register_name(address), address, response.name()));
            if (cycle - WINDOW * window > WRITE_SPAN)
                fail($sformatf("writes of window %0d end %0d cycles into it", window,
                               cycle - WINDOW * window));
        end
    endtask

    // Reads of window W start 32 cycles into it and must end before the
    // next results load in cycle 3,085 of a frame, after which the adapter
    // may change what they read
    task automatic play_reads();
        logic [11:0] address;
        logic [31:0] expected;
        logic [31:0] actual;
        int          window;
        int          start;
        int          deadline;
        response_t   response;
        for (int line = 0; line < read_lines; line++) begin
            window   = int'(reads[line][59:44]);
            address  = reads[line][43:32];
            expected = reads[line][31:0];
            start    = WINDOW * window + ACCESS_OFFSET;
            deadline = FRAME * (start / FRAME) + RESULTS_LOAD;
            if (start % FRAME >= RESULTS_LOAD)
                deadline += FRAME;
            if (window % 16 == 12)
                fail($sformatf("read of 0x%03h in window %0d, where the results load", address,
                               window));
            wait_until(start);
            u_ahb.read(address, actual, response);
            if (response != OKAY) begin
                fail($sformatf("read of %s (0x%03h) ended %s", register_name(address), address,
                               response.name()));
            end else if (actual !== expected) begin
                mismatch($sformatf("frame %0d cycle %0d: %s (0x%03h) 0x%08h, expected 0x%08h",
                                   cycle / FRAME, cycle % FRAME, register_name(address), address,
                                   actual, expected));
            end
            if (cycle >= deadline)
                fail($sformatf("read of %s (0x%03h) ends in frame %0d cycle %0d, after the results load",
                               register_name(address), address, cycle / FRAME, cycle % FRAME));
            reads_done++;
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    // Both resets at their minimum length from time zero, the fabric first
    task automatic power_on();
        core_rst_n = 1'b0;
        hresetn    = 1'b0;
        #(RESET_LENGTH * HCLK_PERIOD + 13.0);
        hresetn = 1'b1;
        @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        while (!synced)
            @(posedge core_clk);
    endtask

    task automatic run_case(string name);
        load(name);
        if (error_count != 0)
            return;
        watchdog = WINDOW * code_lines + 2 * FRAME;
        power_on();
        fork
            play_writes();
            play_reads();
        join
        wait_until(WINDOW * code_lines + CODE_SAMPLE + 1);
        if (codes_checked != code_lines)
            fail($sformatf("%0d of %0d windows' codes checked", codes_checked, code_lines));
        if (reads_done != read_lines)
            fail($sformatf("%0d of %0d reads done", reads_done, read_lines));
        note($sformatf("%0d reads and %0d windows' codes compared, %0d mismatches", reads_done,
                       codes_checked, mismatches));
    endtask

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
        core_rst_n = 1'b0;
        hresetn    = 1'b0;

        if (!$value$plusargs("run=%s", run))
            run = "limit_trim_ceiling";
        if (!$value$plusargs("error_limit=%d", error_limit))
            error_limit = 200;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 12.0;
        run_name = run;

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

        run_case(run);
        finish_run();
    end

endmodule
