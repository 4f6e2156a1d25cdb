// ============================================================================
// rail_collector.sv : two groups' rail words onto one write bus
// ============================================================================

module rail_collector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Rail buses of the western (0) and eastern (1) group of the pair
    input  logic [1:0]  rail_valid,
    input  logic [5:0]  rail_index,
    input  logic [63:0] rail_data,

    // Write bus to the word buffers, bank b of the pair's three
    output logic [2:0]  word_bank,
    output logic [1:0]  word_row,
    output logic [31:0] word_data
);

    localparam int DELAY = 6;

    logic [DELAY-1:0]        delay_valid;
    logic [DELAY-1:0][2:0]   delay_index;
    logic [DELAY-1:0][31:0]  delay_data;
    logic                    delay_enable;
    logic                    delay_clk;
    logic                    east_word;
    logic                    word_valid;
    logic [2:0]              word_index;
    logic [2:0]              word_axis;

    // ------------------------------------------------------------------------
    // Delay line of the eastern group
    // ------------------------------------------------------------------------

    // Both groups send their six words in the same six cycles, so the
    // eastern group's words are held back by six cycles and fill the cycles
    // after the western group's.
    assign delay_enable = rail_valid[1] || (|delay_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
        end else if (delay_enable) begin
            delay_valid <= {delay_valid[DELAY-2:0], rail_valid[1]};
        end
    end

    clock_gate u_delay_gate (
        .clk       (clk),
        .enable    (delay_enable),
        .scan_en   (scan_en),
        .gated_clk (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        delay_index <= {delay_index[DELAY-2:0], rail_index[5:3]};
        delay_data  <= {delay_data[DELAY-2:0], rail_data[63:32]};
    end

    // ------------------------------------------------------------------------
    // Bus word
    // ------------------------------------------------------------------------

    assign east_word  = !rail_valid[0];
    assign word_valid = rail_valid[0] || delay_valid[DELAY-1];
    assign word_index = east_word ? delay_index[DELAY-1] : rail_index[2:0];
    assign word_data  = east_word ? delay_data[DELAY-1] : rail_data[31:0];

    // Word i of a group is rail i / 3 of its axis i mod 3. The pair's six
    // axes fill three banks, two axes a bank.
    always_comb begin
        case (word_index)
            3'd0, 3'd3 : word_axis = 3'd0;
            3'd1, 3'd4 : word_axis = 3'd1;
            default    : word_axis = 3'd2;
        endcase
        if (east_word) begin
            word_axis = word_axis + 3'd3;
        end
    end

    always_comb begin
        word_bank = 3'd0;
        if (word_valid) begin
            word_bank[word_axis[2:1]] = 1'b1;
        end
    end

    assign word_row = {word_axis[0], word_index >= 3'd3};

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The groups of a pair send in step, so a held word never meets a new
    // western word
    bus_words_apart : assert property (
        @(posedge clk)
        !rst_n || !(rail_valid[0] && delay_valid[DELAY-1])
    );

endmodule
