// ============================================================================
// stream_receiver.sv : frame receiver with stalls and protocol checks
// ============================================================================

module stream_receiver #(
    parameter int MAX_FRAMES = 1024
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  bit          armed,
    input  int          cycle,
    input  bit          random_stalls,
    input  bit          hold,
    input  logic [31:0] pkt_data,
    input  logic        pkt_valid,
    input  logic        pkt_last,
    output logic        pkt_ready
);

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    localparam int FRAME_WORDS = 22;

    logic [31:0] words [MAX_FRAMES][FRAME_WORDS];
    int          start_cycle [MAX_FRAMES];
    int          frames     = 0;
    int          word_index = 0;
    int          abandoned  = 0;
    int          transfers  = 0;

    bit          stalled      = 1'b0;
    logic [31:0] held_data    = 32'h0;
    logic        held_last    = 1'b0;
    int unsigned random_state = 32'h1234_5678;
    int          stall_left   = 0;

    // ========================================================================
    // Ready pattern
    // ========================================================================

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    task automatic seed(int unsigned value);
        random_state = value | 32'h1;
    endtask

    // Short stalls of one to six cycles, about one cycle in four
    function automatic logic next_ready();
        int unsigned draw;
        if (hold)
            return 1'b0;
        if (!random_stalls)
            return 1'b1;
        if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
        end
        draw = next_random();
        if (draw % 8 == 0) begin
            stall_left = int'((draw >> 8) % 6);
            return 1'b0;
        end
        return 1'b1;
    endfunction

    initial begin
        pkt_ready = 1'b1;
        forever begin
            @(posedge core_clk);
            #1;
            pkt_ready = next_ready();
        end
    end

    // ========================================================================
    // Protocol and frame assembly
    // ========================================================================

    always @(posedge core_clk) begin
        if (!armed) begin
            stalled    = 1'b0;
            word_index = 0;
        end else if (core_rst_n !== 1'b1) begin
            if (pkt_valid !== 1'b0)
                fail("pkt_valid not low during core reset");
            if (word_index != 0)
                abandoned++;
            word_index = 0;
            stalled    = 1'b0;
        end else if ($isunknown(pkt_valid)) begin
            fail("pkt_valid unknown");
        end else begin
            if (stalled && (pkt_valid !== 1'b1 || pkt_data !== held_data || pkt_last !== held_last))
                fail($sformatf("word %0d of frame %0d changed before it was taken",
                               word_index, frames));
            stalled = 1'b0;
            if (pkt_valid) begin
                if ($isunknown({pkt_data, pkt_last}))
                    fail($sformatf("word %0d of frame %0d unknown", word_index, frames));
                if (pkt_ready)
                    take_word();
                else begin
                    stalled   = 1'b1;
                    held_data = pkt_data;
                    held_last = pkt_last;
                end
            end
        end
    end

    task automatic take_word();
        transfers++;
        if (frames >= MAX_FRAMES) begin
            if (frames == MAX_FRAMES)
                fail("more frames than the receiver holds");
            return;
        end
        words[frames][word_index] = pkt_data;
        if (word_index == 0)
            start_cycle[frames] = cycle;
        if (pkt_last !== (word_index == FRAME_WORDS - 1)) begin
            fail($sformatf("pkt_last %b on word %0d of frame %0d", pkt_last, word_index, frames));
            if (pkt_last) begin
                word_index = 0;
                return;
            end
        end
        if (word_index == FRAME_WORDS - 1) begin
            frames++;
            word_index = 0;
        end else begin
            word_index++;
        end
    endtask

endmodule
