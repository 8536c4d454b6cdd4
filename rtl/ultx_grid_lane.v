// One layer of the grid datapath, placed beside that layer's two banks: the
// packer's accumulator and the merge engine's work word. Its control
// registers are copies of the controller's, loaded from the same next
// values, so every path from the controller ends at a register here and the
// wide logic stays beside the banks.
module ultx_grid_lane #(
    parameter LANES = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [3:0]         qm,

    input  wire               ready_next,
    input  wire [8*LANES-1:0] layer_in,
    input  wire               beat_next,
    input  wire [6:0]         offset_next,
    input  wire [1:0]         base_next,
    input  wire [1:0]         select_next,

    input  wire               load_next,
    input  wire               fast_next,
    input  wire               apply_next,
    input  wire [5:0]         slot_next,
    input  wire [1:0]         value_next,
    input  wire [1:0]         fast_value,
    input  wire               return_pair_next,
    input  wire [127:0]       rdata_a,
    input  wire [127:0]       rdata_b,

    output wire [127:0]       wdata_a,
    output wire [127:0]       wdata_b
);

    localparam WIDTH  = 8 * LANES;
    localparam PLACED = WIDTH + 64;

    localparam BASE_ZERO  = 2'd0;
    localparam BASE_ACC   = 2'd1;
    localparam BASE_CARRY = 2'd2;

    // control copies
    reg               ready;
    reg               beat;
    reg  [6:0]        offset;
    reg  [1:0]        base_mode;
    reg  [1:0]        select;
    reg               load;
    reg               fast;
    reg               apply;
    reg  [5:0]        slot;
    reg  [1:0]        value;
    reg  [1:0]        fast_bits;
    reg               return_pair;
    reg               q2;
    reg               q4;
    reg               q6;
    reg               q8;

    // packer
    reg  [WIDTH-1:0]  data;
    reg  [127:0]      acc;
    reg  [WIDTH-1:0]  carry;
    wire [PLACED-1:0] placed;
    wire [127:0]      spread;
    wire [63:0]       top_mask;
    wire [127:0]      base;
    wire [127:0]      joined;
    wire [127:0]      over;

    // merge
    reg  [127:0]      work;
    wire [127:0]      rdata;
    wire [5:0]        patch_slot;
    wire [1:0]        patch_value;
    wire              patch_enable;
    wire [63:0]       slot_hot;
    wire [127:0]      work_base;
    wire [127:0]      patched;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready     <= 1'b0;
            beat      <= 1'b0;
            base_mode <= BASE_ZERO;
            select    <= 2'b00;
            load      <= 1'b0;
            fast      <= 1'b0;
            apply     <= 1'b0;
        end else begin
            ready     <= ready_next;
            beat      <= beat_next;
            base_mode <= base_next;
            select    <= select_next;
            load      <= load_next;
            fast      <= fast_next;
            apply     <= apply_next;
        end
    end

    always @(posedge clk) begin
        offset      <= offset_next;
        slot        <= slot_next;
        value       <= value_next;
        fast_bits   <= fast_value;
        return_pair <= return_pair_next;
        q2          <= (qm == 4'd2);
        q4          <= (qm == 4'd4);
        q6          <= (qm == 4'd6);
        q8          <= (qm == 4'd8);
    end

    // The input word loads whenever the grid is ready. Without a transfer
    // it is not a beat, so the value does not matter.
    always @(posedge clk) begin
        if (ready) begin
            data <= layer_in;
        end
    end

    // Place the beat within the half word that holds the offset, which is
    // always even. While the accumulator holds a finished word, the open
    // word is the carry of the beat that finished it.
    assign placed   = {64'd0, data & {WIDTH{beat}}} << {offset[5:1], 1'b0};
    assign spread   = placed;
    assign top_mask = q6 ? {2'b00, {62{1'b1}}} : {64{1'b1}};
    assign base     = (base_mode == BASE_ACC) ? acc :
                      (base_mode == BASE_CARRY) ? {{(128-WIDTH){1'b0}}, carry} :
                      128'd0;
    assign joined   = base | (offset[6] ? {placed[63:0] & top_mask, 64'd0} : spread);

    // 64QAM REs from bit 126 on go to the next word
    assign over = q6 ? (spread >> 62) : (spread >> 64);

    always @(posedge clk) begin
        acc   <= joined;
        carry <= over[WIDTH-1:0];
    end

    // One slot patched a cycle. The fast write patches RE 0 of its word as
    // the word returns, and so does a load for its waiting entry.
    assign rdata        = return_pair ? rdata_b : rdata_a;
    assign patch_slot   = fast ? 6'd0 : slot;
    assign patch_value  = fast ? fast_bits : value;
    assign patch_enable = fast | apply | load;
    assign work_base    = (fast | load) ? rdata : work;

    genvar s;
    generate
        for (s = 0; s < 64; s = s + 1) begin : g_hot
            assign slot_hot[s] = patch_enable & (patch_slot == s);
        end
    endgenerate

    genvar b;
    generate
        for (b = 0; b < 128; b = b + 1) begin : g_patch
            wire hit;
            wire take_b0;
            wire take_b1;
            assign hit = (q2 & slot_hot[b / 2]) |
                         (q4 & slot_hot[b / 4]) |
                         (q6 & (b < 126) & slot_hot[b / 6]) |
                         (q8 & slot_hot[b / 8]);
            assign take_b0 = (q2 & (b % 2 == 0)) | (q4 & (b % 4 == 0)) | (q6 & (b % 6 == 0)) | (q8 & (b % 8 == 0));
            assign take_b1 = (q2 & (b % 2 == 1)) | (q4 & (b % 4 == 1)) | (q6 & (b % 6 == 1)) | (q8 & (b % 8 == 1));
            assign patched[b] = ~hit ? work_base[b] : take_b0 ? patch_value[0] : take_b1 ? patch_value[1] : 1'b1;
        end
    endgenerate

    // without a patch or a load the work word keeps its value
    always @(posedge clk) begin
        work <= patched;
    end

    // A writeback cycle patches nothing, so the patched word is the work
    // word then, and the fast word in the fast write's cycle.
    assign wdata_a = select[0] ? acc : patched;
    assign wdata_b = select[1] ? acc : patched;

endmodule
