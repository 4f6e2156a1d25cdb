// ============================================================================
// sooke_fgd.sv : Sooke-FGD top level
// ============================================================================

module sooke_fgd (
    // Clocks and resets
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // AHB-Lite slave
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    // Analog front end
    input  logic [11:0]  afe_bitstream,
    output logic [191:0] afe_dac_code,
    output logic [3:0]   afe_excitation,
    output logic         afe_modulator_strobe,
    output logic         afe_refcoil_drive,

    // Packetizer stream
    input  logic         pkt_ready,
    output logic [31:0]  pkt_data,
    output logic         pkt_valid,
    output logic         pkt_last,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out
);

    // ========================================================================
    // Core reset
    // ========================================================================

    logic core_reset_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    // ========================================================================
    // Timing, phase broadcast and bitstreams
    // ========================================================================

    logic [15:0] excitation_step;
    logic [15:0] reference_offset;
    logic [3:0]  excitation_enable;
    logic        tone_enable;
    logic [6:0]  tone_period;
    logic        tone_restart;
    logic [3:0]  tone_delay;
    logic [5:0]  tone_count;
    logic [7:0]  phase_ref;
    logic        phase_bit;
    logic        phase_window;
    logic        frame_strobe;
    logic        update_quiet;
    logic [11:0] bitstream;

    phase_generator u_phase (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .excitation_step   (excitation_step),
        .reference_offset  (reference_offset),
        .excitation_enable (excitation_enable),
        .tone_enable       (tone_enable),
        .tone_period       (tone_period),
        .tone_restart      (tone_restart),
        .excitation        (afe_excitation),
        .refcoil_drive     (afe_refcoil_drive),
        .phase_ref         (phase_ref),
        .phase_bit         (phase_bit),
        .phase_window      (phase_window),
        .frame_strobe      (frame_strobe),
        .update_quiet      (update_quiet),
        .tone_count        (tone_count)
    );

    assign afe_modulator_strobe = phase_bit;

    logic [31:0] group_phase_ref;
    logic [3:0]  group_phase_bit;
    logic [3:0]  group_phase_window;

    phase_broadcast u_broadcast0 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .phase_ref_in    (phase_ref),
        .phase_bit_in    (phase_bit),
        .phase_window_in (phase_window),
        .phase_ref       (group_phase_ref[7:0]),
        .phase_bit       (group_phase_bit[0]),
        .phase_window    (group_phase_window[0])
    );

    phase_broadcast u_broadcast1 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .phase_ref_in    (phase_ref),
        .phase_bit_in    (phase_bit),
        .phase_window_in (phase_window),
        .phase_ref       (group_phase_ref[15:8]),
        .phase_bit       (group_phase_bit[1]),
        .phase_window    (group_phase_window[1])
    );

    phase_broadcast u_broadcast2 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .phase_ref_in    (phase_ref),
        .phase_bit_in    (phase_bit),
        .phase_window_in (phase_window),
        .phase_ref       (group_phase_ref[23:16]),
        .phase_bit       (group_phase_bit[2]),
        .phase_window    (group_phase_window[2])
    );

    phase_broadcast u_broadcast3 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .phase_ref_in    (phase_ref),
        .phase_bit_in    (phase_bit),
        .phase_window_in (phase_window),
        .phase_ref       (group_phase_ref[31:24]),
        .phase_bit       (group_phase_bit[3]),
        .phase_window    (group_phase_window[3])
    );

    afe_input u_afe_input (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .bitstream_pin (afe_bitstream),
        .bitstream     (bitstream)
    );

    // ========================================================================
    // Channel groups
    // ========================================================================

    logic [3:0]   cfg_valid;
    logic         cfg_write;
    logic [5:0]   cfg_addr;
    logic [15:0]  cfg_wdata;
    logic [3:0]   cfg_ready;
    logic [3:0]   cfg_ack;
    logic [63:0]  cfg_rdata;
    logic [3:0]   rail_valid;
    logic [11:0]  rail_index;
    logic [127:0] rail_data;
    logic [11:0]  rail_saturated;

    channel_group u_group0 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[1:0]),
        .scan_out       (scan_out[1:0]),
        .phase_ref      (group_phase_ref[7:0]),
        .phase_bit      (group_phase_bit[0]),
        .phase_window   (group_phase_window[0]),
        .bitstream      (bitstream[2:0]),
        .cfg_valid      (cfg_valid[0]),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ready      (cfg_ready[0]),
        .cfg_ack        (cfg_ack[0]),
        .cfg_rdata      (cfg_rdata[15:0]),
        .rail_valid     (rail_valid[0]),
        .rail_index     (rail_index[2:0]),
        .rail_data      (rail_data[31:0]),
        .rail_saturated (rail_saturated[2:0]),
        .dac_code       (afe_dac_code[47:0])
    );

    channel_group u_group1 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3:2]),
        .scan_out       (scan_out[3:2]),
        .phase_ref      (group_phase_ref[15:8]),
        .phase_bit      (group_phase_bit[1]),
        .phase_window   (group_phase_window[1]),
        .bitstream      (bitstream[5:3]),
        .cfg_valid      (cfg_valid[1]),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ready      (cfg_ready[1]),
        .cfg_ack        (cfg_ack[1]),
        .cfg_rdata      (cfg_rdata[31:16]),
        .rail_valid     (rail_valid[1]),
        .rail_index     (rail_index[5:3]),
        .rail_data      (rail_data[63:32]),
        .rail_saturated (rail_saturated[5:3]),
        .dac_code       (afe_dac_code[95:48])
    );

    channel_group u_group2 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[5:4]),
        .scan_out       (scan_out[5:4]),
        .phase_ref      (group_phase_ref[23:16]),
        .phase_bit      (group_phase_bit[2]),
        .phase_window   (group_phase_window[2]),
        .bitstream      (bitstream[8:6]),
        .cfg_valid      (cfg_valid[2]),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ready      (cfg_ready[2]),
        .cfg_ack        (cfg_ack[2]),
        .cfg_rdata      (cfg_rdata[47:32]),
        .rail_valid     (rail_valid[2]),
        .rail_index     (rail_index[8:6]),
        .rail_data      (rail_data[95:64]),
        .rail_saturated (rail_saturated[8:6]),
        .dac_code       (afe_dac_code[143:96])
    );

    channel_group u_group3 (
        .core_clk       (core_clk),
        .core_rst_n     (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:6]),
        .scan_out       (scan_out[7:6]),
        .phase_ref      (group_phase_ref[31:24]),
        .phase_bit      (group_phase_bit[3]),
        .phase_window   (group_phase_window[3]),
        .bitstream      (bitstream[11:9]),
        .cfg_valid      (cfg_valid[3]),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ready      (cfg_ready[3]),
        .cfg_ack        (cfg_ack[3]),
        .cfg_rdata      (cfg_rdata[63:48]),
        .rail_valid     (rail_valid[3]),
        .rail_index     (rail_index[11:9]),
        .rail_data      (rail_data[127:96]),
        .rail_saturated (rail_saturated[11:9]),
        .dac_code       (afe_dac_code[191:144])
    );

    // Top-level chains are stitched in the layout
    assign scan_out[11:8] = 4'd0;

    // ========================================================================
    // FIR engine
    // ========================================================================

    logic [4:0]   fir_select;
    logic [31:0]  fir_word;
    logic [3:0]   field_select;
    logic [31:0]  field_word;
    logic [23:0]  fir_rounded;
    logic [11:0]  fir_loop_saturated;
    logic         fir_valid;

    fir_engine u_fir (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .scan_en               (scan_en),
        .window_strobe         (phase_window),
        .frame_strobe          (frame_strobe),
        .rail_valid            (rail_valid),
        .rail_index            (rail_index),
        .rail_data             (rail_data),
        .rail_saturated        (rail_saturated),
        .read_select           (fir_select),
        .read_word             (fir_word),
        .field_select          (field_select),
        .field_word            (field_word),
        .result_rounded        (fir_rounded),
        .result_loop_saturated (fir_loop_saturated),
        .result_valid          (fir_valid)
    );

    // Axis flags of the frame
    logic [11:0] axis_flags;

    for (genvar axis = 0; axis < 12; axis++) begin : g_field
        assign axis_flags[axis] = fir_loop_saturated[axis] | fir_rounded[2 * axis];
    end

    // ========================================================================
    // Register access
    // ========================================================================

    logic        request;
    logic [9:0]  request_address;
    logic        request_write;
    logic [31:0] request_wdata;
    logic        acknowledge;
    logic [31:0] response_rdata;
    logic        response_error;

    ahb_slave u_ahb (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .core_rst_n      (core_reset_n),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error)
    );

    // Register bus, hop k entering block k + 1 from the west and its
    // reply leaving block k + 1 to the west
    logic [4:0]       bus_valid;
    logic [4:0]       bus_write;
    logic [4:0][9:0]  bus_address;
    logic [3:0][31:0] bus_wdata;
    logic [4:0]       reply_valid;
    logic [4:0][31:0] reply_rdata;

    register_bridge u_bridge (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .bus_valid       (bus_valid[0]),
        .bus_write       (bus_write[0]),
        .bus_address     (bus_address[0]),
        .bus_wdata       (bus_wdata[0]),
        .reply_valid     (reply_valid[0]),
        .reply_rdata     (reply_rdata[0])
    );

    logic         adapt_enable;
    logic         stream_enable;

    phase_registers u_phase_regs (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .bus_valid_in      (bus_valid[0]),
        .bus_write_in      (bus_write[0]),
        .bus_address_in    (bus_address[0]),
        .bus_wdata_in      (bus_wdata[0]),
        .reply_valid       (reply_valid[0]),
        .reply_rdata       (reply_rdata[0]),
        .bus_valid         (bus_valid[1]),
        .bus_write         (bus_write[1]),
        .bus_address       (bus_address[1]),
        .bus_wdata         (bus_wdata[1]),
        .reply_valid_in    (reply_valid[1]),
        .reply_rdata_in    (reply_rdata[1]),
        .excitation_enable (excitation_enable),
        .excitation_step   (excitation_step),
        .reference_offset  (reference_offset),
        .tone_period       (tone_period),
        .tone_restart      (tone_restart),
        .tone_delay        (tone_delay),
        .tone_enable       (tone_enable),
        .adapt_enable      (adapt_enable),
        .stream_enable     (stream_enable)
    );

    logic         frame_done;
    logic [8:0]   gradient_flags;
    logic [7:0]   frame_number;

    frame_registers u_frame_regs (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .bus_valid_in       (bus_valid[1]),
        .bus_write_in       (bus_write[1]),
        .bus_address_in     (bus_address[1]),
        .bus_wdata_in       (bus_wdata[1]),
        .reply_valid        (reply_valid[1]),
        .reply_rdata        (reply_rdata[1]),
        .bus_valid          (bus_valid[2]),
        .bus_write          (bus_write[2]),
        .bus_address        (bus_address[2]),
        .bus_wdata          (bus_wdata[2]),
        .reply_valid_in     (reply_valid[2]),
        .reply_rdata_in     (reply_rdata[2]),
        .fir_select         (fir_select),
        .fir_word           (fir_word),
        .stream_enable      (stream_enable),
        .frame_done         (frame_done),
        .loop_saturated     (fir_loop_saturated),
        .rounded            (fir_rounded),
        .gradient_saturated (gradient_flags),
        .frame_number       (frame_number)
    );

    logic         step_valid;
    logic [3:0]   step_axis;
    logic         step_up;
    logic [11:0]  trim_changed;
    logic [3:0]   push_axis;
    logic [15:0]  push_trim;
    logic         group_request;
    logic         group_write;
    logic [1:0]   group_index;
    logic [5:0]   group_address;
    logic [15:0]  group_wdata;
    logic         group_done;
    logic [15:0]  group_rdata;

    trim_registers u_trim_regs (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .bus_valid_in   (bus_valid[2]),
        .bus_write_in   (bus_write[2]),
        .bus_address_in (bus_address[2]),
        .bus_wdata_in   (bus_wdata[2]),
        .reply_valid    (reply_valid[2]),
        .reply_rdata    (reply_rdata[2]),
        .bus_valid      (bus_valid[3]),
        .bus_write      (bus_write[3]),
        .bus_address    (bus_address[3]),
        .bus_wdata      (bus_wdata[3]),
        .reply_valid_in (reply_valid[3]),
        .reply_rdata_in (reply_rdata[3]),
        .step_valid     (step_valid),
        .step_axis      (step_axis),
        .step_up        (step_up),
        .trim_changed   (trim_changed),
        .push_axis      (push_axis),
        .push_trim      (push_trim),
        .group_request  (group_request),
        .group_write    (group_write),
        .group_index    (group_index),
        .group_address  (group_address),
        .group_wdata    (group_wdata),
        .group_done     (group_done),
        .group_rdata    (group_rdata)
    );

    cfg_master u_cfg (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .update_quiet  (update_quiet),
        .trim_changed  (trim_changed),
        .push_axis     (push_axis),
        .push_trim     (push_trim),
        .group_request (group_request),
        .group_write   (group_write),
        .group_index   (group_index),
        .group_address (group_address),
        .group_wdata   (group_wdata),
        .group_done    (group_done),
        .group_rdata   (group_rdata),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ready     (cfg_ready),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata)
    );

    logic [2:0]   adapt_periods;
    logic [31:0]  adapt_target;
    logic [31:0]  adapt_deadband;
    logic [31:0]  adapt_floor;
    logic [7:0]   adapt_settle;
    logic [3:0]   correlation_select;
    logic [31:0]  correlation_word;
    logic [11:0]  freeze_status;

    adapter_registers u_adapter_regs (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .bus_valid_in       (bus_valid[3]),
        .bus_write_in       (bus_write[3]),
        .bus_address_in     (bus_address[3]),
        .bus_wdata_in       (bus_wdata[3]),
        .reply_valid        (reply_valid[3]),
        .reply_rdata        (reply_rdata[3]),
        .bus_valid          (bus_valid[4]),
        .bus_write          (bus_write[4]),
        .bus_address        (bus_address[4]),
        .reply_valid_in     (reply_valid[4]),
        .reply_rdata_in     (reply_rdata[4][15:0]),
        .adapt_periods      (adapt_periods),
        .adapt_target       (adapt_target),
        .adapt_deadband     (adapt_deadband),
        .adapt_floor        (adapt_floor),
        .adapt_settle       (adapt_settle),
        .correlation_select (correlation_select),
        .correlation_word   (correlation_word),
        .freeze_status      (freeze_status)
    );

    logic         drop_clear;
    logic [15:0]  drop_count;

    stream_registers u_stream_regs (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .bus_valid_in   (bus_valid[4]),
        .bus_write_in   (bus_write[4]),
        .bus_address_in (bus_address[4]),
        .reply_valid    (reply_valid[4]),
        .reply_rdata    (reply_rdata[4][15:0]),
        .drop_clear     (drop_clear),
        .drop_count     (drop_count)
    );

    assign reply_rdata[4][31:16] = '0;

    // ========================================================================
    // Frame results: adapter, gradients and stream
    // ========================================================================

    logic        frame_start;
    logic        field_valid;
    logic [3:0]  field_index;
    logic [31:0] field_value;
    logic        field_flag;
    logic        gradient_valid;
    logic [31:0] gradient_value;

    gradient_former u_gradient (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .result_valid   (fir_valid),
        .field_select   (field_select),
        .field_word     (field_word),
        .axis_flags     (axis_flags),
        .frame_start    (frame_start),
        .field_valid    (field_valid),
        .field_index    (field_index),
        .field_value    (field_value),
        .field_flag     (field_flag),
        .gradient_valid (gradient_valid),
        .gradient_value (gradient_value),
        .gradient_flags (gradient_flags),
        .frame_done     (frame_done)
    );

    gain_adapter u_adapter (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .tone_count         (tone_count),
        .tone_period        (tone_period),
        .tone_delay         (tone_delay),
        .adapt_enable       (adapt_enable),
        .adapt_periods      (adapt_periods),
        .adapt_target       (adapt_target),
        .adapt_deadband     (adapt_deadband),
        .adapt_floor        (adapt_floor),
        .adapt_settle       (adapt_settle),
        .field_valid        (field_valid),
        .field_index        (field_index),
        .field_value        (field_value),
        .field_flag         (field_flag),
        .trim_changed       (trim_changed),
        .step_valid         (step_valid),
        .step_axis          (step_axis),
        .step_up            (step_up),
        .correlation_select (correlation_select),
        .correlation_word   (correlation_word),
        .freeze_status      (freeze_status)
    );

    stream_output u_stream (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .stream_enable  (stream_enable),
        .frame_start    (frame_start),
        .field_valid    (field_valid),
        .field_value    (field_value),
        .gradient_valid (gradient_valid),
        .gradient_value (gradient_value),
        .frame_done     (frame_done),
        .frame_number   (frame_number),
        .gradient_flags (gradient_flags),
        .axis_flags     (axis_flags),
        .drop_clear     (drop_clear),
        .drop_count     (drop_count),
        .pkt_ready      (pkt_ready),
        .pkt_data       (pkt_data),
        .pkt_valid      (pkt_valid),
        .pkt_last       (pkt_last)
    );

endmodule
