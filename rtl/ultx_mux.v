// UCI/data multiplexer and scrambler, LANES layer-REs a cycle.
// A planner works out each symbol's HARQ-ACK (or reserved), CSI part 1 and
// CSI part 2 counts and steps one symbol ahead, and a window of positions then
// passes one selection stage per placement step and a stage that turns the
// classes into stream and chunk selects. Windows wait in a two-entry queue
// until every stream they use holds two cycles of takes, because each take
// leaves in a register. The next cycle cuts and scrambles the bits, and the
// layer split follows one register later.
module ultx_mux #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // slot parameters
    input  wire [8:0]           cfg_prb_count,
    input  wire [3:0]           cfg_symbols,
    input  wire [3:0]           cfg_qm,
    input  wire                 cfg_two_layers,
    input  wire                 cfg_dmrs_type,
    input  wire [1:0]           cfg_cdm_groups,
    input  wire [13:0]          cfg_dmrs_mask,
    input  wire [30:0]          cfg_c_init,
    input  wire [1:0]           cfg_ack_mode,
    input  wire [15:0]          cfg_q_ack,
    input  wire [15:0]          cfg_q_csi1,
    input  wire [15:0]          cfg_q_csi2,
    input  wire                 grant_accept,
    input  wire                 slot_start,
    output reg                  mux_done,

    // bit streams
    input  wire [63:0]          ack_window,
    input  wire [LANES/8+6:0]   ack_count,
    output reg  [LANES/8+5:0]   ack_take,
    input  wire [63:0]          csi1_window,
    input  wire [LANES/8+6:0]   csi1_count,
    output reg  [LANES/8+5:0]   csi1_take,
    input  wire [63:0]          csi2_window,
    input  wire [LANES/8+6:0]   csi2_count,
    output reg  [LANES/8+5:0]   csi2_take,
    input  wire [63:0]          data_block,
    input  wire                 data_block_valid,
    output wire                 data_block_done,

    // reserved-RE scrambling bits
    output reg                  rsv_valid,
    output reg  [LANES/8+5:0]   rsv_nbits,
    output reg  [8*LANES-1:0]   rsv_bits,
    input  wire                 rsv_ready,

    // assembly
    output reg                  asm_valid,
    input  wire                 asm_ready,
    output wire [3:0]           asm_sym,
    output reg  [3:0]           asm_nre,
    output reg  [8*LANES-1:0]   asm_layer0,
    output reg  [8*LANES-1:0]   asm_layer1,
    output reg                  asm_last,

    // reserved layout
    output reg                  rsv_sym_valid,
    output reg  [3:0]           rsv_sym,
    output reg  [11:0]          rsv_count,
    output reg  [11:0]          rsv_step,
    output reg  [15:0]          rsv_first_bits,

    output wire                 stat_mux_sym
);

    localparam WIDTH = 8 * LANES;
    localparam TAKE_W = LANES / 8 + 6;
    localparam LANE_W = (LANES == 8) ? 3 : (LANES == 4) ? 2 : 1;
    localparam HALF = LANES / 2;

    localparam DATA = 2'd0;
    localparam ACK  = 2'd1;
    localparam CSI1 = 2'd2;
    localparam CSI2 = 2'd3;

    // fields of a queued window
    localparam E_LAST       = 0;
    localparam E_NRE        = 1;
    localparam E_STREAM     = 5;
    localparam E_CHUNK      = E_STREAM + 2 * LANES;
    localparam E_VALID      = E_CHUNK + LANE_W * LANES;
    localparam E_NEED       = E_VALID + LANES;
    localparam E_USES       = E_NEED + 4 * TAKE_W;
    localparam E_SCRAMBLE   = E_USES + 4;
    localparam E_RSV_ANY    = E_SCRAMBLE + 7;
    localparam E_RSV_SOURCE = E_RSV_ANY + 1;
    localparam E_RSV_VALID  = E_RSV_SOURCE + LANE_W * LANES;
    localparam E_RSV_NBITS  = E_RSV_VALID + LANES;
    localparam ENTRY_W      = E_RSV_NBITS + TAKE_W;

    wire gated_clk;
    reg  slot_active;

    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_active | mux_done | slot_start | grant_accept | data_block_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // slot settings
    reg [3:0] qm;
    reg       two_layers;
    reg       coded;
    reg       reserved;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            qm <= 4'd2;
            two_layers <= 1'b0;
            coded <= 1'b0;
            reserved <= 1'b0;
        end else if (slot_start) begin
            qm <= cfg_qm;
            two_layers <= cfg_two_layers;
            coded <= cfg_ack_mode == 2'd2;
            reserved <= cfg_ack_mode == 2'd1;
        end
    end

    // planner
    wire        plan_valid;
    wire        plan_finished;
    wire [3:0]  plan_sym;
    wire [11:0] plan_positions;
    wire [11:0] plan_ack_count;
    wire [11:0] plan_ack_step;
    wire [11:0] plan_csi1_count;
    wire [11:0] plan_csi1_step;
    wire [11:0] plan_csi2_count;
    wire [11:0] plan_csi2_step;
    wire        start_symbol;

    ultx_mux_plan u_plan (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .start      (slot_start),
        .prb_count  (cfg_prb_count),
        .symbols    (cfg_symbols),
        .dmrs_type  (cfg_dmrs_type),
        .cdm_groups (cfg_cdm_groups),
        .dmrs_mask  (cfg_dmrs_mask),
        .ack_mode   (cfg_ack_mode),
        .q_ack      (cfg_q_ack),
        .q_csi1     (cfg_q_csi1),
        .q_csi2     (cfg_q_csi2),
        .take       (start_symbol),
        .valid      (plan_valid),
        .finished   (plan_finished),
        .sym        (plan_sym),
        .positions  (plan_positions),
        .ack_count  (plan_ack_count),
        .ack_step   (plan_ack_step),
        .csi1_count (plan_csi1_count),
        .csi1_step  (plan_csi1_step),
        .csi2_count (plan_csi2_count),
        .csi2_step  (plan_csi2_step)
    );

    // scrambler, stepped by the window in the cut stage
    reg                x_valid;
    reg  [ENTRY_W-1:0] x_entry;
    wire               scrambler_ready;
    wire [WIDTH-1:0]   scrambler_bits;

    ultx_scrambler #(
        .LANES (LANES)
    ) u_scrambler (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .start     (slot_start),
        .c_init    (cfg_c_init),
        .step_bits (x_entry[E_SCRAMBLE +: 7]),
        .step      (x_valid),
        .ready     (scrambler_ready),
        .bits      (scrambler_bits)
    );

    // symbol sequencing
    reg              running;
    reg              generating;
    reg  [3:0]       symbol;
    reg  [11:0]      remaining;
    reg  [LANES-1:0] window_mask;
    reg              window_last;
    wire             advance;
    wire             asm_pop = asm_valid & asm_ready;

    wire [3:0]  per_cycle = two_layers ? HALF : LANES;
    wire [11:0] remaining_after = remaining - {8'd0, per_cycle};

    assign start_symbol = slot_active & ~running & plan_valid & scrambler_ready;
    assign stat_mux_sym = running;
    assign asm_sym = symbol;

    function automatic [LANES-1:0] mask_of;
        input [11:0] positions;
        input [3:0]  width;
        integer      index;
        begin
            for (index = 0; index < LANES; index = index + 1) begin
                mask_of[index] = (index < width) & (index < positions);
            end
        end
    endfunction

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            generating <= 1'b0;
            symbol <= 4'd0;
        end else if (start_symbol) begin
            running <= 1'b1;
            generating <= 1'b1;
            symbol <= plan_sym;
        end else begin
            if (asm_pop & asm_last) begin
                running <= 1'b0;
            end
            if (advance & generating & window_last) begin
                generating <= 1'b0;
            end
        end
    end

    // The mask of the next window is registered with the count, so the first
    // selection stage starts from a register.
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            window_mask <= {LANES{1'b0}};
        end else if (start_symbol) begin
            window_mask <= mask_of(plan_positions, per_cycle);
        end else if (advance & generating) begin
            window_mask <= window_last ? {LANES{1'b0}} : mask_of(remaining_after, per_cycle);
        end
    end

    always @(posedge gated_clk) begin
        if (start_symbol) begin
            remaining <= plan_positions;
            window_last <= plan_positions <= {8'd0, per_cycle};
        end else if (advance & generating) begin
            remaining <= remaining_after;
            window_last <= remaining_after <= {8'd0, per_cycle};
        end
    end

    // stage registers
    reg             w0_valid;
    reg             w0_last;
    reg [LANES-1:0] w0_mask;
    reg [LANES-1:0] w0_ack;
    reg             w1_valid;
    reg             w1_last;
    reg [LANES-1:0] w1_mask;
    reg [LANES-1:0] w1_ack;
    reg [LANES-1:0] w1_reserved;
    reg [LANES-1:0] w1_csi1;
    reg             w2_valid;
    reg             w2_last;
    reg [LANES-1:0] w2_mask;
    reg [LANES-1:0] w2_ack;
    reg [LANES-1:0] w2_reserved;
    reg [LANES-1:0] w2_csi1;
    reg [LANES-1:0] w2_csi2;

    wire [LANES-1:0] hit_ack;
    wire [LANES-1:0] hit_csi1;
    wire [LANES-1:0] hit_csi2;

    // HARQ-ACK or reserved REs
    ultx_mux_select #(
        .LANES (LANES)
    ) u_select_ack (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .load       (start_symbol),
        .load_count (plan_ack_count),
        .load_step  (plan_ack_step),
        .advance    (advance & generating),
        .avail      (window_mask),
        .hit        (hit_ack)
    );

    // CSI part 1 avoids both HARQ-ACK and reserved REs
    ultx_mux_select #(
        .LANES (LANES)
    ) u_select_csi1 (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .load       (start_symbol),
        .load_count (plan_csi1_count),
        .load_step  (plan_csi1_step),
        .advance    (advance & w0_valid),
        .avail      (w0_mask & ~w0_ack),
        .hit        (hit_csi1)
    );

    // CSI part 2 may use reserved REs
    ultx_mux_select #(
        .LANES (LANES)
    ) u_select_csi2 (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .load       (start_symbol),
        .load_count (plan_csi2_count),
        .load_step  (plan_csi2_step),
        .advance    (advance & w1_valid),
        .avail      (w1_mask & ~w1_csi1 & ~w1_ack),
        .hit        (hit_csi2)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            w0_valid <= 1'b0;
            w1_valid <= 1'b0;
            w2_valid <= 1'b0;
        end else if (advance) begin
            w0_valid <= generating;
            w1_valid <= w0_valid;
            w2_valid <= w1_valid;
        end
    end

    always @(posedge gated_clk) begin
        if (advance) begin
            w0_last <= window_last;
            w0_mask <= window_mask;
            w0_ack <= hit_ack;
            w1_last <= w0_last;
            w1_mask <= w0_mask;
            w1_ack <= w0_ack & {LANES{coded}};
            w1_reserved <= w0_ack & {LANES{reserved}};
            w1_csi1 <= hit_csi1;
            w2_last <= w1_last;
            w2_mask <= w1_mask;
            w2_ack <= w1_ack;
            w2_reserved <= w1_reserved;
            w2_csi1 <= w1_csi1;
            w2_csi2 <= hit_csi2;
        end
    end

    // classes, ranks and selects of a window
    reg [4*LANES-1:0]      member;
    reg [4*(LANES+1)*4-1:0] class_below;
    reg [4*LANES-1:0]      rank;
    reg [15:0]             class_total;
    reg [LANES-1:0]        reserved_lane;
    reg [4*LANES-1:0]      reserved_rank;
    reg [3:0]              reserved_total;
    reg [3:0]              window_count;
    reg [2*LANES-1:0]      class_of;
    reg [2*LANES-1:0]      stream_next;
    reg [LANE_W*LANES-1:0] chunk_next;
    reg [LANES-1:0]        slot_valid_next;
    reg [LANE_W*LANES-1:0] rsv_source_next;
    reg [LANES-1:0]        rsv_valid_next;
    reg [3:0]              found;
    integer                lane;
    integer                other;
    integer                kind;
    integer                slot;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            member[ACK*LANES + lane] = w2_ack[lane];
            member[CSI1*LANES + lane] = ~w2_ack[lane] & w2_csi1[lane];
            member[CSI2*LANES + lane] = ~w2_ack[lane] & ~w2_csi1[lane] & w2_csi2[lane];
            member[DATA*LANES + lane] = w2_mask[lane] & ~w2_ack[lane] & ~w2_csi1[lane] & ~w2_csi2[lane];
            reserved_lane[lane] = w2_reserved[lane];
            class_of[2*lane] = member[ACK*LANES + lane] | member[CSI2*LANES + lane];
            class_of[2*lane+1] = member[CSI1*LANES + lane] | member[CSI2*LANES + lane];
        end

        // members of each class below every lane; a lane's rank is the count
        // of its own class
        for (kind = 0; kind < 4; kind = kind + 1) begin
            class_below[4*(LANES+1)*kind +: 4] = 4'd0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                class_below[4*(LANES+1)*kind + 4*(lane+1) +: 4] = class_below[4*(LANES+1)*kind + 4*lane +: 4]
                                                                 + member[kind*LANES + lane];
            end
            class_total[4*kind +: 4] = class_below[4*(LANES+1)*kind + 4*LANES +: 4];
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            rank[4*lane +: 4] = 4'd0;
            for (kind = 0; kind < 4; kind = kind + 1) begin
                rank[4*lane +: 4] = rank[4*lane +: 4] | ({4{member[kind*LANES + lane]}} & class_below[4*(LANES+1)*kind + 4*lane +: 4]);
            end
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            reserved_rank[4*lane +: 4] = 4'd0;
            for (other = 0; other < lane; other = other + 1) begin
                reserved_rank[4*lane +: 4] = reserved_rank[4*lane +: 4] + reserved_lane[other];
            end
        end
        window_count = 4'd0;
        reserved_total = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            window_count = window_count + w2_mask[lane];
            reserved_total = reserved_total + reserved_lane[lane];
        end

        // one Qm-bit chunk per slot, two slots per lane with two layers
        for (slot = 0; slot < LANES; slot = slot + 1) begin
            if (two_layers) begin
                lane = slot / 2;
                stream_next[2*slot +: 2] = class_of[2*lane +: 2];
                chunk_next[LANE_W*slot +: LANE_W] = 2 * rank[4*lane +: 4] + (slot % 2);
                slot_valid_next[slot] = w2_mask[lane];
            end else begin
                stream_next[2*slot +: 2] = class_of[2*slot +: 2];
                chunk_next[LANE_W*slot +: LANE_W] = rank[4*slot +: 4];
                slot_valid_next[slot] = w2_mask[slot];
            end
        end

        // reserved REs' scrambling chunks, packed
        for (slot = 0; slot < LANES; slot = slot + 1) begin
            rsv_source_next[LANE_W*slot +: LANE_W] = {LANE_W{1'b0}};
            if (two_layers) begin
                found = slot / 2;
            end else begin
                found = slot;
            end
            rsv_valid_next[slot] = found < reserved_total;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (reserved_lane[lane] && (reserved_rank[4*lane +: 4] == found)) begin
                    if (two_layers) begin
                        rsv_source_next[LANE_W*slot +: LANE_W] = 2 * lane + (slot % 2);
                    end else begin
                        rsv_source_next[LANE_W*slot +: LANE_W] = lane;
                    end
                end
            end
        end
    end

    // Bits taken for every count of REs, kept in registers for the slot,
    // so that no multiplier follows the counts
    reg [7*(LANES+1)-1:0] need_of;
    integer               count;

    always @(posedge gated_clk) begin
        for (count = 0; count <= LANES; count = count + 1) begin
            need_of[7*count +: 7] <= (count * qm) << two_layers;
        end
    end

    wire [6:0]        scramble_bits = need_of[7*window_count +: 7];
    wire [TAKE_W-1:0] data_need = need_of[7*class_total[4*DATA +: 4] +: 7];
    wire [TAKE_W-1:0] ack_need = need_of[7*class_total[4*ACK +: 4] +: 7];
    wire [TAKE_W-1:0] csi1_need = need_of[7*class_total[4*CSI1 +: 4] +: 7];
    wire [TAKE_W-1:0] csi2_need = need_of[7*class_total[4*CSI2 +: 4] +: 7];
    wire [TAKE_W-1:0] rsv_need = need_of[7*reserved_total +: 7];

    wire [3:0] uses_next;

    assign uses_next[DATA] = member[DATA*LANES +: LANES] != {LANES{1'b0}};
    assign uses_next[ACK] = member[ACK*LANES +: LANES] != {LANES{1'b0}};
    assign uses_next[CSI1] = member[CSI1*LANES +: LANES] != {LANES{1'b0}};
    assign uses_next[CSI2] = member[CSI2*LANES +: LANES] != {LANES{1'b0}};

    wire [ENTRY_W-1:0] entry_next = {rsv_need, rsv_valid_next, rsv_source_next, reserved_lane != {LANES{1'b0}},
                                     scramble_bits, uses_next, csi2_need, csi1_need, ack_need, data_need,
                                     slot_valid_next, chunk_next, stream_next, window_count,
                                     w2_last};

    // Two-entry window queue; the front stops on a registered full flag
    reg  [ENTRY_W-1:0] entry0;
    reg  [ENTRY_W-1:0] entry1;
    reg                write_slot;
    reg                read_slot;
    reg  [1:0]         queued;
    wire               fire;
    wire               push = advance & w2_valid;
    wire [ENTRY_W-1:0] head = read_slot ? entry1 : entry0;

    assign advance = queued != 2'd2;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            queued <= 2'd0;
        end else begin
            write_slot <= write_slot ^ push;
            read_slot <= read_slot ^ fire;
            queued <= queued + {1'b0, push} - {1'b0, fire};
        end
    end

    always @(posedge gated_clk) begin
        if (push & ~write_slot) begin
            entry0 <= entry_next;
        end
        if (push & write_slot) begin
            entry1 <= entry_next;
        end
    end

    // A stream is ready when its count covers this cycle's take and the
    // next. The output queues are counted from registers too, so the
    // decision only drives the queue's read side and the take registers.
    reg  [2:0] asm_tokens;
    reg  [1:0] rsv_tokens;
    wire [3:0] stream_ready;
    wire       data_ready;

    assign stream_ready[DATA] = data_ready;
    assign stream_ready[ACK] = ack_count >= 2 * WIDTH;
    assign stream_ready[CSI1] = csi1_count >= 2 * WIDTH;
    assign stream_ready[CSI2] = csi2_count >= 2 * WIDTH;

    wire streams_ok = &(stream_ready | ~head[E_USES +: 4]);
    wire asm_room = asm_tokens != 3'd4;
    wire rsv_room = ~head[E_RSV_ANY] | (rsv_tokens != 2'd3);

    assign fire = (queued != 2'd0) & streams_ok & asm_room & rsv_room;

    reg [TAKE_W-1:0] data_take;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            data_take <= {TAKE_W{1'b0}};
            ack_take <= {TAKE_W{1'b0}};
            csi1_take <= {TAKE_W{1'b0}};
            csi2_take <= {TAKE_W{1'b0}};
        end else begin
            data_take <= head[E_NEED + TAKE_W*DATA +: TAKE_W] & {TAKE_W{fire}};
            ack_take <= head[E_NEED + TAKE_W*ACK +: TAKE_W] & {TAKE_W{fire}};
            csi1_take <= head[E_NEED + TAKE_W*CSI1 +: TAKE_W] & {TAKE_W{fire}};
            csi2_take <= head[E_NEED + TAKE_W*CSI2 +: TAKE_W] & {TAKE_W{fire}};
        end
    end

    // Shared-channel window, kept here rather than in the buffer's narrow
    // channel. Each word the window leaves returns a credit to the buffer.
    wire [WIDTH-1:0] data_window;

    ultx_stream_window #(
        .LANES (LANES),
        .DEPTH ((LANES == 8) ? 6 : 4)
    ) u_data (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .flush      (grant_accept),
        .word       (data_block),
        .word_valid (data_block_valid),
        .take       (data_take),
        .window     (data_window),
        .ready      (data_ready),
        .done       (data_block_done),
        .held       ()
    );

    // cut stage, in the cycle the takes are shown
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
        end else begin
            x_valid <= fire;
        end
    end

    always @(posedge gated_clk) begin
        x_entry <= head;
    end

    function automatic [7:0] chunk_at;
        input [63:0]  window;
        input [3:0]   order;
        input integer position;
        begin
            case (order)
                4'd2:    chunk_at = {6'd0, window[2*position +: 2]};
                4'd4:    chunk_at = {4'd0, window[4*position +: 4]};
                4'd6:    chunk_at = {2'd0, window[6*position +: 6]};
                default: chunk_at = window[8*position +: 8];
            endcase
        end
    endfunction

    function automatic [WIDTH-1:0] place_chunk;
        input [WIDTH-1:0] vector;
        input [7:0]       value;
        input [3:0]       order;
        input integer     position;
        begin
            place_chunk = vector;
            case (order)
                4'd2:    place_chunk[2*position +: 2] = value[1:0];
                4'd4:    place_chunk[4*position +: 4] = value[3:0];
                4'd6:    place_chunk[6*position +: 6] = value[5:0];
                default: place_chunk[8*position +: 8] = value;
            endcase
        end
    endfunction

    // a slot's chunk never lies beyond the slot itself, and a reserved chunk
    // never before its output position
    function automatic [7:0] chunk_upto;
        input [WIDTH-1:0]  chunks;
        input [LANE_W-1:0] select;
        input integer      limit;
        integer            candidate;
        begin
            chunk_upto = chunks[7:0];
            for (candidate = 1; candidate < LANES; candidate = candidate + 1) begin
                if ((candidate <= limit) && (select == candidate)) begin
                    chunk_upto = chunks[8*candidate +: 8];
                end
            end
        end
    endfunction

    function automatic [7:0] chunk_from;
        input [WIDTH-1:0]  chunks;
        input [LANE_W-1:0] select;
        input integer      limit;
        integer            candidate;
        begin
            chunk_from = chunks[8*limit +: 8];
            for (candidate = 0; candidate < LANES; candidate = candidate + 1) begin
                if ((candidate > limit) && (select == candidate)) begin
                    chunk_from = chunks[8*candidate +: 8];
                end
            end
        end
    endfunction

    // cut the chunks from the stream windows and scramble them
    reg [WIDTH-1:0] data_chunk;
    reg [WIDTH-1:0] ack_chunk;
    reg [WIDTH-1:0] csi1_chunk;
    reg [WIDTH-1:0] csi2_chunk;
    reg [WIDTH-1:0] scrambler_chunk;
    reg [WIDTH-1:0] picked;
    reg [WIDTH-1:0] slot_next;
    reg [WIDTH-1:0] rsv_chunk_next;
    reg [WIDTH-1:0] rsv_bits_next;
    wire [63:0]     scrambler_wide = scrambler_bits;
    integer         index;

    always @(*) begin
        for (index = 0; index < LANES; index = index + 1) begin
            data_chunk[8*index +: 8] = chunk_at({{(64-WIDTH){1'b0}}, data_window}, qm, index);
            ack_chunk[8*index +: 8] = chunk_at(ack_window, qm, index);
            csi1_chunk[8*index +: 8] = chunk_at(csi1_window, qm, index);
            csi2_chunk[8*index +: 8] = chunk_at(csi2_window, qm, index);
            scrambler_chunk[8*index +: 8] = chunk_at(scrambler_wide, qm, index);
        end
        for (index = 0; index < LANES; index = index + 1) begin
            case (x_entry[E_STREAM + 2*index +: 2])
                ACK:     picked = ack_chunk;
                CSI1:    picked = csi1_chunk;
                CSI2:    picked = csi2_chunk;
                default: picked = data_chunk;
            endcase
            slot_next[8*index +: 8] = (chunk_upto(picked, x_entry[E_CHUNK + LANE_W*index +: LANE_W], index) ^ scrambler_chunk[8*index +: 8])
                                      & {8{x_entry[E_VALID + index]}};
            rsv_chunk_next[8*index +: 8] = chunk_from(scrambler_chunk, x_entry[E_RSV_SOURCE + LANE_W*index +: LANE_W], index)
                                           & {8{x_entry[E_RSV_VALID + index]}};
        end
        rsv_bits_next = {WIDTH{1'b0}};
        for (index = 0; index < LANES; index = index + 1) begin
            rsv_bits_next = place_chunk(rsv_bits_next, rsv_chunk_next[8*index +: 8], qm, index);
        end
    end

    // scrambled chunks, one register before the layer split
    reg             y_valid;
    reg             y_last;
    reg [3:0]       y_nre;
    reg [WIDTH-1:0] y_slots;
    reg [1:0]       skid_count;
    wire            asm_full = asm_valid & (skid_count == 2'd2);
    wire            y_move = y_valid & ~asm_full;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else if (x_valid) begin
            y_valid <= 1'b1;
        end else if (y_move) begin
            y_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (x_valid) begin
            y_last <= x_entry[E_LAST];
            y_nre <= x_entry[E_NRE +: 4];
            y_slots <= slot_next;
        end
    end

    // split over the layers
    reg [WIDTH-1:0] layer0_next;
    reg [WIDTH-1:0] layer1_next;
    integer         part;

    always @(*) begin
        layer0_next = {WIDTH{1'b0}};
        layer1_next = {WIDTH{1'b0}};
        for (part = 0; part < LANES; part = part + 1) begin
            if (two_layers) begin
                if (part % 2 == 0) begin
                    layer0_next = place_chunk(layer0_next, y_slots[8*part +: 8], qm, part / 2);
                end else begin
                    layer1_next = place_chunk(layer1_next, y_slots[8*part +: 8], qm, part / 2);
                end
            end else begin
                layer0_next = place_chunk(layer0_next, y_slots[8*part +: 8], qm, part);
            end
        end
    end

    // Assembly output: the output register and two skid entries, so that
    // asm_ready only loads registers. Every window in flight from the take
    // onwards holds a token, and a take needs a free one. The tokens also
    // make sure the skid entry under the write pointer is free, so it is
    // written on every push whether or not the push stays there.
    localparam SKID_W = 2 * WIDTH + 5;

    reg  [SKID_W-1:0] skid0;
    reg  [SKID_W-1:0] skid1;
    reg               skid_read;
    reg               skid_write;
    wire [SKID_W-1:0] incoming = {y_last, y_nre, layer1_next, layer0_next};
    wire [SKID_W-1:0] skid_head = skid_read ? skid1 : skid0;
    wire              asm_load = ~asm_valid | asm_ready;
    wire              skid_any = skid_count != 2'd0;
    wire              from_skid = asm_load & skid_any;
    wire              to_skid = y_move & ~(asm_load & ~skid_any);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            asm_valid <= 1'b0;
            asm_nre <= 4'd0;
            asm_last <= 1'b0;
            skid_count <= 2'd0;
            skid_read <= 1'b0;
            skid_write <= 1'b0;
            asm_tokens <= 3'd0;
        end else begin
            if (asm_load) begin
                asm_valid <= skid_any | y_move;
                if (skid_any) begin
                    asm_nre <= skid_head[2*WIDTH +: 4];
                    asm_last <= skid_head[2*WIDTH+4];
                end else if (y_move) begin
                    asm_nre <= y_nre;
                    asm_last <= y_last;
                end
            end
            skid_count <= skid_count + {1'b0, to_skid} - {1'b0, from_skid};
            skid_read <= skid_read ^ from_skid;
            skid_write <= skid_write ^ to_skid;
            asm_tokens <= asm_tokens + {2'd0, fire} - {2'd0, asm_pop};
        end
    end

    always @(posedge gated_clk) begin
        if (asm_load) begin
            if (skid_any) begin
                asm_layer0 <= skid_head[WIDTH-1:0];
                asm_layer1 <= skid_head[WIDTH +: WIDTH];
            end else if (y_move) begin
                asm_layer0 <= layer0_next;
                asm_layer1 <= layer1_next;
            end
        end
        if (y_move & ~skid_write) begin
            skid0 <= incoming;
        end
        if (y_move & skid_write) begin
            skid1 <= incoming;
        end
    end

    // reserved-RE bits to the store, the same way from the cut stage
    localparam RSV_SKID_W = WIDTH + TAKE_W;

    reg  [RSV_SKID_W-1:0] rsv_skid0;
    reg  [RSV_SKID_W-1:0] rsv_skid1;
    reg  [1:0]            rsv_skid_count;
    reg                   rsv_skid_read;
    reg                   rsv_skid_write;
    wire [RSV_SKID_W-1:0] rsv_incoming = {x_entry[E_RSV_NBITS +: TAKE_W], rsv_bits_next};
    wire [RSV_SKID_W-1:0] rsv_skid_head = rsv_skid_read ? rsv_skid1 : rsv_skid0;
    wire                  rsv_push = x_valid & x_entry[E_RSV_ANY];
    wire                  rsv_pop = rsv_valid & rsv_ready;
    wire                  rsv_load = ~rsv_valid | rsv_ready;
    wire                  rsv_skid_any = rsv_skid_count != 2'd0;
    wire                  rsv_from_skid = rsv_load & rsv_skid_any;
    wire                  rsv_to_skid = rsv_push & ~(rsv_load & ~rsv_skid_any);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            rsv_valid <= 1'b0;
            rsv_nbits <= {TAKE_W{1'b0}};
            rsv_skid_count <= 2'd0;
            rsv_skid_read <= 1'b0;
            rsv_skid_write <= 1'b0;
            rsv_tokens <= 2'd0;
        end else begin
            if (rsv_load) begin
                rsv_valid <= rsv_skid_any | rsv_push;
                if (rsv_skid_any) begin
                    rsv_nbits <= rsv_skid_head[WIDTH +: TAKE_W];
                end else if (rsv_push) begin
                    rsv_nbits <= x_entry[E_RSV_NBITS +: TAKE_W];
                end
            end
            rsv_skid_count <= rsv_skid_count + {1'b0, rsv_to_skid} - {1'b0, rsv_from_skid};
            rsv_skid_read <= rsv_skid_read ^ rsv_from_skid;
            rsv_skid_write <= rsv_skid_write ^ rsv_to_skid;
            rsv_tokens <= rsv_tokens + {1'b0, fire & head[E_RSV_ANY]} - {1'b0, rsv_pop};
        end
    end

    always @(posedge gated_clk) begin
        if (rsv_load) begin
            if (rsv_skid_any) begin
                rsv_bits <= rsv_skid_head[WIDTH-1:0];
            end else begin
                rsv_bits <= rsv_bits_next;
            end
        end
        if (rsv_push & ~rsv_skid_write) begin
            rsv_skid0 <= rsv_incoming;
        end
        if (rsv_push & rsv_skid_write) begin
            rsv_skid1 <= rsv_incoming;
        end
    end

    // reserved layout for the grid controller
    wire        reserved_start = start_symbol & reserved & (plan_ack_count != 12'd0);
    wire [16:0] first_mask = (17'd1 << ({1'b0, qm} << two_layers)) - 17'd1;
    reg         first_taken;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            rsv_sym_valid <= 1'b0;
            rsv_sym <= 4'd0;
            rsv_count <= 12'd0;
            rsv_step <= 12'd0;
        end else begin
            rsv_sym_valid <= reserved_start;
            if (reserved_start) begin
                rsv_sym <= plan_sym;
                rsv_count <= plan_ack_count;
                rsv_step <= plan_ack_step;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            first_taken <= 1'b0;
            rsv_first_bits <= 16'd0;
        end else if (slot_start) begin
            first_taken <= 1'b0;
            rsv_first_bits <= 16'd0;
        end else if (rsv_push & ~first_taken) begin
            first_taken <= 1'b1;
            rsv_first_bits <= rsv_bits_next[15:0] & first_mask[15:0];
        end
    end

    // slot end
    wire slot_end = slot_active & plan_finished & ~running & (asm_tokens == 3'd0) & (rsv_tokens == 2'd0);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            mux_done <= 1'b0;
        end else begin
            mux_done <= slot_end & ~slot_start;
            if (slot_start) begin
                slot_active <= 1'b1;
            end else if (slot_end) begin
                slot_active <= 1'b0;
            end
        end
    end

endmodule
