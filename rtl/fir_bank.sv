// ============================================================================
// fir_bank.sv : one FIR history SRAM with write hold and capture
// ============================================================================

module fir_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Lane read
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    input  logic        capture_enable,
    output logic [31:0] read_data,

    // Rail write
    input  logic        write_request,
    input  logic [1:0]  write_row,
    input  logic [6:0]  write_window,
    input  logic [31:0] write_data,
    output logic        write_done
);

    logic        hold_valid;
    logic        hold_load;
    logic        hold_clk;
    logic [1:0]  hold_row;
    logic [31:0] hold_data;
    logic        sram_select;
    logic [8:0]  sram_address;
    logic [31:0] sram_write_data;
    logic [31:0] sram_read_data;
    logic        sram_clk;
    logic        capture_clk;

    // ------------------------------------------------------------------------
    // Write hold
    // ------------------------------------------------------------------------

    // A read takes the port, so a word that meets a read, or a word still
    // waiting, is parked for one cycle. Reads come every six cycles and a
    // bank gets at most two words in a row, so one place is enough.
    assign write_done = !read_enable && (hold_valid || write_request);
    assign hold_load  = write_request && (read_enable || hold_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= hold_load || (hold_valid && read_enable);
        end
    end

    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_load),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_row  <= write_row;
        hold_data <= write_data;
    end

    // ------------------------------------------------------------------------
    // SRAM port
    // ------------------------------------------------------------------------

    assign sram_select     = read_enable || write_done;
    assign sram_write_data = hold_valid ? hold_data : write_data;

    always_comb begin
        if (read_enable) begin
            sram_address = read_address;
        end else if (hold_valid) begin
            sram_address = {hold_row, write_window};
        end else begin
            sram_address = {write_row, write_window};
        end
    end

    // The macro draws its clock energy on every edge, selected or not, and
    // is accessed in 576 of the 4,096 cycles of a frame. Its clock runs
    // only in the cycles that select it.
    clock_gate u_sram_gate (
        .clk       (clk),
        .enable    (sram_select),
        .scan_en   (scan_en),
        .gated_clk (sram_clk)
    );

    fir_sram u_sram (
        .clk        (sram_clk),
        .select     (sram_select),
        .write      (write_done),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    // Data follows the falling edge after the read and is taken at the next
    // rising edge, before a write in the idle cycles can change the outputs.
    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture_enable),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= sram_read_data;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    port_single_use : assert property (
        @(posedge clk)
        !rst_n || !(read_enable && write_done)
    );

    hold_no_overflow : assert property (
        @(posedge clk)
        !rst_n || !(write_request && hold_valid && read_enable)
    );

endmodule
