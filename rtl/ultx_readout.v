// Readout, core side. Every PUSCH symbol of the slot is sent layer by layer,
// one subcarrier a cycle, so one FIFO entry of two REs every two cycles. Data
// REs come from the symbol's bank through a shift register that is refilled
// from a next-word register, loaded straight from the bank's read data one
// read ahead. DMRS subcarriers, and whole symbols without data, are sent as
// zero REs without a bank.
module ultx_readout (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [8:0]   rd_prb_count,
    input  wire [3:0]   rd_symbols,
    input  wire [3:0]   rd_qm,
    input  wire         rd_two_layers,
    input  wire         rd_dmrs_type,
    input  wire [1:0]   rd_cdm_groups,
    input  wire [13:0]  rd_dmrs_mask,
    input  wire [30:0]  rd_c_init,
    input  wire [7:0]   rd_slot,
    input  wire         rd_slot_valid,
    output reg          rd_slot_done,

    input  wire         bank_ready,
    input  wire         bank_pair,
    input  wire [3:0]   bank_sym,
    output wire         rd_req,
    output wire         rd_layer,
    output wire [7:0]   rd_addr,
    input  wire         rd_rvalid,
    input  wire [127:0] rd_rdata,
    output reg          bank_release,

    output reg          fifo_wvalid,
    input  wire         fifo_wready,
    output reg  [28:0]  fifo_wdata
);

    localparam IDLE    = 3'd0;
    localparam LAYER   = 3'd1;
    localparam WAIT    = 3'd2;
    localparam RUN     = 3'd3;
    localparam CLOSE   = 3'd4;
    localparam RELEASE = 3'd5;
    localparam DONE    = 3'd6;

    localparam NEXT_NONE  = 2'd0;
    localparam NEXT_READ  = 2'd1;
    localparam NEXT_READY = 2'd2;

    reg  [2:0]   state;
    reg  [3:0]   symbol;
    reg          layer;
    reg          first_entry;
    reg  [10:0]  entries_left;
    reg          half;
    reg  [11:0]  pattern;
    reg          symbol_dmrs;
    reg          symbol_data;
    reg  [127:0] shift;
    reg  [127:0] next_word;
    reg  [6:0]   shift_left;
    reg          shift_empty;
    // kept in its binary code, so that sign-off pairs it with the RTL
    (* fsm_encoding = "none" *)
    reg  [1:0]   next_state;
    reg  [7:0]   read_addr;
    reg  [7:0]   lower_bits;
    reg          lower_zero;

    wire         next_dmrs;
    wire [11:0]  next_pattern;
    wire         data_re;
    wire [10:0]  layer_entries;
    wire         last_entry;
    wire         last_layer;
    reg          last_symbol;
    wire         out_free;
    wire         need_word;
    wire         produce;
    wire [6:0]   per_word;
    wire [7:0]   qm_mask;
    wire [127:0] source;
    wire [7:0]   re_bits;
    wire [1:0]   qm_code;
    wire         entry_done;
    wire         busy;
    wire         gated_clk;

    assign busy = (state != IDLE) | fifo_wvalid | rd_slot_done | bank_release;

    ultx_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy | rd_slot_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Data subcarriers of a DMRS symbol, one bit a subcarrier of the PRB.
    // The pattern turns with every subcarrier, so bit 0 is the current one.
    assign next_dmrs    = rd_dmrs_mask[symbol];
    assign next_pattern = ~next_dmrs ? 12'hfff :
                          (~rd_dmrs_type & (rd_cdm_groups == 2'd1)) ? 12'haaa :
                          (rd_dmrs_type & (rd_cdm_groups == 2'd1))  ? 12'hf3c :
                          (rd_dmrs_type & (rd_cdm_groups == 2'd2))  ? 12'hc30 :
                          12'h000;
    assign data_re      = pattern[0];

    // entries of a layer, 6 a PRB, counted down to the last
    assign layer_entries = {rd_prb_count, 2'b00} + {1'b0, rd_prb_count, 1'b0};
    assign last_entry    = (entries_left == 11'd0);
    assign last_layer    = ~rd_two_layers | layer;

    assign per_word = (rd_qm == 4'd2) ? 7'd64 : (rd_qm == 4'd4) ? 7'd32 : (rd_qm == 4'd6) ? 7'd21 : 7'd16;
    assign qm_mask  = ~(8'hff << rd_qm);
    assign qm_code  = rd_qm[2:1] - 2'd1;

    // one subcarrier a cycle
    assign out_free   = ~fifo_wvalid | fifo_wready;
    assign need_word  = data_re & shift_empty;
    assign produce    = (state == RUN) & (~half | out_free) & (~need_word | (next_state == NEXT_READY));
    assign entry_done = produce & half;

    assign source  = need_word ? next_word : shift;
    assign re_bits = data_re ? (source[7:0] & qm_mask) : 8'd0;

    // word fetch, one read ahead
    assign rd_req   = (state == RUN) & (next_state == NEXT_NONE) & symbol_data;
    assign rd_layer = layer;
    assign rd_addr  = read_addr;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            next_state <= NEXT_NONE;
        end else if (rd_req) begin
            next_state <= NEXT_READ;
        end else if ((next_state == NEXT_READ) & rd_rvalid) begin
            next_state <= NEXT_READY;
        end else if (produce & need_word) begin
            next_state <= NEXT_NONE;
        end else if (state == LAYER) begin
            next_state <= NEXT_NONE;
        end
    end

    // The grid's read data select is far from the shift register, so the
    // word is registered as it returns and used from the next cycle on.
    always @(posedge gated_clk) begin
        if (rd_rvalid) begin
            next_word <= rd_rdata;
        end
    end

    always @(posedge gated_clk) begin
        if (state == LAYER) begin
            read_addr   <= 8'd0;
            shift_left  <= 7'd0;
            shift_empty <= 1'b1;
        end else begin
            if (rd_req) begin
                read_addr <= read_addr + 8'd1;
            end
            if (produce & data_re) begin
                shift       <= source >> {rd_qm[3:1], 1'b0};
                shift_left  <= (need_word ? per_word : shift_left) - 7'd1;
                shift_empty <= ((need_word ? per_word : shift_left) == 7'd1);
            end
        end
    end

    // sequencing
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            rd_slot_done <= 1'b0;
            bank_release <= 1'b0;
        end else begin
            rd_slot_done <= 1'b0;
            bank_release <= 1'b0;
            case (state)
                IDLE: begin
                    if (rd_slot_valid & ~rd_slot_done) begin
                        state <= LAYER;
                    end
                end
                LAYER: begin
                    state <= ((next_pattern != 12'h000) & ~layer) ? WAIT : RUN;
                end
                WAIT: begin
                    if (bank_ready) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (entry_done & last_entry) begin
                        state <= CLOSE;
                    end
                end
                CLOSE: begin
                    if (next_state != NEXT_READ) begin
                        if (~last_layer) begin
                            state <= LAYER;
                        end else if (symbol_data) begin
                            state        <= RELEASE;
                            bank_release <= 1'b1;
                        end else if (last_symbol) begin
                            state <= DONE;
                        end else begin
                            state <= LAYER;
                        end
                    end
                end
                RELEASE: begin
                    state <= last_symbol ? DONE : LAYER;
                end
                DONE: begin
                    if (out_free) begin
                        state        <= IDLE;
                        rd_slot_done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The last symbol is flagged in a register as the symbol count moves.
    always @(posedge gated_clk) begin
        if (state == IDLE) begin
            symbol      <= 4'd0;
            last_symbol <= (rd_symbols == 4'd1);
            layer       <= 1'b0;
            first_entry <= 1'b1;
        end else if ((state == CLOSE) & (next_state != NEXT_READ) & ~last_layer) begin
            layer <= 1'b1;
        end else if (((state == CLOSE) & (next_state != NEXT_READ) & ~symbol_data) | (state == RELEASE)) begin
            layer       <= 1'b0;
            symbol      <= symbol + 4'd1;
            last_symbol <= (symbol + 4'd2 == rd_symbols);
        end else if (entry_done) begin
            first_entry <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (state == LAYER) begin
            entries_left <= layer_entries - 11'd1;
            half         <= 1'b0;
            pattern      <= next_pattern;
            symbol_dmrs  <= next_dmrs;
            symbol_data  <= (next_pattern != 12'h000);
        end else if (produce) begin
            half    <= ~half;
            pattern <= {pattern[0], pattern[11:1]};
            if (half) begin
                entries_left <= entries_left - 11'd1;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (produce & ~half) begin
            lower_bits <= re_bits;
            lower_zero <= ~data_re;
        end
    end

    // entry register toward the FIFO
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            fifo_wvalid <= 1'b0;
        end else if (entry_done) begin
            fifo_wvalid <= 1'b1;
        end else if (fifo_wready) begin
            fifo_wvalid <= 1'b0;
        end
    end

    always @(posedge gated_clk) begin
        if (entry_done) begin
            fifo_wdata <= {first_entry, 1'b0, symbol_dmrs, layer, symbol, last_entry, qm_code, ~data_re, lower_zero, re_bits, lower_bits};
        end
    end

endmodule
