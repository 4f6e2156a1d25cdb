// ============================================================================
// fir_mac_lane.sv : FIR multiply-accumulate lane with 24 accumulators
// ============================================================================

module fir_mac_lane
    import fir_coefficients_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        lane_enable,
    input  logic [2:0]  lane_select,
    input  logic [95:0] column_data,
    input  logic        coefficient_load,
    input  logic [6:0]  coefficient_tap,
    input  logic        sum_first,

    output logic [31:0] rounded_value,
    output logic        rounded_overflow
);

    // ------------------------------------------------------------------------
    // Widths from the coefficient table
    // ------------------------------------------------------------------------

    // Signed width that holds every coefficient
    function automatic int coefficient_width();
        logic [15:0] spread;
        int          width;
        spread = '0;
        for (int tap = 0; tap < TAPS; tap++) begin
            spread = spread | (COEFFICIENT[tap] ^ {16{COEFFICIENT[tap][15]}});
        end
        width = 1;
        for (int position = 0; position < 16; position++) begin
            if (spread[position]) begin
                width = position + 2;
            end
        end
        return width;
    endfunction

    // Signed width of the exact sum plus the rounding constant. It is never
    // below 47 bits, which the saturation test needs.
    function automatic int sum_width();
        int magnitude;
        int width;
        magnitude = 1;
        for (int tap = 0; tap < TAPS; tap++) begin
            if (COEFFICIENT[tap] < 0) begin
                magnitude = magnitude - int'(COEFFICIENT[tap]);
            end else begin
                magnitude = magnitude + int'(COEFFICIENT[tap]);
            end
        end
        width = 47;
        for (int position = 15; position < 24; position++) begin
            if ((1 << position) < magnitude) begin
                width = position + 33;
            end
        end
        return width;
    endfunction

    localparam int COEFFICIENT_BITS = coefficient_width();
    localparam int SUM_BITS         = sum_width();
    localparam int PRODUCT_BITS     = 16 + COEFFICIENT_BITS;
    localparam int ACCUMULATORS     = 24;

    localparam logic signed [SUM_BITS-1:0] ROUNDING = SUM_BITS'(1 << 14);

    logic                                         lane_clk;
    logic        [31:0]                           sample;
    logic signed [COEFFICIENT_BITS-1:0]           coefficient;
    logic signed [PRODUCT_BITS-1:0]               product_low;
    logic signed [PRODUCT_BITS-1:0]               product_high;
    logic signed [SUM_BITS-1:0]                   sum_start;
    logic signed [SUM_BITS-1:0]                   sum_next;
    logic        [4:0]                            write_slot;
    logic        [4:0]                            read_slot;
    logic        [ACCUMULATORS-1:0][SUM_BITS-1:0] slot_sum;
    logic        [SUM_BITS-1:0]                   slot_read;
    logic        [SUM_BITS-1:0]                   oldest_sum;
    logic        [SUM_BITS-1:0]                   newest_sum;
    logic signed [SUM_BITS-1:0]                   sum_total;
    logic        [SUM_BITS-47:0]                  sum_top;

    clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (lane_enable),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    // ------------------------------------------------------------------------
    // Lane select and coefficient
    // ------------------------------------------------------------------------

    // No select bit is set for a zero tap, so the sample is 0
    always_ff @(posedge lane_clk) begin
        sample <= ({32{lane_select[0]}} & column_data[31:0])
                | ({32{lane_select[1]}} & column_data[63:32])
                | ({32{lane_select[2]}} & column_data[95:64]);
    end

    always_ff @(posedge clk) begin
        if (coefficient_load) begin
            coefficient <= COEFFICIENT_BITS'(COEFFICIENT[coefficient_tap]);
        end
    end

    // ------------------------------------------------------------------------
    // Products of the two sample halves
    // ------------------------------------------------------------------------

    always_ff @(posedge lane_clk) begin
        product_low  <= signed'({1'b0, sample[15:0]}) * coefficient;
        product_high <= signed'(sample[31:16]) * coefficient;
    end

    // ------------------------------------------------------------------------
    // Accumulator slots
    // ------------------------------------------------------------------------

    // Each rail's sum returns to the adder every 24 lane cycles. The sums
    // stay in place in 24 slots, and only the slot of the current rail is
    // clocked, where a shift ring clocked and moved all 24 in every lane
    // cycle. The oldest sum is read one lane cycle ahead, so the adder
    // starts from a register as before. The first tap starts from the
    // rounding constant in place of the old sum.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 5'd0;
            read_slot  <= 5'd1;
        end else begin
            write_slot <= read_slot;
            read_slot  <= (read_slot == 5'(ACCUMULATORS - 1)) ? 5'd0 : read_slot + 5'd1;
        end
    end

    assign sum_start = sum_first ? ROUNDING : signed'(oldest_sum);
    assign sum_next  = sum_start
                     + (SUM_BITS'(product_high) <<< 16)
                     + SUM_BITS'(product_low);

    for (genvar slot = 0; slot < ACCUMULATORS; slot++) begin : g_slot
        logic slot_clk;

        clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (lane_enable && (write_slot == 5'(slot))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_sum[slot] <= sum_next;
        end
    end

    always_comb begin
        slot_read = '0;
        for (int slot = 0; slot < ACCUMULATORS; slot++) begin
            if (read_slot == 5'(slot)) begin
                slot_read = slot_sum[slot];
            end
        end
    end

    // The slot read ahead is written 23 lane cycles earlier, never in the
    // same cycle, so the register takes its settled value.
    always_ff @(posedge lane_clk) begin
        oldest_sum <= slot_read;
        newest_sum <= sum_next;
    end

    // ------------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------------

    // The sum already holds the rounding constant, so bits 46:15 are the
    // result when every bit above 46 matches bit 46.
    assign sum_total        = signed'(newest_sum);
    assign sum_top          = sum_total[SUM_BITS-1:46];
    assign rounded_overflow = !((&sum_top) || !(|sum_top));
    assign rounded_value    = rounded_overflow ? {sum_total[SUM_BITS-1], {31{!sum_total[SUM_BITS-1]}}}
                                               : sum_total[46:15];

endmodule
