// Grid controller. The packer fills bank pair A, then B, then A again once
// the readout has released it, one symbol to a pair and one bank to a layer.
// A symbol that holds reserved REs is offered to the readout only after the
// late HARQ-ACK engine has merged it or the slot's HARQ-ACK has been resolved
// without it. Each bank is used by exactly one of the packer, the merge
// engine or the readout at a time, so the wrapper requests need no arbiter.
// Each layer's datapath is a lane beside its two banks, and the beats from
// the multiplexer pass an input register first.
module ultx_grid #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               scan_mode,

    input  wire               asm_valid,
    output reg                asm_ready,
    input  wire [3:0]         asm_sym,
    input  wire [3:0]         asm_nre,
    input  wire [8*LANES-1:0] asm_layer0,
    input  wire [8*LANES-1:0] asm_layer1,
    input  wire               asm_last,

    input  wire               rsv_sym_valid,
    input  wire [3:0]         rsv_sym,
    input  wire [11:0]        rsv_count,
    input  wire [11:0]        rsv_step,
    input  wire [15:0]        rsv_first_bits,

    input  wire [3:0]         cfg_qm,
    input  wire               cfg_two_layers,
    input  wire [1:0]         cfg_ack_mode,
    input  wire [15:0]        cfg_q_ack,
    input  wire               slot_start,

    input  wire               ack_valid,
    input  wire               ack_absent,
    input  wire               ack_two_bits,
    input  wire [1:0]         ack_bits,
    input  wire [15:0]        ack_q,
    output wire               ack_done,

    output wire               lack_req,
    output wire [7:0]         lack_addr,
    input  wire               lack_rvalid,
    input  wire [63:0]        lack_rdata,

    output reg                bank_ready,
    output wire               bank_pair,
    output reg  [3:0]         bank_sym,
    input  wire               rd_req,
    input  wire               rd_layer,
    input  wire [7:0]         rd_addr,
    output wire               rd_rvalid,
    output wire [127:0]       rd_rdata,
    input  wire               bank_release,

    output wire               stat_ack_merged
);

    localparam FREE = 2'd0;
    localparam FILL = 2'd1;
    localparam DONE = 2'd2;

    wire        gated_clk;

    // slot settings, copied beside the logic that uses them
    reg  [3:0]  qm;
    reg         two_layers;

    // input register
    reg         in_valid;
    reg  [3:0]  in_nre;
    reg         in_last;
    reg  [3:0]  in_sym;

    // bank pairs, index 0 is A
    reg  [1:0]  state_a;
    reg  [1:0]  state_b;
    reg  [3:0]  sym_a;
    reg  [3:0]  sym_b;
    reg         pending_a;
    reg         pending_b;
    reg  [11:0] count_a;
    reg  [11:0] count_b;
    reg  [11:0] step_a;
    reg  [11:0] step_b;
    reg         fill_ptr;
    reg         read_ptr;

    // reserved layout waiting for its symbol's first beat
    reg         next_valid;
    reg  [3:0]  next_sym;
    reg  [11:0] next_count;
    reg  [11:0] next_step;
    reg         first_seen;
    reg         first_pair;
    reg         first_taken;
    reg  [15:0] first_bits;

    // readout tags, one stage per cycle of wrapper latency
    reg  [2:0]  rd_tag_valid;
    reg  [1:0]  rd_tag_layer;
    reg  [1:0]  rd_tag_pair;
    reg         rd_ret_layer;
    reg         rd_ret_pair;

    wire [1:0]  fill_state;
    wire [1:0]  read_state;
    wire        settings_idle;
    wire        settings_stale_next;
    wire        take;
    wire        stall;
    wire        consume;
    wire        in_valid_next;
    wire        stall_next;
    wire        ready_next;
    wire        first_beat;
    wire [1:0]  state_a_next;
    wire [1:0]  state_b_next;
    wire        fill_ptr_next;
    wire [1:0]  fill_state_next;
    wire        attach;
    wire        read_pending;
    wire        target_pair;
    wire        target_valid;
    wire [1:0]  target_state;
    wire        target_pending;
    wire        first_ready;
    wire        bank_ready_next;
    wire        grid_busy;

    wire        pk_write;
    wire [7:0]  pk_addr;
    wire        pk_pair;
    wire        pk_flush;
    wire        pk_flush_next;
    wire        pk_symbol_written;
    wire [6:0]  pk_offset_next;
    wire [1:0]  pk_base_next;
    wire [1:0]  pk_select_next;

    wire        eng_req;
    wire        eng_write;
    wire        eng_pair;
    wire [7:0]  eng_addr;
    wire        lane_load_next;
    wire        lane_fast_next;
    wire        lane_apply_next;
    wire [5:0]  lane_slot_next;
    wire [3:0]  lane_value_next;
    wire [3:0]  lane_fast_value;
    wire        lane_pair_next;
    wire        merge_done;
    wire        resolved;
    wire        late_busy;

    wire [3:0]  bank_req;
    wire [3:0]  bank_write;
    wire [31:0] bank_addr;
    wire [511:0] bank_wdata;
    wire [511:0] bank_rdata;

    assign fill_state = fill_ptr ? state_b : state_a;
    assign read_state = read_ptr ? state_b : state_a;

    assign grid_busy = late_busy | in_valid | pk_flush | pk_write | (|rd_tag_valid) | next_valid |
                       (bank_ready != bank_ready_next) | (bank_sym != (read_ptr ? sym_b : sym_a));

    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (grid_busy | asm_valid | rsv_sym_valid | ack_valid | rd_req | bank_release | slot_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // The settings change when the next grant is accepted, which follows
    // the multiplexer's hand-over of its last beat. That beat may still wait
    // in the input register for its pair, or be written, so the copy follows
    // the settings only while no beat or word is in hand, and no beat is
    // taken while the copy is behind. The late HARQ-ACK engine uses the copy
    // too: the next grant waits until the slot's HARQ-ACK is resolved.
    assign settings_idle       = ~in_valid & ~pk_flush & ~pk_write;
    assign settings_stale_next = ~settings_idle & ((qm != cfg_qm) | (two_layers != cfg_two_layers));

    always @(posedge gated_clk) begin
        if (settings_idle) begin
            qm         <= cfg_qm;
            two_layers <= cfg_two_layers;
        end
    end

    // Input register. A beat waits there while the packer flushes or its
    // pair is not free, and asm_ready, a register, is decided from the
    // state after this edge so that no beat is taken while one waits.
    assign take          = asm_valid & asm_ready;
    assign stall         = pk_flush | (fill_state == DONE);
    assign consume       = in_valid & ~stall;
    assign in_valid_next = take | (in_valid & stall);
    assign stall_next    = pk_flush_next | (fill_state_next == DONE);
    assign ready_next    = ~(in_valid_next & stall_next) & ~settings_stale_next;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            in_valid  <= 1'b0;
            asm_ready <= 1'b0;
        end else begin
            in_valid  <= in_valid_next;
            asm_ready <= ready_next;
        end
    end

    always @(posedge gated_clk) begin
        if (asm_ready) begin
            in_nre  <= asm_nre;
            in_last <= asm_last;
            in_sym  <= asm_sym;
        end
    end

    ultx_grid_packer u_packer (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .qm             (qm),
        .fill_pair      (fill_ptr),
        .consume        (consume),
        .nre            (in_nre),
        .last           (in_last),
        .word_write     (pk_write),
        .word_addr      (pk_addr),
        .word_pair      (pk_pair),
        .flush          (pk_flush),
        .flush_next     (pk_flush_next),
        .symbol_written (pk_symbol_written),
        .offset_next    (pk_offset_next),
        .base_next      (pk_base_next),
        .select_next    (pk_select_next)
    );

    // Reserved layout. It is taken when the multiplexer offers it, one
    // cycle ahead of the beat that it belongs to, and a layout that comes
    // with slot_start already belongs to the new slot.
    assign first_beat = consume & (fill_state == FREE);
    assign attach     = consume & next_valid & (in_sym == next_sym);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            next_valid  <= 1'b0;
            first_seen  <= 1'b0;
            first_taken <= 1'b0;
        end else begin
            if (rsv_sym_valid) begin
                next_valid <= 1'b1;
            end else if (attach | slot_start) begin
                next_valid <= 1'b0;
            end
            if (attach) begin
                first_seen <= 1'b1;
            end else if (slot_start) begin
                first_seen <= 1'b0;
            end
            if (rsv_sym_valid) begin
                first_taken <= 1'b1;
            end else if (slot_start) begin
                first_taken <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (rsv_sym_valid) begin
            next_sym   <= rsv_sym;
            next_count <= rsv_count;
            next_step  <= rsv_step;
        end
        if (rsv_sym_valid & (~first_taken | slot_start)) begin
            first_bits <= rsv_first_bits;
        end
        if (attach & (~first_seen | slot_start)) begin
            first_pair <= fill_ptr;
        end
    end

    // Pair states. A release wins over a finished symbol, which wins over
    // the first beat.
    assign state_a_next = (bank_release & ~read_ptr) ? FREE :
                          (pk_symbol_written & ~fill_ptr) ? DONE :
                          (first_beat & ~fill_ptr) ? FILL :
                          state_a;
    assign state_b_next = (bank_release & read_ptr) ? FREE :
                          (pk_symbol_written & fill_ptr) ? DONE :
                          (first_beat & fill_ptr) ? FILL :
                          state_b;
    assign fill_ptr_next   = fill_ptr ^ pk_symbol_written;
    assign fill_state_next = fill_ptr_next ? state_b_next : state_a_next;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            state_a  <= FREE;
            state_b  <= FREE;
            fill_ptr <= 1'b0;
            read_ptr <= 1'b0;
        end else begin
            state_a  <= state_a_next;
            state_b  <= state_b_next;
            fill_ptr <= fill_ptr_next;
            if (bank_release) begin
                read_ptr <= ~read_ptr;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (first_beat & ~fill_ptr) begin
            sym_a <= in_sym;
        end
        if (first_beat & fill_ptr) begin
            sym_b <= in_sym;
        end
        if (attach & ~fill_ptr) begin
            count_a <= next_count;
            step_a  <= next_step;
        end
        if (attach & fill_ptr) begin
            count_b <= next_count;
            step_b  <= next_step;
        end
    end

    // Pending merges are dropped once the slot's HARQ-ACK is resolved, and at
    // slot_start whatever an earlier slot left.
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            pending_a <= 1'b0;
            pending_b <= 1'b0;
        end else if (slot_start) begin
            pending_a <= 1'b0;
            pending_b <= 1'b0;
        end else begin
            if (resolved | (attach & ~fill_ptr) | (bank_release & ~read_ptr) | (merge_done & ~target_pair)) begin
                pending_a <= attach & ~fill_ptr & ~resolved;
            end
            if (resolved | (attach & fill_ptr) | (bank_release & read_ptr) | (merge_done & target_pair)) begin
                pending_b <= attach & fill_ptr & ~resolved;
            end
        end
    end

    // oldest symbol waiting for its merge
    assign read_pending   = (read_state != FREE) & (read_ptr ? pending_b : pending_a);
    assign target_pair    = read_pending ? read_ptr : ~read_ptr;
    assign target_state   = target_pair ? state_b : state_a;
    assign target_pending = target_pair ? pending_b : pending_a;
    assign target_valid   = target_pending & (target_state == DONE);
    assign first_ready    = first_seen & (first_pair ? (pending_b & (state_b == DONE)) : (pending_a & (state_a == DONE)));

    ultx_late_ack u_late (
        .clk             (gated_clk),
        .rst_n           (rst_n),
        .slot_start      (slot_start),
        .cfg_qm          (qm),
        .cfg_two_layers  (two_layers),
        .cfg_ack_mode    (cfg_ack_mode),
        .cfg_q_ack       (cfg_q_ack),
        .ack_valid       (ack_valid),
        .ack_absent      (ack_absent),
        .ack_two_bits    (ack_two_bits),
        .ack_bits        (ack_bits),
        .ack_q           (ack_q),
        .first_ready     (first_ready),
        .first_pair      (first_pair),
        .first_bits      (first_bits),
        .target_valid    (target_valid),
        .target_pair     (target_pair),
        .target_count    (target_pair ? count_b : count_a),
        .target_step     (target_pair ? step_b : step_a),
        .merge_done      (merge_done),
        .resolved        (resolved),
        .ack_done        (ack_done),
        .stat_ack_merged (stat_ack_merged),
        .eng_req         (eng_req),
        .eng_write       (eng_write),
        .eng_pair        (eng_pair),
        .eng_addr        (eng_addr),
        .lane_load_next  (lane_load_next),
        .lane_fast_next  (lane_fast_next),
        .lane_apply_next (lane_apply_next),
        .lane_slot_next  (lane_slot_next),
        .lane_value_next (lane_value_next),
        .lane_fast_value (lane_fast_value),
        .lane_pair_next  (lane_pair_next),
        .lack_req        (lack_req),
        .lack_addr       (lack_addr),
        .lack_rvalid     (lack_rvalid),
        .lack_rdata      (lack_rdata),
        .busy            (late_busy)
    );

    // readout offer
    assign bank_ready_next = ~bank_release & (read_state == DONE) & ~(read_ptr ? pending_b : pending_a);
    assign bank_pair       = read_ptr;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            bank_ready <= 1'b0;
            bank_sym   <= 4'd0;
        end else begin
            bank_ready <= bank_ready_next;
            bank_sym   <= read_ptr ? sym_b : sym_a;
        end
    end

    // one lane a layer, index 2 x layer + pair for the banks
    ultx_grid_lane #(
        .LANES (LANES)
    ) u_lane0 (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .qm               (qm),
        .ready_next       (ready_next),
        .layer_in         (asm_layer0),
        .beat_next        (in_valid_next & ~stall_next),
        .offset_next      (pk_offset_next),
        .base_next        (pk_base_next),
        .select_next      (pk_select_next),
        .load_next        (lane_load_next),
        .fast_next        (lane_fast_next),
        .apply_next       (lane_apply_next),
        .slot_next        (lane_slot_next),
        .value_next       (lane_value_next[1:0]),
        .fast_value       (lane_fast_value[1:0]),
        .return_pair_next (lane_pair_next),
        .rdata_a          (bank_rdata[127:0]),
        .rdata_b          (bank_rdata[255:128]),
        .wdata_a          (bank_wdata[127:0]),
        .wdata_b          (bank_wdata[255:128])
    );

    ultx_grid_lane #(
        .LANES (LANES)
    ) u_lane1 (
        .clk              (gated_clk),
        .rst_n            (rst_n),
        .qm               (qm),
        .ready_next       (ready_next),
        .layer_in         (asm_layer1),
        .beat_next        (in_valid_next & ~stall_next),
        .offset_next      (pk_offset_next),
        .base_next        (pk_base_next),
        .select_next      (pk_select_next),
        .load_next        (lane_load_next),
        .fast_next        (lane_fast_next),
        .apply_next       (lane_apply_next),
        .slot_next        (lane_slot_next),
        .value_next       (lane_value_next[3:2]),
        .fast_value       (lane_fast_value[3:2]),
        .return_pair_next (lane_pair_next),
        .rdata_a          (bank_rdata[383:256]),
        .rdata_b          (bank_rdata[511:384]),
        .wdata_a          (bank_wdata[383:256]),
        .wdata_b          (bank_wdata[511:384])
    );

    // Bank requests. Every request comes from a register of the packer,
    // the engine or the readout, through a few gates.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank
            wire layer_used;
            wire from_packer;
            wire from_engine;
            wire from_readout;

            assign layer_used   = (k < 2) | two_layers;
            assign from_packer  = pk_write & ((k % 2 == 1) ? pk_pair : ~pk_pair) & layer_used;
            assign from_engine  = eng_req & ((k % 2 == 1) ? eng_pair : ~eng_pair) & layer_used;
            assign from_readout = rd_req & ((k % 2 == 1) ? read_ptr : ~read_ptr) & ((k / 2 == 1) ? rd_layer : ~rd_layer);

            assign bank_req[k]         = from_packer | from_engine | from_readout;
            assign bank_write[k]       = from_packer | (from_engine & eng_write);
            assign bank_addr[8*k +: 8] = from_packer ? pk_addr : from_engine ? eng_addr : rd_addr;
        end
    endgenerate

    ultx_sram_256x128 u_l0a (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .req       (bank_req[0]),
        .write     (bank_write[0]),
        .addr      (bank_addr[7:0]),
        .wdata     (bank_wdata[127:0]),
        .rvalid    (),
        .rdata     (bank_rdata[127:0])
    );

    ultx_sram_256x128 u_l0b (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .req       (bank_req[1]),
        .write     (bank_write[1]),
        .addr      (bank_addr[15:8]),
        .wdata     (bank_wdata[255:128]),
        .rvalid    (),
        .rdata     (bank_rdata[255:128])
    );

    ultx_sram_256x128 u_l1a (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .req       (bank_req[2]),
        .write     (bank_write[2]),
        .addr      (bank_addr[23:16]),
        .wdata     (bank_wdata[383:256]),
        .rvalid    (),
        .rdata     (bank_rdata[383:256])
    );

    ultx_sram_256x128 u_l1b (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .req       (bank_req[3]),
        .write     (bank_write[3]),
        .addr      (bank_addr[31:24]),
        .wdata     (bank_wdata[511:384]),
        .rvalid    (),
        .rdata     (bank_rdata[511:384])
    );

    // The read data select moves as the data arrives and holds until the next
    // return, because the readout registers the word a cycle later.
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            rd_tag_valid <= 3'd0;
        end else begin
            rd_tag_valid <= {rd_tag_valid[1:0], rd_req};
        end
    end

    always @(posedge gated_clk) begin
        rd_tag_layer <= {rd_tag_layer[0], rd_layer};
        rd_tag_pair  <= {rd_tag_pair[0], read_ptr};
        if (rd_tag_valid[1]) begin
            rd_ret_layer <= rd_tag_layer[1];
            rd_ret_pair  <= rd_tag_pair[1];
        end
    end

    assign rd_rvalid = rd_tag_valid[2];
    assign rd_rdata  = bank_rdata[128 * {rd_ret_layer, rd_ret_pair} +: 128];

endmodule
