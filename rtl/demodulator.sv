// ============================================================================
// demodulator.sv : in-phase and quadrature products of three bitstreams
// ============================================================================

module demodulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bit_strobe,
    input  logic        window_strobe,
    input  logic [7:0]  phase,
    input  logic [2:0]  bits,
    output logic [47:0] samples,
    output logic        sample_valid,
    output logic        sample_last
);

    logic [7:0]  quadrature_phase;
    logic [7:0]  in_phase;
    logic [7:0]  quadrature;
    logic [7:0]  in_phase_negated;
    logic [7:0]  quadrature_negated;
    logic [47:0] products;
    logic        sample_clk;

    // References
    assign quadrature_phase = {phase[7:6] + 2'd1, phase[5:0]};

    sine_table u_in_phase_table (
        .phase (phase),
        .value (in_phase)
    );

    sine_table u_quadrature_table (
        .phase (quadrature_phase),
        .value (quadrature)
    );

    assign in_phase_negated   = 8'd0 - in_phase;
    assign quadrature_negated = 8'd0 - quadrature;

    // Bit 1 takes the reference, bit 0 its negative
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        assign products[8*axis +: 8]      = bits[axis] ? in_phase : in_phase_negated;
        assign products[8*axis + 24 +: 8] = bits[axis] ? quadrature : quadrature_negated;
    end

    // Sample register
    clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (bit_strobe),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        samples <= products;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_last  <= 1'b0;
        end else begin
            sample_valid <= bit_strobe;
            sample_last  <= window_strobe;
        end
    end

endmodule
