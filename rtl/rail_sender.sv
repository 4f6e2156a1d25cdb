// ============================================================================
// rail_sender.sv : six rail words per window to the FIR engine
// ============================================================================

module rail_sender (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [2:0]  field_axis,
    input  logic [31:0] field,
    input  logic [95:0] quadrature,
    input  logic [2:0]  saturated,
    output logic        rail_valid,
    output logic [2:0]  rail_index,
    output logic [31:0] rail_data,
    output logic [2:0]  rail_saturated
);

    logic [2:0]  quadrature_step;
    logic [5:0]  word;
    logic [31:0] word_data;
    logic [2:0]  word_index;
    logic        rail_clk;

    // Word sequence
    // The field words follow the loop's axis tags, the quadrature words the
    // three cycles after.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quadrature_step <= '0;
        end else begin
            quadrature_step <= {quadrature_step[1:0], field_axis[2]};
        end
    end

    assign word = {quadrature_step, field_axis};

    always_comb begin
        word_data = field & {32{|field_axis}};
        for (int axis = 0; axis < 3; axis++) begin
            word_data = word_data | (quadrature[32*axis +: 32] & {32{quadrature_step[axis]}});
        end
    end

    assign word_index = {word[4] | word[5], word[2] | word[3], word[1] | word[3] | word[5]};

    // Output registers
    // The saturation is taken with the first word, before this window's
    // updates reach the trim stage, so the words of window n carry the
    // saturation of the updates of window n - 1.
    clock_gate u_rail_gate (
        .clk       (clk),
        .enable    (|word || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (rail_clk)
    );

    always_ff @(posedge rail_clk or negedge rst_n) begin
        if (!rst_n) begin
            rail_index     <= '0;
            rail_data      <= '0;
            rail_saturated <= '0;
        end else begin
            rail_index <= word_index;
            rail_data  <= word_data;
            if (word[0]) begin
                rail_saturated <= saturated;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rail_valid <= 1'b0;
        end else begin
            rail_valid <= |word;
        end
    end

endmodule
