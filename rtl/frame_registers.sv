// ============================================================================
// frame_registers.sv : FIR outputs, frame status and frame count
// ============================================================================

module frame_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Register bus from the west
    input  logic        bus_valid_in,
    input  logic        bus_write_in,
    input  logic [9:0]  bus_address_in,
    input  logic [31:0] bus_wdata_in,
    output logic        reply_valid,
    output logic [31:0] reply_rdata,

    // Register bus to the east
    output logic        bus_valid,
    output logic        bus_write,
    output logic [9:0]  bus_address,
    output logic [31:0] bus_wdata,
    input  logic        reply_valid_in,
    input  logic [31:0] reply_rdata_in,

    // FIR result read port
    output logic [4:0]  fir_select,
    input  logic [31:0] fir_word,

    // Frame results and flags
    input  logic        stream_enable,
    input  logic        frame_done,
    input  logic [11:0] loop_saturated,
    input  logic [23:0] rounded,
    input  logic [8:0]  gradient_saturated,
    output logic [7:0]  frame_number
);

    // ========================================================================
    // Bus stage and decode
    // ========================================================================

    logic        own_valid;
    logic [31:0] own_rdata;

    register_stage u_stage (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .valid_in       (bus_valid_in),
        .write_in       (bus_write_in),
        .address_in     (bus_address_in),
        .wdata_in       (bus_wdata_in),
        .valid          (bus_valid),
        .write          (bus_write),
        .address        (bus_address),
        .wdata          (bus_wdata),
        .reply_valid_in (reply_valid_in),
        .reply_rdata_in (reply_rdata_in),
        .own_valid      (own_valid),
        .own_rdata      (own_rdata),
        .reply_valid    (reply_valid),
        .reply_rdata    (reply_rdata)
    );

    logic [4:0] slot;
    logic       top_slots;
    logic       fir_hit;
    logic       status_hit;
    logic       write_loop_status;
    logic       write_gradient_status;
    logic       write_round_status;

    // FIR_OUT at 0x100, status slots 15, 18, 19 and 21
    assign slot       = bus_address[4:0];
    assign top_slots  = bus_valid && bus_address[9:5] == 5'd0;
    assign fir_hit    = bus_valid && bus_address[9:5] == 5'd2;
    assign status_hit = top_slots && (slot == 5'd15 || slot == 5'd18 || slot == 5'd19 || slot == 5'd21);

    assign write_loop_status     = status_hit && bus_write && slot == 5'd15;
    assign write_gradient_status = status_hit && bus_write && slot == 5'd18;
    assign write_round_status    = status_hit && bus_write && slot == 5'd19;

    // ========================================================================
    // Status and frame count
    // ========================================================================

    logic [11:0] loop_status;
    logic [8:0]  gradient_status;
    logic [23:0] round_status;
    logic [31:0] frame_count;
    logic [11:0] loop_event;
    logic [8:0]  gradient_event;
    logic [23:0] round_event;

    // Loop flags count only for frames that are sent or dropped
    assign loop_event     = (frame_done && stream_enable) ? loop_saturated : '0;
    assign gradient_event = frame_done ? gradient_saturated : '0;
    assign round_event    = frame_done ? rounded : '0;
    assign frame_number   = frame_count[7:0];

    // A new event wins over a clearing write in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_status     <= '0;
            gradient_status <= '0;
            round_status    <= '0;
            frame_count     <= '0;
        end else begin
            loop_status     <= (loop_status & ~(write_loop_status ? bus_wdata[11:0] : 12'd0)) | loop_event;
            gradient_status <= (gradient_status & ~(write_gradient_status ? bus_wdata[8:0] : 9'd0)) | gradient_event;
            round_status    <= (round_status & ~(write_round_status ? bus_wdata[23:0] : 24'd0)) | round_event;
            if (frame_done) begin
                frame_count <= frame_count + 32'd1;
            end
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    logic [31:0] status_rdata;

    assign fir_select = slot;

    always_comb begin
        case (slot)
            5'd15:   status_rdata = {20'd0, loop_status};
            5'd18:   status_rdata = {23'd0, gradient_status};
            5'd19:   status_rdata = {8'd0, round_status};
            default: status_rdata = frame_count;
        endcase
    end

    assign own_valid = fir_hit || status_hit;
    assign own_rdata = (fir_word & {32{fir_hit}}) | (status_rdata & {32{status_hit}});

endmodule
