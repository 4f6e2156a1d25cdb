// ============================================================================
// sram_clock_probe.sv : gated clk0 edges of one SRAM bank
// ============================================================================

// An edge of clk0 at a core_clk edge belongs to the cycle that the edge
// ends, so enable, read and write are sampled at that edge and compared with
// the edges counted between the two falling edges around it. Only clean 0 to
// 1 steps count as edges. Any unknown level of clk0 is a mismatch, because a
// simulator takes 0 to X as a rising edge. Checks start at the first falling
// edge after a rising edge that saw start high.

module sram_clock_probe #(
    parameter int BANK       = 0,
    parameter int MAX_FRAMES = 64
) (
    input logic clk,
    input logic start,
    input logic frame_first,
    input logic enable,
    input logic read,
    input logic write,
    input logic macro_clk
);

    timeunit 1ns;
    timeprecision 1ps;

    // Running counts
    int   edges      = 0;
    int   unknowns   = 0;
    logic last_level = 1'bx;

    // Results
    int cycles     = 0;
    int accesses   = 0;
    int mismatches = 0;
    int frame      = -1;
    int frame_cycles [MAX_FRAMES];
    int frame_edges  [MAX_FRAMES];
    int frame_reads  [MAX_FRAMES];
    int frame_writes [MAX_FRAMES];

    // Cycle state
    bit   armed        = 1'b0;
    logic start_seen   = 1'b0;
    logic enabled      = 1'b0;
    logic read_seen    = 1'b0;
    logic write_seen   = 1'b0;
    logic first_seen   = 1'b0;
    int   edges_base   = 0;
    int   unknown_base = 0;

    initial begin
        foreach (frame_cycles[index]) begin
            frame_cycles[index] = 0;
            frame_edges[index]  = 0;
            frame_reads[index]  = 0;
            frame_writes[index] = 0;
        end
    end

    // Edges of the macro clock
    always @(macro_clk) begin
        if (macro_clk === 1'b1 && last_level === 1'b0)
            edges++;
        if (macro_clk !== 1'b0 && macro_clk !== 1'b1)
            unknowns++;
        last_level = macro_clk;
    end

    // Sampled before the edge's updates land
    always @(posedge clk) begin
        start_seen = start;
        enabled    = enable;
        read_seen  = read;
        write_seen = write;
        first_seen = frame_first;
    end

    task automatic report(string message);
        string place;
        mismatches++;
        if (mismatches == 1) begin
            place = $sformatf("cycle %0d", cycles);
            if (frame >= 0 && frame < MAX_FRAMES)
                place = {place, $sformatf(" (frame %0d, cycle %0d of it)", frame, frame_cycles[frame])};
            $display("SRAM CLOCK FAIL u_bank%0d: %s: %s", BANK, place, message);
        end
    endtask

    // One cycle judged at each falling edge
    always @(negedge clk) begin
        int count;
        int unknown;
        count   = edges - edges_base;
        unknown = unknowns - unknown_base;
        if (armed) begin
            if (first_seen === 1'b1)
                frame++;
            if (enabled !== 1'b0 && enabled !== 1'b1)
                report($sformatf("enable unknown (%b)", enabled));
            else if (unknown != 0)
                report($sformatf("clk0 unknown %0d times, enable %b", unknown, enabled));
            else if (count != int'(enabled))
                report($sformatf("clk0 edges %0d, enable %b (read %b, write %b)", count, enabled,
                                 read_seen, write_seen));
            accesses += enabled === 1'b1;
            if (frame >= 0 && frame < MAX_FRAMES) begin
                frame_cycles[frame]++;
                frame_edges[frame]  += count;
                frame_reads[frame]  += read_seen === 1'b1;
                frame_writes[frame] += write_seen === 1'b1;
            end
            cycles++;
        end else if (start_seen === 1'b1) begin
            armed = 1'b1;
        end
        edges_base   = edges;
        unknown_base = unknowns;
    end

endmodule
