// Per-symbol plan of the UCI placement, one symbol ahead of the multiplexer.
// For each data-carrying symbol we work out the RE count and step of the
// HARQ-ACK (or reserved) set, CSI part 1 and CSI part 2, with one shared
// sequential divider, and hold them until the multiplexer takes the plan.
module ultx_mux_plan (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [8:0]  prb_count,
    input  wire [3:0]  symbols,
    input  wire        dmrs_type,
    input  wire [1:0]  cdm_groups,
    input  wire [13:0] dmrs_mask,
    input  wire [1:0]  ack_mode,
    input  wire [15:0] q_ack,
    input  wire [15:0] q_csi1,
    input  wire [15:0] q_csi2,
    input  wire        take,
    output reg         valid,
    output reg         finished,
    output reg  [3:0]  sym,
    output reg  [11:0] positions,
    output reg  [11:0] ack_count,
    output reg  [11:0] ack_step,
    output reg  [11:0] csi1_count,
    output reg  [11:0] csi1_step,
    output reg  [11:0] csi2_count,
    output reg  [11:0] csi2_step
);

    localparam IDLE      = 4'd0;
    localparam SYMBOL    = 4'd1;
    localparam ACK       = 4'd2;
    localparam CSI1_SIZE = 4'd3;
    localparam CSI1      = 4'd4;
    localparam CSI2_SIZE = 4'd5;
    localparam CSI2      = 4'd6;
    localparam DIVIDE    = 4'd7;
    localparam READY     = 4'd8;

    reg [3:0]  state;
    reg [3:0]  resume;
    reg [1:0]  target;
    reg [3:0]  index;
    reg        seen_dmrs;
    reg [11:0] full;
    reg [11:0] dmrs_positions;
    reg [15:0] left_ack;
    reg [15:0] left_csi1;
    reg [15:0] left_csi2;
    reg [11:0] span;
    reg [11:0] dividend;
    reg [11:0] divisor;
    reg [11:0] remainder;
    reg [3:0]  bit_count;

    wire [11:0] prb_times_4 = {1'b0, prb_count, 2'b00};
    wire [11:0] prb_times_2 = {2'b00, prb_count, 1'b0};
    wire [11:0] prb_times_8 = {prb_count, 3'b000};
    wire [11:0] prb_times_12 = prb_times_8 + prb_times_4;
    wire        coded = ack_mode == 2'd2;

    reg [11:0] dmrs_free;

    // data subcarriers of a DMRS symbol
    always @(*) begin
        dmrs_free = 12'd0;
        if (!dmrs_type && (cdm_groups == 2'd1)) begin
            dmrs_free = prb_times_4 + prb_times_2;
        end else if (dmrs_type && (cdm_groups == 2'd1)) begin
            dmrs_free = prb_times_8;
        end else if (dmrs_type && (cdm_groups == 2'd2)) begin
            dmrs_free = prb_times_4;
        end
    end

    // shared step rule: all REs, none, or a division
    wire [15:0] step_left = (state == CSI1) ? left_csi1 : left_csi2;
    wire        step_none = (step_left == 16'd0) | (span == 12'd0);
    wire        step_all = step_left >= {4'd0, span};

    // one quotient bit a cycle
    wire [12:0] partial = {remainder, dividend[11]};
    wire [12:0] reduced = partial - {1'b0, divisor};
    wire        fits = ~reduced[12];
    wire [11:0] quotient = {dividend[10:0], fits};

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            valid <= 1'b0;
            finished <= 1'b0;
        end else if (start) begin
            state <= SYMBOL;
            valid <= 1'b0;
            finished <= 1'b0;
        end else begin
            case (state)
                SYMBOL: begin
                    if (index >= symbols) begin
                        finished <= 1'b1;
                        state <= IDLE;
                    end else if (dmrs_mask[index] && (dmrs_positions != 12'd0)) begin
                        valid <= 1'b1;
                        state <= READY;
                    end else if (!dmrs_mask[index]) begin
                        state <= ACK;
                    end
                end
                ACK: begin
                    if (seen_dmrs && (left_ack != 16'd0) && (left_ack < {4'd0, full})) begin
                        state <= DIVIDE;
                    end else begin
                        state <= CSI1_SIZE;
                    end
                end
                CSI1_SIZE: begin
                    state <= CSI1;
                end
                CSI1: begin
                    if (!step_none && !step_all) begin
                        state <= DIVIDE;
                    end else begin
                        state <= CSI2_SIZE;
                    end
                end
                CSI2_SIZE: begin
                    state <= CSI2;
                end
                CSI2: begin
                    if (!step_none && !step_all) begin
                        state <= DIVIDE;
                    end else begin
                        valid <= 1'b1;
                        state <= READY;
                    end
                end
                DIVIDE: begin
                    if (bit_count == 4'd11) begin
                        state <= resume;
                        if (resume == READY) begin
                            valid <= 1'b1;
                        end
                    end
                end
                READY: begin
                    if (take) begin
                        valid <= 1'b0;
                        state <= SYMBOL;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // symbol walk and the slot's counts
    always @(posedge clk) begin
        if (start) begin
            index <= 4'd0;
            seen_dmrs <= 1'b0;
            full <= prb_times_12;
            dmrs_positions <= dmrs_free;
            left_ack <= (ack_mode != 2'd0) ? q_ack : 16'd0;
            left_csi1 <= q_csi1;
            left_csi2 <= q_csi2;
        end else begin
            case (state)
                SYMBOL: begin
                    if (index < symbols) begin
                        sym <= index;
                        if (dmrs_mask[index]) begin
                            seen_dmrs <= 1'b1;
                            positions <= dmrs_positions;
                            ack_count <= 12'd0;
                            ack_step <= 12'd1;
                            csi1_count <= 12'd0;
                            csi1_step <= 12'd1;
                            csi2_count <= 12'd0;
                            csi2_step <= 12'd1;
                            if (dmrs_positions == 12'd0) begin
                                index <= index + 4'd1;
                            end
                        end else begin
                            positions <= full;
                        end
                    end
                end
                ACK: begin
                    ack_step <= 12'd1;
                    if (!seen_dmrs || (left_ack == 16'd0)) begin
                        ack_count <= 12'd0;
                    end else if (left_ack >= {4'd0, full}) begin
                        ack_count <= full;
                        left_ack <= left_ack - {4'd0, full};
                    end else begin
                        ack_count <= left_ack[11:0];
                        left_ack <= 16'd0;
                    end
                end
                CSI1_SIZE: begin
                    span <= full - ack_count;
                end
                CSI1: begin
                    csi1_step <= 12'd1;
                    if (step_none) begin
                        csi1_count <= 12'd0;
                    end else if (step_all) begin
                        csi1_count <= span;
                        left_csi1 <= left_csi1 - {4'd0, span};
                    end else begin
                        csi1_count <= left_csi1[11:0];
                        left_csi1 <= 16'd0;
                    end
                end
                CSI2_SIZE: begin
                    span <= full - csi1_count - (coded ? ack_count : 12'd0);
                end
                CSI2: begin
                    csi2_step <= 12'd1;
                    if (step_none) begin
                        csi2_count <= 12'd0;
                    end else if (step_all) begin
                        csi2_count <= span;
                        left_csi2 <= left_csi2 - {4'd0, span};
                    end else begin
                        csi2_count <= left_csi2[11:0];
                        left_csi2 <= 16'd0;
                    end
                end
                DIVIDE: begin
                    if (bit_count == 4'd11) begin
                        case (target)
                            2'd0: ack_step <= quotient;
                            2'd1: csi1_step <= quotient;
                            default: csi2_step <= quotient;
                        endcase
                    end
                end
                READY: begin
                    if (take) begin
                        index <= index + 4'd1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // divider set-up and iterations
    always @(posedge clk) begin
        if ((state == ACK) && seen_dmrs && (left_ack != 16'd0) && (left_ack < {4'd0, full})) begin
            dividend <= full;
            divisor <= left_ack[11:0];
            remainder <= 12'd0;
            bit_count <= 4'd0;
            target <= 2'd0;
            resume <= CSI1_SIZE;
        end else if (((state == CSI1) || (state == CSI2)) && !step_none && !step_all) begin
            dividend <= span;
            divisor <= step_left[11:0];
            remainder <= 12'd0;
            bit_count <= 4'd0;
            target <= (state == CSI1) ? 2'd1 : 2'd2;
            resume <= (state == CSI1) ? CSI2_SIZE : READY;
        end else if (state == DIVIDE) begin
            dividend <= quotient;
            remainder <= fits ? reduced[11:0] : partial[11:0];
            bit_count <= bit_count + 4'd1;
        end
    end

endmodule
