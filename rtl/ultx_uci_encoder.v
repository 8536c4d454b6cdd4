// UCI encoder: CRC, polar or Reed-Muller coding, rate matching and channel interleaving
//
// A polar block goes through one 1,024-bit register three times. We first
// scan the reliability sequence from its most reliable end and set a bit for
// every chosen information or parity-check position, then shift that mask out
// eight positions a cycle while the payload and CRC bits (and the parity-check
// register) fill u in index order from the top, then run the transform as ten
// passes of one butterfly stage. SELECTORS 1,024:1 selectors read the
// codeword in interleaved order, and the bits are packed into 64-bit words
// for the coded-UCI store.
module ultx_uci_encoder #(
    // 2, 4 or 8 selectors, each about 900 cells with its index lane
    parameter SELECTORS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        seq_valid,
    output reg         seq_ready,
    input  wire [31:0] seq_data,
    input  wire        seq_last,
    input  wire        job_valid,
    output reg         job_ready,
    input  wire [1:0]  job_part,
    input  wire [10:0] job_a,
    input  wire [14:0] job_e,
    input  wire [7:0]  job_base,
    input  wire        job_zero,
    input  wire        pay_valid,
    output reg         pay_ready,
    input  wire [31:0] pay_data,
    output reg         job_done,
    output reg         job_unfit,
    output reg         enc_we,
    output reg         enc_sel,
    output reg  [7:0]  enc_addr,
    output reg  [63:0] enc_wdata
);

    localparam [3:0] S_IDLE   = 4'd0;
    localparam [3:0] S_SETUP  = 4'd1;
    localparam [3:0] S_CLEAR  = 4'd2;
    localparam [3:0] S_SCAN   = 4'd3;
    localparam [3:0] S_WALK   = 4'd4;
    localparam [3:0] S_XFORM  = 4'd5;
    localparam [3:0] S_RMWALK = 4'd6;
    localparam [3:0] S_OUTPUT = 4'd7;
    localparam [3:0] S_FLUSH  = 4'd8;
    localparam [3:0] S_DONE   = 4'd9;

    // kept in its binary code: a recoded state machine leaves registers that
    // sign-off cannot pair with the RTL (the rtl check of run R05)
    (* fsm_encoding = "none" *)
    reg  [3:0] state;
    reg  [3:0] state_next;

    // one-hot copies of the state, so that no datapath enable decodes it
    reg        idle;
    reg        setup;
    reg        clearing;
    reg        scanning;
    reg        walking;
    reg        transforming;
    reg        rm_walking;
    reg        outputting;
    reg        flushing;
    reg        finishing;

    // The block reset arrives late after its long tree, so we register it
    // once here. Only the handshake outputs and the clock gate take it
    // directly, and the rest of the unit resets one cycle later.
    reg        local_rst_n;

    // status that keeps the unit clock running
    reg         hold_valid;
    reg         load_active;
    reg         load_write;
    reg         scan_pending;

    // the clock also runs until both ready flags have settled after a reset or a load
    wire ready_settling = (~seq_ready & ~hold_valid) | (~job_ready & idle & ~load_active);
    wire unit_busy = ~idle | load_active | hold_valid | load_write | scan_pending | job_done
                   | job_unfit | ready_settling;

    // unit clock gate, held open while either reset is low
    wire gated_clk;

    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (unit_busy | seq_valid | job_valid | ~local_rst_n | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        local_rst_n <= rst_n;
    end

    wire job_accept = job_valid & job_ready;
    wire seq_accept = seq_valid & seq_ready;
    wire pay_accept = pay_valid & pay_ready;

    // Job parameters. They are loaded in every idle cycle, which includes
    // the accepting one, so the wide enables come from a register.
    reg [10:0] payload_length;
    reg [14:0] coded_length;
    reg        zero_job;

    // A polar block with fewer usable positions than it needs is sent as zeros
    reg unfit;

    always @(posedge gated_clk) begin
        if (idle) begin
            payload_length <= job_a;
            coded_length <= job_e;
            enc_sel <= job_part != 2'd0;
        end
    end

    // the parser flags such a payload, so job_unfit comes with job_done
    reg unfit_seen;

    always @(posedge gated_clk) begin
        if (idle) begin
            zero_job <= job_zero;
            unfit_seen <= 1'b0;
        end else if (unfit) begin
            zero_job <= 1'b1;
            unfit_seen <= 1'b1;
        end
    end

    // Setup derives the code parameters in short steps. Steps 0 to 8 fix
    // segmentation, K, E_r, N and the rate-matching mode, and steps 9 to 32
    // find the interleaver size T.
    localparam [5:0] SETUP_LAST = 6'd32;

    reg  [5:0]  setup_step;
    reg         reed_muller;
    reg         parity_check;
    reg         crc_long;
    reg         two_blocks;
    reg         filler;
    reg  [10:0] block_bits;
    reg  [10:0] info_length;
    reg  [14:0] block_length;
    reg  [6:0]  words_left;
    reg  [10:0] rm_mask;
    reg  [3:0]  log_e;
    reg  [3:0]  log_k;
    reg         short_n;
    reg  [3:0]  log_size;
    reg  [10:0] size;
    reg  [5:0]  size_hot;
    reg  [9:0]  size_mask;
    reg         repetition;
    reg         puncture;
    reg  [9:0]  offset;
    reg  [10:0] frozen_limit;
    reg  [9:0]  low_limit;
    reg         weight_check;
    reg  [10:0] target;
    reg  [6:0]  walk_limit;
    reg  [7:0]  triangle_low;
    reg  [16:0] triangle_sum;
    reg  [16:0] search_sum;

    function automatic [3:0] bit_length;
        input [14:0] value;
        integer position;
        begin
            bit_length = 4'd0;
            for (position = 0; position < 15; position = position + 1) begin
                if (value[position]) begin
                    bit_length = position + 1;
                end
            end
        end
    endfunction

    wire [10:0] a = payload_length;
    wire [14:0] e = coded_length;
    wire        polar_job = ~zero_job & (a >= 11'd12);
    wire        segment_rule = (a >= 11'd1013) | ((a >= 11'd360) & (e >= 15'd1088));
    wire [11:0] padded_length = {1'b0, a} + {11'd0, a[0]};
    reg  [14:0] block_before;
    reg  [10:0] info_before;
    wire [18:0] block_times16 = {block_length, 4'd0};
    wire [18:0] short_limit = 19'd9 << log_e;
    reg  [18:0] block_nine;
    reg  [18:0] block_seven;
    wire [18:0] info_times16 = {4'd0, info_length, 4'd0};
    wire [4:0]  wide_n1 = short_n ? ({1'b0, log_e} - 5'd1) : {1'b0, log_e};
    wire [4:0]  wide_n2 = {1'b0, log_k} + 5'd3;
    wire [4:0]  n_small = (wide_n1 < wide_n2) ? wide_n1 : wide_n2;
    wire [4:0]  n_capped = (n_small > 5'd10) ? 5'd10 : n_small;
    wire [3:0]  n_chosen = (reed_muller | zero_job | (n_capped < 5'd5)) ? 4'd5 : n_capped[3:0];
    wire [14:0] size_wide = {4'd0, size};
    wire [10:0] size_less_block = size - block_length[10:0];

    // ceilings of 3N/4 - E/2 and 9N/16 - E/4 for punctured codes
    wire [15:0] three_size = {5'd0, size} | {4'd0, size, 1'b0};
    wire [15:0] nine_size = {5'd0, size} | {2'd0, size, 3'd0};
    wire [15:0] quarter_top = three_size - {block_length, 1'b0} + 16'd3;
    wire [16:0] sixteenth_top = {1'b0, nine_size} - {block_length, 2'd0} + 17'd15;
    reg         upper_quarter;

    always @(posedge gated_clk) begin
        if (setup) begin
            case (setup_step)
                6'd0: begin
                    reed_muller <= ~zero_job & (a <= 11'd11);
                    parity_check <= ~zero_job & (a >= 11'd12) & (a <= 11'd19);
                    crc_long <= a >= 11'd20;
                    two_blocks <= polar_job & segment_rule;
                    filler <= polar_job & segment_rule & a[0];
                    rm_mask <= ~(11'h7ff << a);
                end
                6'd1: begin
                    block_bits <= two_blocks ? padded_length[11:1] : a;
                    info_length <= (two_blocks ? padded_length[11:1] : a) + (crc_long ? 11'd11 : 11'd6);
                    block_length <= two_blocks ? {1'b0, e[14:1]} : e;
                end
                6'd2: begin
                    block_before <= block_length - 15'd1;
                    info_before <= info_length - 11'd1;
                    block_nine <= {4'd0, block_length} + {1'b0, block_length, 3'd0};
                    block_seven <= {1'b0, block_length, 3'd0} - {4'd0, block_length};
                end
                6'd3: begin
                    log_e <= bit_length(block_before);
                    log_k <= bit_length({4'd0, info_before});
                end
                6'd4: begin
                    short_n <= (block_times16 <= short_limit) & (info_times16 < block_nine);
                end
                6'd5: begin
                    log_size <= n_chosen;
                end
                6'd6: begin
                    size <= 11'd1 << log_size;
                    size_hot <= 6'd1 << (log_size - 4'd5);
                    size_mask <= ~(10'h3ff << log_size);
                    walk_limit <= (7'd1 << (log_size - 4'd3)) - 7'd1;
                end
                6'd7: begin
                    repetition <= block_length >= size_wide;
                    upper_quarter <= {block_length, 2'd0} >= {1'b0, three_size};
                    puncture <= ~reed_muller & (block_length < size_wide) & (info_times16 <= block_seven);
                    weight_check <= parity_check & ({1'b0, block_length} + 16'd3 > {5'd0, info_length} + 16'd192);
                    target <= info_length + (parity_check ? 11'd3 : 11'd0);
                end
                6'd8: begin
                    offset <= puncture ? size_less_block[9:0] : 10'd0;
                    frozen_limit <= puncture ? size_less_block : block_length[10:0];
                    low_limit <= upper_quarter ? quarter_top[11:2] : sixteenth_top[13:4];
                end
                default: begin
                end
            endcase
        end else if (unfit) begin
            two_blocks <= 1'b0;
            block_length <= coded_length;
        end
    end

    // Interleaver size: the largest t with t(t+1)/2 below E_r, plus one, a
    // bit every three cycles. search_scaled is triangle_low shifted left by
    // search_bit, kept up to date so that the sum needs no shifter. The sum
    // and the compare against E_r less the step each take a cycle.
    reg  [2:0]  search_bit;
    reg  [16:0] search_step;
    reg  [15:0] search_scaled;
    reg  [16:0] search_partial;
    reg  [17:0] search_limit;
    reg         search_less;
    reg         search_commit;

    always @(*) begin
        case (search_bit)
            3'd7:    search_step = 17'd8256;
            3'd6:    search_step = 17'd2080;
            3'd5:    search_step = 17'd528;
            3'd4:    search_step = 17'd136;
            3'd3:    search_step = 17'd36;
            3'd2:    search_step = 17'd10;
            3'd1:    search_step = 17'd3;
            default: search_step = 17'd1;
        endcase
    end

    always @(posedge gated_clk) begin
        search_partial <= triangle_sum + {1'b0, search_scaled};
        search_limit <= {3'd0, block_length} - {1'b0, search_step};
        search_sum <= search_partial + search_step;
        search_less <= ~search_limit[17] & ({1'b0, search_partial} < search_limit);
    end

    // a bit is decided in steps 11, 14 and so on to step 32
    always @(posedge gated_clk) begin
        case (setup_step)
            6'd10, 6'd13, 6'd16, 6'd19, 6'd22, 6'd25, 6'd28, 6'd31: search_commit <= setup;
            default: search_commit <= 1'b0;
        endcase
    end

    always @(posedge gated_clk) begin
        if (idle) begin
            search_bit <= 3'd7;
            search_scaled <= 16'd0;
            triangle_low <= 8'd0;
            triangle_sum <= 17'd0;
        end else if (search_commit) begin
            search_bit <= search_bit - 3'd1;
            search_scaled <= (search_scaled | (search_less ? (16'd1 << {search_bit, 1'b0}) : 16'd0)) >> 1;
            if (search_less) begin
                triangle_low <= triangle_low | (8'd1 << search_bit);
                triangle_sum <= search_sum;
            end
        end
    end

    reg [8:0] triangle;

    always @(posedge gated_clk) begin
        triangle <= {1'b0, triangle_low} + 9'd1;
    end

    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            setup_step <= 6'd0;
        end else if (setup) begin
            setup_step <= setup_step + 6'd1;
        end else begin
            setup_step <= 6'd0;
        end
    end

    // Sequence load. A packet word holds Q_2i in bits 9:0 and Q_2i+1 in bits
    // 25:16, which is already the memory layout: entry Q_i sits in bits 9:0
    // of the 16-bit slot i mod 16 of word i / 16, and bits 15:10 of a slot are
    // zero. Words are shifted a byte a cycle into the top of the polar
    // register, so eight of them form bits 1023:768, which are then written.
    reg  [31:0] hold;
    reg         hold_last;
    reg  [1:0]  hold_byte;
    reg  [2:0]  load_word;
    reg  [5:0]  load_address;
    reg         load_closing;

    wire load_shift = idle & hold_valid;

    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            hold_valid <= 1'b0;
            hold_byte <= 2'd0;
            load_active <= 1'b0;
            load_write <= 1'b0;
            load_closing <= 1'b0;
            load_word <= 3'd0;
            load_address <= 6'd0;
        end else begin
            if (seq_accept) begin
                hold_valid <= 1'b1;
                hold_byte <= 2'd0;
                load_active <= 1'b1;
            end else if (load_shift) begin
                hold_byte <= hold_byte + 2'd1;
                if (hold_byte == 2'd3) begin
                    hold_valid <= 1'b0;
                    load_word <= load_word + 3'd1;
                    if (load_word == 3'd7) begin
                        load_write <= 1'b1;
                        load_closing <= hold_last;
                    end else if (hold_last) begin
                        load_active <= 1'b0;
                        load_word <= 3'd0;
                        load_address <= 6'd0;
                    end
                end
            end

            if (load_write) begin
                load_write <= 1'b0;
                load_address <= load_closing ? 6'd0 : (load_address + 6'd1);
                if (load_closing) begin
                    load_active <= 1'b0;
                    load_closing <= 1'b0;
                end
            end
        end
    end

    always @(posedge gated_clk) begin
        if (seq_accept) begin
            hold <= {6'd0, seq_data[25:16], 6'd0, seq_data[9:0]};
            hold_last <= seq_last;
        end else if (load_shift) begin
            hold <= {8'd0, hold[31:8]};
        end
    end

    // payload words
    reg  [31:0] word;
    reg         word_valid;
    reg  [4:0]  word_position;
    reg         discard;
    reg         word_used;
    reg  [4:0]  word_advance;

    // block state
    reg         block_index;
    reg         generator_on;
    reg         filler_due;
    reg  [10:0] data_left;
    reg  [3:0]  crc_left;
    reg  [5:0]  crc6;
    reg  [10:0] crc11;
    reg  [15:0] window;
    reg  [4:0]  window_count;

    // polar register: mask, then u, then codeword
    reg  [1023:0] polar_bits;

    // CRC generators of 38.212 clause 5.1, first bit in first
    function automatic [5:0] crc6_step;
        input [5:0] crc;
        input       data;
        begin
            crc6_step = {crc[4:0], 1'b0} ^ ((crc[5] ^ data) ? 6'b100001 : 6'd0);
        end
    endfunction

    function automatic [10:0] crc11_step;
        input [10:0] crc;
        input        data;
        begin
            crc11_step = {crc[9:0], 1'b0} ^ ((crc[10] ^ data) ? 11'b11000100001 : 11'd0);
        end
    endfunction

    // bit generator: filler, payload and CRC bits of the block into the window
    wire [7:0] word_byte = word[7:0];
    wire       word_bit = word[0];
    wire       crc_bit = crc_long ? crc11[10] : crc6[5];

    reg  [3:0] emit_count;
    reg  [7:0] emit_bits;
    reg        take_filler;
    reg        take_byte;
    reg        take_bit;
    reg        take_crc;

    always @(*) begin
        emit_count = 4'd0;
        emit_bits = 8'd0;
        take_filler = 1'b0;
        take_byte = 1'b0;
        take_bit = 1'b0;
        take_crc = 1'b0;
        if (generator_on) begin
            if (filler_due) begin
                if (window_count <= 5'd15) begin
                    emit_count = 4'd1;
                    take_filler = 1'b1;
                end
            end else if (data_left != 11'd0) begin
                if (word_valid & (word_position[2:0] == 3'd0) & (data_left >= 11'd8)) begin
                    if (window_count <= 5'd8) begin
                        emit_count = 4'd8;
                        emit_bits = word_byte;
                        take_byte = 1'b1;
                    end
                end else if (word_valid & (window_count <= 5'd15)) begin
                    emit_count = 4'd1;
                    emit_bits = {7'd0, word_bit};
                    take_bit = 1'b1;
                end
            end else if (crc_left != 4'd0) begin
                if (window_count <= 5'd15) begin
                    emit_count = 4'd1;
                    emit_bits = {7'd0, crc_bit};
                    take_crc = 1'b1;
                end
            end
        end
    end

    wire generator_idle = ~generator_on | (~filler_due & (data_left == 11'd0) & (crc_left == 4'd0));

    reg [5:0]  crc6_byte;
    reg [10:0] crc11_byte;
    integer    crc_index;

    always @(*) begin
        crc6_byte = crc6;
        crc11_byte = crc11;
        for (crc_index = 0; crc_index < 8; crc_index = crc_index + 1) begin
            crc6_byte = crc6_step(crc6_byte, word_byte[crc_index]);
            crc11_byte = crc11_step(crc11_byte, word_byte[crc_index]);
        end
    end

    // parity-check positions, found by the scan
    reg  [7:0] check_first;
    reg  [7:0] check_second;
    reg  [7:0] check_third;
    reg  [2:0] check_found;
    reg  [4:0] parity;
    reg  [6:0] walk_count;

    // walk: eight positions of the mask a cycle become eight bits of u
    reg  [7:0] walk_u;
    reg  [4:0] walk_parity;
    reg  [3:0] walk_used;
    integer    check_index;
    integer    walk_index;

    reg        window_ready;
    reg        generator_finished;

    // The polar register shifts one cycle after the step that asks for it,
    // from a register holding the incoming byte. Its ends sit by the
    // reliability memory and the walk sits by the payload port, so only
    // short logic or register transfers cross between them. polar_shift
    // drives only the register, and walk_pending marks a walk step's shift.
    reg        polar_shift;
    reg        walk_pending;
    reg  [7:0] top_byte;

    // A step goes once the window holds eight bits or the generator is
    // done, and at most every other cycle, because its lane counts are
    // registered from its mask byte in the cycle after that byte arrives.
    wire walk_go = walking & ~walk_pending & (window_ready | generator_finished);

    // Parity-check lanes of the next step. Whether each parity-check
    // position lies in step 0 or in the step after the current one is
    // registered, the latter as the step counter moves. The positions settle
    // in the scan, several cycles before the walk reads them.
    reg  [6:0] walk_following;
    wire [6:0] following_next = clearing ? 7'd1 : (walk_go ? (walk_following + 7'd1) : walk_following);
    reg  [2:0] check_start;
    reg  [2:0] check_later;
    wire [2:0] check_step = walking ? check_later : check_start;
    reg  [7:0] check_next;

    always @(posedge gated_clk) begin
        check_start[0] <= check_found[0] & (check_first[7:3] == 5'd0);
        check_start[1] <= check_found[1] & (check_second[7:3] == 5'd0);
        check_start[2] <= check_found[2] & (check_third[7:3] == 5'd0);
        check_later[0] <= check_found[0] & ({2'd0, check_first[7:3]} == following_next);
        check_later[1] <= check_found[1] & ({2'd0, check_second[7:3]} == following_next);
        check_later[2] <= check_found[2] & ({2'd0, check_third[7:3]} == following_next);
    end

    always @(*) begin
        for (check_index = 0; check_index < 8; check_index = check_index + 1) begin
            check_next[check_index] = (check_step[0] & (check_first[2:0] == check_index))
                                    | (check_step[1] & (check_second[2:0] == check_index))
                                    | (check_step[2] & (check_third[2:0] == check_index));
        end
    end

    // Data lanes take window bits in order. A step loads the next mask byte
    // as it is, which is bits 15:8 during a walk since the last shift is
    // done by then, and bits 7:0 before it. mask_low selects between them
    // and has no other load, so it sits by the register's low bits.
    reg         mask_low;
    wire [7:0]  mask_next = mask_low ? polar_bits[7:0] : polar_bits[15:8];
    reg  [7:0]  walk_mask;
    reg  [7:0]  walk_marks;
    wire [7:0]  data_next = walk_mask & ~walk_marks;
    reg  [7:0]  walk_data;
    reg  [7:0]  walk_check;
    reg  [23:0] walk_prefix;
    reg  [23:0] prefix_next;
    reg  [3:0]  used_next;
    reg  [7:0]  data_u;
    integer     lane_index;

    // ones in a byte as a balanced tree, so the counts stay shallow
    function automatic [3:0] ones;
        input [7:0] bits;
        reg   [1:0] pair0;
        reg   [1:0] pair1;
        reg   [1:0] pair2;
        reg   [1:0] pair3;
        begin
            pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
            pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
            pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
            pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
            ones = ({2'd0, pair0} + {2'd0, pair1}) + ({2'd0, pair2} + {2'd0, pair3});
        end
    endfunction

    always @(*) begin
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin
            prefix_next[lane_index * 3 +: 3] = ones(data_next & ((8'd1 << lane_index) - 8'd1));
        end
        used_next = ones(data_next);
    end

    always @(posedge gated_clk) begin
        if (~walking | walk_go) begin
            walk_mask <= mask_next;
            walk_marks <= check_next;
        end
    end

    // the counts follow the mask byte a cycle later, and hold through a step
    always @(posedge gated_clk) begin
        walk_data <= data_next;
        walk_check <= walk_mask & walk_marks;
        walk_prefix <= prefix_next;
        walk_used <= used_next;
    end

    always @(*) begin
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin
            data_u[lane_index] = walk_data[lane_index] & window[walk_prefix[lane_index * 3 +: 3]];
        end
    end

    always @(*) begin
        walk_parity = parity;
        for (walk_index = 0; walk_index < 8; walk_index = walk_index + 1) begin
            walk_parity = {walk_parity[0], walk_parity[4:1]};
            walk_u[walk_index] = walk_check[walk_index] ? walk_parity[0] : data_u[walk_index];
            walk_parity[0] = walk_parity[0] ^ data_u[walk_index];
        end
    end

    wire walk_end = walk_go & (walk_count == walk_limit);

    // Reed-Muller code, shifted in a byte a cycle. A Reed-Muller job always
    // has one payload word, since A is at least 3. The code is registered a
    // cycle after the word arrives, so the byte into the polar register
    // comes from a flop.
    reg  [1:0]  rm_step;
    reg  [31:0] rm_bits;
    reg         rm_ready;
    wire [10:0] rm_payload = word[10:0] & rm_mask;
    wire [31:0] rm_code;

    ultx_enc_reed_muller u_reed_muller (
        .bits (rm_payload),
        .code (rm_code)
    );

    always @(posedge gated_clk) begin
        rm_bits <= rm_code;
        rm_ready <= rm_walking & word_valid;
    end

    wire rm_go = rm_walking & rm_ready;
    wire rm_end = rm_go & (rm_step == 2'd3);

    // window of generated bits
    wire [3:0]  consume = walk_go ? walk_used : 4'd0;
    wire [4:0]  kept = window_count - {1'b0, consume};
    wire [31:0] window_shifted = {16'd0, window} >> consume;
    wire [31:0] window_added = {24'd0, emit_bits} << kept;

    wire [4:0] window_grown = window_count + {1'b0, emit_count};
    wire [4:0] window_count_next = window_grown - {1'b0, consume};

    always @(posedge gated_clk) begin
        if (clearing) begin
            window <= 16'd0;
            window_count <= 5'd0;
            window_ready <= 1'b0;
        end else begin
            window <= window_shifted[15:0] | window_added[15:0];
            window_count <= window_count_next;
            window_ready <= window_count_next >= 5'd8;
        end
    end

    // A Reed-Muller or zero job skips CLEAR, so the generator must be off
    // from the reset on, or it would shift that job's payload word away.
    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            generator_on <= 1'b0;
        end else if (clearing) begin
            generator_on <= ~reed_muller & ~zero_job;
        end else if (generator_idle | unfit) begin
            generator_on <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (clearing) begin
            filler_due <= filler & ~block_index;
            data_left <= block_bits - {10'd0, filler & ~block_index};
            crc_left <= crc_long ? 4'd11 : 4'd6;
            crc6 <= 6'd0;
            crc11 <= 11'd0;
        end else begin
            if (take_filler) begin
                filler_due <= 1'b0;
                crc6 <= crc6_step(crc6, 1'b0);
                crc11 <= crc11_step(crc11, 1'b0);
            end
            if (take_byte) begin
                data_left <= data_left - 11'd8;
                crc6 <= crc6_byte;
                crc11 <= crc11_byte;
            end
            if (take_bit) begin
                data_left <= data_left - 11'd1;
                crc6 <= crc6_step(crc6, word_bit);
                crc11 <= crc11_step(crc11, word_bit);
            end
            if (take_crc) begin
                crc_left <= crc_left - 4'd1;
                crc6 <= {crc6[4:0], 1'b0};
                crc11 <= {crc11[9:0], 1'b0};
            end
        end
    end

    // payload word register and its handshake
    always @(*) begin
        word_used = rm_end | (take_byte & (word_position[4:3] == 2'd3)) | (take_bit & (word_position == 5'd31));
        word_advance = take_byte ? 5'd8 : (take_bit ? 5'd1 : 5'd0);
    end

    wire word_valid_next = pay_accept ? ~discard : (word_valid & ~word_used);
    wire payload_phase = ~idle & ~setup;
    wire words_remain = pay_accept ? (words_left[6:1] != 6'd0) : (words_left != 7'd0);

    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            word_valid <= 1'b0;
            discard <= 1'b0;
        end else if (idle) begin
            word_valid <= 1'b0;
            discard <= 1'b0;
        end else begin
            word_valid <= word_valid_next;
            if (flushing) begin
                discard <= 1'b1;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (setup & (setup_step == 6'd0)) begin
            words_left <= zero_job ? 7'd0 : ({1'b0, a[10:5]} + {6'd0, |a[4:0]});
        end else if (pay_accept) begin
            words_left <= words_left - 7'd1;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            pay_ready <= 1'b0;
        end else begin
            pay_ready <= payload_phase & words_remain & (~word_valid_next | discard);
        end
    end

    // the word shifts down as it is used, so its next bits are always at the bottom
    always @(posedge gated_clk) begin
        if (pay_accept) begin
            word <= pay_data;
            word_position <= 5'd0;
        end else begin
            word_position <= word_position + word_advance;
            if (take_byte) begin
                word <= {8'd0, word[31:8]};
            end else if (take_bit) begin
                word <= {1'b0, word[31:1]};
            end
        end
    end

    // Scan. Reads run from word 63 down, and each word's entries from slot 15
    // down, so the most reliable come first. A word's entries below N are
    // flagged as it arrives, one flagged entry is taken a cycle, and the next
    // word is asked for when three or fewer are left, which is the wrapper's
    // read latency.
    wire         rel_rvalid;
    wire [255:0] rel_rdata;
    reg  [6:0]   scan_words_left;
    reg  [5:0]   scan_address;
    reg  [15:0]  scan_flags;
    reg  [4:0]   scan_left;
    reg  [10:0]  chosen_left;
    reg          choosing;
    reg          pick_valid;
    reg  [9:0]   pick_entry;
    reg          source_valid;
    reg  [9:0]   source_entry;
    reg  [9:0]   source_index;
    reg          test_valid;
    reg  [9:0]   test_entry;
    reg          test_frozen;
    reg  [3:0]   test_weight;
    reg          set_valid;
    reg  [9:0]   set_position;
    reg  [3:0]   least_weight;

    // The flags of a new word are counted the cycle after they arrive, and
    // scan_left reads as full meanwhile, so no read is asked for then. A pick
    // in the counting cycle is not subtracted, which only delays the next read.
    reg         scan_recount;
    wire        picking = scanning & choosing;
    wire        fresh = rel_rvalid & scanning;
    reg  [15:0] below_size;
    reg  [4:0]  flags_total;
    reg  [15:0] pick_hot;
    reg  [9:0]  pick_next;
    reg  [15:0] flags_above;
    integer     slot;

    // the highest flagged slot is the most reliable
    always @(*) begin
        flags_total = 5'd0;
        flags_above[15] = 1'b0;
        for (slot = 14; slot >= 0; slot = slot - 1) begin
            flags_above[slot] = flags_above[slot + 1] | scan_flags[slot + 1];
        end
        pick_next = 10'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            below_size[slot] = (rel_rdata[slot * 16 +: 10] & ~size_mask) == 10'd0;
            flags_total = flags_total + {4'd0, scan_flags[slot]};
            pick_hot[slot] = scan_flags[slot] & ~flags_above[slot];
            pick_next = pick_next | ({10{pick_hot[slot]}} & rel_rdata[slot * 16 +: 10]);
        end
    end

    wire        pick_now = picking & (scan_flags != 16'd0) & ~rel_rvalid;
    wire        scan_request = picking & (scan_words_left != 7'd0) & ~scan_pending & (scan_left <= 5'd3);
    wire        scan_exhausted = (scan_words_left == 7'd0) & ~scan_pending & (scan_flags == 16'd0)
                               & ~pick_valid & ~source_valid & ~test_valid;
    wire        scan_end = scanning & (~choosing | scan_exhausted) & ~set_valid;

    // The end of the scan is registered before the sequencer sees it. Nothing
    // moves in the scan once it has ended, so the extra cycle is idle.
    reg         scan_done;

    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            scan_done <= 1'b0;
            unfit <= 1'b0;
        end else begin
            scan_done <= scan_end & ~scan_done;
            unfit <= scan_end & ~scan_done & choosing;
        end
    end

    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            scan_pending <= 1'b0;
        end else if (scan_request) begin
            scan_pending <= 1'b1;
        end else if (rel_rvalid) begin
            scan_pending <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (clearing) begin
            scan_words_left <= 7'd64;
            scan_address <= 6'd63;
            scan_flags <= 16'd0;
            scan_left <= 5'd0;
            scan_recount <= 1'b0;
        end else if (scanning) begin
            scan_recount <= fresh;
            if (fresh) begin
                scan_flags <= below_size;
                scan_left <= 5'd16;
            end else begin
                if (pick_now) begin
                    scan_flags <= scan_flags & ~pick_hot;
                end
                if (scan_recount) begin
                    scan_left <= flags_total;
                end else if (pick_now) begin
                    scan_left <= scan_left - 5'd1;
                end
            end
            if (scan_request) begin
                scan_words_left <= scan_words_left - 7'd1;
                scan_address <= scan_address - 6'd1;
            end
        end
    end

    // candidate check: frozen by puncturing or shortening (clause 5.4.1.1)
    wire [9:0] pick_source;

    ultx_enc_subblock #(
        .INVERSE (1)
    ) u_source (
        .index    (pick_entry),
        .size_hot (size_hot),
        .mapped   (pick_source)
    );

    wire frozen = puncture ? (({1'b0, source_index} < frozen_limit) | (source_entry < low_limit))
                           : (~repetition & ({1'b0, source_index} >= frozen_limit));
    wire accept = scanning & test_valid & ~test_frozen & choosing;

    reg [3:0] entry_weight;
    integer   weight_index;

    always @(*) begin
        entry_weight = 4'd0;
        for (weight_index = 0; weight_index < 8; weight_index = weight_index + 1) begin
            entry_weight = entry_weight + {3'd0, source_entry[weight_index]};
        end
    end

    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            pick_valid <= 1'b0;
            source_valid <= 1'b0;
            test_valid <= 1'b0;
            set_valid <= 1'b0;
        end else begin
            pick_valid <= pick_now;
            source_valid <= pick_valid & scanning;
            test_valid <= source_valid & scanning;
            set_valid <= accept;
        end
    end

    always @(posedge gated_clk) begin
        if (pick_now) begin
            pick_entry <= pick_next;
        end
        if (pick_valid) begin
            source_entry <= pick_entry;
            source_index <= pick_source;
        end
        if (source_valid) begin
            test_entry <= source_entry;
            test_frozen <= frozen;
            test_weight <= entry_weight;
        end
        if (accept) begin
            set_position <= test_entry;
        end
    end

    // Counting down from K + 3, the last three chosen positions are the least
    // reliable. The last two are parity checks, and so is the third last, or
    // with E - K + 3 > 192 the lightest row among the K before them, the
    // earliest (most reliable) one on a tie.
    wire [10:0] chosen_next = clearing ? target : (chosen_left - {10'd0, accept});

    always @(posedge gated_clk) begin
        chosen_left <= chosen_next;
        choosing <= chosen_next != 11'd0;
    end

    always @(posedge gated_clk) begin
        if (clearing) begin
            check_found <= 3'd0;
            least_weight <= 4'd15;
        end else if (accept) begin
            if (parity_check) begin
                if (weight_check & (chosen_left > 11'd3) & (test_weight < least_weight)) begin
                    least_weight <= test_weight;
                    check_first <= test_entry[7:0];
                    check_found[0] <= 1'b1;
                end
                if (~weight_check & (chosen_left == 11'd3)) begin
                    check_first <= test_entry[7:0];
                    check_found[0] <= 1'b1;
                end
                if (chosen_left == 11'd2) begin
                    check_second <= test_entry[7:0];
                    check_found[1] <= 1'b1;
                end
                if (chosen_left == 11'd1) begin
                    check_third <= test_entry[7:0];
                    check_found[2] <= 1'b1;
                end
            end
        end
    end

    // walk and transform control
    reg [3:0] transform_count;

    always @(posedge gated_clk) begin
        if (clearing) begin
            walk_count <= 7'd0;
            walk_following <= 7'd1;
            parity <= 5'd0;
        end else if (walk_go) begin
            walk_count <= walk_following;
            walk_following <= walk_following + 7'd1;
            parity <= walk_parity;
        end
    end

    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            generator_finished <= 1'b0;
        end else begin
            generator_finished <= generator_idle;
        end
    end

    always @(posedge gated_clk) begin
        if (setup) begin
            rm_step <= 2'd0;
        end else if (rm_go) begin
            rm_step <= rm_step + 2'd1;
        end
    end

    // a pass waits while the walk's last shift is pending
    wire transform_pass = transforming & ~walk_pending;

    always @(posedge gated_clk) begin
        if (~transforming) begin
            transform_count <= 4'd0;
        end else if (transform_pass) begin
            transform_count <= transform_count + 4'd1;
        end
    end

    // Transform pass. Each pass XORs bit i + 1 into bit i for every even i,
    // which is the butterfly of index bit 0, and rotates the index right by
    // one place, so the next pass works on the next index bit. After ten
    // passes every index bit has had its stage and the index is back in
    // order, which gives the transform of 38.212 clause 5.3.1.2.
    wire [1023:0] transformed;

    genvar pair;
    generate
        for (pair = 0; pair < 512; pair = pair + 1) begin : g_pair
            assign transformed[pair] = polar_bits[2 * pair] ^ polar_bits[2 * pair + 1];
            assign transformed[512 + pair] = polar_bits[2 * pair + 1];
        end
    endgenerate

    wire [7:0] rm_byte = rm_bits[{rm_step, 3'b000} +: 8];
    wire [7:0] top_in = load_shift ? hold[7:0] : (rm_walking ? rm_byte : walk_u);

    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            polar_shift <= 1'b0;
            walk_pending <= 1'b0;
        end else begin
            polar_shift <= load_shift | walk_go | rm_go;
            walk_pending <= walk_go;
        end
    end

    always @(posedge gated_clk) begin
        top_byte <= top_in;
    end

    // A scan hit is the AND of a row and a column line, and hits come only
    // in the scan.
    wire [31:0]   set_row = set_valid ? (32'd1 << set_position[9:5]) : 32'd0;
    wire [31:0]   set_column = 32'd1 << set_position[4:0];
    wire [1023:0] shifted = {top_byte, polar_bits[1023:8]};
    wire [1023:0] set_hits;
    wire [1023:0] settled;

    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : g_set_row
            assign set_hits[row * 32 +: 32] = {32{set_row[row]}} & set_column;
        end
    endgenerate

    assign settled = transforming ? transformed : (({1024{~clearing}} & polar_bits) | set_hits);

    always @(posedge gated_clk) begin
        polar_bits <= polar_shift ? shifted : settled;
    end

    // Reliability memory. A load writes in the cycle in which its last byte's
    // shift is pending, so the write data is the register as it will be.
    ultx_sram_64x256 u_rel (
        .clk       (clk),
        .rst_n     (local_rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .req       (load_write | scan_request),
        .write     (load_write),
        .addr      (load_write ? load_address : scan_address),
        .wdata     ({top_byte, polar_bits[1023:776]}),
        .rvalid    (rel_rvalid),
        .rdata     (rel_rdata)
    );

    // Output indices. The interleaver keeps the block's constants in
    // registers, so it starts a cycle after OUTPUT is entered.
    reg                          output_enter;
    reg                          output_start;
    reg                          index_sequential;
    wire [SELECTORS - 1:0]       index_valid;
    wire [SELECTORS * 10 - 1:0]  index;
    wire                         index_busy;

    // This takes unfit as well as zero_job, so that the interleaver's
    // constants are settled when a block that did not fit starts its output.
    always @(posedge gated_clk) begin
        index_sequential <= reed_muller | zero_job | unfit;
    end

    ultx_enc_interleaver #(
        .SELECTORS (SELECTORS)
    ) u_interleaver (
        .clk         (gated_clk),
        .rst_n       (local_rst_n),
        .start       (output_start),
        .sequential  (index_sequential),
        .subblock    (~index_sequential),
        .length      (block_length),
        .triangle    (triangle),
        .offset      (offset),
        .size_hot    (size_hot),
        .size_mask   (size_mask),
        .index_valid (index_valid),
        .index       (index),
        .busy        (index_busy)
    );

    // selectors
    reg  [SELECTORS - 1:0] selected_bits;
    reg  [SELECTORS - 1:0] selected_valid;

    genvar lane;
    generate
        for (lane = 0; lane < SELECTORS; lane = lane + 1) begin : g_selector
            wire bit_out;

            ultx_enc_selector u_selector (
                .data     (polar_bits),
                .index    (index[lane * 10 +: 10]),
                .selected (bit_out)
            );

            always @(posedge gated_clk) begin
                selected_bits[lane] <= bit_out & ~zero_job;
            end
        end
    endgenerate

    // Packer. The word position of each group is counted a stage early,
    // from the index lanes, so every select of the packer comes from a
    // register. A full word moves on to enc_wdata in the next cycle while the
    // bits past its end start the next word from the carry register. The
    // output registers sit by the store, and only plain register transfers
    // reach them.
    reg  [3:0]             index_count;
    reg  [5:0]             pack_fill;
    reg  [5:0]             selected_fill;
    reg                    selected_full;
    reg                    carry_due;
    reg  [SELECTORS - 2:0] carry;
    reg  [63:0]            pack_word;
    reg                    word_ready;
    reg  [7:0]             word_address;
    reg                    flush_go;
    integer                count_index;

    // valid lanes always form a prefix
    always @(*) begin
        index_count = 4'd0;
        for (count_index = 0; count_index < SELECTORS; count_index = count_index + 1) begin
            index_count = index_count + {3'd0, index_valid[count_index]};
        end
    end

    wire [6:0] pack_total = {1'b0, pack_fill} + {3'd0, index_count};

    always @(posedge gated_clk) begin
        selected_fill <= pack_fill;
        if (idle) begin
            pack_fill <= 6'd0;
        end else begin
            pack_fill <= pack_total[5:0];
        end
    end

    wire [SELECTORS - 1:0]  selected_masked = selected_bits & selected_valid;
    wire [63:0]             pack_base = carry_due ? {{(65 - SELECTORS){1'b0}}, carry} : pack_word;
    wire [63 + SELECTORS:0] pack_merged = {{SELECTORS{1'b0}}, pack_base} | ({64'd0, selected_masked} << selected_fill);

    always @(posedge gated_clk) begin
        if (idle) begin
            pack_word <= 64'd0;
            carry <= {(SELECTORS - 1){1'b0}};
        end else begin
            pack_word <= pack_merged[63:0];
            if (selected_full) begin
                carry <= pack_merged[62 + SELECTORS:64];
            end
        end
    end

    always @(posedge gated_clk) begin
        if (idle) begin
            word_address <= job_base;
        end else if (word_ready) begin
            word_address <= word_address + 8'd1;
        end
    end

    always @(posedge gated_clk) begin
        if (word_ready) begin
            enc_wdata <= pack_word;
            enc_addr <= word_address;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            enc_we <= 1'b0;
        end else begin
            enc_we <= word_ready;
        end
    end

    // Flush. Once the output has ended, the last bits are through the
    // selectors and every payload word is taken, a partial word is written.
    wire drained = (selected_valid == {SELECTORS{1'b0}}) & (words_left == 7'd0);
    wire flush_now = flushing & drained & ~flush_go;

    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            selected_valid <= {SELECTORS{1'b0}};
            selected_full <= 1'b0;
            carry_due <= 1'b0;
            word_ready <= 1'b0;
            flush_go <= 1'b0;
        end else begin
            selected_valid <= index_valid;
            selected_full <= pack_total[6];
            carry_due <= selected_full;
            word_ready <= selected_full | (flush_now & (pack_fill != 6'd0));
            flush_go <= flush_now;
        end
    end

    // sequencing
    wire output_done = ~output_enter & ~output_start & ~index_busy;

    always @(*) begin
        state_next = state;
        case (state)
            S_IDLE: begin
                if (job_accept) begin
                    state_next = S_SETUP;
                end
            end
            S_SETUP: begin
                if (setup_step == SETUP_LAST) begin
                    if (zero_job) begin
                        state_next = S_OUTPUT;
                    end else if (reed_muller) begin
                        state_next = S_RMWALK;
                    end else begin
                        state_next = S_CLEAR;
                    end
                end
            end
            S_CLEAR: begin
                state_next = S_SCAN;
            end
            S_SCAN: begin
                if (unfit) begin
                    state_next = S_OUTPUT;
                end else if (scan_done) begin
                    state_next = S_WALK;
                end
            end
            S_WALK: begin
                if (walk_end) begin
                    state_next = S_XFORM;
                end
            end
            S_XFORM: begin
                if (transform_pass & (transform_count == 4'd9)) begin
                    state_next = S_OUTPUT;
                end
            end
            S_RMWALK: begin
                if (rm_end) begin
                    state_next = S_OUTPUT;
                end
            end
            S_OUTPUT: begin
                if (output_done) begin
                    state_next = (two_blocks & ~block_index) ? S_CLEAR : S_FLUSH;
                end
            end
            S_FLUSH: begin
                if (flush_go) begin
                    state_next = S_DONE;
                end
            end
            S_DONE: begin
                state_next = S_IDLE;
            end
            default: begin
                state_next = S_IDLE;
            end
        endcase
    end

    always @(posedge gated_clk) begin
        if (!local_rst_n) begin
            state <= S_IDLE;
            mask_low <= 1'b1;
            idle <= 1'b1;
            setup <= 1'b0;
            clearing <= 1'b0;
            scanning <= 1'b0;
            walking <= 1'b0;
            transforming <= 1'b0;
            rm_walking <= 1'b0;
            outputting <= 1'b0;
            flushing <= 1'b0;
            finishing <= 1'b0;
            output_enter <= 1'b0;
            output_start <= 1'b0;
        end else begin
            state <= state_next;
            mask_low <= state_next != S_WALK;
            idle <= state_next == S_IDLE;
            setup <= state_next == S_SETUP;
            clearing <= state_next == S_CLEAR;
            scanning <= state_next == S_SCAN;
            walking <= state_next == S_WALK;
            transforming <= state_next == S_XFORM;
            rm_walking <= state_next == S_RMWALK;
            outputting <= state_next == S_OUTPUT;
            flushing <= state_next == S_FLUSH;
            finishing <= state_next == S_DONE;
            output_enter <= ~outputting & (state_next == S_OUTPUT);
            output_start <= output_enter;
        end
    end

    // handshake outputs, cleared in the first cycle of a reset
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            job_ready <= 1'b0;
            seq_ready <= 1'b0;
            job_done <= 1'b0;
            job_unfit <= 1'b0;
        end else begin
            job_ready <= (idle | finishing) & ~job_accept & ~load_active & ~seq_accept;
            seq_ready <= ~(hold_valid | seq_accept) | (load_shift & (hold_byte == 2'd3));
            job_done <= finishing;
            job_unfit <= finishing & unfit_seen;
        end
    end

    always @(posedge gated_clk) begin
        if (idle) begin
            block_index <= 1'b0;
        end else if (outputting & output_done) begin
            block_index <= 1'b1;
        end
    end

endmodule
