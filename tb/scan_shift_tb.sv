// ============================================================================
// scan_shift_tb.sv : shift patterns through the scan chains of a netlist
// ============================================================================

// Shift mode holds scan_en and test_mode high with both clocks at 50 ns. A
// pseudo-random pattern enters every chain named by +length_K=N (pin bit K,
// N flops, +invert_K=1 where the chain inverts) and must leave at scan_out
// exactly N edges later, and at no other delay. SCAN_PARTITION selects the
// partition as the design. +scan_en_low leaves scan_en at 0, so that no
// pattern arrives and the check must fail.

module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real SHIFT_PERIOD = 50.0;
    localparam int  MAX_LENGTH   = 8192;
    localparam int  COMPARED     = 128;

`ifdef SCAN_PARTITION
    localparam int PINS = 2;
`else
    localparam int PINS = 12;
`endif

    logic            clock   = 1'b0;
    logic            scan_en = 1'b1;
    logic [PINS-1:0] scan_in = '0;
    logic [PINS-1:0] scan_out;

`ifdef SCAN_PARTITION
    logic        cfg_ready;
    logic        cfg_ack;
    logic [15:0] cfg_rdata;
    logic        rail_valid;
    logic [2:0]  rail_index;
    logic [31:0] rail_data;
    logic [2:0]  rail_saturated;
    logic [47:0] dac_code;

    channel_group dut (
        .core_clk       (clock),
        .core_rst_n     (1'b1),
        .scan_en        (scan_en),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .phase_ref      (8'h00),
        .phase_bit      (1'b0),
        .phase_window   (1'b0),
        .bitstream      (3'b000),
        .cfg_valid      (1'b0),
        .cfg_write      (1'b0),
        .cfg_addr       (6'h00),
        .cfg_wdata      (16'h0000),
        .cfg_ready      (cfg_ready),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .rail_valid     (rail_valid),
        .rail_index     (rail_index),
        .rail_data      (rail_data),
        .rail_saturated (rail_saturated),
        .dac_code       (dac_code)
    );
`else
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic [191:0] afe_dac_code;
    logic [3:0]   afe_excitation;
    logic         afe_modulator_strobe;
    logic         afe_refcoil_drive;
    logic [31:0]  pkt_data;
    logic         pkt_valid;
    logic         pkt_last;

    sooke_fgd dut (
        .core_clk             (clock),
        .core_rst_n           (1'b1),
        .hclk                 (clock),
        .hresetn              (1'b1),
        .hsel                 (1'b0),
        .haddr                (12'h000),
        .htrans               (2'b00),
        .hwrite               (1'b0),
        .hsize                (3'b010),
        .hwdata               (32'h0),
        .hready               (1'b1),
        .hreadyout            (hreadyout),
        .hresp                (hresp),
        .hrdata               (hrdata),
        .afe_bitstream        (12'h000),
        .afe_dac_code         (afe_dac_code),
        .afe_excitation       (afe_excitation),
        .afe_modulator_strobe (afe_modulator_strobe),
        .afe_refcoil_drive    (afe_refcoil_drive),
        .pkt_ready            (1'b1),
        .pkt_data             (pkt_data),
        .pkt_valid            (pkt_valid),
        .pkt_last             (pkt_last),
        .scan_en              (scan_en),
        .test_mode            (1'b1),
        .scan_in              (scan_in),
        .scan_out             (scan_out)
    );
`endif

    always #(SHIFT_PERIOD / 2.0) clock = ~clock;

    // ========================================================================
    // Chains and patterns
    // ========================================================================

    int   length  [PINS];
    bit   invert  [PINS];
    logic pattern [PINS][MAX_LENGTH + COMPARED + 2];
    logic scan_history [PINS][MAX_LENGTH + COMPARED + 2];
    int   failures = 0;

    task automatic report(string message);
        failures++;
        if (failures <= 10)
            $display("SCAN FAIL %s", message);
    endtask

    // Matches of the output against the input delayed by the given edges
    function automatic int agreeing(int pin, int delay, int first, int last);
        int count = 0;
        for (int edge_count = first; edge_count <= last; edge_count++)
            count += (scan_history[pin][edge_count] === (pattern[pin][edge_count - delay] ^ invert[pin]));
        return count;
    endfunction

    initial begin
        int          longest = 0;
        int          chains  = 0;
        int unsigned state   = 32'h1D87_2B41;
        for (int pin = 0; pin < PINS; pin++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", pin), length[pin]))
                length[pin] = 0;
            if (!$value$plusargs($sformatf("invert_%0d=%%d", pin), invert[pin]))
                invert[pin] = 1'b0;
            if (length[pin] > MAX_LENGTH)
                $fatal(1, "chain %0d of %0d flops is longer than %0d", pin, length[pin], MAX_LENGTH);
            if (length[pin] > longest)
                longest = length[pin];
            chains += length[pin] > 0;
        end
        if (chains == 0)
            $fatal(1, "SCAN FAIL no chain given");
        if ($test$plusargs("scan_en_low"))
            scan_en = 1'b0;

        // Bit n is driven before edge n + 1 and sampled after edge n + 1
        for (int edge_count = 0; edge_count < longest + COMPARED; edge_count++) begin
            for (int pin = 0; pin < PINS; pin++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[pin][edge_count] = state[7];
            end
            @(negedge clock);
            for (int pin = 0; pin < PINS; pin++)
                scan_in[pin] = pattern[pin][edge_count];
            @(posedge clock);
            #1;
            for (int pin = 0; pin < PINS; pin++)
                scan_history[pin][edge_count] = scan_out[pin];
        end

        // Output after edge n + 1 is the input of edge n + 1 - length
        for (int pin = 0; pin < PINS; pin++) begin
            int first;
            int last;
            int exact;
            if (length[pin] == 0)
                continue;
            first = length[pin];
            last  = length[pin] + COMPARED - 2;
            exact = agreeing(pin, length[pin] - 1, first, last);
            if (exact != last - first + 1)
                report($sformatf("chain %0d: %0d of %0d bits arrived after %0d edges", pin, exact,
                                 last - first + 1, length[pin]));
            else if (agreeing(pin, length[pin] - 2, first, last) == last - first + 1 ||
                     agreeing(pin, length[pin], first, last) == last - first + 1)
                report($sformatf("chain %0d: pattern also fits a length other than %0d", pin,
                                 length[pin]));
            else
                $display("SCAN chain %0d: %0d flops, %0d bits compared", pin, length[pin],
                         last - first + 1);
        end
        if (failures == 0)
            $display("SCAN PASS %0d chains", chains);
        else
            $fatal(1, "SCAN FAIL %0d chains wrong", failures);
        $finish;
    end

endmodule
