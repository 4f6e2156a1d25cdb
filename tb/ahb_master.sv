// ============================================================================
// ahb_master.sv : AHB-Lite master with response shape checks
// ============================================================================

module ahb_master (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

    timeunit 1ns;
    timeprecision 1ps;

    import bench_pkg::*;

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [2:0] WORD   = 3'b010;

    // Longest wait before a transfer counts as hung
    localparam int WAIT_LIMIT = 200;

    bit      locked     = 1'b0;
    bit      data_phase = 1'b0;
    bit      ready_low  = 1'b0;
    bit      checks_on  = 1'b0;
    bit      idle_cycle = 1'b0;
    int      waits      = 0;
    realtime start_time = 0.0;

    // A single slave, so the bus ready is the slave's own
    assign hready = hreadyout & ~ready_low;

    initial begin
        hsel   = 1'b0;
        haddr  = 12'h000;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize  = WORD;
        hwdata = 32'h0;
    end

    // ========================================================================
    // Idle bus checks
    // ========================================================================

    // Outside a data phase the slave must be ready with OKAY
    always @(negedge hclk)
        idle_cycle <= !data_phase;

    always @(posedge hclk) begin
        if (hresetn !== 1'b1) begin
            checks_on <= 1'b0;
        end else begin
            checks_on <= 1'b1;
            if (checks_on && idle_cycle && (hreadyout !== 1'b1 || hresp !== 1'b0))
                fail($sformatf("idle bus shows hreadyout %b hresp %b", hreadyout, hresp));
        end
    end

    // ========================================================================
    // Bus lock and drive
    // ========================================================================

    task automatic lock();
        while (locked)
            @(posedge hclk);
        locked = 1'b1;
    endtask

    task automatic unlock();
        locked = 1'b0;
    endtask

    task automatic drive_idle();
        hsel   = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
    endtask

    task automatic drive_address(bit write, logic [11:0] address, logic [2:0] size,
                                 logic [1:0] trans);
        hsel   = 1'b1;
        haddr  = address;
        htrans = trans;
        hwrite = write;
        hsize  = size;
    endtask

    // Waits for the edge that takes the address phase
    task automatic wait_address_taken(output response_t response);
        int edges = 0;
        response = OKAY;
        forever begin
            @(posedge hclk);
            if (hresetn !== 1'b1) begin
                response = ABANDONED;
                return;
            end
            if (hready === 1'b1)
                return;
            edges++;
            if (edges > WAIT_LIMIT) begin
                fail($sformatf("address phase at 0x%03h never taken", haddr));
                response = TIMEOUT;
                return;
            end
        end
    endtask

    // Follows a data phase to its end and checks the response shape
    task automatic wait_response(logic [11:0] address, output logic [31:0] read_data,
                                 output response_t response);
        bit error_started = 1'b0;
        waits = 0;
        forever begin
            @(posedge hclk);
            if (hresetn !== 1'b1) begin
                response = ABANDONED;
                return;
            end
            if ($isunknown({hreadyout, hresp})) begin
                fail($sformatf("0x%03h: hreadyout %b hresp %b unknown", address, hreadyout, hresp));
                response = ERROR;
                return;
            end
            if (error_started) begin
                if (!(hreadyout && hresp))
                    fail($sformatf("0x%03h: ERROR second cycle shows hreadyout %b hresp %b",
                                   address, hreadyout, hresp));
                response = ERROR;
                return;
            end
            if (hresp && !hreadyout) begin
                error_started = 1'b1;
            end else if (hresp && hreadyout) begin
                fail($sformatf("0x%03h: ERROR lasts one cycle", address));
                response = ERROR;
                return;
            end else if (hreadyout) begin
                read_data = hrdata;
                response  = OKAY;
                return;
            end else begin
                waits++;
                if (waits > WAIT_LIMIT) begin
                    fail($sformatf("0x%03h: transfer hung", address));
                    response = TIMEOUT;
                    return;
                end
            end
        end
    endtask

    // ========================================================================
    // Transfers
    // ========================================================================

    // One transfer. With at_once set the caller stands just after an hclk
    // edge and the address phase starts in the cycle that follows.
    task automatic transfer(input bit write, input logic [11:0] address,
                            input logic [31:0] data, input logic [2:0] size,
                            input logic [1:0] trans, input bit at_once,
                            output logic [31:0] read_data, output response_t response);
        lock();
        if (!at_once) begin
            @(posedge hclk);
            #1;
        end
        start_time = $realtime;
        read_data  = 32'hx;

        // Address phase, with the previous data on hwdata
        drive_address(write, address, size, trans);
        hwdata = ~data;
        wait_address_taken(response);
        if (response != OKAY) begin
            drive_idle();
            unlock();
            return;
        end

        // Data phase
        data_phase = 1'b1;
        #1;
        drive_idle();
        hwdata = data;
        wait_response(address, read_data, response);
        data_phase = 1'b0;
        if (response == ABANDONED)
            drive_idle();
        unlock();
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data,
                         output response_t response);
        logic [31:0] unused;
        transfer(1'b1, address, data, WORD, NONSEQ, 1'b0, unused, response);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data,
                        output response_t response);
        transfer(1'b0, address, 32'h0, WORD, NONSEQ, 1'b0, data, response);
    endtask

    // Two transfers back to back, the second address phase during the first
    // data phase
    task automatic pipelined(input bit write_a, input logic [11:0] address_a,
                             input logic [31:0] data_a, input bit write_b,
                             input logic [11:0] address_b, input logic [31:0] data_b,
                             input logic [1:0] trans_b,
                             output logic [31:0] read_a, output logic [31:0] read_b,
                             output response_t response_a, output response_t response_b);
        lock();
        @(posedge hclk);
        #1;
        start_time = $realtime;
        drive_address(write_a, address_a, WORD, NONSEQ);
        wait_address_taken(response_a);
        response_b = response_a;
        if (response_a != OKAY) begin
            drive_idle();
            unlock();
            return;
        end

        data_phase = 1'b1;
        #1;
        drive_address(write_b, address_b, WORD, trans_b);
        hwdata = data_a;
        wait_response(address_a, read_a, response_a);
        if (response_a == ABANDONED) begin
            response_b = ABANDONED;
            data_phase = 1'b0;
            drive_idle();
            unlock();
            return;
        end

        // The edge that ends the first transfer takes the second address
        #1;
        drive_idle();
        hwdata = data_b;
        wait_response(address_b, read_b, response_b);
        data_phase = 1'b0;
        unlock();
    endtask

    // Write whose address phase waits while the bus ready is held low; the
    // slave must stay idle until the ready edge takes it
    task automatic write_after_not_ready(input logic [11:0] address, input logic [31:0] data,
                                         input int cycles, output response_t response);
        logic [31:0] unused;
        lock();
        @(posedge hclk);
        #1;
        ready_low = 1'b1;
        drive_address(1'b1, address, WORD, NONSEQ);
        hwdata = ~data;
        repeat (cycles) begin
            @(posedge hclk);
            if (hreadyout !== 1'b1)
                fail("slave took an address phase while hready was low");
        end
        #1;
        ready_low = 1'b0;
        wait_address_taken(response);
        data_phase = 1'b1;
        #1;
        drive_idle();
        hwdata = data;
        wait_response(address, unused, response);
        data_phase = 1'b0;
        unlock();
    endtask

    // Write offered to another slave (hsel low); it must have no effect
    task automatic unselected_write(input logic [11:0] address, input logic [31:0] data);
        lock();
        @(posedge hclk);
        #1;
        drive_address(1'b1, address, WORD, NONSEQ);
        hsel = 1'b0;
        @(posedge hclk);
        #1;
        drive_idle();
        hwdata = data;
        @(posedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail("slave answered a transfer with hsel low");
        unlock();
    endtask

endmodule
