// ============================================================================
// fir_column.sv : registered 2:1 read select of one SRAM column
// ============================================================================

module fir_column (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        south,
    input  logic [31:0] north_data,
    input  logic [31:0] south_data,
    output logic [31:0] column_data
);

    logic column_clk;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
        column_data <= south ? south_data : north_data;
    end

endmodule
