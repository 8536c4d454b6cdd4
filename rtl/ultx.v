// ULTX uplink control and shared-channel transmit assembler
module ultx #(
    parameter LANES = 4
) (
    input  wire        core_clk,
    input  wire        out_clk,
    input  wire        core_rst_n,
    input  wire        out_rst_n,
    input  wire [31:0] pkt_data,
    input  wire        pkt_last,
    input  wire        pkt_valid,
    output wire        pkt_ready,
    input  wire [63:0] sch_tdata,
    input  wire        sch_tlast,
    input  wire        sch_tvalid,
    output wire        sch_tready,
    output wire [63:0] ifft_tdata,
    output wire [7:0]  ifft_tuser,
    output wire        ifft_tlast,
    output wire        ifft_tvalid,
    input  wire        ifft_tready,
    output wire        stat_irq,
    output wire        stat_busy,
    output wire        stat_slot_done,
    output wire [7:0]  stat_slot,
    output wire [7:0]  stat_err,
    output wire        stat_mux_sym,
    output wire        stat_ack_merged,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    // chains are stitched after placement
    assign scan_out = 20'd0;

    // resets
    wire core_reset_n;
    wire out_reset_n;
    wire core_reset_view_n;

    // An output reset also drops the core's slot, so the core domain has a
    // synchronizer for each pin and is reset while either output is low.
    wire core_pin_reset_n;
    wire out_pin_reset_n;

    ultx_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .reset_pin_n (core_rst_n),
        .rst_n       (core_pin_reset_n)
    );

    ultx_reset_sync u_out_in_core_sync (
        .clk         (core_clk),
        .reset_pin_n (out_rst_n),
        .rst_n       (out_pin_reset_n)
    );

    assign core_reset_n = core_pin_reset_n & out_pin_reset_n;

    ultx_reset_sync u_out_reset_sync (
        .clk         (out_clk),
        .reset_pin_n (out_rst_n),
        .rst_n       (out_reset_n)
    );

    // The output domain's view of the core reset is data there: it starts
    // the aborted beat, stops the mapper and empties the FIFO's read side.
    // Both its edges cross through a two-flop synchronizer, so that every
    // flop of the domain sees it at the same edge.
    ultx_sync2 #(
        .WIDTH (1)
    ) u_core_view_sync (
        .clk   (out_clk),
        .rst_n (out_reset_n),
        .d     (core_rst_n),
        .q     (core_reset_view_n)
    );

    // The FIFO's write side is reset two core_clk edges after the rest of
    // the core domain. Its write pointer then returns to 0 at least two core
    // cycles after the pin falls, later than the pin's bound of one core
    // cycle to the view's synchronizer, so the read side is held in reset
    // by the view before the pointer's return can reach it, and never
    // reads an entry from a pointer that went back.
    reg  [1:0] fifo_write_reset_n;

    always @(posedge core_clk) begin
        fifo_write_reset_n <= {fifo_write_reset_n[0], core_reset_n};
    end

    // parser and encoder
    wire        seq_valid;
    wire        seq_ready;
    wire [31:0] seq_data;
    wire        seq_last;
    wire        job_valid;
    wire        job_ready;
    wire [1:0]  job_part;
    wire [10:0] job_a;
    wire [14:0] job_e;
    wire [7:0]  job_base;
    wire        job_zero;
    wire        pay_valid;
    wire        pay_ready;
    wire [31:0] pay_data;
    wire        job_done;
    wire        job_unfit;

    // encoder and store
    wire        enc_we;
    wire        enc_sel;
    wire [7:0]  enc_addr;
    wire [63:0] enc_wdata;

    // slot parameters
    wire [8:0]  cfg_prb_count;
    wire [3:0]  cfg_symbols;
    wire [3:0]  cfg_qm;
    wire        cfg_two_layers;
    wire        cfg_dmrs_type;
    wire [1:0]  cfg_cdm_groups;
    wire [13:0] cfg_dmrs_mask;
    wire [30:0] cfg_c_init;
    wire [1:0]  cfg_ack_mode;
    wire [15:0] cfg_q_ack;
    wire [15:0] cfg_q_csi1;
    wire [15:0] cfg_q_csi2;
    wire [7:0]  cfg_csi2_base;
    wire [19:0] cfg_g_sch;
    wire [7:0]  cfg_slot;
    wire        grant_accept;
    wire        slot_start;
    wire        mux_done;

    // readout copy
    wire [8:0]  rd_prb_count;
    wire [3:0]  rd_symbols;
    wire [3:0]  rd_qm;
    wire        rd_two_layers;
    wire        rd_dmrs_type;
    wire [1:0]  rd_cdm_groups;
    wire [13:0] rd_dmrs_mask;
    wire [30:0] rd_c_init;
    wire [7:0]  rd_slot;
    wire        rd_slot_valid;
    wire        rd_slot_done;

    // late HARQ-ACK
    wire        ack_valid;
    wire        ack_absent;
    wire        ack_two_bits;
    wire [1:0]  ack_bits;
    wire [15:0] ack_q;
    wire        ack_done;

    // Eight lanes can take 64 bits of a stream in one cycle, and a count
    // covers two cycles of takes.
    localparam TAKE_WIDTH = LANES / 8 + 6;
    localparam COUNT_WIDTH = TAKE_WIDTH + 1;

    // bit streams to the multiplexer
    wire [63:0]           ack_window;
    wire [COUNT_WIDTH-1:0] ack_count;
    wire [TAKE_WIDTH-1:0] ack_take;
    wire [63:0]           csi1_window;
    wire [COUNT_WIDTH-1:0] csi1_count;
    wire [TAKE_WIDTH-1:0] csi1_take;
    wire [63:0]           csi2_window;
    wire [COUNT_WIDTH-1:0] csi2_count;
    wire [TAKE_WIDTH-1:0] csi2_take;
    wire [63:0]           data_block;
    wire                  data_block_valid;
    wire                  data_block_done;

    // reserved-RE scrambling bits, and their reads for the late HARQ-ACK
    wire                  rsv_valid;
    wire [TAKE_WIDTH-1:0] rsv_nbits;
    wire [8*LANES-1:0]    rsv_bits;
    wire                  rsv_ready;
    wire                  lack_req;
    wire [7:0]            lack_addr;
    wire                  lack_rvalid;
    wire [63:0]           lack_rdata;

    // multiplexer to grid
    wire               asm_valid;
    wire               asm_ready;
    wire [3:0]         asm_sym;
    wire [3:0]         asm_nre;
    wire [8*LANES-1:0] asm_layer0;
    wire [8*LANES-1:0] asm_layer1;
    wire               asm_last;
    wire               rsv_sym_valid;
    wire [3:0]         rsv_sym;
    wire [11:0]        rsv_count;
    wire [11:0]        rsv_step;
    wire [15:0]        rsv_first_bits;

    // grid to readout
    wire         bank_ready;
    wire         bank_pair;
    wire [3:0]   bank_sym;
    wire         rd_req;
    wire         rd_layer;
    wire [7:0]   rd_addr;
    wire         rd_rvalid;
    wire [127:0] rd_rdata;
    wire         bank_release;

    // readout FIFO
    wire        fifo_wvalid;
    wire        fifo_wready;
    wire [28:0] fifo_wdata;
    wire        fifo_rvalid;
    wire        fifo_rready;
    wire [28:0] fifo_rdata;

    wire        sch_err;
    wire        layer_aborted;

    ultx_parser u_parser (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .port_rst_n     (core_reset_n),
        .pkt_data       (pkt_data),
        .pkt_last       (pkt_last),
        .pkt_valid      (pkt_valid),
        .pkt_ready      (pkt_ready),
        .seq_valid      (seq_valid),
        .seq_ready      (seq_ready),
        .seq_data       (seq_data),
        .seq_last       (seq_last),
        .job_valid      (job_valid),
        .job_ready      (job_ready),
        .job_part       (job_part),
        .job_a          (job_a),
        .job_e          (job_e),
        .job_base       (job_base),
        .job_zero       (job_zero),
        .pay_valid      (pay_valid),
        .pay_ready      (pay_ready),
        .pay_data       (pay_data),
        .job_done       (job_done),
        .cfg_prb_count  (cfg_prb_count),
        .cfg_symbols    (cfg_symbols),
        .cfg_qm         (cfg_qm),
        .cfg_two_layers (cfg_two_layers),
        .cfg_dmrs_type  (cfg_dmrs_type),
        .cfg_cdm_groups (cfg_cdm_groups),
        .cfg_dmrs_mask  (cfg_dmrs_mask),
        .cfg_c_init     (cfg_c_init),
        .cfg_ack_mode   (cfg_ack_mode),
        .cfg_q_ack      (cfg_q_ack),
        .cfg_q_csi1     (cfg_q_csi1),
        .cfg_q_csi2     (cfg_q_csi2),
        .cfg_csi2_base  (cfg_csi2_base),
        .cfg_g_sch      (cfg_g_sch),
        .cfg_slot       (cfg_slot),
        .grant_accept   (grant_accept),
        .slot_start     (slot_start),
        .mux_done       (mux_done),
        .rd_prb_count   (rd_prb_count),
        .rd_symbols     (rd_symbols),
        .rd_qm          (rd_qm),
        .rd_two_layers  (rd_two_layers),
        .rd_dmrs_type   (rd_dmrs_type),
        .rd_cdm_groups  (rd_cdm_groups),
        .rd_dmrs_mask   (rd_dmrs_mask),
        .rd_c_init      (rd_c_init),
        .rd_slot        (rd_slot),
        .rd_slot_valid  (rd_slot_valid),
        .rd_slot_done   (rd_slot_done),
        .ack_valid      (ack_valid),
        .ack_absent     (ack_absent),
        .ack_two_bits   (ack_two_bits),
        .ack_bits       (ack_bits),
        .ack_q          (ack_q),
        .ack_done       (ack_done),
        .job_unfit      (job_unfit),
        .sch_err        (sch_err),
        .layer_aborted  (layer_aborted),
        .stat_irq       (stat_irq),
        .stat_busy      (stat_busy),
        .stat_slot_done (stat_slot_done),
        .stat_slot      (stat_slot),
        .stat_err       (stat_err)
    );

    ultx_uci_encoder u_encoder (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .seq_valid (seq_valid),
        .seq_ready (seq_ready),
        .seq_data  (seq_data),
        .seq_last  (seq_last),
        .job_valid (job_valid),
        .job_ready (job_ready),
        .job_part  (job_part),
        .job_a     (job_a),
        .job_e     (job_e),
        .job_base  (job_base),
        .job_zero  (job_zero),
        .pay_valid (pay_valid),
        .pay_ready (pay_ready),
        .pay_data  (pay_data),
        .job_done  (job_done),
        .job_unfit (job_unfit),
        .enc_we    (enc_we),
        .enc_sel   (enc_sel),
        .enc_addr  (enc_addr),
        .enc_wdata (enc_wdata)
    );

    ultx_uci_store #(
        .LANES (LANES)
    ) u_store (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .enc_we        (enc_we),
        .enc_sel       (enc_sel),
        .enc_addr      (enc_addr),
        .enc_wdata     (enc_wdata),
        .slot_start    (slot_start),
        .cfg_ack_mode  (cfg_ack_mode),
        .cfg_csi2_base (cfg_csi2_base),
        .ack_window    (ack_window),
        .ack_count     (ack_count),
        .ack_take      (ack_take),
        .csi1_window   (csi1_window),
        .csi1_count    (csi1_count),
        .csi1_take     (csi1_take),
        .csi2_window   (csi2_window),
        .csi2_count    (csi2_count),
        .csi2_take     (csi2_take),
        .rsv_valid     (rsv_valid),
        .rsv_nbits     (rsv_nbits),
        .rsv_bits      (rsv_bits),
        .rsv_ready     (rsv_ready),
        .lack_req      (lack_req),
        .lack_addr     (lack_addr),
        .lack_rvalid   (lack_rvalid),
        .lack_rdata    (lack_rdata)
    );

    ultx_sch_buffer u_sch (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .port_rst_n       (core_reset_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .sch_tdata        (sch_tdata),
        .sch_tlast        (sch_tlast),
        .sch_tvalid       (sch_tvalid),
        .sch_tready       (sch_tready),
        .cfg_g_sch        (cfg_g_sch),
        .grant_accept     (grant_accept),
        .slot_start       (slot_start),
        .data_block       (data_block),
        .data_block_valid (data_block_valid),
        .data_block_done  (data_block_done),
        .sch_err          (sch_err)
    );

    ultx_mux #(
        .LANES (LANES)
    ) u_mux (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .cfg_prb_count    (cfg_prb_count),
        .cfg_symbols      (cfg_symbols),
        .cfg_qm           (cfg_qm),
        .cfg_two_layers   (cfg_two_layers),
        .cfg_dmrs_type    (cfg_dmrs_type),
        .cfg_cdm_groups   (cfg_cdm_groups),
        .cfg_dmrs_mask    (cfg_dmrs_mask),
        .cfg_c_init       (cfg_c_init),
        .cfg_ack_mode     (cfg_ack_mode),
        .cfg_q_ack        (cfg_q_ack),
        .cfg_q_csi1       (cfg_q_csi1),
        .cfg_q_csi2       (cfg_q_csi2),
        .grant_accept     (grant_accept),
        .slot_start       (slot_start),
        .mux_done         (mux_done),
        .ack_window       (ack_window),
        .ack_count        (ack_count),
        .ack_take         (ack_take),
        .csi1_window      (csi1_window),
        .csi1_count       (csi1_count),
        .csi1_take        (csi1_take),
        .csi2_window      (csi2_window),
        .csi2_count       (csi2_count),
        .csi2_take        (csi2_take),
        .data_block       (data_block),
        .data_block_valid (data_block_valid),
        .data_block_done  (data_block_done),
        .rsv_valid        (rsv_valid),
        .rsv_nbits        (rsv_nbits),
        .rsv_bits         (rsv_bits),
        .rsv_ready        (rsv_ready),
        .asm_valid        (asm_valid),
        .asm_ready        (asm_ready),
        .asm_sym          (asm_sym),
        .asm_nre          (asm_nre),
        .asm_layer0       (asm_layer0),
        .asm_layer1       (asm_layer1),
        .asm_last         (asm_last),
        .rsv_sym_valid    (rsv_sym_valid),
        .rsv_sym          (rsv_sym),
        .rsv_count        (rsv_count),
        .rsv_step         (rsv_step),
        .rsv_first_bits   (rsv_first_bits),
        .stat_mux_sym     (stat_mux_sym)
    );

    ultx_grid #(
        .LANES (LANES)
    ) u_grid (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .asm_valid       (asm_valid),
        .asm_ready       (asm_ready),
        .asm_sym         (asm_sym),
        .asm_nre         (asm_nre),
        .asm_layer0      (asm_layer0),
        .asm_layer1      (asm_layer1),
        .asm_last        (asm_last),
        .rsv_sym_valid   (rsv_sym_valid),
        .rsv_sym         (rsv_sym),
        .rsv_count       (rsv_count),
        .rsv_step        (rsv_step),
        .rsv_first_bits  (rsv_first_bits),
        .cfg_qm          (cfg_qm),
        .cfg_two_layers  (cfg_two_layers),
        .cfg_ack_mode    (cfg_ack_mode),
        .cfg_q_ack       (cfg_q_ack),
        .slot_start      (slot_start),
        .ack_valid       (ack_valid),
        .ack_absent      (ack_absent),
        .ack_two_bits    (ack_two_bits),
        .ack_bits        (ack_bits),
        .ack_q           (ack_q),
        .ack_done        (ack_done),
        .lack_req        (lack_req),
        .lack_addr       (lack_addr),
        .lack_rvalid     (lack_rvalid),
        .lack_rdata      (lack_rdata),
        .bank_ready      (bank_ready),
        .bank_pair       (bank_pair),
        .bank_sym        (bank_sym),
        .rd_req          (rd_req),
        .rd_layer        (rd_layer),
        .rd_addr         (rd_addr),
        .rd_rvalid       (rd_rvalid),
        .rd_rdata        (rd_rdata),
        .bank_release    (bank_release),
        .stat_ack_merged (stat_ack_merged)
    );

    ultx_readout u_readout (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .rd_prb_count  (rd_prb_count),
        .rd_symbols    (rd_symbols),
        .rd_qm         (rd_qm),
        .rd_two_layers (rd_two_layers),
        .rd_dmrs_type  (rd_dmrs_type),
        .rd_cdm_groups (rd_cdm_groups),
        .rd_dmrs_mask  (rd_dmrs_mask),
        .rd_c_init     (rd_c_init),
        .rd_slot       (rd_slot),
        .rd_slot_valid (rd_slot_valid),
        .rd_slot_done  (rd_slot_done),
        .bank_ready    (bank_ready),
        .bank_pair     (bank_pair),
        .bank_sym      (bank_sym),
        .rd_req        (rd_req),
        .rd_layer      (rd_layer),
        .rd_addr       (rd_addr),
        .rd_rvalid     (rd_rvalid),
        .rd_rdata      (rd_rdata),
        .bank_release  (bank_release),
        .fifo_wvalid   (fifo_wvalid),
        .fifo_wready   (fifo_wready),
        .fifo_wdata    (fifo_wdata)
    );

    // The read side empties on either reset, as seen in the output domain.
    ultx_async_fifo u_fifo (
        .wr_clk      (core_clk),
        .wr_rst_n    (fifo_write_reset_n[1]),
        .rd_clk      (out_clk),
        .rd_rst_n    (out_reset_n & core_reset_view_n),
        .scan_en     (scan_en),
        .fifo_wvalid (fifo_wvalid),
        .fifo_wready (fifo_wready),
        .fifo_wdata  (fifo_wdata),
        .fifo_rvalid (fifo_rvalid),
        .fifo_rready (fifo_rready),
        .fifo_rdata  (fifo_rdata)
    );

    ultx_mapper u_mapper (
        .clk               (out_clk),
        .rst_n             (out_reset_n),
        .scan_en           (scan_en),
        .core_reset_view_n (core_reset_view_n),
        .fifo_rvalid       (fifo_rvalid),
        .fifo_rready       (fifo_rready),
        .fifo_rdata        (fifo_rdata),
        .ifft_tdata        (ifft_tdata),
        .ifft_tuser        (ifft_tuser),
        .ifft_tlast        (ifft_tlast),
        .ifft_tvalid       (ifft_tvalid),
        .ifft_tready       (ifft_tready),
        .layer_aborted     (layer_aborted)
    );

endmodule
