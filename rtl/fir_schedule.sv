// ============================================================================
// fir_schedule.sv : FIR pass timing, read sequence and lane control
// ============================================================================

module fir_schedule (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       window_strobe,
    input  logic       frame_strobe,

    // Rail writes
    output logic [6:0] write_window,

    // Read stage
    output logic       pass_start,
    output logic       pass_active,
    output logic [6:0] read_tap,
    output logic [6:0] read_index,
    output logic [5:0] read_enable,
    output logic [8:0] read_address,

    // Later stages
    output logic [5:0] capture_enable,
    output logic [2:0] column_enable,
    output logic       column_south,
    output logic [2:0] lane_select,
    output logic       lane_enable,
    output logic       coefficient_load,
    output logic       sum_first,
    output logic       result_load
);

    logic       history_full;
    logic       start_pending;
    logic [4:0] start_count;
    logic [5:0] read_bank;
    logic [1:0] read_row;
    logic       zero_feed;
    logic       pass_end;
    logic [4:0] first_delay;
    logic [5:0] last_delay;

    // ------------------------------------------------------------------------
    // Window index and history fill
    // ------------------------------------------------------------------------

    // The index starts at 127 so that window 0 is written at index 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_window <= 7'd127;
            history_full <= 1'b0;
        end else if (window_strobe) begin
            write_window <= write_window + 7'd1;
            if (write_window == 7'd126) begin
                history_full <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pass start, 32 cycles after the frame strobe
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
            start_count   <= 5'd0;
        end else if (frame_strobe) begin
            start_pending <= 1'b1;
            start_count   <= 5'd0;
        end else if (start_pending) begin
            start_count <= start_count + 5'd1;
            if (pass_start) begin
                start_pending <= 1'b0;
            end
        end
    end

    assign pass_start = start_pending && (start_count == 5'd30);

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------

    // Slot order is bank fastest, then row, then tap. The index runs from the
    // oldest window of the frame. Until the history has filled, taps stay
    // zero until the index wraps past 127 into the written windows.
    assign pass_end = read_bank[5] && (read_row == 2'd3) && (read_tap == 7'd127);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            read_bank   <= 6'd0;
            read_row    <= 2'd0;
            read_tap    <= 7'd0;
            read_index  <= 7'd0;
            zero_feed   <= 1'b0;
        end else if (pass_start) begin
            pass_active <= 1'b1;
            read_bank   <= 6'b000001;
            read_row    <= 2'd0;
            read_tap    <= 7'd0;
            read_index  <= write_window + 7'd1;
            zero_feed   <= !history_full;
        end else if (pass_active) begin
            read_bank <= {read_bank[4:0], read_bank[5]};
            if (read_bank[5]) begin
                read_row <= read_row + 2'd1;
                if (read_row == 2'd3) begin
                    read_tap   <= read_tap + 7'd1;
                    read_index <= read_index + 7'd1;
                    if (read_index == 7'd127) begin
                        zero_feed <= 1'b0;
                    end
                end
            end
            if (pass_end) begin
                pass_active <= 1'b0;
                read_bank   <= 6'd0;
            end
        end
    end

    // Zero taps are not read, so the lane selects no column for them
    assign read_enable  = read_bank & {6{!zero_feed}};
    assign read_address = {read_row, read_index};

    // ------------------------------------------------------------------------
    // Stage controls
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_enable <= 6'd0;
            column_enable  <= 3'd0;
            column_south   <= 1'b0;
            lane_select    <= 3'd0;
            first_delay    <= 5'd0;
            last_delay     <= 6'd0;
        end else begin
            capture_enable <= read_enable;
            column_enable  <= {capture_enable[5] | capture_enable[4],
                               capture_enable[3] | capture_enable[2],
                               capture_enable[1] | capture_enable[0]};
            column_south   <= capture_enable[1] | capture_enable[3] | capture_enable[5];
            lane_select    <= column_enable;
            first_delay    <= {first_delay[3:0], pass_active && (read_tap == 7'd0)};
            last_delay     <= {last_delay[4:0], pass_active && (read_tap == 7'd127)};
        end
    end

    // The coefficient of a tap is loaded while its slot 3 is read, which is
    // the cycle in which slot 0 of the same tap enters the lane register.
    assign coefficient_load = pass_active && read_bank[3] && (read_row == 2'd0);

    assign sum_first   = first_delay[4];
    assign result_load = last_delay[5];

    // The lane runs from the first read until the last sum is stored
    assign lane_enable = pass_active || last_delay[4];

endmodule
