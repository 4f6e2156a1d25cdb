// ============================================================================
// bitstream_align.sv : programmable cycle delay of one axis bitstream
// ============================================================================

module bitstream_align (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       bit_strobe,
    input  logic       window_strobe,
    input  logic       bit_in,
    input  logic [7:0] align_delay,
    output logic       aligned_bit
);

    logic [2:0]   recent;
    logic [251:0] history;
    logic [255:0] taps;
    logic [7:0]   delay;
    logic         history_clk;

    // Sub-bit delay line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recent <= '0;
        end else begin
            recent <= {recent[1:0], bit_in};
        end
    end

    // Bit history
    // All four cycles of each bit period are kept, not only the one picked by
    // the sub-bit phase, so that a new delay applies exactly from the next
    // window. A single bit per period would carry the old phase for up to
    // 63 periods after a change.
    clock_gate u_history_gate (
        .clk       (clk),
        .enable    (bit_strobe || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= '0;
        end else begin
            history <= {history[247:0], recent, bit_in};
        end
    end

    // Delay in use, changed at window ends
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= '0;
        end else if (window_strobe) begin
            delay <= align_delay;
        end
    end

    // Tap d holds the input of d cycles before the bit strobe
    assign taps        = {history, recent, bit_in};
    assign aligned_bit = taps[delay];

endmodule
