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

    localparam IDLE    = 3'd0;
    localparam SYMBOL  = 3'd1;
    localparam COMPARE = 3'd2;
    localparam STEP    = 3'd3;
    localparam SIZE    = 3'd4;
    localparam DIVIDE  = 3'd5;
    localparam READY   = 3'd6;

    // kept in its binary code: a recoded state machine leaves registers that
    // sign-off cannot pair with the RTL (the rtl check of run R05)
    (* fsm_encoding = "none" *)
    reg [2:0]  state;
    reg [1:0]  part;
    reg [3:0]  index;
    reg        seen_dmrs;
    reg [11:0] full;
    reg [11:0] dmrs_positions;
    reg [13:0] left_ack;
    reg [13:0] left_csi1;
    reg [13:0] left_csi2;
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

    // one placement step: all REs of the span, none, or a division
    reg  [13:0] left;
    reg  [11:0] taken;

    always @(*) begin
        case (part)
            2'd0:    left = left_ack;
            2'd1:    left = left_csi1;
            default: left = left_csi2;
        endcase
        case (part)
            2'd0:    taken = ack_count;
            default: taken = csi1_count;
        endcase
    end

    // the comparison is registered, so the step itself is one cycle later
    reg         step_active;
    reg         step_all;

    reg  [13:0] left_less_span;

    always @(posedge clk) begin
        step_active <= (left != 14'd0) & (span != 12'd0) & ((part != 2'd0) | seen_dmrs);
        step_all <= left >= {2'd0, span};
        left_less_span <= left - {2'd0, span};
    end

    wire        step_divide = step_active & ~step_all;
    wire [11:0] step_count = ~step_active ? 12'd0 : step_all ? span : left[11:0];
    wire [13:0] left_next = ~step_active ? left : step_all ? left_less_span : 14'd0;
    wire [11:0] span_next = ((part == 2'd1) & ~coded ? full : span) - taken;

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
                        state <= COMPARE;
                    end
                end
                COMPARE: begin
                    state <= STEP;
                end
                STEP: begin
                    state <= step_divide ? DIVIDE : SIZE;
                end
                SIZE: begin
                    if (part == 2'd2) begin
                        valid <= 1'b1;
                        state <= READY;
                    end else begin
                        state <= COMPARE;
                    end
                end
                DIVIDE: begin
                    if (bit_count == 4'd11) begin
                        state <= SIZE;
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

    // symbol walk, counts and steps
    always @(posedge clk) begin
        if (start) begin
            index <= 4'd0;
            seen_dmrs <= 1'b0;
            full <= prb_times_12;
            dmrs_positions <= dmrs_free;
            left_ack <= (ack_mode != 2'd0) ? q_ack[13:0] : 14'd0;
            left_csi1 <= q_csi1[13:0];
            left_csi2 <= q_csi2[13:0];
        end else begin
            case (state)
                SYMBOL: begin
                    sym <= index;
                    span <= full;
                    part <= 2'd0;
                    ack_count <= 12'd0;
                    ack_step <= 12'd1;
                    csi1_count <= 12'd0;
                    csi1_step <= 12'd1;
                    csi2_count <= 12'd0;
                    csi2_step <= 12'd1;
                    if (dmrs_mask[index]) begin
                        seen_dmrs <= 1'b1;
                        positions <= dmrs_positions;
                        if (dmrs_positions == 12'd0) begin
                            index <= index + 4'd1;
                        end
                    end else begin
                        positions <= full;
                    end
                end
                STEP: begin
                    case (part)
                        2'd0: begin
                            ack_count <= step_count;
                            left_ack <= left_next;
                        end
                        2'd1: begin
                            csi1_count <= step_count;
                            left_csi1 <= left_next;
                        end
                        default: begin
                            csi2_count <= step_count;
                            left_csi2 <= left_next;
                        end
                    endcase
                end
                SIZE: begin
                    span <= span_next;
                    part <= part + 2'd1;
                end
                DIVIDE: begin
                    if (bit_count == 4'd11) begin
                        case (part)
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
        if ((state == STEP) && step_divide) begin
            dividend <= span;
            divisor <= left[11:0];
            remainder <= 12'd0;
            bit_count <= 4'd0;
        end else if (state == DIVIDE) begin
            dividend <= quotient;
            remainder <= fits ? reduced[11:0] : partial[11:0];
            bit_count <= bit_count + 4'd1;
        end
    end

endmodule
