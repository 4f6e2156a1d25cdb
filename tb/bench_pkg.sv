// ============================================================================
// bench_pkg.sv : register map and error reporting of the testbench
// ============================================================================

package bench_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:0] ID_ADDRESS             = 12'h000;
    localparam logic [11:0] CONTROL_ADDRESS        = 12'h004;
    localparam logic [11:0] EXC_ENABLE_ADDRESS     = 12'h008;
    localparam logic [11:0] EXC_STEP_ADDRESS       = 12'h00C;
    localparam logic [11:0] REF_OFFSET_ADDRESS     = 12'h010;
    localparam logic [11:0] TONE_PERIOD_ADDRESS    = 12'h014;
    localparam logic [11:0] TONE_DELAY_ADDRESS     = 12'h018;
    localparam logic [11:0] ADAPT_PERIODS_ADDRESS  = 12'h01C;
    localparam logic [11:0] ADAPT_TARGET_ADDRESS   = 12'h020;
    localparam logic [11:0] ADAPT_DEADBAND_ADDRESS = 12'h024;
    localparam logic [11:0] ADAPT_FLOOR_ADDRESS    = 12'h028;
    localparam logic [11:0] ADAPT_STEP_ADDRESS     = 12'h02C;
    localparam logic [11:0] ADAPT_SETTLE_ADDRESS   = 12'h030;
    localparam logic [11:0] TRIM_MIN_ADDRESS       = 12'h034;
    localparam logic [11:0] TRIM_MAX_ADDRESS       = 12'h038;
    localparam logic [11:0] LOOP_STATUS_ADDRESS    = 12'h03C;
    localparam logic [11:0] CLAMP_STATUS_ADDRESS   = 12'h040;
    localparam logic [11:0] FREEZE_STATUS_ADDRESS  = 12'h044;
    localparam logic [11:0] GRAD_STATUS_ADDRESS    = 12'h048;
    localparam logic [11:0] ROUND_STATUS_ADDRESS   = 12'h04C;
    localparam logic [11:0] DROP_COUNT_ADDRESS     = 12'h050;
    localparam logic [11:0] FRAME_COUNT_ADDRESS    = 12'h054;

    localparam logic [31:0] ID_VALUE = 32'h5F6D_0001;

    // CONTROL fields
    localparam logic [31:0] TONE_EN   = 32'h1;
    localparam logic [31:0] ADAPT_EN  = 32'h2;
    localparam logic [31:0] STREAM_EN = 32'h8;

    // Group register offsets within an axis, and the group's own register
    localparam int ALIGN_DELAY   = 0;
    localparam int KP            = 1;
    localparam int KI            = 2;
    localparam int ICLAMP        = 3;
    localparam int TRIM_COPY     = 4;
    localparam int STATUS        = 5;
    localparam int DAC_CODE      = 6;
    localparam int INTEGRATOR    = 7;
    localparam int FIELD         = 8;
    localparam int GROUP_CONTROL = 48;

    // STATUS fields
    localparam logic [31:0] SAT          = 32'h1;
    localparam logic [31:0] SAT_STICKY   = 32'h2;
    localparam logic [31:0] CLAMP        = 32'h4;
    localparam logic [31:0] CLAMP_STICKY = 32'h8;

    typedef enum int {UNMAPPED, READ_WRITE, READ_ONLY, WRITE_ONE_CLEAR} access_t;
    typedef enum int {OKAY, ERROR, ABANDONED, TIMEOUT} response_t;

    // Bit sources of an axis
    typedef enum int {
        BITS_FROM_VECTORS,
        BITS_ZERO,
        BITS_POSITIVE,
        BITS_NEGATIVE,
        BITS_RANDOM
    } pattern_t;

    // ========================================================================
    // Addresses
    // ========================================================================

    function automatic logic [11:0] trim_address(int axis);
        return 12'(32'h080 + 4 * axis);
    endfunction

    function automatic logic [11:0] fir_out_address(int rail);
        return 12'(32'h100 + 4 * rail);
    endfunction

    function automatic logic [11:0] correlation_address(int axis);
        return 12'(32'h180 + 4 * axis);
    endfunction

    function automatic logic [11:0] group_address(int group, int x);
        return 12'(32'h800 + 256 * group + 4 * x);
    endfunction

    function automatic logic [11:0] axis_address(int axis, int offset);
        return group_address(axis / 3, 16 * (axis % 3) + offset);
    endfunction

    // ========================================================================
    // Access, reset value and implemented bits of each address
    // ========================================================================

    function automatic access_t access_of(logic [11:0] address);
        int x;
        if (address[1:0] != 2'b00 || address >= 12'hC00)
            return UNMAPPED;
        if (address >= 12'h800) begin
            x = int'(address[7:2]);
            if (x == GROUP_CONTROL)
                return READ_WRITE;
            if (x >= 48 || x % 16 > FIELD)
                return UNMAPPED;
            case (x % 16)
                ALIGN_DELAY, KP, KI, ICLAMP: return READ_WRITE;
                STATUS:                      return WRITE_ONE_CLEAR;
                default:                     return READ_ONLY;
            endcase
        end
        if (address >= 12'h080 && address <= 12'h0AC) return READ_WRITE;
        if (address >= 12'h100 && address <= 12'h15C) return READ_ONLY;
        if (address >= 12'h180 && address <= 12'h1AC) return READ_ONLY;
        case (address)
            ID_ADDRESS, FREEZE_STATUS_ADDRESS, FRAME_COUNT_ADDRESS:
                return READ_ONLY;
            LOOP_STATUS_ADDRESS, CLAMP_STATUS_ADDRESS, GRAD_STATUS_ADDRESS,
            ROUND_STATUS_ADDRESS:
                return WRITE_ONE_CLEAR;
            CONTROL_ADDRESS, EXC_ENABLE_ADDRESS, EXC_STEP_ADDRESS,
            REF_OFFSET_ADDRESS, TONE_PERIOD_ADDRESS, TONE_DELAY_ADDRESS,
            ADAPT_PERIODS_ADDRESS, ADAPT_TARGET_ADDRESS, ADAPT_DEADBAND_ADDRESS,
            ADAPT_FLOOR_ADDRESS, ADAPT_STEP_ADDRESS, ADAPT_SETTLE_ADDRESS,
            TRIM_MIN_ADDRESS, TRIM_MAX_ADDRESS, DROP_COUNT_ADDRESS:
                return READ_WRITE;
            default:
                return UNMAPPED;
        endcase
    endfunction

    function automatic logic [31:0] reset_of(logic [11:0] address);
        int x;
        if (address >= 12'h800) begin
            x = int'(address[7:2]);
            if (x == GROUP_CONTROL) return 32'h0;
            case (x % 16)
                ICLAMP:    return 32'h7FFF;
                TRIM_COPY: return 32'h4000;
                default:   return 32'h0;
            endcase
        end
        if (address >= 12'h080 && address <= 12'h0AC) return 32'h4000;
        case (address)
            ID_ADDRESS:            return ID_VALUE;
            CONTROL_ADDRESS:       return 32'h8;
            EXC_STEP_ADDRESS:      return 32'h40;
            TONE_PERIOD_ADDRESS:   return 32'h8;
            TONE_DELAY_ADDRESS:    return 32'h4;
            ADAPT_PERIODS_ADDRESS: return 32'h2;
            ADAPT_STEP_ADDRESS:    return 32'h4;
            ADAPT_SETTLE_ADDRESS:  return 32'hA;
            TRIM_MIN_ADDRESS:      return 32'h3000;
            TRIM_MAX_ADDRESS:      return 32'h5000;
            default:               return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] mask_of(logic [11:0] address);
        int x;
        if (address >= 12'h800) begin
            x = int'(address[7:2]);
            if (x == GROUP_CONTROL) return 32'h7;
            case (x % 16)
                ALIGN_DELAY: return 32'hFF;
                ICLAMP:      return 32'h7FFF;
                STATUS:      return 32'hF;
                default:     return 32'hFFFF;
            endcase
        end
        if (address >= 12'h080 && address <= 12'h0AC) return 32'hFFFF;
        if (address >= 12'h100) return 32'hFFFF_FFFF;
        case (address)
            CONTROL_ADDRESS:       return 32'hB;
            EXC_ENABLE_ADDRESS:    return 32'hF;
            EXC_STEP_ADDRESS,
            REF_OFFSET_ADDRESS,
            TRIM_MIN_ADDRESS,
            TRIM_MAX_ADDRESS,
            DROP_COUNT_ADDRESS:    return 32'hFFFF;
            TONE_PERIOD_ADDRESS:   return 32'h7F;
            TONE_DELAY_ADDRESS:    return 32'hF;
            ADAPT_PERIODS_ADDRESS: return 32'h7;
            ADAPT_STEP_ADDRESS:    return 32'hFFF;
            ADAPT_SETTLE_ADDRESS:  return 32'hFF;
            LOOP_STATUS_ADDRESS,
            CLAMP_STATUS_ADDRESS,
            FREEZE_STATUS_ADDRESS: return 32'hFFF;
            GRAD_STATUS_ADDRESS:   return 32'h1FF;
            ROUND_STATUS_ADDRESS:  return 32'hFF_FFFF;
            default:               return 32'hFFFF_FFFF;
        endcase
    endfunction

    // Value a RW register holds after a write, range clamps included
    function automatic logic [31:0] stored_value(logic [11:0] address, logic [31:0] data);
        logic [31:0] value;
        value = data & mask_of(address);
        if (address == TONE_PERIOD_ADDRESS) begin
            if (value < 2)  value = 2;
            if (value > 64) value = 64;
        end
        if (address == ADAPT_PERIODS_ADDRESS) begin
            if (value < 1) value = 1;
            if (value > 4) value = 4;
        end
        if (address == DROP_COUNT_ADDRESS)
            value = 0;
        return value;
    endfunction

    // ========================================================================
    // Error reporting
    // ========================================================================

    string run_name    = "bench";
    int    error_count = 0;
    int    error_limit = 20;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= error_limit)
            $display("BENCH FAIL %s: %s", run_name, message);
    endfunction

    function automatic void note(string message);
        $display("NOTE %s: %s", run_name, message);
    endfunction

endpackage
