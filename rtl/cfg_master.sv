// ============================================================================
// cfg_master.sv : partition register bus master with trim pushes
// ============================================================================

module cfg_master (
    input  logic         clk,
    input  logic         rst_n,

    // High while the partitions take a window's update
    input  logic         update_quiet,

    // Trim changes and the trim to push
    input  logic [11:0]  trim_changed,
    output logic [3:0]   push_axis,
    input  logic [15:0]  push_trim,

    // Partition access from the bridge
    input  logic         group_request,
    input  logic         group_write,
    input  logic [1:0]   group_index,
    input  logic [5:0]   group_address,
    input  logic [15:0]  group_wdata,
    output logic         group_done,
    output logic [15:0]  group_rdata,

    // Register buses, partition g at bit g or slice g
    output logic [3:0]   cfg_valid,
    output logic         cfg_write,
    output logic [5:0]   cfg_addr,
    output logic [15:0]  cfg_wdata,
    input  logic [3:0]   cfg_ready,
    input  logic [3:0]   cfg_ack,
    input  logic [63:0]  cfg_rdata
);

    localparam logic [3:0] TRIM_COPY_OFFSET = 4'd4;

    logic [11:0] pending;
    logic [11:0] push_clear;
    logic [1:0]  push_group;
    logic [1:0]  push_lane;
    logic        push_start;
    logic        group_start;
    logic        busy;
    logic        serving_group;
    logic [1:0]  target;

    // Lowest pending trim
    always_comb begin
        push_axis = 4'd0;
        for (int axis = 11; axis >= 0; axis--) begin
            if (pending[axis]) begin
                push_axis = 4'(axis);
            end
        end
    end

    always_comb begin
        case (push_axis)
            4'd0, 4'd1, 4'd2:  push_group = 2'd0;
            4'd3, 4'd4, 4'd5:  push_group = 2'd1;
            4'd6, 4'd7, 4'd8:  push_group = 2'd2;
            default:           push_group = 2'd3;
        endcase
    end

    always_comb begin
        case (push_axis)
            4'd0, 4'd3, 4'd6, 4'd9:  push_lane = 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10: push_lane = 2'd1;
            default:                 push_lane = 2'd2;
        endcase
    end

    // Pushes go ahead of a waiting AHB access
    assign push_start  = !busy && !update_quiet && pending != 12'd0 && cfg_ready[push_group];
    assign group_start = !busy && !update_quiet && pending == 12'd0 && group_request && cfg_ready[group_index];

    always_comb begin
        push_clear = '0;
        if (push_start) begin
            push_clear[push_axis] = 1'b1;
        end
    end

    // A change in the cycle of its push sets the bit again
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            pending <= (pending & ~push_clear) | trim_changed;
        end
    end

    // Access sequencing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            serving_group <= 1'b0;
            target        <= '0;
            cfg_valid     <= '0;
            cfg_write     <= 1'b0;
            cfg_addr      <= '0;
            cfg_wdata     <= '0;
        end else begin
            cfg_valid <= '0;
            if (push_start) begin
                busy                  <= 1'b1;
                serving_group         <= 1'b0;
                target                <= push_group;
                cfg_valid[push_group] <= 1'b1;
                cfg_write             <= 1'b1;
                cfg_addr              <= {push_lane, TRIM_COPY_OFFSET};
                cfg_wdata             <= push_trim;
            end else if (group_start) begin
                busy                   <= 1'b1;
                serving_group          <= 1'b1;
                target                 <= group_index;
                cfg_valid[group_index] <= 1'b1;
                cfg_write              <= group_write;
                cfg_addr               <= group_address;
                cfg_wdata              <= group_wdata;
            end else if (busy && cfg_ack[target]) begin
                busy <= 1'b0;
            end
        end
    end

    assign group_done  = busy && serving_group && cfg_ack[target];
    assign group_rdata = cfg_rdata[16 * target +: 16];

endmodule
