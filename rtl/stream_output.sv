// ============================================================================
// stream_output.sv : frame buffer, packet stream and drop counter
// ============================================================================

module stream_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        stream_enable,

    // Frame words from the gradient former
    input  logic        frame_start,
    input  logic        field_valid,
    input  logic [31:0] field_value,
    input  logic        gradient_valid,
    input  logic [31:0] gradient_value,
    input  logic        frame_done,
    input  logic [7:0]  frame_number,
    input  logic [8:0]  gradient_flags,
    input  logic [11:0] axis_flags,

    // Drop counter
    input  logic        drop_clear,
    output logic [15:0] drop_count,

    // Packet stream
    input  logic        pkt_ready,
    output logic [31:0] pkt_data,
    output logic        pkt_valid,
    output logic        pkt_last
);

    localparam logic [4:0] LAST_WORD = 5'd21;

    logic        loading;
    logic        accept;
    logic        drop;
    logic        send;
    logic        shift_field;
    logic        shift_gradient;
    logic        head_load;
    logic [4:0]  word;
    logic [31:0] status_word;

    // A frame is taken only with the buffer empty
    assign accept = frame_start && stream_enable && !pkt_valid && !loading;
    assign drop   = frame_start && stream_enable && (pkt_valid || loading);
    assign send   = pkt_valid && pkt_ready;

    assign shift_field    = (field_valid && (accept || loading)) || send;
    assign shift_gradient = (gradient_valid && loading) || send;
    assign head_load      = (frame_done && loading) || send;

    assign status_word = {frame_number, 3'd0, gradient_flags, axis_flags};

    // ========================================================================
    // Frame buffer
    // ========================================================================

    // Fields and gradients fill two shift chains. While the frame is sent
    // the gradient chain drains into the field chain, which drains into the
    // output word.
    logic [11:0][31:0] field_words;
    logic [8:0][31:0]  gradient_words;
    logic              field_clk;
    logic              gradient_clk;
    logic              head_clk;

    // Clock gates stay open during reset. A two-state simulator sees no edge
    // on a reset held from time zero, so a closed gate would keep its
    // registers from ever taking their reset values.
    logic resetting;

    assign resetting = !rst_n;

    clock_gate u_field_gate (
        .clk       (clk),
        .enable    (shift_field),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
    );

    clock_gate u_gradient_gate (
        .clk       (clk),
        .enable    (shift_gradient),
        .scan_en   (scan_en),
        .gated_clk (gradient_clk)
    );

    clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load || resetting),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always_ff @(posedge field_clk) begin
        field_words <= {pkt_valid ? gradient_words[0] : field_value, field_words[11:1]};
    end

    always_ff @(posedge gradient_clk) begin
        gradient_words <= {gradient_value, gradient_words[8:1]};
    end

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_data <= '0;
        end else if (pkt_valid) begin
            pkt_data <= field_words[0];
        end else begin
            pkt_data <= status_word;
        end
    end

    // ========================================================================
    // Stream control
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading   <= 1'b0;
            pkt_valid <= 1'b0;
            pkt_last  <= 1'b0;
            word      <= '0;
        end else begin
            if (accept) begin
                loading <= 1'b1;
            end else if (frame_done) begin
                loading <= 1'b0;
            end

            if (frame_done && loading) begin
                pkt_valid <= 1'b1;
                pkt_last  <= 1'b0;
                word      <= '0;
            end else if (send) begin
                pkt_valid <= word != LAST_WORD;
                pkt_last  <= word == LAST_WORD - 5'd1;
                word      <= word + 5'd1;
            end
        end
    end

    // Saturating drop count; a clear in the cycle of a drop leaves 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else if (drop_clear) begin
            drop_count <= {15'd0, drop};
        end else if (drop && drop_count != 16'hFFFF) begin
            drop_count <= drop_count + 16'd1;
        end
    end

endmodule
