// Packet parser and slot sequencer.
// Words from the packet port pass a skid buffer into the port register, where
// one state machine decodes a packet at a time. A grant is staged and checked
// while the previous slot still runs, and is handed to the other units once
// that slot has left the multiplexer, its late HARQ-ACK is resolved and the
// readout has taken its copy. UCI payloads become encoder jobs, the slot starts
// when every expected part is encoded, and the HARQ-ACK word goes to the grid
// controller through a register in the cycle after its decode.
module ultx_parser (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        port_rst_n,

    input  wire [31:0] pkt_data,
    input  wire        pkt_last,
    input  wire        pkt_valid,
    output reg         pkt_ready,

    output reg         seq_valid,
    input  wire        seq_ready,
    output wire [31:0] seq_data,
    output reg         seq_last,

    output reg         job_valid,
    input  wire        job_ready,
    output reg  [1:0]  job_part,
    output reg  [10:0] job_a,
    output reg  [14:0] job_e,
    output reg  [7:0]  job_base,
    output reg         job_zero,
    output reg         pay_valid,
    input  wire        pay_ready,
    output wire [31:0] pay_data,
    input  wire        job_done,

    output reg  [8:0]  cfg_prb_count,
    output reg  [3:0]  cfg_symbols,
    output reg  [3:0]  cfg_qm,
    output reg         cfg_two_layers,
    output reg         cfg_dmrs_type,
    output reg  [1:0]  cfg_cdm_groups,
    output reg  [13:0] cfg_dmrs_mask,
    output reg  [30:0] cfg_c_init,
    output reg  [1:0]  cfg_ack_mode,
    output reg  [15:0] cfg_q_ack,
    output reg  [15:0] cfg_q_csi1,
    output reg  [15:0] cfg_q_csi2,
    output reg  [7:0]  cfg_csi2_base,
    output reg  [19:0] cfg_g_sch,
    output reg  [7:0]  cfg_slot,
    output reg         grant_accept,
    output reg         slot_start,
    input  wire        mux_done,

    output reg  [8:0]  rd_prb_count,
    output reg  [3:0]  rd_symbols,
    output reg  [3:0]  rd_qm,
    output reg         rd_two_layers,
    output reg         rd_dmrs_type,
    output reg  [1:0]  rd_cdm_groups,
    output reg  [13:0] rd_dmrs_mask,
    output reg  [30:0] rd_c_init,
    output reg  [7:0]  rd_slot,
    output reg         rd_slot_valid,
    input  wire        rd_slot_done,

    output reg         ack_valid,
    output reg         ack_absent,
    output reg         ack_two_bits,
    output reg  [1:0]  ack_bits,
    output reg  [15:0] ack_q,
    input  wire        ack_done,

    input  wire        job_unfit,
    input  wire        sch_err,
    input  wire        layer_aborted,

    output reg         stat_irq,
    output reg         stat_busy,
    output reg         stat_slot_done,
    output reg  [7:0]  stat_slot,
    output reg  [7:0]  stat_err
);

    localparam [3:0] TYPE_CONFIG  = 4'd1;
    localparam [3:0] TYPE_SEQ     = 4'd2;
    localparam [3:0] TYPE_GRANT   = 4'd3;
    localparam [3:0] TYPE_PAYLOAD = 4'd4;
    localparam [3:0] TYPE_ACK     = 4'd5;

    localparam [3:0] ST_HEADER      = 4'd0;
    localparam [3:0] ST_GRANT_WORDS = 4'd1;
    localparam [3:0] ST_GRANT_SCAN  = 4'd2;
    localparam [3:0] ST_GRANT_CHECK = 4'd3;
    localparam [3:0] ST_GRANT_WAIT  = 4'd4;
    localparam [3:0] ST_SEQ         = 4'd5;
    localparam [3:0] ST_PAYLOAD     = 4'd6;
    localparam [3:0] ST_PAD         = 4'd7;
    localparam [3:0] ST_DISCARD     = 4'd8;
    localparam [3:0] ST_LENGTH      = 4'd9;

    localparam [1:0] PHASE_IDLE   = 2'd0;
    localparam [1:0] PHASE_ENCODE = 2'd1;
    localparam [1:0] PHASE_MUX    = 2'd2;

    localparam [1:0] MODE_NONE     = 2'd0;
    localparam [1:0] MODE_RESERVED = 2'd1;
    localparam [1:0] MODE_CODED    = 2'd2;

    // E = N_L x Q_m x count
    function automatic [19:0] times_bits;
        input [16:0] count;
        input [1:0]  qm_code;
        input        two_layers;
        reg   [19:0] wide;
        reg   [19:0] per_layer;
        begin
            wide = {3'b000, count};
            case (qm_code)
                2'd0:    per_layer = wide << 1;
                2'd1:    per_layer = wide << 2;
                2'd2:    per_layer = (wide << 2) + (wide << 1);
                default: per_layer = wide << 3;
            endcase
            times_bits = two_layers ? per_layer << 1 : per_layer;
        end
    endfunction

    reg  [3:0]  state;
    reg  [9:0]  word_count;

    reg         port_valid;
    reg  [31:0] port_data;
    reg         port_last;
    reg         skid_valid;
    reg  [31:0] skid_data;
    reg         skid_last;

    reg  [31:0] word_data;
    reg  [1:0]  jobs_open;
    reg         job_setup;
    wire        job_busy = job_valid | job_setup;

    reg  [1:0]  phase;
    reg  [2:0]  part_expected;
    reg  [2:0]  part_started;
    reg         ack_awaited;
    reg         ack_unresolved;
    reg         rd_pending;
    reg  [1:0]  held_part;
    reg         held_open;

    reg  [7:0]  grant_slot;
    reg  [8:0]  grant_prb;
    reg  [3:0]  grant_symbols;
    reg  [1:0]  grant_qm_code;
    reg         grant_two_layers;
    reg         grant_dmrs_type;
    reg  [1:0]  grant_cdm_groups;
    reg  [1:0]  grant_ack_mode;
    reg  [13:0] grant_mask;
    reg  [15:0] grant_rnti;
    reg  [9:0]  grant_nid;
    reg  [15:0] grant_q_ack;
    reg  [15:0] grant_q_csi1;
    reg  [15:0] grant_q_csi2;

    reg  [15:0] uci_total;
    reg  [15:0] uci_after_dmrs;
    reg  [16:0] data_total;
    reg         seen_dmrs;
    reg         mask_beyond;
    reg  [19:0] check_product;
    reg  [17:0] check_res;
    reg  [14:0] csi2_words;
    reg         bad_ack_bits;
    reg         bad_fit;
    reg         bad_csi_bits;

    reg  [1:0]  slot_qm_code;
    reg  [8:0]  irq_enable;
    reg         slot_irq;
    reg         aborted_seen;
    wire        aborted_sync;

    // decode results
    reg [3:0] state_next;
    reg       take;
    reg       declare_absent;
    reg       ack_taken;
    reg       zero_fill;
    reg       job_load;
    reg       job_load_zero;
    reg       config_apply;
    reg       word_load;
    reg       word_zero;
    reg       word_last;
    reg       staging_start;
    reg       grant_take;
    reg       grant_reject;
    reg       err_malformed;
    reg       err_payload;
    reg       part_discard;

    wire        gated_clk;

    // clock gate
    wire pulses_active = grant_accept | slot_start | stat_slot_done;
    wire requests = job_done | job_unfit | mux_done | ack_done | rd_slot_done | sch_err | (aborted_sync ^ aborted_seen);
    wire slot_busy = (phase != PHASE_IDLE) | rd_pending | rd_slot_valid;
    wire busy = (state != ST_HEADER) | port_valid | skid_valid | ~pkt_ready | job_busy | pay_valid | seq_valid
              | (phase == PHASE_ENCODE) | rd_pending | pulses_active | ack_valid | (slot_busy ^ stat_busy);

    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy | requests | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // layer abort flag from the output domain
    ultx_sync2 u_abort_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (layer_aborted),
        .q     (aborted_sync)
    );

    // header fields
    wire [3:0]  header_type = port_data[31:28];
    wire [7:0]  header_slot = port_data[27:20];
    wire [1:0]  payload_part = port_data[19:18];
    wire [10:0] payload_bits = port_data[10:0];
    wire [6:0]  payload_words = {1'b0, payload_bits[10:5]} + {6'd0, |payload_bits[4:0]};
    wire        other_slot = (header_slot != cfg_slot) | (header_type == TYPE_GRANT);
    wire        payload_bits_ok = (payload_bits >= 11'd3) & (payload_bits <= 11'd1706);
    wire        part_open = (payload_part != 2'd3) & (phase == PHASE_ENCODE)
                          & part_expected[payload_part] & ~part_started[payload_part];
    wire [2:0]  part_missing = part_expected & ~part_started;
    wire [1:0]  missing_part = part_missing[0] ? 2'd0 : (part_missing[1] ? 2'd1 : 2'd2);

    // late HARQ-ACK fields
    wire [15:0] ack_q_field = port_data[15:0];
    wire        ack_q_over = ack_q_field > cfg_q_ack;

    // encoder word register
    wire word_free = ~(pay_valid | seq_valid) | (pay_valid & pay_ready) | (seq_valid & seq_ready);

    // The REs of a symbol without DMRS, and the data REs of a DMRS symbol, are
    // set up while the grant words arrive, so that the scan adds registers.
    wire [12:0] prb_times_four = {2'b00, grant_prb, 2'b00};
    wire [12:0] prb_times_eight = {1'b0, grant_prb, 3'b000};
    reg  [12:0] symbol_res;
    reg  [12:0] dmrs_symbol_res;

    always @(posedge gated_clk) begin
        if (state == ST_GRANT_WORDS) begin
            symbol_res <= prb_times_eight + prb_times_four;
            case ({grant_dmrs_type, grant_cdm_groups})
                3'b0_01: dmrs_symbol_res <= {3'b000, grant_prb, 1'b0} + prb_times_four;
                3'b1_01: dmrs_symbol_res <= prb_times_eight;
                3'b1_10: dmrs_symbol_res <= prb_times_four;
                default: dmrs_symbol_res <= 13'd0;
            endcase
        end
    end

    wire [3:0]  scan_symbol = word_count[3:0];
    wire        scan_in_slot = scan_symbol < grant_symbols;
    wire        scan_dmrs = grant_mask[0] & scan_in_slot;
    wire        scan_uci = ~grant_mask[0] & scan_in_slot;

    wire [15:0] q_ack_coded = (grant_ack_mode == MODE_CODED) ? grant_q_ack : 16'd0;
    wire        grant_has_ack = (grant_ack_mode == MODE_RESERVED) | (grant_ack_mode == MODE_CODED);
    wire [16:0] reserved_csi1 = {1'b0, grant_q_ack} + {1'b0, grant_q_csi1};

    reg  [16:0] product_operand;

    always @(*) begin
        case (word_count[1:0])
            2'd0:    product_operand = {1'b0, grant_q_ack};
            2'd1:    product_operand = {1'b0, grant_q_csi1};
            2'd2:    product_operand = {1'b0, grant_q_csi2};
            default: product_operand = check_res[16:0];
        endcase
    end

    wire [19:0] product_next = times_bits(product_operand, grant_qm_code, grant_two_layers);
    wire [20:0] csi_memory_bits = {csi2_words, 6'd0} + {1'b0, check_product};

    wire bad_range = (grant_prb == 9'd0) | (grant_prb > 9'd273)
                   | (grant_symbols == 4'd0) | (grant_symbols > 4'd14)
                   | (grant_cdm_groups == 2'd0) | (~grant_dmrs_type & (grant_cdm_groups == 2'd3))
                   | (grant_ack_mode == 2'd3) | ~seen_dmrs | mask_beyond
                   | ((grant_q_csi2 != 16'd0) & (grant_q_csi1 == 16'd0))
                   | (grant_has_ack & (grant_q_ack == 16'd0));
    wire grant_bad = bad_range | bad_ack_bits | bad_fit | bad_csi_bits;

    wire accept_ready = (phase == PHASE_IDLE) & ~ack_unresolved & ~rd_pending;

    always @(*) begin
        state_next = state;
        take = 1'b0;
        declare_absent = 1'b0;
        ack_taken = 1'b0;
        zero_fill = 1'b0;
        job_load = 1'b0;
        job_load_zero = 1'b0;
        config_apply = 1'b0;
        word_load = 1'b0;
        word_zero = 1'b0;
        word_last = 1'b0;
        staging_start = 1'b0;
        grant_take = 1'b0;
        grant_reject = 1'b0;
        err_malformed = 1'b0;
        err_payload = 1'b0;
        part_discard = 1'b0;

        case (state)
            // A header is not decoded in the cycle of grant_accept, so that the
            // grid never sees the HARQ-ACK command together with a new slot.
            ST_HEADER: begin
                if (port_valid & ~grant_accept) begin
                    // A packet of another slot, or any grant, ends the waits of the
                    // current slot: owed parts are encoded as zeros one by one, then
                    // the HARQ-ACK is declared absent, and then the header is decoded.
                    if (other_slot & (phase == PHASE_ENCODE) & (part_missing != 3'd0)) begin
                        if (~job_busy) begin
                            zero_fill = 1'b1;
                            err_payload = 1'b1;
                        end
                    end else if (other_slot & ack_awaited) begin
                        declare_absent = 1'b1;
                    end else begin
                        case (header_type)
                            TYPE_CONFIG: begin
                                take = 1'b1;
                                if (port_last) begin
                                    config_apply = 1'b1;
                                end else begin
                                    err_malformed = 1'b1;
                                    state_next = ST_DISCARD;
                                end
                            end

                            TYPE_SEQ: begin
                                take = 1'b1;
                                if (port_last) begin
                                    err_malformed = 1'b1;
                                end else begin
                                    state_next = ST_SEQ;
                                end
                            end

                            TYPE_GRANT: begin
                                take = 1'b1;
                                if (port_last) begin
                                    err_malformed = 1'b1;
                                end else begin
                                    staging_start = 1'b1;
                                    state_next = ST_GRANT_WORDS;
                                end
                            end

                            // Only a payload that may be encoded is streamed at once.
                            // Any other is counted to its pkt_last first, because its
                            // length decides between stat_err[0] and stat_err[5].
                            TYPE_PAYLOAD: begin
                                if (port_last) begin
                                    if (payload_words != 7'd0) begin
                                        take = 1'b1;
                                        err_malformed = 1'b1;
                                    end else if (~part_open) begin
                                        take = 1'b1;
                                        err_payload = 1'b1;
                                    end else if (~job_busy) begin
                                        take = 1'b1;
                                        err_payload = 1'b1;
                                        job_load = 1'b1;
                                        job_load_zero = 1'b1;
                                    end
                                end else if (payload_words == 7'd0) begin
                                    take = 1'b1;
                                    err_malformed = 1'b1;
                                    state_next = ST_DISCARD;
                                end else if (part_open & payload_bits_ok) begin
                                    if (~job_busy) begin
                                        take = 1'b1;
                                        job_load = 1'b1;
                                        state_next = ST_PAYLOAD;
                                    end
                                end else begin
                                    take = 1'b1;
                                    state_next = ST_LENGTH;
                                end
                            end

                            TYPE_ACK: begin
                                take = 1'b1;
                                if (ack_awaited & port_last) begin
                                    ack_taken = 1'b1;
                                end else begin
                                    err_malformed = 1'b1;
                                    if (~port_last) begin
                                        state_next = ST_DISCARD;
                                    end
                                end
                            end

                            default: begin
                                take = 1'b1;
                                err_malformed = 1'b1;
                                if (~port_last) begin
                                    state_next = ST_DISCARD;
                                end
                            end
                        endcase
                    end
                end
            end

            ST_GRANT_WORDS: begin
                if (port_valid) begin
                    take = 1'b1;
                    if (word_count[2:0] == 3'd5) begin
                        if (port_last) begin
                            state_next = ST_GRANT_SCAN;
                        end else begin
                            err_malformed = 1'b1;
                            state_next = ST_DISCARD;
                        end
                    end else if (port_last) begin
                        err_malformed = 1'b1;
                        state_next = ST_HEADER;
                    end
                end
            end

            ST_GRANT_SCAN: begin
                if (scan_symbol == 4'd13) begin
                    state_next = ST_GRANT_CHECK;
                end
            end

            ST_GRANT_CHECK: begin
                if (word_count[2:0] == 3'd4) begin
                    if (grant_bad) begin
                        grant_reject = 1'b1;
                        state_next = ST_HEADER;
                    end else begin
                        state_next = ST_GRANT_WAIT;
                    end
                end
            end

            ST_GRANT_WAIT: begin
                if (accept_ready) begin
                    grant_take = 1'b1;
                    state_next = ST_HEADER;
                end
            end

            ST_SEQ: begin
                if (port_valid & word_free) begin
                    take = 1'b1;
                    word_load = 1'b1;
                    if (word_count == 10'd512) begin
                        word_last = 1'b1;
                        if (port_last) begin
                            state_next = ST_HEADER;
                        end else begin
                            err_malformed = 1'b1;
                            state_next = ST_DISCARD;
                        end
                    end else if (port_last) begin
                        word_last = 1'b1;
                        err_malformed = 1'b1;
                        state_next = ST_HEADER;
                    end
                end
            end

            // A payload of the wrong length is discarded: its part is owed again,
            // and the job already running is overwritten by the part's next job.
            ST_PAYLOAD: begin
                if (port_valid & word_free) begin
                    take = 1'b1;
                    word_load = 1'b1;
                    if (word_count[6:0] == 7'd1) begin
                        if (port_last) begin
                            state_next = ST_HEADER;
                        end else begin
                            err_malformed = 1'b1;
                            part_discard = 1'b1;
                            state_next = ST_DISCARD;
                        end
                    end else if (port_last) begin
                        err_malformed = 1'b1;
                        part_discard = 1'b1;
                        state_next = ST_PAD;
                    end
                end
            end

            ST_LENGTH: begin
                if (port_valid) begin
                    if (word_count[6:0] != 7'd1) begin
                        take = 1'b1;
                        if (port_last) begin
                            err_malformed = 1'b1;
                            state_next = ST_HEADER;
                        end
                    end else if (~port_last) begin
                        take = 1'b1;
                        err_malformed = 1'b1;
                        state_next = ST_DISCARD;
                    end else if (~held_open) begin
                        take = 1'b1;
                        err_payload = 1'b1;
                        state_next = ST_HEADER;
                    end else if (~job_busy) begin
                        take = 1'b1;
                        err_payload = 1'b1;
                        job_load = 1'b1;
                        job_load_zero = 1'b1;
                        state_next = ST_HEADER;
                    end
                end
            end

            // missing payload words of a short packet go out as zeros
            ST_PAD: begin
                if (word_free) begin
                    word_load = 1'b1;
                    word_zero = 1'b1;
                    if (word_count[6:0] == 7'd1) begin
                        state_next = ST_HEADER;
                    end
                end
            end

            ST_DISCARD: begin
                if (port_valid) begin
                    take = 1'b1;
                    if (port_last) begin
                        state_next = ST_HEADER;
                    end
                end
            end

            default: begin
                state_next = ST_HEADER;
            end
        endcase
    end

    // late HARQ-ACK to the grid, registered because the grid is far away
    wire ack_event = declare_absent | ack_taken;
    wire ack_nothing = declare_absent | port_data[19] | (ack_q_field == 16'd0);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            ack_valid <= 1'b0;
        end else begin
            ack_valid <= ack_event;
        end
    end

    always @(posedge gated_clk) begin
        if (ack_event) begin
            ack_absent <= ack_nothing;
            ack_two_bits <= port_data[18];
            ack_bits <= port_data[17:16];
            ack_q <= ack_q_over ? cfg_q_ack : ack_q_field;
        end
    end

    // Port skid buffer. It runs on the free clock, so that pkt_valid, which
    // arrives late, never reaches the clock gate, whose clock is early. A
    // word taken at edge t opens the gate through port_valid for edge t + 1,
    // so the rest of the parser sees it when it did with a gated port. The
    // data registers load whether or not a word is offered, so that
    // pkt_valid only reaches the two valid flags and pkt_ready.
    wire port_free = ~port_valid | take;
    wire port_accept = pkt_valid & pkt_ready;

    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            pkt_ready <= 1'b0;
        end else begin
            pkt_ready <= port_free | ~(skid_valid | port_accept);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (port_free) begin
            port_valid <= skid_valid | port_accept;
            skid_valid <= 1'b0;
        end else if (port_accept) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (port_free) begin
            port_data <= skid_valid ? skid_data : pkt_data;
            port_last <= skid_valid ? skid_last : pkt_last;
        end
    end

    always @(posedge clk) begin
        if (~port_free & ~skid_valid) begin
            skid_data <= pkt_data;
            skid_last <= pkt_last;
        end
    end

    // state and word counter
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            state <= ST_HEADER;
        end else begin
            state <= state_next;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            word_count <= 10'd0;
        end else if (state_next != state) begin
            case (state_next)
                ST_GRANT_WORDS: word_count <= 10'd1;
                ST_SEQ:         word_count <= 10'd1;
                ST_PAYLOAD:     word_count <= {3'd0, payload_words};
                ST_LENGTH:      word_count <= {3'd0, payload_words};
                ST_PAD:         word_count <= word_count - 10'd1;
                default:        word_count <= 10'd0;
            endcase
        end else if ((state == ST_GRANT_WORDS) | (state == ST_SEQ)) begin
            if (take) begin
                word_count <= word_count + 10'd1;
            end
        end else if ((state == ST_PAYLOAD) | (state == ST_PAD)) begin
            if (word_load) begin
                word_count <= word_count - 10'd1;
            end
        end else if (state == ST_LENGTH) begin
            if (take) begin
                word_count <= word_count - 10'd1;
            end
        end else if ((state == ST_GRANT_SCAN) | (state == ST_GRANT_CHECK)) begin
            word_count <= word_count + 10'd1;
        end
    end

    // payload header kept while its length is counted
    always @(posedge gated_clk) begin
        if ((state == ST_HEADER) & (state_next == ST_LENGTH)) begin
            held_part <= payload_part;
            held_open <= part_open;
        end
    end

    // Staged grant words. In this state every offered word is taken, so the
    // enables skip the header decode.
    wire grant_word_take = (state == ST_GRANT_WORDS) & port_valid;

    always @(posedge gated_clk) begin
        if (staging_start) begin
            grant_slot <= header_slot;
        end
        if (grant_word_take & (word_count[2:0] == 3'd1)) begin
            grant_prb <= port_data[8:0];
            grant_symbols <= port_data[21:18];
            grant_qm_code <= port_data[23:22];
            grant_two_layers <= port_data[24];
            grant_dmrs_type <= port_data[25];
            grant_cdm_groups <= port_data[27:26];
            grant_ack_mode <= port_data[29:28];
        end
        if (grant_word_take & (word_count[2:0] == 3'd3)) begin
            grant_rnti <= port_data[15:0];
            grant_nid <= port_data[25:16];
        end
        if (grant_word_take & (word_count[2:0] == 3'd4)) begin
            grant_q_ack <= port_data[15:0];
            grant_q_csi1 <= port_data[31:16];
        end
        if (grant_word_take & (word_count[2:0] == 3'd5)) begin
            grant_q_csi2 <= port_data[15:0];
        end
    end

    // The mask rotates once through the scan, so that bit 0 is always the
    // symbol being counted.
    always @(posedge gated_clk) begin
        if (grant_word_take & (word_count[2:0] == 3'd2)) begin
            grant_mask <= port_data[13:0];
        end else if (state == ST_GRANT_SCAN) begin
            grant_mask <= {grant_mask[0], grant_mask[13:1]};
        end
    end

    // RE counts by symbol
    always @(posedge gated_clk) begin
        if (staging_start) begin
            uci_total <= 16'd0;
            uci_after_dmrs <= 16'd0;
            data_total <= 17'd0;
            seen_dmrs <= 1'b0;
            mask_beyond <= 1'b0;
        end else if (state == ST_GRANT_SCAN) begin
            if (grant_mask[0] & ~scan_in_slot) begin
                mask_beyond <= 1'b1;
            end
            if (scan_uci) begin
                uci_total <= uci_total + {3'b000, symbol_res};
                data_total <= data_total + {4'b0000, symbol_res};
            end
            if (scan_uci & seen_dmrs) begin
                uci_after_dmrs <= uci_after_dmrs + {3'b000, symbol_res};
            end
            if (scan_dmrs) begin
                data_total <= data_total + {4'b0000, dmrs_symbol_res};
                seen_dmrs <= 1'b1;
            end
        end
    end

    // grant checks, one product a step
    always @(posedge gated_clk) begin
        if ((state == ST_GRANT_CHECK) & ~word_count[2]) begin
            check_product <= product_next;
        end
    end

    always @(posedge gated_clk) begin
        if (state == ST_GRANT_CHECK) begin
            case (word_count[2:0])
                3'd0: begin
                    check_res <= {2'b00, q_ack_coded} + {2'b00, grant_q_csi1} + {2'b00, grant_q_csi2};
                end
                3'd1: begin
                    bad_ack_bits <= grant_has_ack & (check_product > 20'd16384);
                    bad_fit <= (check_res > {2'b00, uci_total})
                             | (grant_has_ack & (grant_q_ack > uci_after_dmrs))
                             | ((grant_ack_mode == MODE_RESERVED) & (reserved_csi1 > {1'b0, uci_total}));
                    check_res <= {1'b0, data_total} - check_res;
                end
                3'd2: begin
                    csi2_words <= check_product[19:6] + {13'd0, |check_product[5:0]};
                end
                3'd3: begin
                    bad_csi_bits <= csi_memory_bits > 21'd16384;
                end
                default: begin
                end
            endcase
        end
    end

    // slot parameters
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            cfg_prb_count <= 9'd0;
            cfg_symbols <= 4'd0;
            cfg_qm <= 4'd0;
            slot_qm_code <= 2'd0;
            cfg_two_layers <= 1'b0;
            cfg_dmrs_type <= 1'b0;
            cfg_cdm_groups <= 2'd0;
            cfg_dmrs_mask <= 14'd0;
            cfg_c_init <= 31'd0;
            cfg_ack_mode <= MODE_NONE;
            cfg_q_ack <= 16'd0;
            cfg_q_csi1 <= 16'd0;
            cfg_q_csi2 <= 16'd0;
            cfg_csi2_base <= 8'd0;
            cfg_g_sch <= 20'd0;
            cfg_slot <= 8'd0;
        end else if (grant_take) begin
            cfg_prb_count <= grant_prb;
            cfg_symbols <= grant_symbols;
            cfg_qm <= {({1'b0, grant_qm_code} + 3'd1), 1'b0};
            slot_qm_code <= grant_qm_code;
            cfg_two_layers <= grant_two_layers;
            cfg_dmrs_type <= grant_dmrs_type;
            cfg_cdm_groups <= grant_cdm_groups;
            cfg_dmrs_mask <= grant_mask;
            cfg_c_init <= {grant_rnti, 5'd0, grant_nid};
            cfg_ack_mode <= grant_ack_mode;
            cfg_q_ack <= grant_has_ack ? grant_q_ack : 16'd0;
            cfg_q_csi1 <= grant_q_csi1;
            cfg_q_csi2 <= grant_q_csi2;
            cfg_csi2_base <= csi2_words[7:0];
            cfg_g_sch <= check_product;
            cfg_slot <= grant_slot;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            grant_accept <= 1'b0;
        end else begin
            grant_accept <= grant_take;
        end
    end

    // UCI jobs
    // A job is decoded in one cycle and offered in the next, once its E has
    // been computed from the registered part.
    wire [1:0]  job_part_next = zero_fill ? missing_part : ((state == ST_LENGTH) ? held_part : payload_part);
    reg  [15:0] job_q;

    always @(*) begin
        case (job_part)
            2'd0:    job_q = cfg_q_ack;
            2'd1:    job_q = cfg_q_csi1;
            default: job_q = cfg_q_csi2;
        endcase
    end

    wire [19:0] job_bits = times_bits({1'b0, job_q}, slot_qm_code, cfg_two_layers);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            job_setup <= 1'b0;
            job_valid <= 1'b0;
        end else begin
            job_setup <= job_load | zero_fill;
            if (job_setup) begin
                job_valid <= 1'b1;
            end else if (job_ready) begin
                job_valid <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (job_load | zero_fill) begin
            job_part <= job_part_next;
            job_a <= (zero_fill | job_load_zero) ? 11'd0 : payload_bits;
            job_zero <= zero_fill | job_load_zero;
        end
    end

    always @(posedge gated_clk) begin
        if (job_setup) begin
            job_e <= job_bits[14:0];
            job_base <= (job_part == 2'd2) ? cfg_csi2_base : 8'd0;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            jobs_open <= 2'd0;
        end else if ((job_valid & job_ready) & ~job_done) begin
            jobs_open <= jobs_open + 2'd1;
        end else if (~(job_valid & job_ready) & job_done) begin
            jobs_open <= jobs_open - 2'd1;
        end
    end

    // payload and sequence words
    assign pay_data = word_data;
    assign seq_data = word_data;

    always @(posedge gated_clk) begin
        if (word_load) begin
            word_data <= word_zero ? 32'd0 : port_data;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            pay_valid <= 1'b0;
            seq_valid <= 1'b0;
            seq_last <= 1'b0;
        end else if (word_load) begin
            pay_valid <= (state == ST_PAYLOAD) | (state == ST_PAD);
            seq_valid <= state == ST_SEQ;
            seq_last <= word_last;
        end else begin
            if (pay_ready) begin
                pay_valid <= 1'b0;
            end
            if (seq_ready) begin
                seq_valid <= 1'b0;
            end
        end
    end

    // slot sequencing
    wire parts_done = (part_started == part_expected) & ~job_busy & (jobs_open == 2'd0);
    wire start_now = (phase == PHASE_ENCODE) & parts_done;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            part_expected <= 3'd0;
            part_started <= 3'd0;
            slot_start <= 1'b0;
            rd_pending <= 1'b0;
        end else begin
            slot_start <= start_now;
            if (grant_take) begin
                phase <= PHASE_ENCODE;
                part_expected <= {grant_q_csi2 != 16'd0, grant_q_csi1 != 16'd0, grant_ack_mode == MODE_CODED};
                part_started <= 3'd0;
            end else if (start_now) begin
                phase <= PHASE_MUX;
            end else if ((phase == PHASE_MUX) & mux_done) begin
                phase <= PHASE_IDLE;
            end
            if (job_load | zero_fill) begin
                part_started[job_part_next] <= 1'b1;
            end
            if (part_discard) begin
                part_started[job_part] <= 1'b0;
            end
            if (start_now) begin
                rd_pending <= 1'b1;
            end else if (~rd_slot_valid) begin
                rd_pending <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            ack_awaited <= 1'b0;
            ack_unresolved <= 1'b0;
        end else begin
            if (grant_take) begin
                ack_awaited <= grant_ack_mode == MODE_RESERVED;
            end else if (ack_event) begin
                ack_awaited <= 1'b0;
            end
            if (grant_take) begin
                ack_unresolved <= grant_ack_mode == MODE_RESERVED;
            end else if (ack_done) begin
                ack_unresolved <= 1'b0;
            end
        end
    end

    // readout copy
    wire rd_load = rd_pending & ~rd_slot_valid;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            rd_slot_valid <= 1'b0;
        end else if (rd_load) begin
            rd_slot_valid <= 1'b1;
        end else if (rd_slot_done) begin
            rd_slot_valid <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            rd_prb_count <= 9'd0;
            rd_symbols <= 4'd0;
            rd_qm <= 4'd0;
            rd_two_layers <= 1'b0;
            rd_dmrs_type <= 1'b0;
            rd_cdm_groups <= 2'd0;
            rd_dmrs_mask <= 14'd0;
            rd_c_init <= 31'd0;
            rd_slot <= 8'd0;
        end else if (rd_load) begin
            rd_prb_count <= cfg_prb_count;
            rd_symbols <= cfg_symbols;
            rd_qm <= cfg_qm;
            rd_two_layers <= cfg_two_layers;
            rd_dmrs_type <= cfg_dmrs_type;
            rd_cdm_groups <= cfg_cdm_groups;
            rd_dmrs_mask <= cfg_dmrs_mask;
            rd_c_init <= cfg_c_init;
            rd_slot <= cfg_slot;
        end
    end

    // status
    wire slot_finished = rd_slot_valid & rd_slot_done;
    wire status_clear = config_apply & port_data[9];
    wire aborted_event = aborted_sync & ~aborted_seen;

    wire [7:0] err_set = {1'b0,
                          aborted_event,
                          err_payload | job_unfit,
                          sch_err,
                          declare_absent,
                          ack_taken & ~ack_nothing & ack_q_over,
                          grant_reject,
                          err_malformed};

    wire [7:0] err_next = (status_clear ? 8'd0 : stat_err) | err_set;
    wire [8:0] irq_enable_next = config_apply ? port_data[8:0] : irq_enable;
    wire       slot_irq_next = (slot_irq & ~status_clear) | (slot_finished & irq_enable_next[8]);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            stat_err <= 8'd0;
            irq_enable <= 9'd0;
            slot_irq <= 1'b0;
            stat_irq <= 1'b0;
            aborted_seen <= 1'b0;
        end else begin
            stat_err <= err_next;
            irq_enable <= irq_enable_next;
            slot_irq <= slot_irq_next;
            stat_irq <= (|(err_next & irq_enable_next[7:0])) | slot_irq_next;
            aborted_seen <= aborted_sync;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            stat_slot_done <= 1'b0;
            stat_slot <= 8'd0;
            stat_busy <= 1'b0;
        end else begin
            stat_slot_done <= slot_finished;
            if (slot_finished) begin
                stat_slot <= rd_slot;
            end
            stat_busy <= slot_busy;
        end
    end

endmodule
