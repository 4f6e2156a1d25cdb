// ============================================================================
// cic_decimator.sv : six-rail CIC decimator by 64
// ============================================================================

module cic_decimator #(
    parameter int CIC_ORDER = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         sample_valid,
    input  logic         sample_last,
    input  logic [47:0]  samples,
    output logic [191:0] rails,
    output logic         rails_ready
);

    localparam int RAILS = 6;
    localparam int WIDTH = 8 + 6 * CIC_ORDER;

    typedef logic [RAILS-1:0][WIDTH-1:0] bank_t;

    logic [CIC_ORDER-1:0]   integrate;
    logic [CIC_ORDER-1:1]   sample_delay;
    logic [2*CIC_ORDER-1:0] window_delay;
    logic [CIC_ORDER-1:0]   comb_step;
    bank_t                  integrator [CIC_ORDER];
    bank_t                  comb_delay [CIC_ORDER];
    bank_t                  comb_input;
    bank_t                  comb_subtrahend;
    bank_t                  comb_value;
    logic                   comb_clk;

    // Stage strobes
    // Integrator i updates i cycles after the sample, comb j runs CIC_ORDER
    // + j cycles after the window's last sample.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_delay <= '0;
            window_delay <= '0;
        end else begin
            sample_delay <= integrate[CIC_ORDER-2:0];
            window_delay <= {window_delay[2*CIC_ORDER-2:0], sample_last};
        end
    end

    assign integrate   = {sample_delay, sample_valid};
    assign comb_step   = window_delay[2*CIC_ORDER-2 -: CIC_ORDER];
    assign rails_ready = window_delay[2*CIC_ORDER-1];

    // Integrators
    for (genvar stage = 0; stage < CIC_ORDER; stage++) begin : g_integrator
        bank_t addend;
        bank_t value;
        logic  stage_clk;

        for (genvar rail = 0; rail < RAILS; rail++) begin : g_rail
            if (stage == 0) begin : g_first
                assign addend[rail] = WIDTH'($signed(samples[8*rail +: 8]));
            end else begin : g_next
                assign addend[rail] = integrator[stage-1][rail];
            end
        end

        clock_gate u_gate (
            .clk       (clk),
            .enable    (integrate[stage] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                for (int rail = 0; rail < RAILS; rail++) begin
                    value[rail] <= value[rail] + addend[rail];
                end
            end
        end

        assign integrator[stage] = value;
    end

    // Combs
    // The comb stages of a rail share one subtractor and run in consecutive
    // cycles. comb_value holds the result until the next window.
    for (genvar rail = 0; rail < RAILS; rail++) begin : g_comb_input
        assign comb_input[rail] = comb_step[0] ? integrator[CIC_ORDER-1][rail] : comb_value[rail];
    end

    always_comb begin
        comb_subtrahend = '0;
        for (int stage = 0; stage < CIC_ORDER; stage++) begin
            comb_subtrahend = comb_subtrahend | (comb_delay[stage] & {RAILS*WIDTH{comb_step[stage]}});
        end
    end

    for (genvar stage = 0; stage < CIC_ORDER; stage++) begin : g_comb_delay
        bank_t value;
        logic  stage_clk;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (comb_step[stage] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= comb_input;
            end
        end

        assign comb_delay[stage] = value;
    end

    clock_gate u_comb_gate (
        .clk       (clk),
        .enable    (|comb_step),
        .scan_en   (scan_en),
        .gated_clk (comb_clk)
    );

    always_ff @(posedge comb_clk) begin
        for (int rail = 0; rail < RAILS; rail++) begin
            comb_value[rail] <= comb_input[rail] - comb_subtrahend[rail];
        end
    end

    // Rail scaling to 32 bits
    for (genvar rail = 0; rail < RAILS; rail++) begin : g_scale
        if (CIC_ORDER == 3) begin : g_order3
            assign rails[32*rail +: 32] = {comb_value[rail], 6'd0};
        end else if (CIC_ORDER == 4) begin : g_order4
            assign rails[32*rail +: 32] = comb_value[rail];
        end else begin : g_order5
            assign rails[32*rail +: 32] = comb_value[rail][WIDTH-1 -: 32];
        end
    end

endmodule
