// ============================================================================
// channel_group_tb.sv : self-checking testbench of one channel group
// ============================================================================

// The core period comes from a plusarg, so delays are not constants
/* verilator lint_off ZERODLY */

module channel_group_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;
    import group_model_pkg::*;

    localparam int WINDOW       = 256;
    localparam int MAX_CYCLES   = 24576;
    localparam int MAX_BITS     = MAX_CYCLES / 4;
    localparam int RESET_CYCLES = 16;

    // Accesses start only in this part of a window, clear of the update
    localparam int ACCESS_FIRST = 32;
    localparam int ACCESS_LAST  = 224;

    // Latencies from the cycle of a window strobe at the port
    localparam int RAIL_LATENCY = 17;
    localparam int CODE_LATENCY = 28;
    localparam int CFG_LATENCY  = 3;

    // ========================================================================
    // Clock, reset and design ports
    // ========================================================================

    real  core_period = 12.0;
    logic core_clk    = 1'b0;
    // The reset falls at time zero, so that asynchronous resets see an edge
    logic core_rst_n  = 1'b1;

    logic [7:0]  phase_ref    = '0;
    logic        phase_bit    = 1'b0;
    logic        phase_window = 1'b0;
    logic [2:0]  bitstream    = '0;
    logic        cfg_valid    = 1'b0;
    logic        cfg_write    = 1'b0;
    logic [5:0]  cfg_addr     = '0;
    logic [15:0] cfg_wdata    = '0;
    logic        cfg_ready;
    logic        cfg_ack;
    logic [15:0] cfg_rdata;
    logic        rail_valid;
    logic [2:0]  rail_index;
    logic [31:0] rail_data;
    logic [2:0]  rail_saturated;
    logic [47:0] dac_code;
    logic [1:0]  scan_out;

    channel_group dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (2'b00),
        .scan_out       (scan_out),
        .phase_ref      (phase_ref),
        .phase_bit      (phase_bit),
        .phase_window   (phase_window),
        .bitstream      (bitstream),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ready      (cfg_ready),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .rail_valid     (rail_valid),
        .rail_index     (rail_index),
        .rail_data      (rail_data),
        .rail_saturated (rail_saturated),
        .dac_code       (dac_code)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    // Timebase: cycle n lies between rising edges n and n + 1
    int cycle     = 0;
    int rise      = -1;
    int watchdog  = MAX_CYCLES - 16;

    // Stimulus
    string       run          = "";
    int unsigned seed         = 1;
    int unsigned random_state = 1;
    pattern_t    pattern [3]  = '{BITS_RANDOM, BITS_RANDOM, BITS_RANDOM};
    logic [2:0]  bits_log  [MAX_CYCLES];
    logic [7:0]  phase_log [MAX_CYCLES];

    // Registers as written, with their reset values
    logic [7:0]  align      [3];
    logic [15:0] kp         [3];
    logic [15:0] ki         [3];
    logic [14:0] iclamp     [3];
    logic [15:0] trim       [3];
    logic [2:0]  loop_enable = '0;
    bit          sat_sticky   [3];
    bit          clamp_sticky [3];

    // Datapath model
    longint      taps [CIC_TAPS];
    int          in_phase   [3][MAX_BITS];
    int          quadrature [3][MAX_BITS];
    int          bit_count    = 0;
    logic [7:0]  active_delay [3];
    loop_t       loops [3];
    int          windows_taken = 0;

    // Rail words expected from the last window, and the held outputs
    bit          burst_pending = 1'b0;
    int          burst_strobe  = 0;
    int          burst_word    = -1;
    logic [31:0] burst_data [6];
    logic [2:0]  burst_saturated = '0;
    logic [2:0]  held_index      = '0;
    logic [31:0] held_data       = '0;
    logic [2:0]  held_saturated  = '0;
    int          bursts_seen     = 0;

    // Codes before and after the last update
    logic [15:0] code_previous [3];
    int          code_from = 0;

    // Accesses in flight on the register bus
    int          access_due     = -1;
    bit          access_write   = 1'b0;
    logic [5:0]  access_addr    = '0;
    logic [15:0] access_expect  = '0;
    int          acks_seen      = 0;

    // ========================================================================
    // Random numbers
    // ========================================================================

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // ========================================================================
    // Model
    // ========================================================================

    task automatic model_reset();
        for (int axis = 0; axis < 3; axis++) begin
            align[axis]         = 8'h00;
            kp[axis]            = 16'h0000;
            ki[axis]            = 16'h0000;
            iclamp[axis]        = 15'h7FFF;
            trim[axis]          = 16'h4000;
            sat_sticky[axis]    = 1'b0;
            clamp_sticky[axis]  = 1'b0;
            active_delay[axis]  = 8'h00;
            code_previous[axis] = 16'h0000;
            loops[axis]         = '{integrator: 0, positive: 1'b0, negative: 1'b0, clamp: 1'b0,
                                    code: 16'h0000, field: 32'h0};
        end
        loop_enable     = '0;
        bit_count       = 0;
        burst_pending   = 1'b0;
        burst_word      = -1;
        burst_saturated = '0;
        held_index      = '0;
        held_data       = '0;
        held_saturated  = '0;
        code_from       = 0;
        access_due      = -1;
    endtask

    function automatic logic [15:0] model_read(logic [5:0] address);
        int axis;
        if (address == 6'(GROUP_CONTROL))
            return {13'd0, loop_enable};
        if (address >= 6'd48)
            return 16'h0000;
        axis = int'(address[5:4]);
        case (int'(address[3:0]))
            ALIGN_DELAY: return {8'd0, align[axis]};
            KP:          return kp[axis];
            KI:          return ki[axis];
            ICLAMP:      return {1'b0, iclamp[axis]};
            TRIM_COPY:   return trim[axis];
            STATUS:      return {12'd0, clamp_sticky[axis], loops[axis].clamp, sat_sticky[axis],
                                 loops[axis].positive | loops[axis].negative};
            DAC_CODE:    return loops[axis].code;
            INTEGRATOR:  return 16'(loops[axis].integrator >>> 16);
            FIELD:       return loops[axis].field[31:16];
            default:     return 16'h0000;
        endcase
    endfunction

    task automatic model_write(logic [5:0] address, logic [15:0] data);
        int axis;
        if (address == 6'(GROUP_CONTROL))
            loop_enable = data[2:0];
        if (address >= 6'd48)
            return;
        axis = int'(address[5:4]);
        case (int'(address[3:0]))
            ALIGN_DELAY: align[axis]  = data[7:0];
            KP:          kp[axis]     = data;
            KI:          ki[axis]     = data;
            ICLAMP:      iclamp[axis] = data[14:0];
            TRIM_COPY:   trim[axis]   = data;
            STATUS: begin
                if (data[1])
                    sat_sticky[axis] = 1'b0;
                if (data[3])
                    clamp_sticky[axis] = 1'b0;
            end
            default: ;
        endcase
    endtask

    // Bit of a bit strobe taken in cycle n, 0 from before the reset
    task automatic take_bit(int n);
        int   source;
        int   sign;
        logic value;
        if (bit_count >= MAX_BITS) begin
            fail("bit history full");
            return;
        end
        for (int axis = 0; axis < 3; axis++) begin
            source = n - int'(active_delay[axis]);
            value  = source >= rise + 1 ? bits_log[source][axis] : 1'b0;
            sign   = value ? 1 : -1;
            in_phase[axis][bit_count]   = sign * sine(phase_log[n]);
            quadrature[axis][bit_count] = sign * sine(8'(phase_log[n] + 8'd64));
        end
        bit_count++;
    endtask

    function automatic longint cic_response(bit use_quadrature, int axis);
        longint sum  = 0;
        int     last = bit_count - 1;
        for (int tap = 0; tap < CIC_TAPS && tap <= last; tap++)
            sum += taps[tap] * longint'(use_quadrature ? quadrature[axis][last - tap]
                                                       : in_phase[axis][last - tap]);
        return sum;
    endfunction

    task automatic take_window(int n);
        logic [31:0] error [3];
        logic [2:0]  saturated_before;
        for (int axis = 0; axis < 3; axis++) begin
            error[axis]            = rail_of(cic_response(1'b0, axis));
            burst_data[3 + axis]   = rail_of(cic_response(1'b1, axis));
            saturated_before[axis] = loops[axis].positive | loops[axis].negative;
            code_previous[axis]    = loops[axis].code;
        end
        for (int axis = 0; axis < 3; axis++) begin
            loops[axis] = loop_update(loops[axis], error[axis], kp[axis], ki[axis], iclamp[axis],
                                      trim[axis], loop_enable[axis]);
            burst_data[axis] = loops[axis].field;
            if (loops[axis].positive || loops[axis].negative)
                sat_sticky[axis] = 1'b1;
            if (loops[axis].clamp)
                clamp_sticky[axis] = 1'b1;
            active_delay[axis] = align[axis];
        end
        burst_pending   = 1'b1;
        burst_strobe    = n;
        burst_saturated = saturated_before;
        code_from       = n + CODE_LATENCY;
        windows_taken++;
    endtask

    // ========================================================================
    // Output checks
    // ========================================================================

    task automatic check_reset_outputs(string label);
        if (cfg_ready !== 1'b0 || cfg_ack !== 1'b0 || cfg_rdata !== '0)
            fail($sformatf("%s: cfg_ready %b cfg_ack %b cfg_rdata 0x%04h", label, cfg_ready,
                           cfg_ack, cfg_rdata));
        if (rail_valid !== 1'b0 || rail_index !== '0 || rail_data !== '0 || rail_saturated !== '0)
            fail($sformatf("%s: rail_valid %b rail_index %0d rail_data 0x%08h rail_saturated %b",
                           label, rail_valid, rail_index, rail_data, rail_saturated));
        if (dac_code !== '0)
            fail($sformatf("%s: dac_code 0x%012h", label, dac_code));
    endtask

    task automatic check_register_bus(int n);
        if (cfg_ready !== (n >= rise + 3))
            fail($sformatf("cfg_ready %b in cycle %0d after core_rst_n rose", cfg_ready, n - rise + 1));
        if (access_due == n) begin
            if (cfg_ack !== 1'b1)
                fail($sformatf("no cfg_ack %0d cycles after cfg_valid, address %0d", CFG_LATENCY,
                               access_addr));
            else if (!access_write && cfg_rdata !== access_expect)
                fail($sformatf("address %0d reads 0x%04h, expected 0x%04h", access_addr, cfg_rdata,
                               access_expect));
            access_due    = -1;
            acks_seen++;
        end else if (cfg_ack !== 1'b0) begin
            fail($sformatf("cfg_ack %b in cycle %0d without an access", cfg_ack, n));
        end
        if (cfg_valid) begin
            if (cfg_ready !== 1'b1 || access_due >= 0)
                fail("bench started an access while the bus was busy");
            access_due    = n + CFG_LATENCY;
            access_write  = cfg_write;
            access_addr   = cfg_addr;
            access_expect = model_read(cfg_addr);
            if (cfg_write)
                model_write(cfg_addr, cfg_wdata);
        end
    endtask

    // Six words follow each taken window strobe in consecutive cycles. In
    // every other cycle the outputs hold the last word, or 0 after a reset.
    task automatic check_rails(int n);
        logic [2:0] index;
        if (burst_word < 0 && burst_pending && rail_valid === 1'b1)
            burst_word = 0;
        if (burst_word >= 0) begin
            index = 3'(burst_word);
            if (rail_valid !== 1'b1 || rail_index !== index || rail_data !== burst_data[burst_word] ||
                rail_saturated !== burst_saturated)
                fail($sformatf("window of cycle %0d word %0d: rail_valid %b rail_index %0d rail_data 0x%08h rail_saturated %b, expected index %0d data 0x%08h saturated %b",
                               burst_strobe, burst_word, rail_valid, rail_index, rail_data,
                               rail_saturated, index, burst_data[burst_word], burst_saturated));
            held_index     = index;
            held_data      = burst_data[burst_word];
            held_saturated = burst_saturated;
            burst_word++;
            if (burst_word == 6) begin
                burst_word    = -1;
                burst_pending = 1'b0;
                bursts_seen++;
            end
            return;
        end
        if (rail_valid !== 1'b0)
            fail($sformatf("rail_valid in cycle %0d with no word due", n));
        if (rail_index !== held_index || rail_data !== held_data || rail_saturated !== held_saturated)
            fail($sformatf("cycle %0d between words: rail_index %0d rail_data 0x%08h rail_saturated %b, held 0x%08h at index %0d, %b",
                           n, rail_index, rail_data, rail_saturated, held_data, held_index,
                           held_saturated));
        if (burst_pending && n - burst_strobe >= RAIL_LATENCY) begin
            fail($sformatf("no rail word %0d cycles after the window strobe of cycle %0d",
                           n - burst_strobe, burst_strobe));
            burst_pending = 1'b0;
        end
    endtask

    // A code may change only within the update's latency and must then hold
    task automatic check_codes(int n);
        logic [15:0] actual;
        for (int axis = 0; axis < 3; axis++) begin
            actual = dac_code[16 * axis +: 16];
            if (n >= code_from ? actual !== loops[axis].code
                               : actual !== loops[axis].code && actual !== code_previous[axis])
                fail($sformatf("cycle %0d axis %0d: dac_code 0x%04h, expected 0x%04h", n, axis,
                               actual, loops[axis].code));
        end
    endtask

    // ========================================================================
    // Monitor
    // ========================================================================

    // Outputs are sampled at the edge that ends the cycle, inputs as driven
    // in it. The partition takes strobes from the cycle before cfg_ready rises.
    always @(posedge core_clk) begin
        int n;
        bit taken;
        n = cycle;
        if (n < MAX_CYCLES) begin
            bits_log[n]  = bitstream;
            phase_log[n] = phase_ref;
        end
        if (core_rst_n !== 1'b1) begin
            if (n > 0)
                check_reset_outputs($sformatf("cycle %0d in core reset", n));
            model_reset();
            rise = -1;
        end else begin
            if (rise < 0)
                rise = n;
            check_register_bus(n);
            taken = n >= rise + 2;
            if (taken && phase_bit)
                take_bit(n);
            if (taken && phase_window)
                take_window(n);
            check_rails(n);
            check_codes(n);
        end
        cycle = n + 1;
        if (error_count >= error_limit)
            finish_run();
        if (cycle > watchdog) begin
            fail($sformatf("watchdog: run still going after %0d cycles", watchdog));
            finish_run();
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Broadcast of a free-running count, random reference phase and bits
    task automatic drive_inputs(int n);
        int value;
        phase_ref    = 8'(next_random());
        phase_bit    = n % 4 == 3;
        phase_window = n % WINDOW == WINDOW - 1;
        value        = sine(phase_ref);
        for (int axis = 0; axis < 3; axis++) begin
            case (pattern[axis])
                BITS_POSITIVE: bitstream[axis] = value >= 0;
                BITS_NEGATIVE: bitstream[axis] = value < 0;
                BITS_ZERO:     bitstream[axis] = 1'b0;
                default:       bitstream[axis] = next_random() >> 31;
            endcase
        end
    endtask

    always @(posedge core_clk) begin
        #1;
        drive_inputs(cycle);
    end

    task automatic wait_drive(int target);
        while (cycle < target) begin
            @(posedge core_clk);
            #1;
        end
    endtask

    function automatic bit access_allowed(int n);
        return n % WINDOW >= ACCESS_FIRST && n % WINDOW <= ACCESS_LAST;
    endfunction

    // One access, the next starting after its acknowledge. Address and data
    // between accesses are random, since the partition must ignore them.
    task automatic access(bit write, int address, logic [15:0] data, bit anytime);
        int issued;
        do begin
            @(posedge core_clk);
            #1;
        end while (!(cfg_ready === 1'b1 && (anytime || access_allowed(cycle))));
        cfg_valid = 1'b1;
        cfg_write = write;
        cfg_addr  = 6'(address);
        cfg_wdata = data;
        issued    = cycle;
        @(posedge core_clk);
        #1;
        cfg_valid = 1'b0;
        cfg_write = 1'(next_random());
        cfg_addr  = 6'(next_random());
        cfg_wdata = 16'(next_random());
        wait_drive(issued + CFG_LATENCY + 1);
    endtask

    task automatic write_register(int address, logic [15:0] data);
        access(1'b1, address, data, 1'b0);
    endtask

    task automatic read_register(int address);
        access(1'b0, address, 16'h0000, 1'b0);
    endtask

    task automatic read_all();
        for (int address = 0; address < 64; address++)
            read_register(address);
    endtask

    // Core reset of minimum length from the drive point of this cycle. The
    // outputs must clear before the next edge.
    task automatic core_reset(string label);
        core_rst_n = 1'b0;
        #0.5;
        check_reset_outputs({"0.5 ns after core_rst_n fell ", label});
        wait_drive(cycle + RESET_CYCLES);
        core_rst_n = 1'b1;
        first_read();
    endtask

    task automatic wait_windows(int count);
        int target = windows_taken + count;
        while (windows_taken < target)
            @(posedge core_clk);
        wait_drive(cycle + 1);
    endtask

    task automatic configure_loops(logic [2:0] enable);
        for (int axis = 0; axis < 3; axis++) begin
            write_register(16 * axis + KP, 16'h0800 + 16'(next_random() % 16'h1000));
            write_register(16 * axis + KI, 16'h2000 + 16'(next_random() % 16'h4000));
            write_register(16 * axis + ICLAMP, 16'(next_random() % 16'h2000));
            write_register(16 * axis + TRIM_COPY, 16'h8000 + 16'(next_random() % 16'h8000));
        end
        write_register(GROUP_CONTROL, 16'(enable));
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // Random start: core_rst_n falls at time zero and holds for the minimum
    // length. The first read starts in the first cycle with cfg_ready high.
    // Outputs are judged from cycle 1, because the simulator clears a flop
    // whose reset starts low only at the first clock edge.
    task automatic power_on();
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        first_read();
    endtask

    task automatic first_read();
        int released = cycle;
        access(1'b0, GROUP_CONTROL, 16'h0000, 1'b1);
        if (cycle != released + 3 + CFG_LATENCY + 1)
            fail("first access not in the fourth cycle with core_rst_n high");
    endtask

    // Every address written with its own value, read back after an update
    task automatic write_sweep(bit reverse, int sweep);
        int address;
        for (int step = 0; step < 64; step++) begin
            address = reverse ? 63 - step : step;
            write_register(address, {8'(next_random()), 8'(address * 4 + sweep)});
        end
        wait_windows(1);
        read_all();
    endtask

    task automatic run_registers();
        power_on();
        read_all();
        for (int sweep = 0; sweep < 4; sweep++)
            write_sweep(sweep % 2 == 1, sweep);

        // STATUS clears by writing 1, one sticky bit at a time
        pattern = '{BITS_POSITIVE, BITS_NEGATIVE, BITS_POSITIVE};
        for (int axis = 0; axis < 3; axis++) begin
            write_register(16 * axis + KP, 16'h1000);
            write_register(16 * axis + KI, 16'h8000);
            write_register(16 * axis + ICLAMP, 16'h0200);
            write_register(16 * axis + TRIM_COPY, 16'hFFFF);
            write_register(16 * axis + ALIGN_DELAY, 16'h0000);
        end
        write_register(GROUP_CONTROL, 16'h0007);
        wait_windows(6);
        for (int axis = 0; axis < 3; axis++) begin
            if (!sat_sticky[axis] || !clamp_sticky[axis])
                fail($sformatf("axis %0d did not both saturate and clamp", axis));
            read_register(16 * axis + STATUS);
            write_register(16 * axis + STATUS, 16'h0002);
            read_register(16 * axis + STATUS);
            write_register(16 * axis + STATUS, 16'h0008);
            read_register(16 * axis + STATUS);
        end
        read_all();
    endtask

    // Reset released at five positions around a window strobe, from loops
    // and registers away from their reset state
    task automatic run_resets();
        int strobe;
        power_on();
        pattern = '{BITS_POSITIVE, BITS_NEGATIVE, BITS_RANDOM};
        for (int position = -2; position <= 2; position++) begin
            configure_loops(3'b111);
            for (int axis = 0; axis < 3; axis++)
                write_register(16 * axis + ALIGN_DELAY, 16'(next_random()));
            wait_windows(2);

            // The window strobe reaches the port in cycle R + position, where
            // R is the first cycle whose strobes are taken
            strobe = (cycle / WINDOW + 1) * WINDOW + WINDOW - 1;
            wait_drive(strobe - position - 2 - RESET_CYCLES);
            core_reset($sformatf("with the window strobe in cycle R%s%0d", position < 0 ? "" : "+",
                                 position));
            read_all();
            write_register(KP, 16'h1000);
            write_register(16 + KP, 16'h1000);
            wait_windows(2);
        end

        // Reset in the cycle of an acknowledge
        wait_drive((cycle / WINDOW) * WINDOW + WINDOW + 64);
        cfg_valid = 1'b1;
        cfg_write = 1'b0;
        cfg_addr  = 6'(KP);
        @(posedge core_clk);
        #1;
        cfg_valid = 1'b0;
        wait_drive(cycle + CFG_LATENCY - 1);
        core_reset("in the cycle of cfg_ack");

        // Reset during a burst of rail words
        configure_loops(3'b101);
        do begin
            @(posedge core_clk);
            #1;
        end while (rail_valid !== 1'b1);
        core_reset("during rail words");
        wait_windows(2);
    endtask

    // Loops driven to both code limits and the clamp, recovered and
    // switched off and on, with the alignment delay changed
    task automatic run_loop();
        power_on();
        pattern = '{BITS_POSITIVE, BITS_NEGATIVE, BITS_RANDOM};
        for (int axis = 0; axis < 3; axis++) begin
            write_register(16 * axis + KP, 16'h1000);
            write_register(16 * axis + KI, 16'h4000);
            write_register(16 * axis + ICLAMP, 16'h0400);
            write_register(16 * axis + TRIM_COPY, 16'hFFFF);
        end
        write_register(GROUP_CONTROL, 16'h0007);
        for (int phase = 0; phase < 6; phase++) begin
            for (int window = 0; window < 3; window++) begin
                wait_windows(1);
                for (int axis = 0; axis < 3; axis++) begin
                    read_register(16 * axis + STATUS);
                    read_register(16 * axis + DAC_CODE);
                    read_register(16 * axis + INTEGRATOR);
                    read_register(16 * axis + FIELD);
                end
            end
            case (phase)
                0: pattern = '{BITS_NEGATIVE, BITS_POSITIVE, BITS_POSITIVE};
                1: begin
                    write_register(GROUP_CONTROL, 16'h0002);
                    write_register(STATUS, 16'h000A);
                end
                2: begin
                    write_register(GROUP_CONTROL, 16'h0005);
                    write_register(ALIGN_DELAY, 16'h0007);
                    write_register(16 + ALIGN_DELAY, 16'h00C1);
                    write_register(32 + ALIGN_DELAY, 16'h00FF);
                end
                3: begin
                    pattern = '{BITS_RANDOM, BITS_ZERO, BITS_NEGATIVE};
                    write_register(KI, 16'hFFFF);
                    write_register(32 + TRIM_COPY, 16'h4000);
                end
                4: begin
                    write_register(GROUP_CONTROL, 16'h0007);
                    write_register(16 + ICLAMP, 16'h7FFF);
                end
                default: ;
            endcase
        end
        read_all();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task automatic finish_run();
        if (error_count == 0) begin
            note($sformatf("%0d cycles, %0d windows, %0d bursts, %0d accesses", cycle,
                           windows_taken, bursts_seen, acks_seen));
            $display("BENCH PASS");
            $finish(0);
        end else begin
            $display("BENCH FAIL %s: %0d errors", run, error_count);
            $fatal(0, "testbench reported errors");
        end
    endtask

    initial begin
        cic_taps(taps);
        model_reset();
        if (!$value$plusargs("run=%s", run))
            run = "registers";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("error_limit=%d", error_limit))
            error_limit = 20;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 12.0;
        run_name     = run;
        random_state = seed | 32'h1;
        drive_inputs(0);

        fork
            forever begin
                #(core_period / 2.0);
                core_clk = ~core_clk;
            end
        join_none

        case (run)
            "registers": run_registers();
            "resets":    run_resets();
            "loop":      run_loop();
            default:     fail($sformatf("unknown run %s", run));
        endcase
        finish_run();
    end

endmodule
