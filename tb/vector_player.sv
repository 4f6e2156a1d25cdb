// ============================================================================
// vector_player.sv : scenario vectors and generated bitstreams
// ============================================================================

module vector_player #(
    parameter int MAX_BITS    = 1 << 20,
    parameter int MAX_WINDOWS = 1 << 14,
    parameter int MAX_WORDS   = 22 * 1024,
    parameter int MAX_WRITES  = 4096,
    parameter int MAX_FIELDS  = 1024
) (
    input  logic        core_clk,
    input  bit          synced,
    input  int          cycle,
    output logic [11:0] afe_bitstream
);

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    // One spare top bit in each entry marks lines the file did not fill
    logic [12:0]  bits        [MAX_BITS];
    logic [192:0] codes       [MAX_WINDOWS];
    logic [32:0]  words       [MAX_WORDS];
    logic [60:0]  writes      [MAX_WRITES];
    logic [768:0] fields      [MAX_FIELDS];
    logic [4:0]   drive_phase [1];

    int    bit_lines   = 0;
    int    code_lines  = 0;
    int    word_lines  = 0;
    int    write_lines = 0;
    int    field_lines = 0;
    int    phase       = 0;

    // Initialized in the declaration, ahead of any caller at time zero
    pattern_t    pattern [12] = '{default: BITS_ZERO};
    int unsigned pattern_seed = 1;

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
        foreach (pattern[axis])
            pattern[axis] = BITS_FROM_VECTORS;

        foreach (bits[line])   bits[line]   = '1;
        foreach (codes[line])  codes[line]  = '1;
        foreach (words[line])  words[line]  = '1;
        foreach (writes[line]) writes[line] = '1;
        foreach (fields[line]) fields[line] = '1;
        drive_phase[0] = '1;

        if (!file_exists({folder, "bits.hex"})) begin
            fail($sformatf("no vectors in %s", folder));
            return;
        end
        $readmemh({folder, "bits.hex"}, bits);
        $readmemh({folder, "codes.hex"}, codes);
        $readmemh({folder, "frames.hex"}, words);
        $readmemh({folder, "drive_phase.hex"}, drive_phase);
        if (file_exists({folder, "config.hex"}))
            $readmemh({folder, "config.hex"}, writes);
        if (file_exists({folder, "fields.hex"}))
            $readmemh({folder, "fields.hex"}, fields);

        bit_lines = 0;
        while (bit_lines < MAX_BITS && !bits[bit_lines][12])
            bit_lines++;
        code_lines = 0;
        while (code_lines < MAX_WINDOWS && !codes[code_lines][192])
            code_lines++;
        word_lines = 0;
        while (word_lines < MAX_WORDS && !words[word_lines][32])
            word_lines++;
        write_lines = 0;
        while (write_lines < MAX_WRITES && !writes[write_lines][60])
            write_lines++;
        field_lines = 0;
        while (field_lines < MAX_FIELDS && !fields[field_lines][768])
            field_lines++;
        phase = drive_phase[0][4] ? 0 : int'(drive_phase[0][3:0]);

        if (bit_lines == 0 || code_lines == 0)
            fail($sformatf("%s: empty bits.hex or codes.hex", name));
        if (word_lines % 22 != 0)
            fail($sformatf("%s: frames.hex holds %0d words, not whole frames", name, word_lines));
        if (phase > 3)
            fail($sformatf("%s: drive phase %0d out of range", name, phase));
        if (field_lines == 0)
            fail($sformatf("%s: empty or missing fields.hex", name));
        note($sformatf("%s: %0d bit periods, %0d windows, %0d frames, %0d writes, %0d FIR frames, phase %0d",
                       name, bit_lines, code_lines, word_lines / 22, write_lines, field_lines, phase));
    endtask

    function automatic logic [191:0] code(int window);
        return codes[window][191:0];
    endfunction

    function automatic logic [31:0] word(int frame, int index);
        return words[22 * frame + index][31:0];
    endfunction

    // Line f holds FIR_OUT[23] first
    function automatic logic [31:0] fir_output(int frame, int rail);
        return fields[frame][32 * rail +: 32];
    endfunction

    function automatic int frame_count();
        return word_lines / 22;
    endfunction

    // ========================================================================
    // Bitstream
    // ========================================================================

    // Bit period k is driven in cycles 4k to 4k+3. BITS_POSITIVE follows the
    // sign of the in-phase reference at the reset phase settings, so its
    // demodulated value is positive in every window.
    function automatic logic pattern_bit(int axis, int c);
        int          period;
        int unsigned hash;
        period = c < 0 ? 0 : c / 4;
        case (pattern[axis])
            BITS_POSITIVE: return ~period[6];
            BITS_NEGATIVE: return period[6];
            BITS_RANDOM: begin
                hash = (period * 12 + axis + 1) * 32'h9E37_79B1 ^ pattern_seed;
                hash ^= hash >> 15;
                hash *= 32'h85EB_CA77;
                hash ^= hash >> 13;
                return hash[20];
            end
            default: return 1'b0;
        endcase
    endfunction

    function automatic logic [11:0] vector_bits(int c);
        int line;
        if (bit_lines == 0)
            return 12'h000;
        line = (c - phase) < 0 ? 0 : (c - phase) / 4;
        if (line >= bit_lines)
            line = bit_lines - 1;
        return bits[line][11:0];
    endfunction

    function automatic logic [11:0] bits_at(int c);
        logic [11:0] value;
        value = vector_bits(c);
        for (int axis = 0; axis < 12; axis++)
            if (pattern[axis] != BITS_FROM_VECTORS)
                value[axis] = pattern_bit(axis, c);
        return value;
    endfunction

    // Driven just after each edge for the cycle that it starts; before the
    // strobe is found, the first line of the vectors is held
    initial begin
        afe_bitstream = 12'h000;
        forever begin
            @(posedge core_clk);
            #1;
            afe_bitstream = bits_at(synced ? cycle : -1);
        end
    end

endmodule
