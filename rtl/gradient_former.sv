// ============================================================================
// gradient_former.sv : field sequence and adjacent-head gradients
// ============================================================================

module gradient_former (
    input  logic         clk,
    input  logic         rst_n,

    // Frame results, field of axis a one cycle after its select
    input  logic         result_valid,
    output logic [3:0]   field_select,
    input  logic [31:0]  field_word,
    input  logic [11:0]  axis_flags,

    // Fields in axis order, one a cycle
    output logic         frame_start,
    output logic         field_valid,
    output logic [3:0]   field_index,
    output logic [31:0]  field_value,
    output logic         field_flag,

    // Gradients in word order, h outer and a inner
    output logic         gradient_valid,
    output logic [31:0]  gradient_value,
    output logic [8:0]   gradient_flags,
    output logic         frame_done
);

    logic        running;
    logic [3:0]  step;
    logic        step_flag;
    logic        gradient_step;
    logic [31:0] back_near;
    logic [31:0] back_value;
    logic [32:0] difference;
    logic        difference_fits;

    // Sequence over the twelve axes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step    <= '0;
        end else if (result_valid) begin
            running <= 1'b1;
            step    <= '0;
        end else if (running && step == 4'd11) begin
            running <= 1'b0;
        end else if (running) begin
            step <= step + 4'd1;
        end
    end

    // The read runs a cycle ahead of the sequence. It rests at axis 0, so
    // the first field is read in the cycle of result_valid.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_select <= '0;
        end else if (result_valid) begin
            field_select <= 4'd1;
        end else if (field_select == 4'd11) begin
            field_select <= '0;
        end else if (field_select != 4'd0) begin
            field_select <= field_select + 4'd1;
        end
    end

    assign gradient_step = running && step >= 4'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start    <= 1'b0;
            field_valid    <= 1'b0;
            field_index    <= '0;
            field_flag     <= 1'b0;
            gradient_valid <= 1'b0;
            frame_done     <= 1'b0;
        end else begin
            frame_start    <= running && step == 4'd0;
            field_valid    <= running;
            field_index    <= step;
            field_flag     <= step_flag;
            gradient_valid <= gradient_step;
            frame_done     <= gradient_valid && field_index == 4'd11;
        end
    end

    // Axis flag of the step
    always_comb begin
        step_flag = 1'b0;
        for (int axis = 0; axis < 12; axis++) begin
            step_flag |= axis_flags[axis] && step == 4'(axis);
        end
    end

    // Fields of the last three axes, the oldest one head west
    always_ff @(posedge clk) begin
        field_value <= field_word;
        back_near   <= field_value;
        back_value  <= back_near;
    end

    // 33-bit difference, saturated to 32 bits and registered
    assign difference      = {field_word[31], field_word} - {back_value[31], back_value};
    assign difference_fits = difference[32] == difference[31];

    always_ff @(posedge clk) begin
        if (difference_fits) begin
            gradient_value <= difference[31:0];
        end else begin
            gradient_value <= {difference[32], {31{!difference[32]}}};
        end
    end

    // Flags shift in from the top, so gradient k ends at bit k
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gradient_flags <= '0;
        end else if (gradient_step) begin
            gradient_flags <= {!difference_fits, gradient_flags[8:1]};
        end
    end

endmodule
