// ============================================================================
// fir_engine.sv : shared 128-tap decimating FIR over 24 rails
// ============================================================================

module fir_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Timing from the phase generator
    input  logic         window_strobe,
    input  logic         frame_strobe,

    // Rail buses of the four partitions, group g at its slice
    input  logic [3:0]   rail_valid,
    input  logic [11:0]  rail_index,
    input  logic [127:0] rail_data,
    input  logic [11:0]  rail_saturated,

    // Result reads, rail q = 2a + r and field of axis a
    input  logic [4:0]   read_select,
    output logic [31:0]  read_word,
    input  logic [3:0]   field_select,
    output logic [31:0]  field_word,

    // Frame flags
    output logic [23:0]  result_rounded,
    output logic [11:0]  result_loop_saturated,
    output logic         result_valid
);

    logic [6:0]        write_window;
    logic              pass_start;
    logic              pass_active;
    logic [6:0]        read_tap;
    logic [6:0]        read_index;
    logic [5:0]        read_enable;
    logic [8:0]        read_address;
    logic [5:0]        capture_enable;
    logic [2:0]        column_enable;
    logic              column_south;
    logic [2:0]        lane_select;
    logic              lane_enable;
    logic              coefficient_load;
    logic              sum_first;
    logic              result_load;
    logic [31:0]       rounded_value;
    logic              rounded_overflow;

    logic [11:0]       axis_word;
    logic [3:0]        group_quadrature;
    logic [11:0]       axis_saturated;
    logic [5:0]        write_request;
    logic [5:0]        write_clash;
    logic [5:0][1:0]   write_row;
    logic [5:0][31:0]  write_data;
    logic [5:0]        write_done;
    logic [5:0][31:0]  bank_data;
    logic [2:0][31:0]  column_data;

    // ------------------------------------------------------------------------
    // Rail collection
    // ------------------------------------------------------------------------

    // Word i of group g belongs to axis 3g + (i mod 3), rail i / 3
    always_comb begin
        for (int group = 0; group < 4; group++) begin
            axis_word[3*group +: 3] = 3'd0;
            group_quadrature[group] = 1'b0;
            if (rail_valid[group]) begin
                case (rail_index[3*group +: 3])
                    3'd0, 3'd3 : axis_word[3*group +: 3] = 3'b001;
                    3'd1, 3'd4 : axis_word[3*group +: 3] = 3'b010;
                    3'd2, 3'd5 : axis_word[3*group +: 3] = 3'b100;
                    default    : axis_word[3*group +: 3] = 3'b000;
                endcase
                group_quadrature[group] = (rail_index[3*group +: 3] >= 3'd3);
            end
        end
    end

    always_comb begin
        for (int group = 0; group < 4; group++) begin
            axis_saturated[3*group +: 3] = {3{rail_valid[group]}} & rail_saturated[3*group +: 3];
        end
    end

    // Bank m holds axes 2m (rows 0 and 1) and 2m + 1 (rows 2 and 3). In each
    // cycle at most one of the two has a word.
    for (genvar bank = 0; bank < 6; bank++) begin : g_route
        localparam int EVEN_GROUP = (2 * bank) / 3;
        localparam int ODD_GROUP  = (2 * bank + 1) / 3;

        assign write_request[bank] = axis_word[2*bank] || axis_word[2*bank + 1];
        assign write_clash[bank]   = axis_word[2*bank] && axis_word[2*bank + 1];
        assign write_row[bank]     = axis_word[2*bank + 1] ? {1'b1, group_quadrature[ODD_GROUP]}
                                                           : {1'b0, group_quadrature[EVEN_GROUP]};
        assign write_data[bank]    = axis_word[2*bank + 1] ? rail_data[32*ODD_GROUP +: 32]
                                                           : rail_data[32*EVEN_GROUP +: 32];
    end

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    fir_schedule u_schedule (
        .clk              (clk),
        .rst_n            (rst_n),
        .window_strobe    (window_strobe),
        .frame_strobe     (frame_strobe),
        .write_window     (write_window),
        .pass_start       (pass_start),
        .pass_active      (pass_active),
        .read_tap         (read_tap),
        .read_index       (read_index),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .capture_enable   (capture_enable),
        .column_enable    (column_enable),
        .column_south     (column_south),
        .lane_select      (lane_select),
        .lane_enable      (lane_enable),
        .coefficient_load (coefficient_load),
        .sum_first        (sum_first),
        .result_load      (result_load)
    );

    // ------------------------------------------------------------------------
    // SRAM banks, column c holding banks 2c (north) and 2c + 1 (south)
    // ------------------------------------------------------------------------

    fir_bank u_bank0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .read_enable    (read_enable[0]),
        .read_address   (read_address),
        .capture_enable (capture_enable[0]),
        .read_data      (bank_data[0]),
        .write_request  (write_request[0]),
        .write_row      (write_row[0]),
        .write_window   (write_window),
        .write_data     (write_data[0]),
        .write_done     (write_done[0])
    );

    fir_bank u_bank1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .read_enable    (read_enable[1]),
        .read_address   (read_address),
        .capture_enable (capture_enable[1]),
        .read_data      (bank_data[1]),
        .write_request  (write_request[1]),
        .write_row      (write_row[1]),
        .write_window   (write_window),
        .write_data     (write_data[1]),
        .write_done     (write_done[1])
    );

    fir_bank u_bank2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .read_enable    (read_enable[2]),
        .read_address   (read_address),
        .capture_enable (capture_enable[2]),
        .read_data      (bank_data[2]),
        .write_request  (write_request[2]),
        .write_row      (write_row[2]),
        .write_window   (write_window),
        .write_data     (write_data[2]),
        .write_done     (write_done[2])
    );

    fir_bank u_bank3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .read_enable    (read_enable[3]),
        .read_address   (read_address),
        .capture_enable (capture_enable[3]),
        .read_data      (bank_data[3]),
        .write_request  (write_request[3]),
        .write_row      (write_row[3]),
        .write_window   (write_window),
        .write_data     (write_data[3]),
        .write_done     (write_done[3])
    );

    fir_bank u_bank4 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .read_enable    (read_enable[4]),
        .read_address   (read_address),
        .capture_enable (capture_enable[4]),
        .read_data      (bank_data[4]),
        .write_request  (write_request[4]),
        .write_row      (write_row[4]),
        .write_window   (write_window),
        .write_data     (write_data[4]),
        .write_done     (write_done[4])
    );

    fir_bank u_bank5 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .read_enable    (read_enable[5]),
        .read_address   (read_address),
        .capture_enable (capture_enable[5]),
        .read_data      (bank_data[5]),
        .write_request  (write_request[5]),
        .write_row      (write_row[5]),
        .write_window   (write_window),
        .write_data     (write_data[5]),
        .write_done     (write_done[5])
    );

    // ------------------------------------------------------------------------
    // Column selects
    // ------------------------------------------------------------------------

    fir_column u_column0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (column_enable[0]),
        .south       (column_south),
        .north_data  (bank_data[0]),
        .south_data  (bank_data[1]),
        .column_data (column_data[0])
    );

    fir_column u_column1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (column_enable[1]),
        .south       (column_south),
        .north_data  (bank_data[2]),
        .south_data  (bank_data[3]),
        .column_data (column_data[1])
    );

    fir_column u_column2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .enable      (column_enable[2]),
        .south       (column_south),
        .north_data  (bank_data[4]),
        .south_data  (bank_data[5]),
        .column_data (column_data[2])
    );

    // ------------------------------------------------------------------------
    // Lane and results
    // ------------------------------------------------------------------------

    fir_mac_lane u_lane (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .lane_enable      (lane_enable),
        .lane_select      (lane_select),
        .column_data      (column_data),
        .coefficient_load (coefficient_load),
        .coefficient_tap  (read_tap),
        .sum_first        (sum_first),
        .rounded_value    (rounded_value),
        .rounded_overflow (rounded_overflow)
    );

    fir_results u_results (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .window_strobe         (window_strobe),
        .frame_strobe          (frame_strobe),
        .axis_saturated        (axis_saturated),
        .result_load           (result_load),
        .rounded_value         (rounded_value),
        .rounded_overflow      (rounded_overflow),
        .read_select           (read_select),
        .read_word             (read_word),
        .field_select          (field_select),
        .field_word            (field_word),
        .result_rounded        (result_rounded),
        .result_loop_saturated (result_loop_saturated),
        .result_valid          (result_valid)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic [5:0] window_age;
    logic [4:0] window_writes;
    logic [2:0] writes_now;
    logic [6:0] written_tap;

    always_comb begin
        writes_now = 3'd0;
        for (int bank = 0; bank < 6; bank++) begin
            writes_now = writes_now + 3'(write_done[bank]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_age    <= 6'd0;
            window_writes <= 5'd0;
        end else if (window_strobe) begin
            window_age    <= 6'd1;
            window_writes <= 5'd0;
        end else begin
            if ((window_age != 6'd0) && (window_age != 6'd63)) begin
                window_age <= window_age + 6'd1;
            end
            window_writes <= window_writes + 5'(writes_now);
        end
    end

    // The checks hold only once reset has acted, since a simulation from a
    // random start state holds random counters until the first reset edge.

    // All 24 words are written within 31 cycles of the window strobe
    window_writes_in_time : assert property (
        @(posedge clk)
        !rst_n || (window_age != 6'd32) || (window_writes == 5'd24)
    );

    // Two groups never send to one bank in the same cycle
    rail_words_apart : assert property (
        @(posedge clk)
        !rst_n || !(|write_clash)
    );

    // A write during a pass must land on a tap whose reads are all done
    assign written_tap = write_window - read_index + read_tap;

    history_read_before_overwrite : assert property (
        @(posedge clk)
        !rst_n || !(pass_active && (|write_done)) || (written_tap < read_tap)
    );

endmodule
