// ============================================================================
// ahb_slave.sv : AHB-Lite slave, fabric half of the register handshake
// ============================================================================

module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-Lite
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // Internal core reset, for its state only
    input  logic        core_rst_n,

    // Handshake with the core
    output logic        request,
    output logic [9:0]  request_address,
    output logic        request_write,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] response_rdata,
    input  logic        response_error
);

    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] PENDING = 2'd1;
    localparam logic [1:0] WAITING = 2'd2;
    localparam logic [1:0] ERROR   = 2'd3;

    localparam logic [1:0] NONSEQ  = 2'b10;
    localparam logic [1:0] SEQ     = 2'b11;

    logic [1:0] state;
    logic       core_ready;
    logic       acknowledge_seen;
    logic       accept;
    logic       malformed;
    logic       launch;
    logic [9:0] address_hold;
    logic       write_hold;

    // Crossings from the core domain
    // The core counts as ready just after a fabric reset, so that a transfer
    // in the first cycle completes. A core that is still in reset shows two
    // cycles later and ends the transfer in ERROR.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_core_state (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (core_rst_n),
        .data_out (core_ready)
    );

    sync_2ff u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // Address phase
    assign accept    = state == IDLE && hsel && hready && (htrans == NONSEQ || htrans == SEQ);
    assign malformed = hsize != 3'b010 || haddr[1:0] != 2'b00 || !core_ready;
    assign launch    = state == PENDING && core_ready && !acknowledge_seen;

    always_ff @(posedge hclk) begin
        if (accept) begin
            address_hold <= haddr[11:2];
            write_hold   <= hwrite;
        end
    end

    // Request payload, loaded only with the handshake idle
    always_ff @(posedge hclk) begin
        if (launch) begin
            request_address <= address_hold;
            request_write   <= write_hold;
            request_wdata   <= hwdata;
        end
    end

    // Transfer state and response
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state     <= IDLE;
            request   <= 1'b0;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            hrdata    <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (accept) begin
                        hreadyout <= 1'b0;
                        hresp     <= malformed;
                        state     <= malformed ? ERROR : PENDING;
                    end else begin
                        hreadyout <= 1'b1;
                        hresp     <= 1'b0;
                    end
                end
                PENDING: begin
                    if (!core_ready) begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end else if (!acknowledge_seen) begin
                        request <= 1'b1;
                        state   <= WAITING;
                    end
                end
                WAITING: begin
                    if (acknowledge_seen) begin
                        request <= 1'b0;
                        if (response_error) begin
                            hresp <= 1'b1;
                            state <= ERROR;
                        end else begin
                            hreadyout <= 1'b1;
                            state     <= IDLE;
                            if (!request_write) begin
                                hrdata <= response_rdata;
                            end
                        end
                    end else if (!core_ready) begin
                        request <= 1'b0;
                        hresp   <= 1'b1;
                        state   <= ERROR;
                    end
                end
                default: begin
                    hreadyout <= 1'b1;
                    state     <= IDLE;
                end
            endcase
        end
    end

endmodule
