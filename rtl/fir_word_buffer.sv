// ============================================================================
// fir_word_buffer.sv : write bus register at one SRAM column
// ============================================================================

module fir_word_buffer #(
    parameter int BANKS = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Write bus, one request line per bank served here
    input  logic [BANKS-1:0] word_bank,
    input  logic [1:0]       word_row,
    input  logic [31:0]      word_data,

    // Banks
    output logic [BANKS-1:0] write_request,
    output logic [1:0]       write_row,
    output logic [31:0]      write_data
);

    logic load;
    logic word_clk;

    assign load = |word_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_request <= '0;
        end else begin
            write_request <= word_bank;
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        write_row  <= word_row;
        write_data <= word_data;
    end

endmodule
