// ============================================================================
// fir_results.sv : FIR result registers and frame flags
// ============================================================================

module fir_results (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         window_strobe,
    input  logic         frame_strobe,
    input  logic [11:0]  axis_saturated,
    input  logic         result_load,
    input  logic [31:0]  rounded_value,
    input  logic         rounded_overflow,

    // Register read of rail q = 2a + r
    input  logic [4:0]   read_select,
    output logic [31:0]  read_word,

    // Field of axis a, one cycle after its select
    input  logic [3:0]   field_select,
    output logic [31:0]  field_word,

    // Frame flags
    output logic [23:0]  result_rounded,
    output logic [11:0]  result_loop_saturated,
    output logic         result_valid
);

    logic [11:0] saturated_sticky;
    logic [11:0] saturated_frame;
    logic [1:0]  strobes_since_frame;
    logic        frame_flags_due;
    logic [2:0]  load_bank;
    logic [1:0]  load_row;
    logic        load_last;
    logic [23:0] load_enable;

    logic [23:0][31:0] result;
    logic [31:0]       field_next;

    // ------------------------------------------------------------------------
    // Loop saturation of the frame
    // ------------------------------------------------------------------------

    // The words of window w carry the saturation of window w-1, so a frame's
    // flags are complete once the words of the next frame's first window have
    // arrived. They are taken at the second window strobe of that frame
    // (c = 511), and the frame copy waits for the results so that all outputs
    // change together.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobes_since_frame <= 2'd0;
        end else if (frame_strobe) begin
            strobes_since_frame <= 2'd0;
        end else if (window_strobe && (strobes_since_frame != 2'd3)) begin
            strobes_since_frame <= strobes_since_frame + 2'd1;
        end
    end

    assign frame_flags_due = window_strobe && !frame_strobe && (strobes_since_frame == 2'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated_sticky <= 12'd0;
            saturated_frame  <= 12'd0;
        end else if (frame_flags_due) begin
            saturated_sticky <= axis_saturated;
            saturated_frame  <= saturated_sticky | axis_saturated;
        end else begin
            saturated_sticky <= saturated_sticky | axis_saturated;
        end
    end

    // ------------------------------------------------------------------------
    // Load order
    // ------------------------------------------------------------------------

    // Sums leave the lane in read slot order, bank fastest, and slot
    // (bank m, row) holds rail q = 4m + row.
    assign load_last = result_load && (load_bank == 3'd5) && (load_row == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_bank <= 3'd0;
            load_row  <= 2'd0;
        end else if (result_load) begin
            if (load_bank == 3'd5) begin
                load_bank <= 3'd0;
                load_row  <= load_row + 2'd1;
            end else begin
                load_bank <= load_bank + 3'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid          <= 1'b0;
            result_loop_saturated <= 12'd0;
        end else begin
            result_valid <= load_last;
            if (load_last) begin
                result_loop_saturated <= saturated_frame;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------------

    for (genvar rail = 0; rail < 24; rail++) begin : g_rail
        logic        rail_clk;
        logic [31:0] rail_value;
        logic        rail_rounded;

        assign load_enable[rail] = result_load
                                 && (load_bank == 3'(rail / 4))
                                 && (load_row == 2'(rail % 4));

        clock_gate u_gate (
            .clk       (clk),
            .enable    (load_enable[rail] || !rst_n),
            .scan_en   (scan_en),
            .gated_clk (rail_clk)
        );

        always_ff @(posedge rail_clk or negedge rst_n) begin
            if (!rst_n) begin
                rail_value   <= 32'd0;
                rail_rounded <= 1'b0;
            end else begin
                rail_value   <= rounded_value;
                rail_rounded <= rounded_overflow;
            end
        end

        assign result[rail]         = rail_value;
        assign result_rounded[rail] = rail_rounded;
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    // The register read is left combinational. Its select comes from the
    // frame registers' bus stage, which holds still until the next access.
    always_comb begin
        read_word = '0;
        for (int rail = 0; rail < 24; rail++) begin
            read_word |= result[rail] & {32{read_select == 5'(rail)}};
        end
    end

    // Field rails for the gradient former, registered here
    always_comb begin
        field_next = '0;
        for (int axis = 0; axis < 12; axis++) begin
            field_next |= result[2 * axis] & {32{field_select == 4'(axis)}};
        end
    end

    always_ff @(posedge clk) begin
        field_word <= field_next;
    end

endmodule
