// ============================================================================
// gradient_former.sv : field sequence and adjacent-head gradients
// ============================================================================

module gradient_former (
    input  logic         clk,
    input  logic         rst_n,

    // Frame results, field of axis a at [32a+31:32a]
    input  logic         result_valid,
    input  logic [383:0] field,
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
    logic [31:0] step_field;
    logic [31:0] back_field;
    logic        step_flag;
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
            gradient_valid <= running && step >= 4'd3;
            frame_done     <= gradient_valid && field_index == 4'd11;
        end
    end

    // Field of this axis and of the same axis one head west
    always_comb begin
        step_field = '0;
        back_field = '0;
        step_flag  = 1'b0;
        for (int axis = 0; axis < 12; axis++) begin
            step_field |= field[32 * axis +: 32] & {32{step == 4'(axis)}};
            step_flag  |= axis_flags[axis] && step == 4'(axis);
        end
        for (int axis = 0; axis < 9; axis++) begin
            back_field |= field[32 * axis +: 32] & {32{step == 4'(axis + 3)}};
        end
    end

    always_ff @(posedge clk) begin
        if (running) begin
            field_value <= step_field;
            back_value  <= back_field;
        end
    end

    // 33-bit difference, saturated to 32 bits
    assign difference      = {field_value[31], field_value} - {back_value[31], back_value};
    assign difference_fits = difference[32] == difference[31];
    assign gradient_value  = difference_fits ? difference[31:0] : {difference[32], {31{!difference[32]}}};

    // Flags shift in from the top, so gradient k ends at bit k
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gradient_flags <= '0;
        end else if (gradient_valid) begin
            gradient_flags <= {!difference_fits, gradient_flags[8:1]};
        end
    end

endmodule
