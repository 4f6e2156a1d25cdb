// ============================================================================
// group_model_pkg.sv : reference arithmetic of one channel group
// ============================================================================

package group_model_pkg;

    // The partition is placed with its default order, as in the scenario vectors
    localparam int CIC_ORDER = 5;
    localparam int CIC_TAPS  = 63 * CIC_ORDER + 1;

    // ========================================================================
    // References and CIC response
    // ========================================================================

    function automatic int sine(logic [7:0] phase);
        real value;
        value = 127.0 * $sin(2.0 * 3.14159265358979323846 * real'(phase) / 256.0);
        if (value >= 0.0)
            return int'($floor(value + 0.5));
        return -int'($floor(-value + 0.5));
    endfunction

    // Coefficients of (1 - z^-64)^N / (1 - z^-1)^N, a boxcar of 64 taken N times
    function automatic void cic_taps(output longint taps [CIC_TAPS]);
        longint next [CIC_TAPS];
        foreach (taps[index])
            taps[index] = index < 64 ? 1 : 0;
        for (int stage = 1; stage < CIC_ORDER; stage++) begin
            foreach (next[index]) begin
                next[index] = 0;
                for (int shift = 0; shift < 64 && shift <= index; shift++)
                    next[index] += taps[index - shift];
            end
            taps = next;
        end
    endfunction

    function automatic logic [31:0] rail_of(longint response);
        case (CIC_ORDER)
            3:       return 32'(response <<< 6);
            4:       return 32'(response);
            default: return 32'(response >>> 6);
        endcase
    endfunction

    // ========================================================================
    // Nulling loop of one axis
    // ========================================================================

    typedef struct {
        longint      integrator;
        bit          positive;
        bit          negative;
        bit          clamp;
        logic [15:0] code;
        logic [31:0] field;
    } loop_t;

    function automatic longint saturate(longint value, longint low, longint high);
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    // Returns the state after one update. The simulator mishandles an inout
    // struct taken from an array by a variable index, so none is used.
    function automatic loop_t loop_update(loop_t previous, logic [31:0] error, logic [15:0] kp,
                                          logic [15:0] ki, logic [14:0] iclamp,
                                          logic [15:0] trim, bit enable);
        loop_t  state;
        longint e;
        longint proportional;
        longint increment;
        longint limit;
        longint scaled;
        bit     skip;

        state        = previous;
        e            = longint'(signed'(error));
        proportional = (longint'(kp) * e) >>> 12;
        increment    = (longint'(ki) * e) >>> 16;
        limit        = longint'(iclamp) * 65536 + 65535;

        if (!enable) begin
            state.integrator = 0;
            state.positive   = 1'b0;
            state.negative   = 1'b0;
            state.clamp      = 1'b0;
            state.code       = 16'h0000;
            state.field      = 32'(saturate(proportional, -(64'sd1 <<< 31), (64'sd1 <<< 31) - 1));
            return state;
        end

        skip = (state.positive && increment > 0) || (state.negative && increment < 0);
        if (!skip)
            state.integrator = saturate(state.integrator + increment, -limit, limit);
        state.clamp = state.integrator == limit || state.integrator == -limit;

        state.field = 32'(saturate(proportional + state.integrator, -(64'sd1 <<< 31),
                                   (64'sd1 <<< 31) - 1));
        scaled         = (longint'(trim) * longint'(signed'(state.field))) >>> 30;
        state.positive = scaled > 32767;
        state.negative = scaled < -32768;
        state.code     = 16'(saturate(scaled, -32768, 32767));
        return state;
    endfunction

endpackage
