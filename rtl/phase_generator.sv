// ============================================================================
// phase_generator.sv : cycle count, strobes, excitation, reference and tone
// ============================================================================

module phase_generator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Configuration
    input  logic [15:0] excitation_step,
    input  logic [15:0] reference_offset,
    input  logic [3:0]  excitation_enable,
    input  logic        tone_enable,
    input  logic [6:0]  tone_period,
    input  logic        tone_restart,

    // Front end
    output logic [3:0]  excitation,
    output logic        refcoil_drive,

    // Broadcast and timing strobes
    output logic [7:0]  phase_ref,
    output logic        phase_bit,
    output logic        phase_window,
    output logic        frame_strobe,
    output logic        update_quiet,
    output logic [5:0]  tone_count
);

    logic [11:0] cycle;
    logic [15:0] step_active;
    logic [15:0] offset_active;
    logic [15:0] offset_next;
    logic        active_clk;
    logic [15:0] accumulator;
    logic [15:0] accumulator_next;
    logic [6:0]  count_step;
    logic        count_wrap;
    logic [5:0]  count_next;

    // Cycle count and strobes, each registered from the cycle before
    // The quiet strobe covers the last cycle of a window and the first 12 of
    // the next, in which the partitions take the window's update into their
    // loop pipelines. Partition writes are held off then, so that a write
    // never reaches the update of the window before its own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle        <= '0;
            phase_bit    <= 1'b0;
            phase_window <= 1'b0;
            frame_strobe <= 1'b0;
            update_quiet <= 1'b1;
        end else begin
            cycle        <= cycle + 12'd1;
            phase_bit    <= cycle[1:0] == 2'd2;
            phase_window <= cycle[7:0] == 8'd254;
            frame_strobe <= cycle == 12'd4094;
            update_quiet <= cycle[7:0] >= 8'd254 || cycle[7:0] <= 8'd10;
        end
    end

    // Clock gates stay open during reset. A two-state simulator sees no edge
    // on a reset held from time zero, so a closed gate would keep its
    // registers from ever taking their reset values.
    logic resetting;

    assign resetting = !rst_n;

    // Step and offset in use, taken over at each window boundary
    clock_gate u_active_gate (
        .clk       (clk),
        .enable    (phase_window || resetting),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_active   <= 16'h0040;
            offset_active <= '0;
        end else begin
            step_active   <= excitation_step;
            offset_active <= reference_offset;
        end
    end

    // Excitation and 2f reference phase
    assign accumulator_next = accumulator + step_active;
    assign offset_next      = phase_window ? reference_offset : offset_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            phase_ref   <= '0;
            excitation  <= '0;
        end else begin
            accumulator <= accumulator_next;
            phase_ref   <= 8'(({accumulator_next[14:0], 1'b0} + offset_next) >> 8);
            excitation  <= excitation_enable & {4{accumulator_next[15]}};
        end
    end

    // Tone counter, advanced at each frame boundary
    assign count_step = {1'b0, tone_count} + 7'd1;
    assign count_wrap = tone_restart || count_step >= tone_period;
    assign count_next = count_wrap ? 6'd0 : count_step[5:0];

    // A period write makes the frame in progress count 0 at once. The drive
    // is set only at frame boundaries, so it keeps its value to the frame end.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_count    <= '0;
            refcoil_drive <= 1'b0;
        end else if (frame_strobe) begin
            tone_count    <= count_next;
            refcoil_drive <= tone_enable && count_next < tone_period[6:1];
        end else if (tone_restart) begin
            tone_count <= '0;
        end
    end

endmodule
