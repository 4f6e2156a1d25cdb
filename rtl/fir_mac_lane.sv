// ============================================================================
// fir_mac_lane.sv : FIR multiply-accumulate lane with 24 accumulators
// ============================================================================

module fir_mac_lane
    import fir_coefficients_pkg::*;
(
    input  logic        clk,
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
    localparam int RING_GROUP       = 4;

    localparam logic signed [SUM_BITS-1:0] ROUNDING = SUM_BITS'(1 << 14);

    logic                                         lane_clk;
    logic        [31:0]                           sample;
    logic signed [COEFFICIENT_BITS-1:0]           coefficient;
    logic signed [PRODUCT_BITS-1:0]               product_low;
    logic signed [PRODUCT_BITS-1:0]               product_high;
    logic signed [SUM_BITS-1:0]                   sum_start;
    logic signed [SUM_BITS-1:0]                   sum_next;
    logic        [ACCUMULATORS-1:0][SUM_BITS-1:0] ring;
    logic        [ACCUMULATORS-1:0][SUM_BITS-1:0] ring_shift;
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
    // Accumulator ring
    // ------------------------------------------------------------------------

    // Each rail's sum returns to the adder every 24 cycles. The first tap
    // starts from the rounding constant in place of the old sum.
    assign sum_start = sum_first ? ROUNDING : signed'(ring[ACCUMULATORS-1]);
    assign sum_next  = sum_start
                     + (SUM_BITS'(product_high) <<< 16)
                     + SUM_BITS'(product_low);

    assign ring_shift = {ring[ACCUMULATORS-2:0], sum_next};

    // Each group of four neighbouring entries has a clock gate of its own,
    // so that no gated tree spans the whole ring.
    for (genvar group = 0; group < ACCUMULATORS / RING_GROUP; group++) begin : g_ring
        logic                                group_clk;
        logic [RING_GROUP-1:0][SUM_BITS-1:0] entries;

        clock_gate u_ring_gate (
            .clk       (clk),
            .enable    (lane_enable),
            .scan_en   (scan_en),
            .gated_clk (group_clk)
        );

        always_ff @(posedge group_clk) begin
            entries <= ring_shift[RING_GROUP*group +: RING_GROUP];
        end

        assign ring[RING_GROUP*group +: RING_GROUP] = entries;
    end

    // ------------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------------

    // The sum already holds the rounding constant, so bits 46:15 are the
    // result when every bit above 46 matches bit 46.
    assign sum_total        = signed'(ring[0]);
    assign sum_top          = sum_total[SUM_BITS-1:46];
    assign rounded_overflow = !((&sum_top) || !(|sum_top));
    assign rounded_value    = rounded_overflow ? {sum_total[SUM_BITS-1], {31{!sum_total[SUM_BITS-1]}}}
                                               : sum_total[46:15];

endmodule
