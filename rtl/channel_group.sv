// ============================================================================
// channel_group.sv : one head's demodulator, decimator and nulling loops
// ============================================================================

module channel_group #(
    parameter int CIC_ORDER = 5
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,

    // Phase broadcast
    input  logic [7:0]   phase_ref,
    input  logic         phase_bit,
    input  logic         phase_window,

    // Bitstreams of the three axes
    input  logic [2:0]   bitstream,

    // Register bus
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [5:0]   cfg_addr,
    input  logic [15:0]  cfg_wdata,
    output logic         cfg_ready,
    output logic         cfg_ack,
    output logic [15:0]  cfg_rdata,

    // Rail samples to the FIR engine
    output logic         rail_valid,
    output logic [2:0]   rail_index,
    output logic [31:0]  rail_data,
    output logic [2:0]   rail_saturated,

    // Feedback DAC codes
    output logic [47:0]  dac_code
);

    // ========================================================================
    // Reset and scan
    // ========================================================================

    logic rst_n;

    reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // Chains are stitched in layout
    assign scan_out = 2'b00;

    // ========================================================================
    // Input registers
    // ========================================================================

    logic [7:0] phase_ref_q;
    logic       phase_bit_q;
    logic       phase_window_q;
    logic [2:0] bitstream_q;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_bit_q    <= 1'b0;
            phase_window_q <= 1'b0;
        end else begin
            phase_bit_q    <= phase_bit;
            phase_window_q <= phase_window;
        end
    end

    always_ff @(posedge core_clk) begin
        phase_ref_q <= phase_ref;
        bitstream_q <= bitstream;
    end

    // ========================================================================
    // Registers
    // ========================================================================

    logic [23:0] align_delay;
    logic [47:0] kp;
    logic [47:0] ki;
    logic [44:0] iclamp;
    logic [47:0] trim;
    logic [2:0]  loop_enable;
    logic [2:0]  saturated;
    logic [2:0]  saturated_event;
    logic [2:0]  clamped;
    logic [2:0]  clamped_event;
    logic [47:0] integrator_high;
    logic [47:0] field_high;

    group_registers u_registers (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ready       (cfg_ready),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .align_delay     (align_delay),
        .kp              (kp),
        .ki              (ki),
        .iclamp          (iclamp),
        .trim            (trim),
        .loop_enable     (loop_enable),
        .saturated       (saturated),
        .saturated_event (saturated_event),
        .clamped         (clamped),
        .clamped_event   (clamped_event),
        .dac_code        (dac_code),
        .integrator_high (integrator_high),
        .field_high      (field_high)
    );

    // ========================================================================
    // Alignment and demodulation
    // ========================================================================

    logic [2:0]  aligned;
    logic [47:0] samples;
    logic        sample_valid;
    logic        sample_last;

    for (genvar axis = 0; axis < 3; axis++) begin : g_align
        bitstream_align u_align (
            .clk           (core_clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .bit_strobe    (phase_bit_q),
            .window_strobe (phase_window_q),
            .bit_in        (bitstream_q[axis]),
            .align_delay   (align_delay[8*axis +: 8]),
            .aligned_bit   (aligned[axis])
        );
    end

    demodulator u_demodulator (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .bit_strobe    (phase_bit_q),
        .window_strobe (phase_window_q),
        .phase         (phase_ref_q),
        .bits          (aligned),
        .samples       (samples),
        .sample_valid  (sample_valid),
        .sample_last   (sample_last)
    );

    // ========================================================================
    // Decimation
    // ========================================================================

    logic [191:0] rails;
    logic         rails_ready;

    cic_decimator #(
        .CIC_ORDER (CIC_ORDER)
    ) u_cic (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sample_valid (sample_valid),
        .sample_last  (sample_last),
        .samples      (samples),
        .rails        (rails),
        .rails_ready  (rails_ready)
    );

    // ========================================================================
    // Nulling loops and rail words
    // ========================================================================

    logic [2:0]  field_axis;
    logic [31:0] field;

    nulling_loop u_loop (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (rails_ready),
        .errors          (rails[95:0]),
        .kp              (kp),
        .ki              (ki),
        .iclamp          (iclamp),
        .trim            (trim),
        .loop_enable     (loop_enable),
        .field_axis      (field_axis),
        .field           (field),
        .field_high      (field_high),
        .integrator_high (integrator_high),
        .dac_code        (dac_code),
        .saturated       (saturated),
        .saturated_event (saturated_event),
        .clamped         (clamped),
        .clamped_event   (clamped_event)
    );

    rail_sender u_sender (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .field_axis     (field_axis),
        .field          (field),
        .quadrature     (rails[191:96]),
        .saturated      (saturated),
        .rail_valid     (rail_valid),
        .rail_index     (rail_index),
        .rail_data      (rail_data),
        .rail_saturated (rail_saturated)
    );

endmodule
