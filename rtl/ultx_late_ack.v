// Late HARQ-ACK merge control. A fast path patches the slot's first
// punctured RE (RE 0 of the first reserved symbol) from registers, so that
// its write reaches the macro seven edges after the HARQ-ACK word. The main
// path then walks the reserved REs of each symbol in order, picks the
// punctured ones (step 6 of the distribution, which needs a division per
// symbol), fetches their raw scrambling bits from the ACK memory and has the
// lanes patch every punctured RE of a grid word in their work registers
// between one read and one write. Bank and ACK memory requests leave from
// registers. The lanes apply each patch one cycle after the entry register
// holds it, from copies of that register.
module ultx_late_ack (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         slot_start,
    input  wire [3:0]   cfg_qm,
    input  wire         cfg_two_layers,
    input  wire [1:0]   cfg_ack_mode,
    input  wire [15:0]  cfg_q_ack,

    input  wire         ack_valid,
    input  wire         ack_absent,
    input  wire         ack_two_bits,
    input  wire [1:0]   ack_bits,
    input  wire [15:0]  ack_q,

    input  wire         first_ready,
    input  wire         first_pair,
    input  wire [15:0]  first_bits,
    input  wire         target_valid,
    input  wire         target_pair,
    input  wire [11:0]  target_count,
    input  wire [11:0]  target_step,

    output reg          merge_done,
    output reg          resolved,
    output reg          ack_done,
    output reg          stat_ack_merged,

    output reg          eng_req,
    output reg          eng_write,
    output reg          eng_pair,
    output reg  [7:0]   eng_addr,

    output wire         lane_load_next,
    output wire         lane_fast_next,
    output wire         lane_apply_next,
    output wire [5:0]   lane_slot_next,
    output wire [3:0]   lane_value_next,
    output wire [3:0]   lane_fast_value,
    output wire         lane_pair_next,

    output reg          lack_req,
    output reg  [7:0]   lack_addr,
    input  wire         lack_rvalid,
    input  wire [63:0]  lack_rdata,

    output wire         busy
);

    localparam FAST_WAIT = 2'd0;
    localparam FAST_READ = 2'd1;
    localparam FAST_DONE = 2'd2;

    localparam MAIN_IDLE   = 3'd0;
    localparam MAIN_SETUP  = 3'd1;
    localparam MAIN_DIVIDE = 3'd2;
    localparam MAIN_START  = 3'd3;
    localparam MAIN_WALK   = 3'd4;
    localparam MAIN_DRAIN  = 3'd5;

    // command
    reg          cmd_valid;
    reg          cmd_next;
    reg          cmd_nothing;
    reg          cmd_loaded;
    reg  [15:0]  cmd_q;
    reg          bit_a0;
    reg          bit_a1;
    reg          two_bits;

    wire         ack_take;
    wire         nothing_to_merge;
    wire         cmd_active;
    wire         slot_merged;

    // fast path
    // kept in its binary code, so that sign-off pairs it with the RTL
    (* fsm_encoding = "none" *)
    reg  [1:0]   fast_state;
    reg          fast_pair;
    wire         fast_read;
    wire         fast_write;

    // bank port and read tags
    reg          eng_fast;
    reg  [2:0]   tag_valid;
    reg  [2:0]   tag_fast;
    reg  [1:0]   tag_pair;
    reg          return_pair;
    wire         main_return;

    // slot progress
    reg  [15:0]  remaining;
    reg  [14:0]  raw_base;
    reg  [1:0]   block_phase;

    // symbol setup
    reg  [2:0]   main_state;
    reg          sym_pair;
    reg  [11:0]  sym_count;
    reg  [11:0]  sym_step;
    reg  [11:0]  stride;
    reg  [11:0]  punct_total;
    reg  [11:0]  divide_num;
    reg  [12:0]  divide_rem;
    reg  [3:0]   divide_left;
    wire [12:0]  divide_trial;
    wire         divide_fits;

    // walker
    reg  [12:0]  slot;
    reg  [7:0]   word;
    reg  [11:0]  rsv_index;
    reg  [11:0]  punct_index;
    reg  [11:0]  skip;
    reg  [14:0]  raw_ptr;
    reg  [31:0]  lower_select;
    reg  [35:0]  upper_select;
    wire [14:0]  raw_ptr_next;
    reg          normalize;
    reg          punctured;
    wire [6:0]   per_word;
    wire [12:0]  slot_added;
    wire [12:0]  slot_reduced;
    wire         walk_step;
    wire         walk_last;
    reg  [4:0]   re_bits;
    reg  [2:0]   qm_half;
    wire [14:0]  count_qm;
    reg  [14:0]  symbol_bits;

    // raw window
    reg  [63:0]  raw_word0;
    reg  [63:0]  raw_word1;
    reg          raw_valid0;
    reg          raw_valid1;
    reg  [8:0]   raw_window;
    reg          raw_in_flight;
    reg          raw_in_flight_hi;
    wire [8:0]   raw_want;
    wire         raw_aligned;
    wire         raw_ready;
    wire         raw_shift;
    wire         raw_jump;
    wire         raw_issue;
    wire [71:0]  raw_pairs;
    wire [31:0]  lower_even;
    wire [31:0]  lower_odd;
    wire [35:0]  upper_even;
    wire [35:0]  upper_odd;
    wire [15:0]  first_upper;
    wire [1:0]   raw_l0;
    wire [1:0]   raw_l1;

    // HARQ-ACK values of one punctured RE
    wire [1:0]   block0;
    wire [1:0]   block1;
    wire         first0;
    wire         second0;
    wire         first1;
    wire         second1;
    wire [3:0]   re_value;
    wire [3:0]   fast_value;
    reg  [3:0]   fast_value_held;

    // applier
    reg          entry_valid;
    reg          entry_new;
    reg          entry_read;
    reg          writeback_due;
    reg          flush_due;
    reg  [7:0]   entry_word;
    reg  [5:0]   entry_slot;
    reg  [3:0]   entry_value;
    reg          work_valid;
    reg  [7:0]   work_word;
    wire         apply_here;
    wire         load_word;
    wire         issue_read;
    wire         entry_free;
    wire         writeback;
    wire         entry_load;
    wire         symbol_merged;

    wire         q2;
    wire         q4;
    wire         q6;
    wire         q8;

    assign q2 = (cfg_qm == 4'd2);
    assign q4 = (cfg_qm == 4'd4);
    assign q6 = (cfg_qm == 4'd6);
    assign q8 = (cfg_qm == 4'd8);

    // A command that arrives once the current slot is resolved belongs to the
    // next slot, and waits for its slot_start.
    assign ack_take         = ack_valid & (cfg_ack_mode == 2'd1) & (~cmd_valid | resolved);
    assign nothing_to_merge = ack_absent | (ack_q == 16'd0);
    assign cmd_active       = cmd_valid & ~cmd_next & ~resolved;

    always @(posedge clk) begin
        if (ack_take) begin
            bit_a0      <= ack_bits[0];
            bit_a1      <= ack_bits[1];
            two_bits    <= ack_two_bits;
            cmd_nothing <= nothing_to_merge;
            cmd_q       <= ack_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid  <= 1'b0;
            cmd_next   <= 1'b0;
            cmd_loaded <= 1'b0;
        end else begin
            cmd_loaded <= ack_take;
            if (ack_take) begin
                cmd_valid <= 1'b1;
                cmd_next  <= resolved & ~slot_start;
            end else if (slot_start) begin
                cmd_valid <= cmd_valid & cmd_next;
                cmd_next  <= 1'b0;
            end
        end
    end

    // fast path, never in a slot_start cycle
    assign fast_read  = (fast_state == FAST_WAIT) & first_ready & ~slot_start &
                        ((ack_take & ~nothing_to_merge & ~resolved) | cmd_active);
    assign fast_write = (fast_state == FAST_READ) & tag_valid[1] & tag_fast[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            fast_state <= FAST_WAIT;
        end else if (slot_start) begin
            fast_state <= FAST_WAIT;
        end else if (fast_read) begin
            fast_state <= FAST_READ;
        end else if (fast_write) begin
            fast_state <= FAST_DONE;
        end
    end

    always @(posedge clk) begin
        if (fast_read) begin
            fast_pair <= first_pair;
        end
    end

    // The pulse is registered from the request register, so it is high in
    // the cycle after the write register has taken the merged word.
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_ack_merged <= 1'b0;
        end else begin
            stat_ack_merged <= eng_req & eng_write & eng_fast;
        end
    end

    // blocks (c0 c1), (c2 c0), (c1 c2) of a two-bit payload, c2 = a0 ^ a1
    assign block0 = block_phase;
    assign block1 = (block0 == 2'd2) ? 2'd0 : block0 + 2'd1;

    assign first0  = ~two_bits ? bit_a0 :
                     (block0 == 2'd0) ? bit_a0 :
                     (block0 == 2'd1) ? (bit_a0 ^ bit_a1) :
                     bit_a1;
    assign second0 = (block0 == 2'd0) ? bit_a1 :
                     (block0 == 2'd1) ? bit_a0 :
                     (bit_a0 ^ bit_a1);
    assign first1  = ~two_bits ? bit_a0 :
                     (block1 == 2'd0) ? bit_a0 :
                     (block1 == 2'd1) ? (bit_a0 ^ bit_a1) :
                     bit_a1;
    assign second1 = (block1 == 2'd0) ? bit_a1 :
                     (block1 == 2'd1) ? bit_a0 :
                     (bit_a0 ^ bit_a1);

    // Raw bits of the walker's RE. Layer 1's two bits start Qm bits after
    // layer 0's. Both bit pairs are chosen by one-hot registers that follow
    // the pointer, so the pick is an AND-OR without a select tree.
    assign raw_pairs = {raw_word1[7:0], raw_word0};

    genvar p;
    generate
        for (p = 0; p < 32; p = p + 1) begin : g_lower
            assign lower_even[p] = raw_word0[2 * p] & lower_select[p];
            assign lower_odd[p]  = raw_word0[2 * p + 1] & lower_select[p];
        end
        for (p = 0; p < 36; p = p + 1) begin : g_upper
            assign upper_even[p] = raw_pairs[2 * p] & upper_select[p];
            assign upper_odd[p]  = raw_pairs[2 * p + 1] & upper_select[p];
        end
    endgenerate

    assign raw_l0 = {|lower_odd, |lower_even};
    assign raw_l1 = {|upper_odd, |upper_even};

    // A one-bit payload puts the placeholder y in bit 1, which repeats the
    // scrambled bit 0.
    assign re_value[0] = first0 ^ raw_l0[0];
    assign re_value[1] = two_bits ? (second0 ^ raw_l0[1]) : re_value[0];
    assign re_value[2] = first1 ^ raw_l1[0];
    assign re_value[3] = two_bits ? (second1 ^ raw_l1[1]) : re_value[2];

    // fast path RE, blocks 0 and 1
    assign first_upper   = first_bits >> cfg_qm;
    assign fast_value[0] = bit_a0 ^ first_bits[0];
    assign fast_value[1] = two_bits ? (bit_a1 ^ first_bits[1]) : fast_value[0];
    assign fast_value[2] = (two_bits ? (bit_a0 ^ bit_a1) : bit_a0) ^ first_upper[0];
    assign fast_value[3] = two_bits ? (bit_a0 ^ first_upper[1]) : fast_value[2];

    // The command bits settle at the edge after ack_take, three edges before
    // the fast write, so the value reaches the lanes through a register.
    always @(posedge clk) begin
        fast_value_held <= fast_value;
    end

    // Bits of the symbol's reserved REs. The settings hold through the
    // slot, so local copies keep their wide fanout off the raw pointer.
    always @(posedge clk) begin
        re_bits <= cfg_two_layers ? {cfg_qm, 1'b0} : {1'b0, cfg_qm};
        qm_half <= cfg_qm[3:1];
    end

    assign count_qm    = q2 ? {2'd0, sym_count, 1'b0} :
                         q4 ? {1'b0, sym_count, 2'd0} :
                         q8 ? {sym_count, 3'd0} :
                         ({1'b0, sym_count, 2'd0} + {2'd0, sym_count, 1'b0});

    // A slot outside reserved mode is resolved from its start. The reset
    // value stands for no slot at all, so that an early command waits.
    assign slot_merged = symbol_merged & (remaining == {4'd0, punct_total});

    always @(posedge clk) begin
        if (!rst_n) begin
            resolved   <= 1'b1;
            ack_done   <= 1'b0;
            merge_done <= 1'b0;
        end else begin
            if (slot_start) begin
                resolved <= (cfg_ack_mode != 2'd1) | (ack_take ? nothing_to_merge : (cmd_valid & cmd_next & cmd_nothing));
            end else if ((ack_take & nothing_to_merge & ~resolved) | slot_merged) begin
                resolved <= 1'b1;
            end
            ack_done   <= (ack_take & nothing_to_merge) | (slot_merged & ~slot_start);
            merge_done <= symbol_merged & ~slot_start;
        end
    end

    // Punctured REs still to place, clamped to the reserved count in the
    // cycle after the command. The merge cannot start before then, and a
    // command for the next slot sets it while the current slot, already
    // resolved, no longer uses it.
    always @(posedge clk) begin
        if (cmd_loaded) begin
            remaining <= (cmd_q > cfg_q_ack) ? cfg_q_ack : cmd_q;
        end else if (symbol_merged) begin
            remaining <= remaining - {4'd0, punct_total};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            raw_base    <= 15'd0;
            block_phase <= 2'd0;
        end else if (slot_start) begin
            raw_base    <= 15'd0;
            block_phase <= 2'd0;
        end else begin
            if (symbol_merged) begin
                raw_base <= raw_base + symbol_bits;
            end
            if (walk_step & punctured) begin
                if (cfg_two_layers) begin
                    block_phase <= (block_phase == 2'd0) ? 2'd2 : block_phase - 2'd1;
                end else begin
                    block_phase <= (block_phase == 2'd2) ? 2'd0 : block_phase + 2'd1;
                end
            end
        end
    end

    // symbol sequence
    assign divide_trial = {divide_rem[11:0], divide_num[11]} - {1'b0, remaining[11:0]};
    assign divide_fits  = ~divide_trial[12];

    always @(posedge clk) begin
        if (!rst_n) begin
            main_state <= MAIN_IDLE;
        end else if (slot_start) begin
            main_state <= MAIN_IDLE;
        end else begin
            case (main_state)
                MAIN_IDLE: begin
                    if (cmd_active & ~merge_done & (fast_state == FAST_DONE) & target_valid & ~raw_in_flight) begin
                        main_state <= MAIN_SETUP;
                    end
                end
                MAIN_SETUP: begin
                    if (remaining >= {4'd0, sym_count}) begin
                        main_state <= MAIN_START;
                    end else begin
                        main_state <= MAIN_DIVIDE;
                    end
                end
                MAIN_DIVIDE: begin
                    if (divide_left == 4'd0) begin
                        main_state <= MAIN_START;
                    end
                end
                MAIN_START: begin
                    if (~raw_in_flight) begin
                        main_state <= MAIN_WALK;
                    end
                end
                MAIN_WALK: begin
                    if (walk_step & walk_last) begin
                        main_state <= MAIN_DRAIN;
                    end
                end
                MAIN_DRAIN: begin
                    if (symbol_merged) begin
                        main_state <= MAIN_IDLE;
                    end
                end
                default: begin
                    main_state <= MAIN_IDLE;
                end
            endcase
        end
    end

    // restoring division, one quotient bit a cycle
    always @(posedge clk) begin
        if (main_state == MAIN_IDLE) begin
            sym_pair  <= target_pair;
            sym_count <= target_count;
            sym_step  <= target_step;
        end
        if (main_state == MAIN_SETUP) begin
            symbol_bits <= cfg_two_layers ? {count_qm[13:0], 1'b0} : count_qm;
            divide_num  <= sym_count;
            divide_rem  <= 13'd0;
            divide_left <= 4'd11;
            stride      <= 12'd1;
            punct_total <= (remaining >= {4'd0, sym_count}) ? sym_count : remaining[11:0];
        end
        if (main_state == MAIN_DIVIDE) begin
            divide_num  <= {divide_num[10:0], divide_fits};
            divide_rem  <= divide_fits ? divide_trial : {divide_rem[11:0], divide_num[11]};
            divide_left <= divide_left - 4'd1;
            if (divide_left == 4'd0) begin
                stride <= {divide_num[10:0], divide_fits};
            end
        end
    end

    // Walker over reserved REs. Whether the slot has left the word and
    // whether the RE is punctured are kept in registers beside the slot and
    // the skip count, so a step is decided from registers.
    assign per_word     = q2 ? 7'd64 : q4 ? 7'd32 : q6 ? 7'd21 : 7'd16;
    assign slot_added   = slot + {1'b0, sym_step};
    assign slot_reduced = slot - {6'd0, per_word};
    assign walk_step    = (main_state == MAIN_WALK) & ~normalize & (~punctured | (raw_ready & entry_free));
    assign walk_last    = (punctured & (punct_index + 12'd1 == punct_total)) | (rsv_index + 12'd1 == sym_count);

    assign raw_ptr_next = (main_state == MAIN_SETUP) ? raw_base : raw_ptr + {10'd0, re_bits};

    always @(posedge clk) begin
        if ((main_state == MAIN_SETUP) | walk_step) begin
            lower_select <= 32'd1 << raw_ptr_next[5:1];
            upper_select <= 36'd1 << ({1'b0, raw_ptr_next[5:1]} + {3'd0, qm_half});
        end
    end

    always @(posedge clk) begin
        if (main_state == MAIN_SETUP) begin
            slot        <= 13'd0;
            normalize   <= 1'b0;
            word        <= 8'd0;
            rsv_index   <= 12'd0;
            punct_index <= 12'd0;
            skip        <= 12'd0;
            punctured   <= 1'b1;
            raw_ptr     <= raw_ptr_next;
        end else if (main_state == MAIN_WALK) begin
            if (normalize) begin
                slot      <= slot_reduced;
                normalize <= (slot_reduced >= {6'd0, per_word});
                word      <= word + 8'd1;
            end else if (walk_step) begin
                slot      <= slot_added;
                normalize <= (slot_added >= {6'd0, per_word});
                rsv_index <= rsv_index + 12'd1;
                raw_ptr   <= raw_ptr_next;
                if (punctured) begin
                    punct_index <= punct_index + 12'd1;
                    skip        <= stride - 12'd1;
                    punctured   <= (stride == 12'd1);
                end else begin
                    skip      <= skip - 12'd1;
                    punctured <= (skip == 12'd1);
                end
            end
        end
    end

    // Raw window of two ACK words. The read request is registered, and the
    // word comes back three cycles after it.
    assign raw_want    = raw_ptr[14:6];
    assign raw_aligned = (raw_want == raw_window);
    assign raw_ready   = raw_aligned & raw_valid0 & raw_valid1;
    assign raw_shift   = ~raw_in_flight & (raw_want == raw_window + 9'd1) & raw_valid1;
    assign raw_jump    = ~raw_in_flight & ~raw_aligned & ~raw_shift;
    assign raw_issue   = ((main_state == MAIN_WALK) | (main_state == MAIN_START)) &
                         ~raw_in_flight & raw_aligned & ~(raw_valid0 & raw_valid1);

    always @(posedge clk) begin
        if (!rst_n) begin
            lack_req <= 1'b0;
        end else begin
            lack_req <= raw_issue;
        end
    end

    always @(posedge clk) begin
        if (raw_issue) begin
            lack_addr <= raw_valid0 ? raw_window[7:0] + 8'd1 : raw_window[7:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            raw_valid0    <= 1'b0;
            raw_valid1    <= 1'b0;
            raw_window    <= 9'd0;
            raw_in_flight <= 1'b0;
        end else if (main_state == MAIN_SETUP) begin
            raw_valid0 <= 1'b0;
            raw_valid1 <= 1'b0;
            raw_window <= raw_base[14:6];
        end else begin
            if (raw_issue) begin
                raw_in_flight    <= 1'b1;
                raw_in_flight_hi <= raw_valid0;
            end else if (lack_rvalid) begin
                raw_in_flight <= 1'b0;
            end
            if (lack_rvalid & raw_in_flight) begin
                if (raw_in_flight_hi) begin
                    raw_valid1 <= 1'b1;
                end else begin
                    raw_valid0 <= 1'b1;
                end
            end else if (raw_shift) begin
                raw_valid0 <= 1'b1;
                raw_valid1 <= 1'b0;
                raw_window <= raw_window + 9'd1;
            end else if (raw_jump & ((main_state == MAIN_WALK) | (main_state == MAIN_START))) begin
                raw_valid0 <= 1'b0;
                raw_valid1 <= 1'b0;
                raw_window <= raw_want;
            end
        end
    end

    always @(posedge clk) begin
        if (lack_rvalid & raw_in_flight & ~raw_in_flight_hi) begin
            raw_word0 <= lack_rdata;
        end else if (raw_shift) begin
            raw_word0 <= raw_word1;
        end
        if (lack_rvalid & raw_in_flight & raw_in_flight_hi) begin
            raw_word1 <= lack_rdata;
        end
    end

    // Entry register. Whether the entry needs another word is decided as it
    // is loaded, so that the bank requests come from registers.
    assign entry_free = ~entry_valid | apply_here | load_word;
    assign entry_load = walk_step & punctured;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else if (slot_start) begin
            entry_valid <= 1'b0;
        end else if (entry_load) begin
            entry_valid <= 1'b1;
        end else if (apply_here | load_word) begin
            entry_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (entry_load) begin
            entry_word  <= word;
            entry_slot  <= slot[5:0];
            entry_value <= re_value;
            entry_new   <= ~((load_word | work_valid) & (word == (load_word ? entry_word : work_word)));
        end
    end

    always @(posedge clk) begin
        if (entry_load) begin
            entry_read <= 1'b0;
        end else if (issue_read) begin
            entry_read <= 1'b1;
        end
    end

    // Applier. For an RE of another word the next word is read first and
    // the work word is written back in the following cycle. The new word is
    // loaded as its data returns, patched on the way in, by which time the
    // write has left the work register.
    assign apply_here    = entry_valid & ~entry_new;
    assign issue_read    = entry_valid & entry_new & ~entry_read;
    assign load_word     = main_return;
    assign writeback     = writeback_due | flush_due;
    assign symbol_merged = (main_state == MAIN_DRAIN) & ~entry_valid & ~work_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            work_valid    <= 1'b0;
            writeback_due <= 1'b0;
            flush_due     <= 1'b0;
        end else if (slot_start) begin
            work_valid    <= 1'b0;
            writeback_due <= 1'b0;
            flush_due     <= 1'b0;
        end else begin
            writeback_due <= issue_read & work_valid;
            flush_due     <= (main_state == MAIN_DRAIN) & ~entry_valid & work_valid & ~writeback;
            if (load_word) begin
                work_valid <= 1'b1;
            end else if (writeback) begin
                work_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load_word) begin
            work_word <= entry_word;
        end
    end

    // Bank port. Requests are mutually exclusive: the main path starts
    // after the fast write, and a writeback follows its read by a cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            eng_req   <= 1'b0;
            eng_write <= 1'b0;
            eng_fast  <= 1'b0;
        end else begin
            eng_req   <= fast_read | fast_write | issue_read | writeback;
            eng_write <= fast_write | writeback;
            eng_fast  <= fast_read | fast_write;
        end
    end

    always @(posedge clk) begin
        if (fast_read | fast_write | issue_read | writeback) begin
            eng_pair <= fast_read ? first_pair : fast_write ? fast_pair : sym_pair;
            eng_addr <= (fast_read | fast_write) ? 8'd0 : issue_read ? entry_word : work_word;
        end
    end

    // Read tags follow the wrapper: a request in cycle t returns in t + 3.
    // The return select holds until the next return.
    always @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], eng_req & ~eng_write};
        end
    end

    always @(posedge clk) begin
        tag_fast <= {tag_fast[1:0], eng_fast};
        tag_pair <= {tag_pair[0], eng_pair};
        return_pair <= lane_pair_next;
    end

    assign main_return = tag_valid[2] & ~tag_fast[2];

    // Lane controls for the next cycle. A load or a fast write happens in
    // the lanes in the same cycle as here. A patch into the work word
    // happens a cycle later, which is safe because the entry that a load
    // patches has waited at least three cycles, a writeback comes two cycles
    // after the last patch of its word, and the read data of a load holds
    // until the next read returns, three cycles after the next request.
    assign lane_load_next  = tag_valid[1] & ~tag_fast[1];
    assign lane_fast_next  = tag_valid[1] & tag_fast[1];
    assign lane_apply_next = apply_here;
    assign lane_slot_next  = entry_slot;
    assign lane_value_next = entry_value;
    assign lane_fast_value = fast_value_held;
    assign lane_pair_next  = tag_valid[1] ? tag_pair[1] : return_pair;

    assign busy = (fast_state == FAST_READ) | (main_state != MAIN_IDLE) | raw_in_flight | lack_req | eng_req |
                  (|tag_valid) | cmd_loaded | ack_done | merge_done | stat_ack_merged | (cmd_valid & ~resolved);

endmodule
